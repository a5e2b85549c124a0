===========
Release 2.1
===========

Release 2.1 gates the clocks of the 22 SRAMs, as a drop-in for release 2.0
at both speed grades: the same outline, pins, pin order, pin layers, scan
ports, SRAMs and cycle figures. One layout is built against the 909 ps
constraints and signed off with ``signoff/prach_analyzer_1100.toml`` at
909 ps and ``signoff/prach_analyzer.toml`` at 1,000 ps.

Unless a section names another run, the figures below come from the
development runs in working trees of the commits named. The release run's
figures are in *Release run*. Power, and every figure that rests on the
SRAMs, are estimates, since their Liberty is typical-only.

Duties and the power they predict
=================================

The kit's SRAM Liberty charges 1.345 pJ on each rise and each fall of a
macro's clock pin, whether ``ce_in`` is high or not, and 0.129 mW of
leakage. With all 22 clocks free, release 2.0's sign-off counted 68.34 mW
of SRAM Liberty power at 1.1 GHz (62.44 mW at 1.0 GHz), almost all of it
clock edges that carried no access. ``make sram-duty`` binds a counter
into the RTL and runs the locked bench's ``workload`` run, which sign-off's
power uses, and counts each macro's accesses between the bench's traffic
bounds (121,890 cycles at 909 ps), by who made them:

.. list-table::
   :header-rows: 1

   * - role
     - macros
     - accessed / all cycles
     - duty
     - predicted at 909 ps (free clock)
     - at 1,000 ps
   * - root store, active bank
     - 4
     - 18,567 / 243,780
     - 0.076
     - 0.71 mW (6.18)
     - 0.67 mW
   * - root store, idle bank
     - 4
     - 1,678 / 243,780
     - 0.007
     - 0.30 mW (6.18)
     - 0.30 mW
   * - work sets, filling
     - 12
     - 9,310 / 730,964
     - 0.013
     - 1.00 mW (18.52)
     - 0.98 mW
   * - work sets, transforming
     - 12
     - 542,720 / 559,998
     - 0.969
     - 13.77 mW (14.19)
     - 12.56 mW
   * - work sets, reading out
     - 12
     - 54,272 / 110,452
     - 0.491
     - 1.43 mW (2.80)
     - 1.31 mW
   * - work sets, waiting for a start
     - 12
     - 0 / 61,266
     - 0
     - 0.07 mW (1.55)
     - 0.07 mW
   * - twiddle tables
     - 3
     - 271,360 / 365,670
     - 0.742
     - 6.98 mW (9.27)
     - 6.37 mW
   * - profile stores
     - 3
     - 13,568 / 365,670
     - 0.037
     - 0.72 mW (9.27)
     - 0.69 mW
   * - all 22
     - 
     - 
     - 0.340
     - 24.97 mW (67.94)
     - 22.93 mW

The prediction holds the clock pin's energy at each access and the
leakage; the other pins' 0.013 pJ a toggle add about 1.3 mW by the bench's
toggles, far more than sign-off's 0.08 mW for them. The loader only reached
the idle bank, and the bench makes no APB access to the tables within the
window. The target of two thirds of release 2.0 (45.6 mW) leaves room; the
model's saving overstates a real SRAM's, whose idle edge costs far less than
an access.

How the tools see a gated clock
===============================

Sign-off's power runs the workload on the final netlist and takes the
activity of 95% of the pins or more, clock pins included. On the first
routed layout (B below) its activity file gives a work set's clock pin
9.26e8 transitions a second at 1.1 GHz, a duty of 0.421, the same as the
gate's output and the RTL's count, and its power by instance gives
25.38 mW for the 22 SRAMs against the 24.97 mW predicted (the rest is
switching on their output nets). The project's power budget reads sign-off's
power by instance and activity, so it counts the same. Nothing counts a
gated SRAM clock at the full rate, so no item is pending.

Plan and review
===============

Each macro gets a clock gate of its own, enabled by the register that
drives its ``ce_in`` (specification, *Memories*); the gate stands at the
end of the SRAM's clock chain, at its pin (*Clock tree*). The review of the
plan, with what closed each finding, is the *Release 2.1 plan* section of
the review table. It ran after the RTL change and the first two layouts;
its serious findings were the far SRAMs' lead at FF and the sized-up gate
on the don't-use list.

