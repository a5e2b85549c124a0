===========
Release 2.0
===========

Release 2.0 is the 1.1 GHz speed grade of the block: ``clk_core`` at 909 ps,
with release 1.5's outline, pins, pin order, pin layers, scan ports, SRAMs
and cycle figures, so that the chip can take it in place of release 1.5.
One layout is built against the 909 ps constraints and signed off twice,
with ``signoff/prach_analyzer_1100.toml`` at 909 ps and
``signoff/prach_analyzer.toml`` at 1,000 ps.

Unless a section names another run, the figures below come from the
development runs in working trees of the commits named. The release run's
figures are in *Release run* at the end. Power, and every figure that rests
on the SRAMs, are estimates, since their Liberty is typical-only.

Where 909 ps fails on release 1.5
=================================

Release 1.5's routed layout (c59029c, its release build) was timed with
the 909 ps constraints on sign-off's extraction. Sign-off's timing groups
gave -44.2 ps at ``rec_valid`` and -18.1 ps at ``s_axis_tready``, and the
worst register path at -29.0 ps. Every end within 80 ps of failing,
counted by class at SS in function mode (shift mode fails only the first
class, at -46.4 ps):

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - failing ends
     - ends under +80 ps
     - cause, and the fix taken
   * - core reset to the port gates (``core_rst_n`` to ``rec_valid`` and
       ``s_axis_tready``)
     - -46.9, -21.3
     - 2
     - 2
     - the constraints counted the tree's mean insertion (279 ps) against a
       pin-to-pin bound, and the timer timed the test-mode mux's consensus
       arc in place of the synchronizer's clear arc (below); fixed in the
       constraints and checked with the clear arcs on
   * - butterfly twiddle multiply (twiddle capture register to the 15 x 8
       partial products)
     - -29.8
     - 55
     - 142
     - one 15 x 8 multiply a cycle in LVT; layout: repair with SLVT
   * - correlator multiply (root coefficient to the partial products)
     - -27.0
     - 9
     - 63
     - as above
   * - readout squares (bank select, 16-bit mux and 8 x 9 multiply)
     - -26.5
     - 14
     - 66
     - select fanout and the multiply; layout: repair with SLVT
   * - tracker sum to the float conversion
     - -5.3
     - 1
     - 11
     - 42-bit leading-zero count; layout
   * - stream inputs, record outputs, clock gate enables, SRAM reads and
       writes
     - above +80
     - 0
     - 0
     - none needed

The locked bench, run at the grade's period (909 ps), failed one of its
sixteen items on release 1.5's RTL (8477113)::

    fail run/test=resets,seed=2: ... access to 0000 answered 40.8 ns after core_rst_n fell

That is a class of its own: the APB half saw the core reset through the
synchronizer's second pair, up to two core cycles after the pin, and a fall
just ahead of a ``pclk`` edge missed it (specification, *Clocks, resets and
test*). The fix is the one RTL change of release 2.0 (150b79b): the APB
half watches the first pair. All sixteen bench items then pass at 909 and
at 1,000 ps, with the same cycle figures (lane 6,321, interval 2,107,
latency 6,330 and spread 0).

The classes of register paths needed no RTL. Release 1.5's flow, rebuilt
from RTL at 909 ps with nothing else changed (layout A below), closed all
four at sign-off with 2.2% SLVT, and left only the reset class. Retiming a
multiply was not an option that the bench allows unless the cycle count
stays, and the layout did not need it.

The core reset's real path
--------------------------

