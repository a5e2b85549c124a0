# pitaya-prach: PRACH and SRS correlation analyzer

`prach_analyzer` takes one NR uplink PRACH or SRS occasion of frequency-domain
subcarriers over AXI4-Stream, multiplies each by the conjugate of a stored
Zadoff-Chu root, runs a 1,024-point IFFT with block floating point in one of
three lanes, and sends one 64-bit record per cyclic-shift window (peak delay,
peak power, window power) to the east. Control is APB4 on its own clock. It is
built for ASAP7 in two speed grades from one layout, 1.1 GHz and 1.0 GHz:
52,461 cells and 22 SRAMs, laid out flat.

![layout](doc/layout.png)

*Routed block of release 2.0, 334.80 x 133.92 um: SRAM rows north and
south, logic in the channels and the central channel, stream pins west and
record pins east. Its record is [Release 2.0](runs/release_2_0.rst).*

## Release 2.0

Release 2.0 is commit 28ca433, the 1.1 GHz speed grade (`clk_core` at
909 ps) as a drop-in for release 1.5: the same outline, pins, pin order, pin
layers, scan ports, SRAMs and cycle figures. One layout is built against
909 ps and signed off with both grades' configurations,
`signoff/prach_analyzer_1100.toml` (909 ps) and `signoff/prach_analyzer.toml`
(1,000 ps). Its RTL (frozen at 150b79b) changes one thing: the APB half
learns of a core reset from the synchronizer's first pair, since at 909 ps
the locked bench saw a cut access answered after more than four `pclk`
cycles. The core reset's bounds to the port gates now run from pin to pin
and are timed through the synchronizer's clear arc, which the timer, and
so the sign-off, leaves out by default; release 1.5's layout misses its own
bound on that arc (release notes). [Release notes](doc/release.rst) list
what changed and how to build and sign off the earlier releases.

## Targets and results

