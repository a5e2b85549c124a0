# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 at 1.0 GHz: 51,440 cells and 22 SRAMs, laid out flat.

![layout](doc/layout.png)

*Routed block of release 1.2, 334.80 x 133.92 um, which release 1.3 keeps
but for 12 nets on M2 to M4: SRAM rows north and south, logic in the channels
and the central channel, stream pins west and record pins east. A 2,400 px
picture, the placement density and the spare cell groups are in
[Release 1.2](runs/release_1_2.rst), and the change of release 1.3 over
the layout in [Release 1.3](runs/release_1_3.rst).*

## Release 1.3

Release 1.3 is commit 85f3d3e, a metal-only change of release 1.2
(8734f68): `DROPPED` holds at 0xFFFF instead of wrapping to 0, and `CONFIG`
7:4 reads a revision of 1 (0 on releases 1.0 to 1.2). The RTL of record
stays frozen at f6e2554 and make still rebuilds release 1.2's routed
database; the change is a patch to a copy of the RTL and the bench
(`eco/`), and a script on release 1.2's final layout that connects four
spare gates and routes 12 nets again on M2 to M4. No cell is added, removed,
moved or resized, and the base layers, V4 and every layer above it keep
release 1.2's masks, so only the M1 to M4 and V1 to V3 masks change.
[Release notes](doc/release.rst) list what changed since each release and
how to build 1.0 (ce7ffa9), 1.1 (a71a83c) and 1.2 (8734f68).

## Targets and results

All figures are from the release run: a clean checkout of 85f3d3e with the
locked files beside it, `make layout`, `make signoff SIGNOFF_FLAGS=--record`
(which signs off release 1.2 and then the change), `make handoff`, `make
eco-handoff` and `signoff run ... --release` on both configurations (run
record [Release 1.3](runs/release_1_3.rst)). It rebuilt the development
run's final DEF and GDS of both releases byte for byte. Release 1.2's own
figures are the same but where the table says so. Timing and
power that rest on the SRAMs are estimates, because their Liberty is
typical-only.

| target | limit | measured |
|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, at least +25 ps (release 1.1) | +30.6 ps worst slack (shift +52.1 ps; 1.2 +53.7 ps) |
| hold, FF and SS, 10 ps | at least +5 ps on sign-off's parasitics | +5.2 ps at FF, +20.4 ps at SS |
| metal-only change | no cell added, removed, moved or resized; nets routed again at most the specification's 12; V4 and above unchanged | 0, 0, 0, 0; 12; 0 changes on V4 to Pad, base layers, pins, outline, clock tree |
| hold buffers | at most 2,000, at most 500 on scan links | 635, 128 on scan links |
| clock transition | at most 100 ps at SS | 82.9 ps worst (SRAM chains 65.3 ps) |
| SRAM clock lead over the registers, SS | 40 to 110 ps (specification) | 57.1 to 100.8 ps |
| spare cells | at least 1% of the logic cells, a complete group within 30 um of every register | 705 in 47 groups (1.25%); release 1.3 uses 4 cells of groups 20 and 33, and 137 registers near them have no complete group within 30 um (farthest 35.9 um) |
| cells | about 50,000 | 51,440 synthesized (51,498 for the patched RTL), 57,029 placed (752 of them spare and tie cells) |
| SRAMs | 16 to 22 | 22 (19 x 256x64, 3 x 256x32) |
| utilization | 52% at RTL freeze | 51.3% at the floorplan, 55.0% routed |
| outline | 2.5:1, die at most 44,837 um2 | die 334.80 x 133.92 um, 44,836 um2 |
| signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 |
| SLVT share | at most 35% | 6.7% |
| static IR drop | at most 2.5% | 1.95% (143.9 mW workload) |
| latency | at most 6,600 cycles, one per length | 6,330, spread 0 |
| interval, three lanes | at most 2,200 cycles | 2,107 |
| lane cycles | at most 6,400 | 6,321 |
| clock skew, clk_core registers | 60 ps (specification) | 23.0 ps (1.2: 22.9), insertion 292.3 ps mean at SS |
| RC correlation, 500 worst paths | each within 5%, bias under 2% | worst 4.23%, bias 0.82% (release 1.2's layout) |
| stage margins, 500 worst paths | loss within each margin | met at every stage (release 1.2's stages; the change's own: +120.5 ps setup, +47.7 ps hold on its paths) |
| DRC, LVS, router | clean | 0, clean, 0 |
| coverage / mutants | 90% / 85% and 70% | 99.8% lines, 99.5% branches / 28 of 30, 16 of 20 (patched RTL) |
| hand-off read-back | within 1 ps of sign-off | worst setup and hold equal to sign-off's, every mode and corner |

## State

The machine's `signoff` command gives **SIGNOFF PASS** on the release run
for both configurations, release 1.2's (`signoff/prach_analyzer.toml`) and
the change's (`signoff/prach_analyzer_eco.toml`), in both modes at SS, TT
and FF, with its lock item comparing the bench and the limits with the
locked copies, and both pass `--release`. The change's configuration signs
off the patched RTL, bench and netlist and holds the changed layout to
release 1.2's by its frozen table and goals. Every own check of `make
signoff` passes on both layouts: floorplan with the spare groups, SLVT
share, scan shift through the 8 chains, clock tree (skew, insertion, clock
transition and the SRAM leads), cell lists and the four-state reset check,
and on release 1.2's layout the RC correlation and stage margins on the 500
worst paths; on the changed layout also the change's own timing margins.
Each is also seen failing on its bad input. `make handoff` and `make
eco-handoff` build and read back the views of both releases, and the second
says which views differ. `tb/pending` holds only the locked row that admits
any item; no item stands in it.

Open, and listed where they belong: groups 20 and 33 are used, so 137
registers lost their complete spare group within 30 um (a later change there
can still use the 26 free cells of those groups); the spares cost 0.31 mW at
TT; hold buffers stand at 635, most of the rise since release 1.1 on the
writes into two of lane 2's SRAMs, whose clocks lead their data's flops by
only 13 to 25 ps at FF; six mutants of the draw survive the bench
(tb/README.rst), and the draw did not hit the two changed lines; every SRAM
figure is an estimate from typical-only views, and the power counts the
SRAMs twice (their Liberty and the specification's analysis figures, 62.4 mW
each). The RTL is frozen at f6e2554 (specification, *RTL freeze*).

## Use

The test command, which CI runs (about 13 minutes; it also runs release
1.3's patched bench and its mutants):

    make ci

`make layout` builds release 1.2 from RTL to GDS into `build/` in about
eight minutes, with the sign-off's extraction of the detailed route for the
change stage, and `make eco-layout` builds release 1.3's change on it in
about four (most of it the patched RTL's synthesis). `make signoff` builds
both, then runs the sign-off and every own check on each (about an hour),
and `make handoff` and `make eco-handoff` then write and read back the views
(GDS, LEF, Liberty and constraints per mode and corner, SPEF per corner,
netlist, scan chain order, spare cells), using the sign-off's parasitics. The project needs the machine's `signoff`
command (its sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
OpenSTA, KLayout, Verilator, Python 3 with NumPy, GNU patch and the ASAP7 kit as installed under
`$FLOW_HOME`.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[release notes](doc/release.rst), [design review](doc/design_review.rst),
[bench](tb/README.rst), [runs](runs/index.rst).
