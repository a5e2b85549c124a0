# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 in two speed grades from one layout, 1.1 GHz and 1.0 GHz:
52,446 cells and 22 SRAMs with gated clocks, laid out flat.

![layout](doc/layout.png)

*Routed block of release 2.2, 334.80 x 133.92 um: SRAM rows north and
south, logic in the channels and the central channel, stream pins west and
record pins east. Its record is [Release 2.2](runs/release_2_2.rst).*

## Release 2.2

Release 2.2 is commit bae68c3, a layout-only spin of release 2.1 (83178e0)
at both speed grades and a drop-in for it: the same RTL (frozen at a212c17)
and netlist but for two hold buffers and three input buffers sized again,
the same outline, pins, pin order, pin layers, scan ports, SRAMs and cycle
figures. Release 2.1 gated the 22 SRAM clocks for power; release 2.2 set out
to close the specification's RC correlation, which release 2.1 missed on
the core reset's path to `rec_valid` (-7.44%). Its route stage gives 34
long near-critical nets twice the spacing on M4 to M7 and routes with the
constraints loaded. Six layouts were built for it; none met every target
with RC correlation inside 5%, and release 2.2 misses it by 0.11 points on
another path, the best of the layouts that keep the other targets. One
layout is built against 909 ps and signed off with both grades'
configurations, `signoff/prach_analyzer_1100.toml` (909 ps) and
`signoff/prach_analyzer.toml` (1,000 ps). A new chip takes release 2.2 at
either grade; [release notes](doc/release.rst) say what releases 2.1, 2.0
and 1.5 mean for a chip that holds them.

## Targets and results