All figures are from the release run: a clean checkout of 28ca433 with the
locked files beside it, `make layout`, `make signoff SIGNOFF_FLAGS=--record`
(both grades and every own check), `make handoff` with its read-back, `make
handoff-compare` against release 1.5's views, and `signoff run ...
--release` for each grade (run record [Release 2.0](runs/release_2_0.rst)).
A second build of the same commit gave the same final DEF and GDS byte for
byte. Timing and power that rest on the SRAMs are estimates, because their
Liberty is typical-only.

| target | limit | measured |
|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 30 ps | 0 ps at 909 ps and at 1,000 ps, func and shift | +62.5 / +144.5 ps at 909 ps, +153.5 / +235.5 ps at 1,000 ps (func / shift) |
| hold, FF and SS, 10 ps | at least +5 ps on sign-off's parasitics | +6.1 ps at FF, +22.0 ps at SS (both grades) |
| core reset to the port gates, through the clear arc | one core cycle less 100 ps outside and the port's budget | `rec_valid` +89.8 ps, `s_axis_tready` +114.0 ps at 909 ps (own check) |
| stage margins, 500 worst paths | loss within each margin (90/75/50/10 ps) | lost at most 19.1, 39.6, 18.8 and 0.8 ps; second seed 34.8, 44.3, 35.3, 1.0 (own extraction) |
| hold buffers | at most 450, at most 150 on scan links | 344, 28 on scan links |
| clock skew, every register with the spares | 60 ps | 32.1 ps at SS by the clock tree check, sign-off's figure 29.1 ps |
| clock transition | at most 100 ps at SS, aim 90 | 88.2 ps worst, on a leaf buffer's input (release 1.5: 99.6) |
| SRAM clock lead, SS / FF | 40 to 110 ps / at least 37 ps | 65.8 to 97.1 ps / 43.1 to 65.3 ps |
| power that is not SRAM, TT, sustained workload | at most 18.9 mW at 1.1 GHz (power_mw at most 149.6) | 16.30 mW (power_mw 147.04); 14.83 mW at 1.0 GHz |
| leakage, TT | at most 3.0 mW (1.1 GHz grade), 2.935 mW (1.0 GHz grade) | 2.9289 mW |
| static IR drop | at most 2.5% | 2.36% at the 1.1 GHz workload, 2.21% at 1.0 GHz |
| SLVT share | at most 35% | 1.8% |
| spare cells | at least 1%, a complete group within 30 um of every register, spare flops off the chains | 735 in 49 groups (1.25%), every register within 25.2 um, spare flops on no chain |
| cells | about 50,000 | 52,461 synthesized, 59,431 placed |
| SRAMs | 16 to 22 | 22 (19 x 256x64, 3 x 256x32) |
| utilization | 52% at RTL freeze | 51.5% frozen netlist in release 1.5's core, 55.5% routed |
| outline and pins | release 1.5's, die 334.80 x 133.92 um | equal: the abstract equals release 1.5's but for pin order, 8 chains on the same ports and clocks |
| signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 |
| latency | at most 6,600 cycles, one per length | 6,330 (5.75 us at 1.1 GHz), spread 0 |
| interval, three lanes | at most 2,200 cycles | 2,107 (1.92 us) |
| lane cycles | at most 6,400 | 6,321 |
| placed timing, SS, 909 ps | within about 5% of the period | -34.2 ps at placement, +59.1 ps on the global routes |
| RC correlation, 500 worst paths | each within 5%, bias under 2% | worst -2.40%, bias 0.59% over the 434 paths that keep their cells |
| DRC, LVS, antenna, router | clean | 0, clean, no rules in the kit, 0 |
| coverage / mutants | the command's bars | 99.8% lines, 99.5% branches / 29 of 30, 15 of 20 |
| hand-off read-back | within 1 ps of sign-off | every figure equal to sign-off's, both grades, every mode and corner |

## State

The machine's `signoff` command gives **SIGNOFF PASS** on the release run
with both configurations, in both modes at SS, TT and FF, with its lock item
comparing the bench and the limits with the locked copies, and with
`--release`. Every own check of `make signoff` passes: floorplan with the
spare groups, SLVT share, scan shift through the 8 chains, clock tree (skew
over every register with the spares, insertion, clock transition, the SRAM
leads at SS and at FF), the reset arcs, RC correlation and stage margins on
the 500 worst paths, cell lists, hold buffers against their limits, the
power budget, the clock gate assertions over all twelve bench runs and the
four-state reset check; each is also seen failing on its bad input. So
release 2.0 is signed off at 1.1 GHz and at 1.0 GHz as the specification
defines it. `tb/pending` holds only the locked row that admits any item; no
item stands in it.

Open and noticed:

- The sign-off command times the core reset's path to the port gates on
  the test-mode mux's consensus arc, not through the synchronizer's clear
  arc, because its timer leaves preset and clear arcs out. `make
  check-reset-arcs` times the real path. Release 1.5, signed off on the
  command's figure, misses its own bound there by 69.9 ps at `rec_valid`
  (-42.0 ps at `s_axis_tready`); under release 2.0's pin-to-pin bounds the
  same layout passes with +117.6 ps.
- The reset pins now carry outside budgets (100 ps for `core_rst_n`,
  4.5 ns for `presetn`) that the integrator must meet (integration notes).
- The tree stage's SRAM clock rounds end at their cap with two chains
  still changing; the global routes settle every lead.
- The leakage goal of the 1.0 GHz grade (2.935 mW, release 1.3's) is met by
  6 uW; the 1.1 GHz grade's goal is 3.0 mW.
- Mutant survivors as in release 1.5 (tb/README.rst); every SRAM figure is
  an estimate from typical-only views, and the power counts the SRAMs twice
  (their Liberty and the specification's analysis figures).

## Use

The test command, which CI runs (10.8 minutes on a clean clone of 250204c
with an empty HOME, by `.ci/run`):

    make ci

`make layout` builds the block from RTL to GDS into `build/` in about
eleven minutes. `make signoff` builds it, then signs it off at both grades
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
