# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 at 1.0 GHz: 51,440 cells and 22 SRAMs, laid out flat.

![layout](doc/layout.png)

*Routed block of commit 2f4aa11, 334.80 x 133.92 um: SRAM rows north and
south, logic in the channels and the central channel, stream pins west and
record pins east.*

## Targets and results

All figures are from `make signoff SIGNOFF_FLAGS=--record` on commit 2f4aa11
(run record [Fitted layer RC and margins from the runs](runs/signoff_fitted_rc.rst)). Timing and power
that rest on the SRAMs are estimates, because their Liberty is typical-only.

| target | limit | measured |
|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | +37.5 ps worst slack (shift +37.6 ps) |
| hold, FF and SS, 10 ps | met | +6.1 ps worst (FF) |
| cells | about 50,000 | 51,440 synthesized, 60,178 placed |
| SRAMs | 16 to 22 | 22 (19 x 256x64, 3 x 256x32) |
| utilization | 52% at RTL freeze | 51.3% at the floorplan, 55.5% routed |
| outline | 2.5:1 | die 334.80 x 133.92 um |
| signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 |
| SLVT share | at most 35% | 5.3% |
| static IR drop | at most 2.5% | 1.81% (143.8 mW workload) |
| latency | at most 6,600 cycles, one per length | 6,330, spread 0 |
| interval, three lanes | at most 2,200 cycles | 2,107 |
| lane cycles | at most 6,400 | 6,321 |
| clock skew, clk_core registers | 60 ps (specification) | 34.5 ps, insertion up to 324 ps at SS |
| RC correlation, 500 worst paths | each within 5%, bias under 2% | worst 4.57%, bias 0.92% |
| stage margins | loss within each margin | met at every stage (placement 71.9 of 90 ps) |
| DRC, LVS, router | clean | 0, clean, 0 |
| coverage / mutants | 90% / 26 of 30 | 99.8% lines, 99.5% branches / 26 of 30 |

## State

The machine's `signoff` command gives **SIGNOFF PASS** on commit 2f4aa11, in
both modes at SS, TT and FF, and every own check of `make signoff` passes
(floorplan, SLVT share, scan shift, clock tree, RC correlation, stage margins,
four-state reset check). Nothing stands in `signoff/pending`.

The RTL is frozen at f6e2554 (specification, *RTL freeze*). The bench passes
all ten runs; four mutants of the draw survive and are listed in
tb/README.rst as missing tests. No ECO has been asked for; the flow's change
stage found nothing to mend on this layout. Figures that rest on the SRAMs
are estimates from their typical-only Liberty.

## Use

The test command, which CI runs (about 10 minutes):

    make ci

`make layout` builds the block from RTL to GDS into `build/` in about four
minutes, `make handoff` writes its views (GDS, LEF, Liberty and SPEF per
corner, netlist, constraints), and `make signoff` runs the sign-off and every
own check. The project needs the machine's `signoff` command (its sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3
and the ASAP7 kit as installed under `$FLOW_HOME`.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [bench](tb/README.rst),
[runs](runs/index.rst).