The timer leaves preset and clear arcs out unless
``sta_preset_clear_arcs_enabled`` is set, and sign-off does not set it. The
only arc that it then times from ``core_rst_n`` to the port gates is the
consensus input of the test-mode mux (an OA222), which cannot pass an edge
while ``test_mode`` is 0. The real path runs through the first synchronizer
flop's clear arc. On layout A, with the insertion still counted::

    consensus arc (sign-off's view)          -28.4 ps
    through sync_q[1] RESETN to QN          -159.9 ps
      core_rst_n (in)  input delay at the mean arrival     279.1
      3 buffers to RESETN                                   77.0
      sync_q[1] QN (DFFASRHQNx1, SLVT)                      61.8
      inverter, OA222, 4 repeaters, AND2x4, output buffer  218.8
      rec_valid (out)                                      618.9, required 459.0

Release 1.5 therefore gave SIGNOFF PASS on the consensus arc while its real
path missed its own bound: on its release layout and sign-off's parasitics,
at 1,000 ps and with its own constraints, ``checks/reset_arcs.tcl`` reads
-69.9 ps at ``rec_valid`` and -42.0 ps at ``s_axis_tready``. With release
2.0's constraints at 1,000 ps the same layout reads +117.6 and +145.5 ps. The
constraints counted the insertion on the pin's side only: the pin's input
delay had a reference pin at the registers' mean arrival, and the bound's
``-ignore_clock_latency`` took that arrival off the output's budget. A reset
launched from the chip clock and a receiver that captures a cycle later
both sit at that mean arrival, so it drops out. Release 2.0 counts the
pins from the ideal edge with an outside budget of 100 ps for
``core_rst_n`` (4.5 ns for ``presetn``), turns the clear arcs on in every
layout stage, and times both pins with them in ``check-reset-arcs``.

Two other fixes were tried and dropped, each on a layout of its own:

* Layout B ORed the pin into the port term in place of the test-mode mux
  (equal in function, since the pin clears the synchronizer at once). It
  took the consensus arc away, so with the clear arcs off no arc from the
  pin to the port gates was timed at all in function mode, and in shift
  mode the bypass still read -135.3 ps at the tree's estimate, insertion
  counted.
* Layout C built the tree with SLVT leaf buffers to cut the insertion. The
  mean arrival at the global routes rose from 262.7 to 282.1 ps at SS: the
  builder chose smaller cells. Release 1.5's layout 8 had seen the same.

Reviews
=======

The plan of fixes and then the RTL change were each reviewed by a reviewer
with only the requirements and the plan; the findings and what was done
with each are rows of the design review (*Release 2.0 plan*). Two serious
findings changed the plan: the reset pins' outside budgets (100 ps and
4.5 ns, in place of 0) and the hand-off views' clear arcs. A minor one put
the APB synchronizer's sampling window into the interface.

Every layout of the job
=======================

Each row is a layout in its own working tree, in order. Setup and hold are
at SS and FF from the flow's own figures of the routed change (func/shift)
unless sign-off is named. Stage margins give the worst loss at placement,
clock tree, global route and detailed route on the flow's own extraction
against 90/70/45/10 ps; tree slew is the worst clock-tree pin at SS.

.. list-table::
   :header-rows: 1
   :widths: 4 28 30 38

   * - layout
     - change
     - setup, hold
     - other figures, and what it showed
   * - A
     - release 1.5's RTL and flow, constraints at 909 ps (1d921f1)
     - placement -217.3 (``rec_valid`` at the 400 ps planned arrival);
       global routes -30.1; routed change -23.4/-20.3, hold +6.2; sign-off
       -22.1/-21.9 at ``rec_valid``, every register path met
     - SLVT 2.2%; skew 33.0 ps, tree slew 64.3 ps; the real reset path
       -159.9 ps (above)
   * - B
     - A with the pin ORed into the port term and SLVT leaves
     - stopped at the tree: func -9.7 (no reset arc timed), shift -135.3
     - dropped (above)
   * - C
     - A with SLVT leaves
     - routed; mean arrival 282.1 ps at the global routes against 262.7
     - dropped
   * - D
     - reset pins from the ideal edge, clear arcs on in the flow (2997b80)
     - placement -94.9 (ingest, planned stream delay); global routes
       +54.1; routed change +48.0/+101.5, hold +6.5
     - stage margins 54.8/58.7/41.1/1.5; 335 hold buffers (39 on scan
       links); skew 35.7 ps, tree slew 79.2 ps
   * - E
     - the APB half on the first pair (150b79b), reset budgets of 100 ps
       and 4.5 ns (64d9e1a)
     - placement -34.2; global routes +54.0/+83.4; routed change
       +46.7/+90.2, hold +6.1; sign-off slack passed at 909 ps
     - SLVT 1.7%, 404 hold cells; **tree slew 106.3 ps** at SS on
       sign-off's extraction, at ``clkbuf_leaf_0_clk_core/A``: six SRAM
       chains hung their first wire on that first-level net
   * - F
     - each SRAM chain starts with a buffer beside its tap (34c9d94)
     - global routes +54.2/+78.6; routed change +48.0/+85.6, hold +6.0;
       sign-off +58.2 ps at 909 ps, hold +6.1
     - tree slew 82.6 ps (own extraction), skew 34.3 ps, leads 64.9 to
       96.5 ps; the development sign-off below
   * - F, seed 2
     - the placer's other seed with F's flow
     - routed change passed; reset arcs +60.1/+58.5 ps at ``rec_valid``
     - stage margins 49.4/44.6/26.3/1.1, all passed; 343 hold buffers (33
       on scan links); skew 37.6 ps, tree slew 87.8 ps, leads 55.2 to
       94.0 ps

