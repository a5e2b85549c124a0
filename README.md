# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 at 1.0 GHz: 51,440 cells and 22 SRAMs, laid out flat.

![layout](doc/layout.png)

*Routed block of release 1.0, 334.80 x 133.92 um: SRAM rows north and south,
logic in the channels and the central channel, stream pins west and record
pins east. A 2,400 px picture and a placement density map are in
[runs](runs/closure_500_paths.rst).*

## Release 1.0

Release 1.0 is commit ce7ffa9: RTL frozen at f6e2554, flow, constraints
and sign-off configuration as in that commit. [Release notes](doc/release.rst)
list what it holds, where each deliverable is built and its known limits.

## Targets and results

All figures are from the release run: a clean checkout of ce7ffa9,
`make layout`, `make signoff SIGNOFF_FLAGS=--record`, `make handoff` and
`signoff run signoff/prach_analyzer.toml --release` (run record
[Release 1.0](runs/release_1_0.rst)). Timing and power that rest on the SRAMs
are estimates, because their Liberty is typical-only.

| target | limit | measured |
|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | +29.3 ps worst slack (shift +58.0 ps) |
| hold, FF and SS, 10 ps | met | +2.9 ps worst (FF, scan links) |
| cells | about 50,000 | 51,440 synthesized, 59,058 placed |
| SRAMs | 16 to 22 | 22 (19 x 256x64, 3 x 256x32) |
| utilization | 52% at RTL freeze | 51.3% at the floorplan, 55.1% routed |
| outline | 2.5:1, die at most 44,837 um2 | die 334.80 x 133.92 um, 44,836 um2 |
| signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 |
| SLVT share | at most 35% | 5.6% |
| static IR drop | at most 2.5% | 1.81% (143.5 mW workload) |
| latency | at most 6,600 cycles, one per length | 6,330, spread 0 |
| interval, three lanes | at most 2,200 cycles | 2,107 |
| lane cycles | at most 6,400 | 6,321 |
| clock skew, clk_core registers | 60 ps (specification) | 37.0 ps, insertion 296.1 ps mean at SS |
| RC correlation, 500 worst paths | each within 5%, bias under 2% | worst 4.89%, bias 0.92% |
| stage margins, 500 worst paths | loss within each margin | met at every stage (placement 88.6 of 90 ps, clock tree 39.9 of 60 ps) |
| DRC, LVS, router | clean | 0, clean, 0 |
| coverage / mutants | 90% / 85% and 70% | 99.8% lines, 99.5% branches / 28 of 30, 16 of 20 |
| hand-off read-back | within 1 ps of sign-off | worst setup and hold within 0.8 ps, every mode and corner |

## State

The machine's `signoff` command gives **SIGNOFF PASS** on the release run, in
both modes at SS, TT and FF, and passes `--release`. Every own check of
`make signoff` passes: floorplan, SLVT share, scan shift through the 8 chains,
clock tree, RC correlation and stage margins on the 500 worst paths, cell
lists, and the four-state reset check, each also seen failing on its bad
input. `make handoff` builds the views and reads them back within 1 ps of the
sign-off. Nothing stands in `signoff/pending`.

Open, and listed where they belong: six mutants of the draw survive the bench
(tb/README.rst); the worst hold slack is 2.9 ps on scan links; the SRAM clock
buffers' inputs see up to 145 ps of slew, which no limit judges; every SRAM
figure is an estimate from typical-only views, and the power counts the SRAMs
twice (their Liberty and the specification's analysis figures, 62.4 mW each).
The RTL is frozen at f6e2554 (specification, *RTL freeze*); no ECO has been
asked for.

## Use

The test command, which CI runs (about 10 minutes):

    make ci

`make layout` builds the block from RTL to GDS into `build/` in about four
minutes. `make signoff` runs the sign-off and every own check (about 20
minutes), and `make handoff` then writes and reads back the views (GDS, LEF,
Liberty per mode and corner, SPEF per corner, netlist, constraints per mode),
using the sign-off's parasitics. The project needs the machine's `signoff`
command (its sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
OpenSTA, KLayout, Verilator, Python 3 and the ASAP7 kit as installed under
`$FLOW_HOME`.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[release notes](doc/release.rst), [design review](doc/design_review.rst),
[bench](tb/README.rst), [runs](runs/index.rst).
