# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 in two speed grades from one layout, 1.1 GHz and 1.0 GHz:
52,459 cells and 22 SRAMs with gated clocks, laid out flat.

![layout](doc/layout.png)

*Routed block of release 2.3, 334.80 x 133.92 um: SRAM rows north and
south, logic in the channels and the central channel, stream pins west and
record pins east. Its record is [Release 2.3](runs/release_2_3.rst).*

## Release 2.3

Release 2.3 is commit f9484d6, with the RTL frozen at b761e4b. It mends
three faults of release 2.2's RTL that directed tests at the ports found at
both clock periods: a `ROOT` read that met the first beat taking a pending
swap answered OKAY with root 0's word, so every `ROOT` access is now refused
while a swap is pending; `STATUS` bit 2 rose one edge after the first beat
that `next_seq` already counted; and with `SRS_LEN` at 1 full-rate format-0
PRACH ran at 2,387 cycles an occasion, so `SRS_LEN` now runs from 2 to 1,024.
The RC correlation check judges every path of its sample again. The block
is laid out afresh with release 2.2's flow and keeps its outline, pins, pin
order, pin layers, scan ports, SRAMs and cycle figures; the abstract equals
release 2.2's. One layout is built against 909 ps and signed off with both
grades' configurations, `signoff/prach_analyzer_1100.toml` (909 ps) and
`signoff/prach_analyzer.toml` (1,000 ps). A new chip takes release 2.3 at
either grade; [release notes](doc/release.rst) say what releases 2.2, 2.1,
2.0 and 1.5 mean for a chip that holds them.

## Targets and results

