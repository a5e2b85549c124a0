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