RTL changes
===========

a212c17 adds 22 ``clock_gate`` instances, one ahead of each SRAM wrapper's
clock: ``g_macro[m].u_sram_clock_gate`` (enable ``ce_q[m]``) in the root
store, and ``g_set[i].g_bank[b].u_sram_clock_gate`` (``set_ce[i][b]``),
``u_twiddle_clock_gate`` (``twiddle_ce``) and ``u_profile_clock_gate``
(``profile_ce``) in each lane, with ``scan_en`` on the test enable. No
logic is added: each enable is the register that drives the macro's
``ce_in``. The locked bench passes all 16 items at 909 and 1,000 ps with
the same figures (lane 6,321, interval 2,107, latency 6,330, spread 0),
and the clock gate assertions pass the twelve runs at both periods with
three new ones a macro (its gate open at every access, its clock pin rising
at every access and at no other edge outside shift). Synthesis gives 52,468
cells, 11,270 registers and 67 clock gates; the floorplan measures 7,686 um2
of cells and 14,396 um2 of SRAM in release 2.0's core, 51.6%.

Every layout of the job
=======================

Layouts A to F were built in working trees from a212c17 to 83178e0, all
with release 2.1's RTL and netlist (52,468 cells). Placement is the flow's
worst slack at SS after its repair; the tree and global-route columns are
the stage's own worst slack at SS (on the global routes before repair), the
routed change the flow's on its extraction. Leads are at SS over the
registers' mean and at FF over the earliest write register, on the global
routes.