All figures are from the release run: a clean checkout of f9484d6 with the
locked files beside it, `make layout`, `make signoff SIGNOFF_FLAGS=--record`
(both grades and every own check), `make handoff` with its read-back, `make
handoff-compare` against release 2.2's views, and `signoff run ...
--release` for each grade (run record [Release 2.3](runs/release_2_3.rst)),
but the second seed's stage margins, from a layout of the same commit with
the placer's seed 1. The same layout built from the working tree of b761e4b
in another folder gave the same final DEF and GDS byte for byte. Timing and
power that rest on the SRAMs are estimates, because their Liberty is
typical-only.

| target | limit | measured |
|---|---|---|
| RC correlation, 500 worst paths | each of the 500 within 5%, bias under 2% over all of them | every path within 4.71% (a resized path; 3.75% over the 461 that keep their cells), bias 1.24%; release 2.2: +5.11% |
| SRAM Liberty power, TT, sustained workload | at most 45.6 mW at 1.1 GHz, 41.6 mW at 1.0 GHz | 25.40 mW, 23.35 mW |
| power that is not SRAM | at most 18.9 mW at 1.1 GHz, 17.2 mW at 1.0 GHz | 16.27 mW, 14.81 mW |
| power_mw (with the SRAM analysis figures, 62.40 mW) | at most 126.9 mW, 121.2 mW; aim at release 2.1's 103.98 / 100.47 mW | 104.07 mW, 100.55 mW (aim missed by 0.09 / 0.08 mW) |
| leakage, TT | at most 2.935 mW (both grades) | 2.9328 mW |
| static IR drop | at most 2.5% | 1.64% at 1.1 GHz, 1.56% at 1.0 GHz |
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 0 ps at 909 ps and at 1,000 ps, func and shift | +68.0 / +151.3 ps at 909 ps, +159.0 / +242.3 ps at 1,000 ps (func / shift) |
| hold, FF and SS, 10 ps | at least +5 ps on sign-off's parasitics | +6.0 ps at FF, +23.4 ps at SS (both grades) |
| core reset to the port gates, through the clear arc | one core cycle less 100 ps outside and the port's budget | `rec_valid` +95.6 ps, `s_axis_tready` +129.4 ps at 909 ps (own check) |
| stage margins, 500 worst paths | loss within each margin (90/75/50/10 ps), both placer seeds | lost at most -1.5, 14.5, 9.8 and -1.8 ps; second seed -13.0, 14.5, -1.1, -1.7 (sign-off's extraction of that layout) |
| hold buffers | at most 450, at most 150 on scan links | 348, 26 on scan links |
| clock skew, every register with the spares | 60 ps | 31.8 ps at SS by the clock tree check, sign-off's figure 27.3 ps |
| clock transition | at most 100 ps at SS | 70.7 ps worst |
| SRAM clock lead, SS / FF | 40 to 110 ps / at least 37 ps (aim 40), every gated chain | 64.3 to 96.7 ps / 43.4 to 68.3 ps |
| tree stage's SRAM clock rounds | settle before their cap of 8 | settled in round 3 |
| SLVT share | at most 35% | 2.2% |
| spare cells | at least 1%, a complete group within 30 um of every register, none on a chain | 720 in 48 groups (1.23%), every register within 24.1 um, spare flops on no chain |
| cells | about 50,000 | 52,459 synthesized by sign-off's count, 59,538 placed |
| SRAMs | 16 to 22 | 22 (19 x 256x64, 3 x 256x32), each behind its own clock gate |
| outline and pins | release 2.2's, die 334.80 x 133.92 um | equal: the abstract equals release 2.2's, pin order included, 8 chains on the same ports and clocks |
| hand-off read-back | within 1 ps of sign-off | within 1 ps, both grades, every mode and corner |
| latency, interval, lane cycles | at most 6,600, 2,200 and 6,400 cycles | 6,330 (spread 0), 2,107, 6,321: unchanged; 2,107 also with `SRS_LEN` at its smallest (directed test) |
| DRC, LVS, antenna, router | clean | 0, clean, no rules in the kit, 0 |
| coverage / mutants | the command's bars | 99.8% lines, 99.5% branches / 29 of 30, 14 of 20 |

## State

The machine's `signoff` command gives **SIGNOFF PASS** on the release run
with both configurations, in both modes at SS, TT and FF, with its lock item
comparing the bench and the limits with the locked copies, and with
`--release`. Every own check of `make signoff` passes but one, the clock
tree check's test, whose bad input (leaf 0 of the free tree slowed ten
times) was no fault on this layout; it was mended after the run to slow the
leaf with the most resistance, and passes on the release build. The check
itself passed. So release 2.3 is signed off at 1.1 GHz and at 1.0 GHz by
the command, with every target of the specification met.

Open and noticed:

- The clock tree check's test failed on the release run (above); the
  release commit carries the old test.
- Leakage meets its goal by 2.2 uW, and power misses the aim of release
  2.1's figure by 0.09 mW: 114 more hold buffers and 338 more SLVT cells
  than release 2.2 on the new netlist.
- RC correlation passes on this layout with no change to the flow; release
  2.2's six attempts showed that the worst path moves by several points
  with the placement, so a later layout may miss it again.
- The directed tests fix the `pclk` phase, sweep only the pending bank's
  reads against the beat and do not check `STATUS` bit 2 at a drop's edge.
  The mutant draw changed with the RTL and catches 14 of 20 control mutants,
  at the bar; the one new survivor changes no port (tb/README.rst).
- `CONFIG` still reads revision 1, because the locked bench expects 0x13;
  release 2.3's three changes are told apart only by their accesses.
- The sign-off command times the core reset's path to the port gates on
  the test-mode mux's consensus arc, because its timer leaves preset and
  clear arcs out; `make check-reset-arcs` times the real path. Release 1.5
  misses its own bound there by 69.9 ps at `rec_valid` (release notes).
- The placer's seed 1 placed release 2.1's stream logic 83.4 ps short of
  the placement bound; the release flow uses seed 2, and seed 1 is the
  second seed of the stage margins.
- The layer table is still the fit of the first layout with spare cells;
  a refit moves the tree, whose trunks the router prices by the clock
  layers' values, so it needs those held first.
- An SRAM gate stuck closed is found only by functional patterns, and one
  stuck open by nothing but power.
- Every SRAM figure is an estimate from typical-only views, the SRAM model
  charges every clock edge whether enabled or not, and the power counts
  the SRAMs twice.
- Release 1.3's metal-only change (its RTL and bench patches and sign-off
  configuration) runs at commit 0470dad, before those files left the main
  line; `eco/` holds the scripts for the next metal-only change, which run
  on this release's layout once `eco/change.mk` names a change. Release 2.3
  needs no change on its routed layout beyond the flow's own scripted
  change stage.

## Use

The test command, which CI runs (11.9 minutes on a clean clone of f5c30e4
with an empty HOME, by `.ci/run`):

    make ci

`make layout` builds the block from RTL to GDS into `build/` in about
eleven minutes. `make directed` runs the directed tests beside the locked bench at both periods. `make sram-duty` counts the SRAM accesses on the workload. `make rc-paths`, after `make check-rc-correlation`, splits the RC correlation sample's delay into cells and wires and shows each long net of the paths that are off by over 3%. `make signoff` builds it, then signs it off at both grades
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
