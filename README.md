# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 at 1.0 GHz, about 51,000 cells and 22 SRAMs, laid out flat.

![placement](doc/placement.png)

*Placement of commit 1b7726b (SRAMs in green, north and south; logic in the
channels and the central channel).*

## Targets and results

Figures from the run named in the last column; SRAM-based timing and power are
estimates, because the SRAMs' Liberty is typical-only.

| target | limit | measured | run |
|---|---|---|---|
| clk_core at SS (setup) | 1.0 GHz | +54.7 ps WNS after placement, ideal clocks | first placement, 1b7726b |
| cells | about 50,000 | 51,430 (51,356 logic) | trial synthesis, 1b7726b |
| SRAMs | 16 to 22 | 22 (19 x 256x64, 3 x 256x32) | trial synthesis, 1b7726b |
| utilization | 52% at RTL freeze | 51.3% floorplan, 54% placed | first placement, 1b7726b |
| outline | 2.5:1 | die 334.80 x 133.92 um | first placement, 1b7726b |
| latency | at most 6,600 cycles, one per length | 6,330 by specification | not yet measured by the bench |
| interval, three lanes | at most 2,200 cycles | 2,107 by specification | not yet measured by the bench |

## State

Closed: specification, interface and review table; reference model and
cases; full RTL; constraints for both modes; flow through placement.

Open: the bench is not yet passing in CI; scan stitching, clock tree,
routing, GDS and a whole sign-off run have not been done; the RTL is not
frozen; nothing is signed off.

## Use

The test command, which CI runs:

    make ci

`make place` builds the layout through placement into `build/`, and `make
signoff` rebuilds everything and runs the sign-off. The project needs the
machine's `signoff` command (its sign-off), the synthesis, place-and-route
and simulation tools listed in [tools/README.rst](tools/README.rst), Python 3,
OpenROAD and the ASAP7 kit as installed under `$FLOW_HOME`.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[runs](runs/index.rst).