All figures are from the release run: a clean checkout of bae68c3 with the
locked files beside it, `make layout`, `make signoff SIGNOFF_FLAGS=--record`
(both grades and every own check), `make handoff` with its read-back, `make
handoff-compare` against release 2.1's views, and `signoff run ...
--release` for each grade (run record [Release 2.2](runs/release_2_2.rst)).
The same layout built from b82ed29 in another folder gave the same final
DEF and GDS byte for byte. Timing and power that rest on the SRAMs are
estimates, because their Liberty is typical-only.

| target | limit | measured |
|---|---|---|
| RC correlation, 500 worst paths | each within 5%, bias under 2%, cells kept and cells changed | **missed**: one path (`s_axis_tvalid` to `u_ingest.beat_data_q[23]`) +5.11%; bias 1.48% over the 475 paths that keep their cells, 1.34% (worst +2.50%) over the 25 that change them; release 2.1: -7.44% |
| SRAM Liberty power, TT, sustained workload | at most 45.6 mW at 1.1 GHz, 41.6 mW at 1.0 GHz | 25.38 mW, 23.33 mW |
| power that is not SRAM | at most 18.9 mW at 1.1 GHz, 17.2 mW at 1.0 GHz | 16.16 mW, 14.71 mW |
| power_mw (with the SRAM analysis figures, 62.40 mW) | at most 126.9 mW, 121.2 mW; aim at release 2.1's 103.98 / 100.47 mW | 103.95 mW, 100.44 mW |
| leakage, TT | at most 2.935 mW (both grades) | 2.9272 mW |
| static IR drop | at most 2.5% | 1.85% at 1.1 GHz, 1.75% at 1.0 GHz |
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 0 ps at 909 ps and at 1,000 ps, func and shift | +71.5 / +146.6 ps at 909 ps, +162.5 / +237.6 ps at 1,000 ps (func / shift) |
| hold, FF and SS, 10 ps | at least +5 ps on sign-off's parasitics | +6.1 ps at FF, +22.0 ps at SS (both grades) |
| core reset to the port gates, through the clear arc | one core cycle less 100 ps outside and the port's budget | `rec_valid` +92.4 ps, `s_axis_tready` +101.7 ps at 909 ps (own check) |
| stage margins, 500 worst paths | loss within each margin (90/75/50/10 ps), both placer seeds | lost at most -17.3, 24.5, 1.3 and 0.9 ps; second seed -1.8, 20.2, -3.0, -1.6 (sign-off's extraction of that layout) |
| hold buffers | at most 450, at most 150 on scan links | 234, 27 on scan links |
| clock skew, every register with the spares | 60 ps | 27.8 ps at SS by the clock tree check, sign-off's figure 25.0 ps |
| clock transition | at most 100 ps at SS | 59.6 ps worst |
| SRAM clock lead, SS / FF | 40 to 110 ps / at least 37 ps (aim 40), every gated chain | 71.1 to 92.5 ps / 37.6 to 62.3 ps |
| tree stage's SRAM clock rounds | settle before their cap of 8 | settled in round 4 (the tree is release 2.1's) |
| SLVT share | at most 35% | 1.7% |
| spare cells | at least 1%, a complete group within 30 um of every register, none on a chain | 750 in 50 groups (1.29%), every register within 21.8 um, spare flops on no chain |
| cells | about 50,000 | 52,446 synthesized by sign-off's count, 59,159 placed |
| SRAMs | 16 to 22 | 22 (19 x 256x64, 3 x 256x32), each behind its own clock gate |
| outline and pins | release 2.1's, die 334.80 x 133.92 um | equal: the abstract equals release 2.1's, pin order included, 8 chains on the same ports and clocks in the same order |
| hand-off read-back | within 1 ps of sign-off | within 1 ps, both grades, every mode and corner |
| latency, interval, lane cycles | at most 6,600, 2,200 and 6,400 cycles | 6,330 (spread 0), 2,107, 6,321: unchanged |
| DRC, LVS, antenna, router | clean | 0, clean, no rules in the kit, 0 |
| coverage / mutants | the command's bars | 99.8% lines, 99.5% branches / 29 of 30, 15 of 20 |

## State

The machine's `signoff` command gives **SIGNOFF PASS** on the release run
with both configurations, in both modes at SS, TT and FF, with its lock item
comparing the bench and the limits with the locked copies, and with
`--release`. Every own check of `make signoff` passes but two: the RC
correlation check, which misses by 0.11 points and stands in `tb/pending`
beside the locked row that admits any item, and the stage margin check's
test, whose bad input was no fault on this layout (mended after the run;
the check itself passed). So release 2.2 is signed off at 1.1 GHz and at
1.0 GHz by the command, with RC correlation open.

Open and noticed:

- RC correlation: missed by 0.11 points. Release 2.1's worst path, the core
  reset to `rec_valid`, is gone from the sample (its three 65 um runs are
  spaced and its slack rose), but with the router timed the near-critical
  paths extract faster than the global-route estimate, and the stream's
  valid into the ingest reads 5.11% slow. Six layouts were built, each
  planned from the one before (layer table refit, spacing at global route,
  spacing at detailed route from 30 and from 50 um with the router timed,
  then untimed, then on every layer); their worst figures ran from -14.3%
  to +8.2%, and the one that passed moved the tree and broke the SRAM write
  lead. What limits it: a handful of long nets whose delay the estimate can
  only price by layer from the global routes, while the detailed router
  decides their layers, detours and neighbours. Listed in `tb/pending`.
- The layer table is still the fit of the first layout with spare cells;
  a refit moves the tree, whose trunks the router prices by the clock
  layers' values, so it needs those held first.
- The stage margin check's test failed on the release run (its bad input,
  a placement margin of 0 ps, is no fault where every path gains slack
  after placement); it was mended after the run and passes on the release
  build.
- The slowest SRAM write lead at FF is 37.6 ps against the 37 ps floor,
  and it moves with the routes: the same tree read 36.7 to 36.9 ps on three
  of the job's layouts. Leakage meets its goal by 7.8 uW.
- The sign-off command times the core reset's path to the port gates on
  the test-mode mux's consensus arc, because its timer leaves preset and
  clear arcs out; `make check-reset-arcs` times the real path. Release 1.5
  misses its own bound there by 69.9 ps at `rec_valid` (release notes).
- The placer's seed 1 places the stream logic 83.4 ps short of the
  placement bound; the release flow uses seed 2, and seed 1 is the second
  seed of the stage margins. No seed was chosen for RC correlation.
- The review of release 2.1's plan ran after its RTL change; release 2.2's
  review ran after its layouts.
- An SRAM gate stuck closed is found only by functional patterns, and one
  stuck open by nothing but power.
- Mutant survivors as in release 2.1 (tb/README.rst); every SRAM figure is
  an estimate from typical-only views, the SRAM model charges every clock
  edge whether enabled or not, and the power counts the SRAMs twice.

## Use

The test command, which CI runs (13.1 minutes on a clean clone of ed38073
with an empty HOME, by `.ci/run`):

    make ci

`make layout` builds the block from RTL to GDS into `build/` in about
eleven minutes. `make sram-duty` counts the SRAM accesses on the workload. `make rc-paths`, after `make check-rc-correlation`, splits the RC correlation sample's delay into cells and wires and shows each long net of the paths that are off by over 3%. `make signoff` builds it, then signs it off at both grades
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
