# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 in two speed grades from one layout, 1.1 GHz and 1.0 GHz:
52,446 cells and 22 SRAMs with gated clocks, laid out flat.

![layout](doc/layout.png)

*Routed block of release 2.1, 334.80 x 133.92 um: SRAM rows north and
south, logic in the channels and the central channel, stream pins west and
record pins east. Its record is [Release 2.1](runs/release_2_1.rst).*

## Release 2.1

Release 2.1 is commit 83178e0, a power spin of release 2.0 at both speed
grades and a drop-in for it: the same outline, pins, pin order, pin layers,
scan ports, SRAMs and cycle figures. Its RTL (frozen at a212c17) puts a
clock gate ahead of each of the 22 SRAM clock pins, enabled by the register
that drives the macro's `ce_in`, so that an SRAM sees only the edges of its
accesses: the kit's SRAM Liberty charges every clock edge, and with free
clocks the SRAMs took 68.34 of release 2.0's 147.04 mW at 1.1 GHz. One
layout is built against 909 ps and signed off with both grades'
configurations, `signoff/prach_analyzer_1100.toml` (909 ps) and
`signoff/prach_analyzer.toml` (1,000 ps). A new chip takes release 2.1 at
either grade; [release notes](doc/release.rst) say what releases 2.0 and
1.5 mean for a chip that holds them.

## Targets and results

