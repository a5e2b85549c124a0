# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 at 1.0 GHz: 51,656 cells and 22 SRAMs, laid out flat.

![layout](doc/layout.png)

*Routed block of release 1.4, 334.80 x 133.92 um: SRAM rows north and
south, logic in the channels and the central channel, stream pins west and
record pins east. The clock gates over the layout, the placement density
and the spare groups are in [Release 1.4](runs/release_1_4.rst).*

## Release 1.4

Release 1.4 is commit RELEASE_COMMIT, a full-mask spin with release 1.3's
outline, pins, pin order, pin layers and scan ports. Its RTL (frozen at
8477113) holds release 1.3's change (`DROPPED` holds at 0xFFFF, `CONFIG`
reads revision 1) and 33 more clock gates, taken from a power budget of
release 1.3 (specification, *Power*). The tree, SRAM clocks, scan order,
hold repair and leakage recovery were reworked around them, and the spares
were placed afresh. The logic and clock take POWER_REST mW at TT instead of
19.14 mW. [Release notes](doc/release.rst) list what changed since each
release and how to build 1.0 to 1.3 from their commits.

## Targets and results

All figures are from the release run: a clean checkout of RELEASE_COMMIT with
the locked files beside it, `make layout`, `make signoff
SIGNOFF_FLAGS=--record`, `make handoff` with its read-back, `make
handoff-compare` against release 1.3's views and `signoff run ...
--release` (run record [Release 1.4](runs/release_1_4.rst)). It rebuilt the
development run's final DEF and GDS byte for byte. Timing and power that
rest on the SRAMs are estimates, because their Liberty is typical-only.

RESULTS_TABLE

## State

STATE_TEXT

## Use

The test command, which CI runs (about CI_MINUTES minutes):

    make ci

`make layout` builds the block from RTL to GDS into `build/` in about
fifteen minutes. `make signoff` builds it, then runs the sign-off and every
own check (about thirty minutes), and `make handoff` then writes and reads
back the views (GDS, LEF, Liberty and constraints per mode and corner, SPEF
per corner, netlist, scan chain order, spare cells), using the sign-off's
parasitics. `make handoff-compare HANDOFF_BEFORE=FOLDER` compares them with
an earlier release's. The project needs the machine's `signoff` command
(its sign-off), the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA,
KLayout, Verilator, Python 3 with NumPy and the ASAP7 kit as installed
under `$FLOW_HOME`.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[release notes](doc/release.rst), [design review](doc/design_review.rst),
[bench](tb/README.rst), [runs](runs/index.rst).