The tree stage's SRAM clock rounds ended at their cap of eight on F with
two chains still changing (release 1.5 ended with one), and the global
routes' rounds settled every lead within the band in three rounds.

The flow of F, with the stage margins derived again for 909 ps (75 and 50 ps
at the tree and on the global routes, f0678dc), is the release flow. Its
second seed (layout G2, beside the release run) lost at most 34.8, 44.3,
35.3 and 1.0 ps against 90, 75, 50 and 10 on the flow's own extraction,
with 343 hold buffers (32 on scan links), 37.5 ps of skew, 88.4 ps of tree
slew, leads of 55.2 to 94.2 ps at SS and the reset arcs at +60.7 ps.

Release run
===========

A clean checkout of 28ca433 with the locked files beside it and an empty
``build``: ``make layout`` (11.2 minutes), ``make signoff
SIGNOFF_FLAGS=--record`` (41.7 minutes, both grades and every own check),
``make handoff``, ``make handoff-compare`` against release 1.5's views, then
``--release`` with each configuration. A second ``make layout`` of the same
commit in another folder gave the same final DEF and GDS (SHA-256
4324717b and 262f7df3).

Sign-off's summary lines of the ``--record`` runs::

    SIGNOFF PASS prach_analyzer_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the ``--release`` runs that followed the hand-off::

    SIGNOFF PASS prach_analyzer_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.0 GHz
     - release 1.5 (1.0 GHz)
   * - setup at SS, func / shift
     - +62.5 / +144.5 ps
     - +153.5 / +235.5 ps
     - +46.8 / +47.0 ps
   * - hold at FF / SS
     - +6.1 / +22.0 ps
     - +6.1 / +22.0 ps
     - +6.2 / +18.7 ps
   * - power (``power_mw``), of it not SRAM
     - 147.04 mW, 16.30 mW
     - 139.67 mW, 14.83 mW
     - 139.74 mW, 14.89 mW
   * - leakage at TT
     - 2.9289 mW
     - 2.9289 mW
     - 2.9241 mW
   * - static IR drop
     - 2.36%
     - 2.21%
     - 2.39%
   * - clock skew (sign-off), port skew
     - 29.1 ps, 16.7 ps
     - 29.1 ps, 16.7 ps
     - 30.2 ps
   * - coverage, mutants
     - 99.8% lines, 99.5% branches; 29 of 30, 15 of 20
     - the same
     - the same

The worst setup paths at SS in function mode are the readout squares
(``set_capture`` to ``square_im_cross``, +62.5 ps at 909 ps, +153.5 ps at
1,000 ps), the correlator's and the butterfly's multiplies (+2 to +3 ps
behind). In sign-off's own view the core reset to ``rec_valid`` reads
+144.3 ps at 909 ps on the consensus arc; ``check-reset-arcs`` reads
+89.8 ps through the clear arc (+88.0 ps in shift), ``s_axis_tready``
+114.0 ps and ``presetn`` +782.7 ps at ``apb_pslverr``. The APB half's
synchronizer sees the core reset 90.4 ps after the pin (through the clear
arc, against its bound of one core cycle), which sets the window in which a
cut access may take a fifth ``pclk`` cycle. The worst hold path
at FF is a lane engine's sequence number into the readout's record
field (+6.1 ps).