.. list-table::
   :header-rows: 1
   :widths: 4 26 34 36

   * - layout
     - change
     - timing (ps)
     - other figures, and what it showed
   * - A
     - ICGx1 from synthesis and a BUFx6f after it at each SRAM pin, the
       chains ending on the gates (seed 1)
     - stopped after the tree
     - leads 25.2 to 99.7 ps at SS and down to 16.2 ps at FF: the far SRAMs
       of lane 2 and the root store hung on the root with five chain
       buffers, and the gate and buffer added 59 ps
   * - B
     - the gate sized to ICGx8DC (SLVT) at the pin, driving it
     - placement -83.4; tree -22.1; global routes -20.6 before repair,
       which took 1,442 buffers; routed change +56.4, hold +6.0; sign-off
       +62.2, hold +6.1
     - leads 73.6 to 104.9 / 45.6 ps; the tree stage's rounds ran to their
       cap, one pair going from 0 pads to 1 and back (a pad moved it by
       26 ps); sign-off power 104.39 mW, SRAM Liberty 25.38 mW,
       **leakage 2.9426 mW** over the 2.935 mW goal (1,171 SLVT rebuffers
       against release 2.0's 309); IR 1.63%
   * - B, seed 2
     - B with the placer's other seed
     - placement -40.4; global routes +29.4 before repair, 117 buffers
     - the stream logic sat 64 um nearer its pins than in B; the correlator's
       products 30 ps better after the tree
   * - B, placement trial
     - B with the placement repair told to spend more area a picosecond
     - placement -105.6 (TNS -4,720 against -8,870)
     - worse at the worst end; dropped
   * - C
     - B with a chain kept from going back to a set-up that it had
     - placement -83.4; tree -21.5; routed change +57.1, hold +5.7
     - the rounds settled in round 3; leads 74.8 to 104.9 / 47.4 ps; 319
       hold buffers
   * - D
     - seed 2 and LVT gates (ICGx8DC_ASAP7_75t_L)
     - placement -40.4; tree -9.5; global routes +28.8 before repair (131
       buffers); routed change +60.4, hold +5.5; sign-off +63.1, hold +5.9
     - **leads 58.5 to 102.5 / 29.5 ps**: lane 2's twiddle table fell
       under the 37 ps floor, 6 ps of it the LVT gate; leakage 2.9278 mW,
       power 104.20 mW, IR 2.06%
   * - E
     - a single SRAM's gate in place of its chain's last buffer
     - placement -40.4; tree -9.6; global routes +29.0 (141 buffers);
       routed change +58.9, hold +5.8
     - leads 78.6 to 104.2 / 42.4 ps; rounds settled in round 4; 231 hold
       buffers
   * - F
     - the SRAM gate cell in the technology set-up, placed only by the tree
       stage; the global routes pad per chain (83178e0)
     - as E: routed change +58.2, hold +5.8; sign-off +66.1 (909 ps) and
       +157.1 (1,000 ps), hold +6.1
     - the release layout: its development sign-off passed every item
       but the record at both grades; own checks failed the gate picture
       (67 gates against its 48 colours, mended) and RC correlation
   * - F, seed 1
     - the release flow with the placer's seed 1
     - placement -83.4; routed change +52.3, hold +5.6
     - stage margins lost 46.5/50.9/26.8/0.7 ps against 90/75/50/10, all
       passed (the flow's own extraction)

Layout B's leakage decided the seed. The repair on its global routes put
SLVT buffers on the correlator's products, which the chain of synthesis and
placement had left 20 ps short; seed 2 left them 29 ps ahead and its
placement met the 5% bound that seed 1 missed by 38 ps. The LVT gate gave
back 1.9 uW of leakage and cost the far chains 6 ps, which E won back by
dropping the single SRAMs' last chain buffer.

Release run
===========

A clean checkout of 83178e0 with the locked files beside it and an empty
``build``: ``make layout``, ``make signoff SIGNOFF_FLAGS=--record`` (both
grades and every own check), ``make handoff``, ``make handoff-compare``
against release 2.0's views, then ``--release`` with each configuration.
The layout was first built from 4c69ce8 in the checkout; 83178e0 adds only
the gate picture's check and the ``tb/pending`` row, which no stage reads.
A second ``make layout`` of the same code in another folder gave the same
final DEF and GDS (SHA-256 e447e892 and 0395d2ac).

Sign-off's summary lines of the ``--record`` runs::

    SIGNOFF PASS prach_analyzer_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the ``--release`` runs that followed the hand-off::

    SIGNOFF PASS prach_analyzer_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The row that ``tb/pending`` adds for the RC correlation miss names an own
check, so no item of the command stood open under it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.0 GHz
     - release 2.0 (1.1 / 1.0 GHz)
   * - setup at SS, func / shift
     - +66.1 / +121.9 ps
     - +157.1 / +212.9 ps
     - +62.5 / +144.5, +153.5 / +235.5 ps
   * - hold at FF / SS
     - +6.1 / +22.7 ps
     - +6.1 / +22.7 ps
     - +6.1 / +22.0 ps
   * - power (``power_mw``)
     - 103.98 mW
     - 100.47 mW
     - 147.04 / 139.67 mW
   * - of it SRAM Liberty, not SRAM
     - 25.39 mW, 16.20 mW
     - 23.34 mW, 14.74 mW
     - 68.34 / 62.44 mW, 16.30 / 14.83 mW
   * - leakage at TT
     - 2.9272 mW
     - 2.9272 mW
     - 2.9289 mW
   * - static IR drop
     - 1.85%
     - 1.75%
     - 2.36 / 2.21%
   * - clock skew (sign-off), port skew
     - 25.1 ps, 14.9 ps
     - 25.1 ps, 14.9 ps
     - 29.1 ps, 16.7 ps
   * - SLVT share, cells placed
     - 1.7%, 59,157
     - the same
     - 1.8%, 59,431
   * - coverage, mutants
     - 99.8% lines, 99.5% branches; 29 of 30, 15 of 20
     - the same
     - the same

Own checks as printed (excerpts)::

    stage           model          paths  margin   worst    mean  over   slack
    placement       placement        500    90.0     6.2   -43.7     0   -40.4
    clock tree      clock_tree       500    75.0    32.3   -16.3     0    30.1
    global route    global_route     500    50.0    20.1    -7.2     0    58.6
    detailed route  extracted        500    10.0     3.1    -4.4     0    58.2
    stage margins: pass
    paths            count    bias   worst over 5%   est ps   ext ps
    same cells         462   0.75%  -7.44%       1    700.8    695.7
    cells changed       38   0.57%   2.41%       0    732.6    728.4
    rc correlation: -7.4% 220.9 ps against 238.6 ps, core_rst_n to rec_valid
    rc correlation: FAIL 1 paths with the same cells differ by over 5%
    func  SS     clk_core register   11374   247.0   276.0   264.2    29.0    51.0
    func  SS     clk_core sram lead     22    70.8    91.8    81.8
    func  SS     clk_core spare        200   247.4   265.6   256.5    18.2    51.0
    func  SS     clk_core tree        1540                                    60.2  clkbuf_0__012570_/A
    func  FF     clk_core sram write    22    37.3    62.3    53.6
    clock tree: pass
    hold buffers of build/pnr/final.v: 232
    register to register (function)          195
    input ports to registers                   9
    scan links (shift)                        28
    func core_rst_n to rec_valid: 67.7 ps
    func core_rst_n to s_axis_tready: 92.2 ps
    reset arcs: pass
    slvt share: 987 of 59157 cell instances, 1.7% (LVT 58170, RVT 0, SRAM-Vt 0), limit 35%
    floorplan_check: 750 spare cells in 50 groups (50 complete), 1.29% of 58357 logic cells, at least 1.0%
    floorplan_check: farthest register from a complete spare group 21.8 um
    scan shift: 8 chains, 11256 flops, pattern of 1852 bits, 3450 cycles at 100 MHz, test_mode and scan_en at 1
    scan shift: pass
    cell lists: PASS
    power budget: SRAMs 25.386 mW, limit 45.600 mW
    power budget: not SRAM 16.197 mW, limit 18.900 mW
    power budget: SRAMs 23.337 mW, limit 41.600 mW
    power budget: not SRAM 14.738 mW, limit 17.200 mW
    clock gate runs: 12 of 12 passed
    reset check: pass

Every own check but RC correlation passed, and each check's test saw it
fail on its bad input, among them the cell list check on a register gate
sized like an SRAM gate, the clock gate assertions on a gate held open and
the power budget on each part over its limit. The clock gate runs passed at
909 and at 1,000 ps.

The RC correlation miss is the core reset's path to ``rec_valid``: three
long nets of its inverter chain, about 65 um each, mostly on M4 and M6, read
20.2, 17.7 and 10.0 fF on extraction against 16.3, 15.6 and 10.1 fF on the
global routes, and their wire delays 14.8, 15.9 and 7.8 ps against 9.4, 9.8
and 5.2 ps. The layer fit over every signal net puts M6 at 0.165 fF/um
against the flow's 0.153, with a per-net error of 20% in capacitance, so
this path's wires carry more coupling than the layer average. The path
meets its bound through the clear arc by 67.7 ps, and the stage margins
hold it (3.1 ps lost on the detailed route). It stands in ``tb/pending``;
no layout was built to chase it.

Clock tree
----------

At SS the registers' mean arrival is 264.2 ps (247.0 to 276.0, 29.0 ps of
skew) and the worst tree pin's slew is 60.2 ps (release 2.0: 88.2 ps). The
tree stage built 16 chains for the 22 SRAMs: six pairs share a chain whose
last buffer drives their two gates, and ten SRAMs have a chain of their own
whose gate takes the last buffer's place. Seven chains start on a
first-level net of the free tree and nine on the root's net, each with its
first buffer beside the tap. The stage's rounds settled in round 4 (9, 7, 2,
1 and 0 chains changed). The global routes added two pads; lane 2's twiddle
table, 42.4 ps ahead at FF against the stage's 43 ps aim, had none to give
up. The
gates lead the registers' mean by 70.8 to 91.8 ps at SS and their earliest
write register by 37.3 to 62.3 ps at FF; the least is lane 2's twiddle
table, five chain buffers from the root. At their clock pins the SRAMs see
33.2 ps of slew at SS, from the gates.