All figures are from the release run: a clean checkout of 83178e0 with the
locked files beside it, `make layout`, `make signoff SIGNOFF_FLAGS=--record`
(both grades and every own check), `make handoff` with its read-back, `make
handoff-compare` against release 2.0's views, and `signoff run ...
--release` for each grade (run record [Release 2.1](runs/release_2_1.rst)).
A second build of the same code gave the same final DEF and GDS byte for
byte. Timing and power that rest on the SRAMs are estimates, because their
Liberty is typical-only.

| target | limit | measured |
|---|---|---|
| SRAM Liberty power, TT, sustained workload | at most 45.6 mW at 1.1 GHz, 41.6 mW at 1.0 GHz (two thirds of release 2.0) | 25.39 mW, 23.34 mW (release 2.0: 68.34, 62.44); 24.97 mW predicted by the measured duties |
| power that is not SRAM, gates and chains included | at most 18.9 mW at 1.1 GHz, 17.2 mW at 1.0 GHz | 16.20 mW, 14.74 mW |
| power_mw (with the SRAM analysis figures, 62.40 mW) | at most 126.9 mW, 121.2 mW | 103.98 mW, 100.47 mW |
| leakage, TT | at most 2.935 mW (both grades) | 2.9272 mW |
| static IR drop | at most 2.5% | 1.85% at 1.1 GHz, 1.75% at 1.0 GHz |
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 0 ps at 909 ps and at 1,000 ps, func and shift | +66.1 / +121.9 ps at 909 ps, +157.1 / +212.9 ps at 1,000 ps (func / shift) |
| hold, FF and SS, 10 ps | at least +5 ps on sign-off's parasitics | +6.1 ps at FF, +22.7 ps at SS (both grades) |
| SRAM gate enables, SS, 909 ps | timed by sign-off's clock gating check | every gate's enable met, the worst +492.3 ps (`u_root_store.ce_q[3]`) |
| core reset to the port gates, through the clear arc | one core cycle less 100 ps outside and the port's budget | `rec_valid` +67.7 ps, `s_axis_tready` +92.2 ps at 909 ps (own check) |
| stage margins, 500 worst paths | loss within each margin (90/75/50/10 ps) | lost at most 6.2, 32.3, 20.1 and 3.1 ps; second seed 46.5, 50.9, 26.8, 0.7 (own extraction) |
| placed timing, SS, 909 ps | within about 5% of the period | -40.4 ps at placement (4.4%), +29.0 ps on the global routes before repair |
| hold buffers | at most 450, at most 150 on scan links | 232, 28 on scan links |
| clock skew, every register with the spares | 60 ps | 29.0 ps at SS by the clock tree check, sign-off's figure 25.1 ps |
| clock transition | at most 100 ps at SS | 60.2 ps worst (release 2.0: 88.2) |
| SRAM clock lead, SS / FF | 40 to 110 ps / at least 37 ps, every gated chain | 70.8 to 91.8 ps / 37.3 to 62.3 ps |
| tree stage's SRAM clock rounds | settle before their cap of 8 | settled in round 4 |
| SLVT share | at most 35% | 1.7% |
| RC correlation, 500 worst paths | each within 5%, bias under 2% | **missed**: one path (core reset to `rec_valid`) -7.44%; bias 0.75% over the 462 paths that keep their cells |
| spare cells | at least 1%, a complete group within 30 um of every register, spare flops off the chains | 750 in 50 groups (1.29%), every register within 21.8 um, spare flops on no chain |
| cells | about 50,000 | 52,446 synthesized by sign-off's count, 59,157 placed |
| SRAMs | 16 to 22 | 22 (19 x 256x64, 3 x 256x32), each behind its own clock gate |
| utilization | 52% at RTL freeze | 51.6% frozen netlist in release 2.0's core, 55.5% routed |
| outline and pins | release 2.0's, die 334.80 x 133.92 um | equal: the abstract equals release 2.0's, pin order included, 8 chains on the same ports and clocks |
| hand-off read-back | within 1 ps of sign-off | every figure equal to sign-off's, both grades, every mode and corner |
| latency, interval, lane cycles | at most 6,600, 2,200 and 6,400 cycles | 6,330 (spread 0), 2,107, 6,321: unchanged |
| DRC, LVS, antenna, router | clean | 0, clean, no rules in the kit, 0 |
| coverage / mutants | the command's bars | 99.8% lines, 99.5% branches / 29 of 30, 15 of 20 |

## State

The machine's `signoff` command gives **SIGNOFF PASS** on the release run
with both configurations, in both modes at SS, TT and FF, with its lock item
comparing the bench and the limits with the locked copies, and with
`--release`. Every own check of `make signoff` passes but the RC
correlation check, which misses on one path and stands in `tb/pending`
beside the locked row that admits any item. So release 2.1 is signed off at
1.1 GHz and at 1.0 GHz by the command, with that one own target open.

Open and noticed:

- RC correlation: the core reset's path to `rec_valid`, whose long wires
  run on M4 and M6, reads 238.6 ps on extraction against 220.9 ps on the
  global routes (-7.4%); the coupling on those wires is above the layer
  average that the estimate uses. The path meets its bound (+67.7 ps
  through the clear arc). No layout was built to chase it, so the target
  stays open without the three attempts that a listed miss needs; double
  spacing on the reset's long nets or a layer RC refit are the next tries.
- The sign-off command times the core reset's path to the port gates on
  the test-mode mux's consensus arc, because its timer leaves preset and
  clear arcs out; `make check-reset-arcs` times the real path. Release 1.5
  misses its own bound there by 69.9 ps at `rec_valid` and meets release
  2.0's pin-to-pin bounds by 117.6 ps (release notes).
- The placer's seed 1 places the stream logic 83.4 ps short of the
  placement bound and took leakage over its goal on the first layout; the
  release flow uses seed 2, and seed 1 is the second seed of the stage
  margins.
- The slowest SRAM write lead at FF is 37.3 ps against the 37 ps floor, and
  leakage meets its goal by 7.8 uW.
- The review of the plan ran after the RTL change, not before it.
- An SRAM gate stuck closed is found only by functional patterns, and one
  stuck open by nothing but power.
- Mutant survivors as in release 2.0 (tb/README.rst); every SRAM figure is
  an estimate from typical-only views, the SRAM model charges every clock
  edge whether enabled or not (a real SRAM gains less from the gates), and
  the power counts the SRAMs twice.

## Use

The test command, which CI runs (11.4 minutes on a clean clone of 2c1a439
with an empty HOME, by `.ci/run`):

    make ci

`make layout` builds the block from RTL to GDS into `build/` in about
eleven minutes. `make sram-duty` counts the SRAM accesses on the workload. `make signoff` builds it, then signs it off at both grades
and runs every own check (about forty minutes), and `make handoff` then
writes and reads back the views (GDS, LEF, Liberty and constraints per
mode and corner for each grade, SPEF per corner, netlist, scan chain order,
spare cells), using the sign-off's parasitics. `make handoff-compare
HANDOFF_BEFORE=FOLDER` compares them with an earlier release's. The project
needs the machine's `signoff` command (its sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout, Verilator,
Python 3 with NumPy and the ASAP7 kit as installed under `$FLOW_HOME`.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[release notes](doc/release.rst), [design review](doc/design_review.rst),
[bench](tb/README.rst), [runs](runs/index.rst).
