# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 at 1.0 GHz: 51,440 cells and 22 SRAMs, laid out flat.

![layout](doc/layout.png)

*Routed block of release 1.2, 334.80 x 133.92 um: SRAM rows north and south,
logic in the channels and the central channel, stream pins west and record
pins east. A 2,400 px picture, the placement density and the spare cell
groups are in [runs](runs/release_1_2.rst).*

## Release 1.2

Release 1.2 is commit 8734f68: RTL frozen at f6e2554, flow, constraints,
wire model and sign-off configuration as in that commit. It adds 47 groups of spare
cells (705 cells, 1.25% of the logic), so that a late fix can be made in
metal only on its routed database, and the hand-off lists them. Every
register has a complete group within 30 um. [Release notes](doc/release.rst)
list what changed since release 1.1 and why, and how to build 1.0 (commit
ce7ffa9) and 1.1 (commit a71a83c).

## Targets and results

All figures are from the release run: a clean checkout of 8734f68 with the
locked files beside it, `make layout`, `make signoff SIGNOFF_FLAGS=--record`,
`make handoff` and `signoff run signoff/prach_analyzer.toml --release` (run
record [Release 1.2](runs/release_1_2.rst)). It rebuilt the development
run's final DEF and GDS byte for byte. Timing and power that rest on the SRAMs are estimates,
because their Liberty is typical-only.

| target | limit | measured |
|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, at least +25 ps (release 1.1) | +30.6 ps worst slack (shift +53.7 ps) |
| hold, FF and SS, 10 ps | at least +5 ps on sign-off's parasitics | +5.2 ps at FF, +20.4 ps at SS |
| hold buffers | at most 2,000, at most 500 on scan links | 635, 128 on scan links |
| clock transition | at most 100 ps at SS | 82.9 ps worst (SRAM chains 65.3 ps) |
| SRAM clock lead over the registers, SS | 40 to 110 ps (specification) | 57.1 to 100.8 ps |
| spare cells | at least 1% of the logic cells, a complete group within 30 um of every register | 705 in 47 groups (1.25%), farthest register 24.2 um |
| cells | about 50,000 | 51,440 synthesized, 57,029 placed (752 of them spare and tie cells) |
| SRAMs | 16 to 22 | 22 (19 x 256x64, 3 x 256x32) |
| utilization | 52% at RTL freeze | 51.3% at the floorplan, 55.0% routed |
| outline | 2.5:1, die at most 44,837 um2 | die 334.80 x 133.92 um, 44,836 um2 |
| signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 |
| SLVT share | at most 35% | 6.7% |
| static IR drop | at most 2.5% | 1.95% (143.9 mW workload) |
| latency | at most 6,600 cycles, one per length | 6,330, spread 0 |
| interval, three lanes | at most 2,200 cycles | 2,107 |
| lane cycles | at most 6,400 | 6,321 |
| clock skew, clk_core registers | 60 ps (specification) | 22.9 ps, insertion 292.3 ps mean at SS |
| RC correlation, 500 worst paths | each within 5%, bias under 2% | worst 4.23%, bias 0.82% |
| stage margins, 500 worst paths | loss within each margin | met at every stage (placement 64.1 of 90 ps, clock tree 22.1 of 60 ps) |
| DRC, LVS, router | clean | 0, clean, 0 |
| coverage / mutants | 90% / 85% and 70% | 99.8% lines, 99.5% branches / 28 of 30, 16 of 20 |
| hand-off read-back | within 1 ps of sign-off | worst setup and hold equal to sign-off's, every mode and corner |

## State

The machine's `signoff` command gives **SIGNOFF PASS** on the release run, in
both modes at SS, TT and FF, with its lock item comparing the bench and the
limits with the locked copies, and passes `--release`. Every own check
of `make signoff` passes: floorplan with the spare groups (on the placed and
the final layout), SLVT share, scan shift through the 8 chains, clock tree
(skew, insertion, clock transition and the SRAM leads), RC correlation and
stage margins on the 500 worst paths, cell lists, and the four-state reset
check, each also seen failing on its bad input. `make handoff` builds the
views, the scan chain order and the list of spare cells among them, and
reads them back. `tb/pending` holds only the locked row that admits any
item; no item stands in it.

Open, and listed where they belong: the spares cost 0.31 mW at TT, nearly
all of it the clock power of the 188 spare flip-flops on the tree; hold
buffers rose from 444 to 635, most of the rise on the writes into two of
lane 2's SRAMs, whose clocks lead their data's flops by only 13 to 25 ps at
FF; no metal-only change has
been run on the release yet; six mutants of the draw survive the bench
(tb/README.rst); every SRAM figure is an estimate from typical-only views,
and the power counts the SRAMs twice (their Liberty and the specification's
analysis figures, 62.4 mW each). The RTL is frozen at f6e2554
(specification, *RTL freeze*).

## Use

The test command, which CI runs (about 10 minutes):

    make ci

`make layout` builds the block from RTL to GDS into `build/` in about eight
minutes, with the sign-off's extraction of the detailed route for the change
stage. `make signoff` runs the sign-off and every own check (about 30
minutes), and `make handoff` then writes and reads back the views (GDS, LEF,
Liberty and constraints per mode and corner, SPEF per corner, netlist, scan
chain order, spare cells), using the sign-off's parasitics. The project needs the machine's `signoff`
command (its sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
OpenSTA, KLayout, Verilator, Python 3 and the ASAP7 kit as installed under
`$FLOW_HOME`.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[release notes](doc/release.rst), [design review](doc/design_review.rst),
[bench](tb/README.rst), [runs](runs/index.rst).