Power and IR
------------

The power budget (``checks/power_budget``) reads 16.197 mW that is not
SRAM at 1.1 GHz: 3.670 mW of tree (0.672 mW of it the SRAM chains and
their gates' clock pins, against 0.977 mW of chains in release 2.0), 4.788
mW of register clock pins, 1.981 mW of register data, 5.667 mW of logic
and 0.091 mW of leakage. At 1.0 GHz it is 14.738 mW. The SRAMs' Liberty
power by instance is 25.386 mW at 1.1 GHz and 23.337 mW at 1.0 GHz,
0.4 mW over the duties' prediction, which leaves out switching on their
output nets. By role at 1.1 GHz, in sign-off's power by instance: work sets
16.65 mW, twiddle tables 7.00 mW, root store 1.01 mW, profile stores
0.72 mW. Static IR drop is 1.85% (12.9 mV) at 1.1 GHz and 1.75% at 1.0 GHz,
with the locked SRAM figures.

Worst paths
-----------

The worst setup paths at SS in function mode are the correlator's products
(``u_root_store.coefficient_q`` to ``u_correlator.high_q``, +66.1 ps at
909 ps, +157.1 ps at 1,000 ps), the readout squares (+66.7 ps) and the
butterfly's products (+68.7 ps). The core reset to ``rec_valid`` reads
+121.8 ps at 909 ps in sign-off's view (the consensus arc) and +67.7 ps
through the clear arc (``check-reset-arcs``; ``s_axis_tready`` +92.2 ps).
The worst hold path at FF runs from ``u_ingest.beat_index_q`` to the
correlator's index (+6.1 ps). The worst SRAM gate enable
(``make gate-enable-paths``, sign-off's parasitics at SS, 909 ps) runs from
``u_root_store.ce_q[3]`` to its gate, +492.3 ps; every gate's enable has
between 492.3 and 551.3 ps.

Hand-off
--------

``make handoff`` read every figure back equal to sign-off's (0.000 ps
difference) in both modes at SS, TT and FF, for each grade, and the
abstract and GDS agree (222 ports, 224 LEF pins). ``make handoff-compare``
against release 2.0's views::

    prach_analyzer.lef                       equal
    prach_analyzer.scan_chains.txt           same chains and clocks, order changed
    prach_analyzer.gds, .v, .spef, .lib, .sdc  changed

The abstract is equal to release 2.0's, pin order included. The timing
views have the same 533 arcs, with no power tables in them (the power
figures are in the integration notes). Their largest table entries at SS in
function mode move by up to 7 ps at every stream, record and APB data pin,
but for these: ``core_rst_n`` to ``rec_valid`` +36.4 ps and to
``s_axis_tready`` +21.2 ps (the reset path whose long wires the RC
correlation reads slow), the clock to ``rec_valid`` +23.7 ps and to
``s_axis_tready`` +14.9 ps, ``core_rst_n``'s setup to ``clk_core``
+30.3 ps, and ``apb_psel``'s setup to ``pclk`` +85.9 ps on its 10 ns
period. Each stays within its port budget, as the read-back shows.

What failed on the way and what was not checked
-----------------------------------------------

* Layout A's gate and buffer left the far SRAMs under the lead bands, and
  layout D's LVT gate left lane 2's twiddle table 29.5 ps ahead of its
  writes at FF; E mended both by dropping the single chains' last buffer.
* Layout B's leakage (2.9426 mW) missed the 2.935 mW goal that both grades
  carry; the seed and the LVT gates brought it to 2.9272 mW.
* The placement repair told to spend more area a picosecond made the worst
  placed slack worse (-105.6 ps) and was dropped.
* The gate picture refused the release layout on the development run (67
  gates against 48 colours); the SRAM gates now share one grey marker. RC
  correlation fails on one path (above), and stands in ``tb/pending``.
* The review of the plan ran after the RTL change and the first layouts,
  not before the RTL as planned; it found no fault in the RTL.
* Layout B's sign-off failed only its record item (power 104.39 mW against
  the recorded 147.04 mW), as did D's and the development runs of F, since
  the record was renewed only on the release run.
* Layouts C and E were not signed off; C's figures are the flow's. The
  second seed was judged on the flow's own extraction only.
* An SRAM gate stuck open or closed is not covered by scan, and the
  functional bench covers a stuck-closed gate only through the accesses that
  it makes. The bench makes no APB access to the twiddle tables or profile
  stores inside the power window, so their duty there is the engine's and
  the readout's alone.
* The SRAM figures are estimates; no SRAM timing or power is checked
  beyond its typical-only Liberty and the locked analysis figures, and the
  model charges idle clock edges in full.

Pictures
--------

.. image:: release_2_1_layout.png
   :width: 100%

The routed release layout.

.. image:: release_2_1_clock_gates.png
   :width: 100%

The clock gates of the release layout: each register coloured by the gate
whose branch it sits on, the register gates numbered, and the 22 SRAM gates
in grey at their SRAMs' clock pins.