Own checks as printed (excerpts)::

    stage           model          paths  margin   worst    mean  over   slack
    placement       placement        500    90.0    19.1   -47.0     0   -32.2
    clock tree      clock_tree       500    75.0    39.6   -20.1     0     3.7
    global route    global_route     500    50.0    18.8    -4.8     0    58.2
    detailed route  extracted        500    10.0     0.8    -4.7     0    52.6
    stage margins: pass
    paths            count    bias   worst over 5%   est ps   ext ps
    same cells         434   0.59%  -2.40%       0    723.0    718.9
    cells changed       66   0.63%   2.09%       0    742.7    738.0
    rc correlation: pass
    func  SS     clk_core register   11370   244.4   276.5   263.0    32.1    57.2
    func  SS     clk_core sram lead     22    65.8    97.1    85.2
    func  SS     clk_core spare        196   244.4   269.2   255.3    24.8    56.9
    func  SS     clk_core tree        1350                                    88.2  clkbuf_leaf_0_clk_core/A
    func  FF     clk_core sram write    22    43.1    65.3    56.2
    clock tree: pass
    hold buffers of build/pnr/final.v: 344
    register to register (function)          278
    input ports to registers                  38
    scan links (shift)                        28
    func core_rst_n to rec_valid: 89.8 ps
    func core_rst_n to s_axis_tready: 114.0 ps
    reset arcs: pass
    slvt share: 1060 of 59431 cell instances, 1.8% (LVT 58371, RVT 0, SRAM-Vt 0), limit 35%
    floorplan_check: 735 spare cells in 49 groups (49 complete), 1.25% of 58647 logic cells, at least 1.0%
    floorplan_check: farthest register from a complete spare group 25.2 um
    scan shift: 8 chains, 11256 flops, pattern of 1852 bits, 3450 cycles at 100 MHz, test_mode and scan_en at 1
    scan shift: pass
    clock gate runs: 12 of 12 passed
    reset check: pass

Every own check's test saw its check fail on its bad input, the stage
margin check's on a placement margin of 0 ps and the reset arc check's on
a 600 ps core cycle among them.

The placement loss splits as before: the 20 paths that lose most get 61.5
ps from the capturing clock, which the tree clocks earlier than the ideal
clock, and give back the 50 ps of planned uncertainty and 13.7 ps of
launching clock; wire and cell estimates differ from extraction by under
7 ps on average.

Clock tree
----------

At SS the registers' mean arrival is 263.0 ps (244.4 to 276.5), 26 ps
under release 1.5's 289.2 ps, and the worst tree pin's slew is 88.2 ps, at
the input of a leaf buffer on a first-level net that now carries one SRAM
chain's first buffer and no chain wire. The SRAM chains' 22 groups lead the
registers' mean by 65.8 to 97.1 ps at SS and their earliest write register
by 43.1 to 65.3 ps at FF.

Power and IR
------------

The power budget (``checks/power_budget``, 1.1 GHz workload) gives
16.297 mW that is not SRAM: 3.754 mW of tree, 4.801 mW of register clock
pins, 1.949 mW of register data, 5.700 mW of logic and 0.093 mW of
leakage. The SRAM chains take 0.977 mW of the tree. The energy a cycle is
the 1.0 GHz grade's within 1% (14.83 mW x 1.1 = 16.31 mW). Static IR drop
is 2.36% at the 1.1 GHz workload with the locked SRAM figures.

Hand-off
--------

``make handoff`` read every figure back equal to sign-off's (0.000 ps
difference) in both modes at SS, TT and FF, for each grade, and the
abstract and GDS agree (222 ports, 224 LEF pins). ``make handoff-compare``
against release 1.5's views::

    prach_analyzer.lef                       equal
    prach_analyzer.scan_chains.txt           same chains and clocks, order changed

The 1.1 GHz Liberty view at SS carries two arcs from ``core_rst_n`` to
``rec_valid``: the consensus arc (174 to 218 ps falling) and the path
through the clear arc (244 to 285 ps falling over the table's first five
slews at 5.8 and 11.5 fF), so a top-level timer takes the real path.

What failed on the way and what was not checked
-----------------------------------------------

* The first development sign-off (layout F) failed only its record item,
  which had no 1.1 GHz rows yet, and the stage margin check's new test,
  whose first bad input (the planned 50 ps of setup uncertainty taken out)
  left the worst placement loss at 64.5 ps, under the 90 ps margin. The
  test now sets the margin to 0 ps.
* A sign-off timing run on layout A failed ``exceptions`` because the
  constraints were edited while it ran, so that its line numbers pointed
  at a blank line. It was not repeated on A; every later run passed.
* The second seed was judged on the flow's own extraction only, as the
  specification allows; no sign-off run read it.
* The SRAM figures are estimates; no SRAM timing or power is checked
  beyond its typical-only Liberty and the locked analysis figures.

Pictures
--------

.. image:: release_2_0_layout.png
   :width: 100%

The routed release layout.

.. image:: release_2_0_density.png
   :width: 100%

Placement density of the release layout.
