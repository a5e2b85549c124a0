=============
Release notes
=============

Release 2.3 of ``prach_analyzer`` is commit f9484d6, with the RTL frozen
again at b761e4b for three mends at the registers and the stream: every
``ROOT`` access is refused while a swap is pending, ``STATUS`` bit 2 counts
an occasion from the edge of its first beat, and ``SRS_LEN`` runs from 2 to
1,024, so that full-rate PRACH keeps its 2,107 cycles an occasion at every
legal setting. It is laid out afresh from that RTL with release 2.2's flow
and keeps the outline (334.80 x 133.92 um), pins, pin order, pin layers,
scan ports, SRAMs and cycle figures, with ``clk_core`` at 909 ps or
1,000 ps. One layout serves both grades and is signed off with each grade's
configuration (``prach_analyzer_1100`` at 909 ps, ``prach_analyzer`` at
1,000 ps).

Which release a chip takes
==========================

.. list-table::
   :header-rows: 1

   * - grade
     - a new chip
     - also signed off
   * - 1.1 GHz
     - release 2.3
     - releases 2.2, 2.1 and 2.0
   * - 1.0 GHz
     - release 2.3
     - releases 2.2, 2.1, 2.0 and 1.5

Release 2.3 differs from release 2.2 at the registers only where software
met a fault: a ``ROOT`` read while a swap is pending ends with PSLVERR (on
release 2.2 a read of the inactive bank was served, and one that met the
first beat taking the swap could return root 0's word as OKAY), a write of
0 or 1 to ``SRS_LEN`` ends with PSLVERR (release 2.2 took 1, and full-rate
format 0 then ran at 2,387 cycles an occasion), and ``STATUS`` bit 2 rises
at the first beat's edge with ``next_seq`` (one edge later on release 2.2)
and falls at a drop's edge. Software that reads the roots back before it
writes ``SWAP`` and keeps ``SRS_LEN`` at 2 or more sees no difference. The
abstract and chain ports are release 2.2's; the netlist, SPEF and timing
views are new, and their largest moves are on the ``pclk`` side (up to
114 ps on its 10 ns period). A chip that holds release 2.2 may keep it
where its software keeps to those two rules and does not read ``STATUS`` bit
2 at a first beat's edge; it takes release 2.3 for the faults' sake alone,
since the abstract is the same.

Releases 2.1 and 2.2 are alike at every port, register, pin and power
figure; release 2.2 routes 34 long near-critical nets with twice the
spacing and its router with timing, which leaves 5.4 ps more setup slack at
909 ps and the paths to ``rec_valid`` 19 to 24 ps faster in the timing
views. Both miss the specification's RC correlation (release 2.1 by 2.44
points, release 2.2 by 0.11; *Changes in release 2.2 since release 2.1*), a figure of the
flow's estimate, not of the block. A chip that holds release 2.1 may keep
it, since the abstract is the same.

Releases 2.0 and 2.1 are alike at every port, register, pin and timing
budget; release 2.1 takes about 43 mW less on the sustained workload at
1.1 GHz (39 mW at 1.0 GHz). A chip that already holds release 2.0 may keep
it, or take release 2.1 for power alone, since the abstract is the same.

A chip that holds release 1.5 at 1.0 GHz keeps a block whose core reset
reaches ``rec_valid`` and ``s_axis_tready`` through the synchronizer's clear
arc later than its own bound allowed (-69.9 and -42.0 ps, *Release 1.5 and
its reset path*). That bound counted the reset pin from the registers' mean
clock arrival. Timed from pin to pin with release 2.0's budgets (the pin
within 100 ps of the ideal clock edge), the same layout meets them by 117.6
and 145.5 ps. Such a chip is sound where its reset generator meets that
100 ps budget; where it cannot, the port gates may fall up to 70 ps after the
edge that the chip's own timing expects, so the top must take
``rec_valid`` and ``s_axis_tready`` as undefined in the first core cycle of a
reset, or move to release 2.0, 2.1 or 2.2, which change nothing at the pins.

What it is
==========

.. list-table::
   :header-rows: 1

   * - item
     - commit or value
   * - RTL
     - frozen again at b761e4b (specification, *RTL freeze*)
   * - layout
     - ``make layout`` from the RTL, byte for byte at the pinned thread count
   * - modes signed off
     - ``func`` (``clk_core`` 1.1 GHz and 1.0 GHz, ``pclk`` 100 MHz) and
       ``shift`` (both clocks at 100 MHz)
   * - corners signed off
     - SS (0.63 V, 100 C) for setup, FF and SS for hold, TT for power and IR
       drop, with 5% OCV and 10% on the SRAMs
   * - sign-off
     - SIGNOFF PASS of ``signoff/prach_analyzer_1100.toml`` and
       ``signoff/prach_analyzer.toml`` with ``--release`` on the release run
       (README) and every own check of ``make signoff``

Behaviour by release
====================

.. list-table::
   :header-rows: 1

   * - releases
     - ``CONFIG`` (0x0004)
     - ``DROPPED`` (0x0014)
   * - 1.0, 1.1, 1.2
     - 0x03 (revision 0)
     - wraps from 0xFFFF to 0
   * - 1.3, 1.4, 1.5
     - 0x13 (revision 1)
     - holds at 0xFFFF until a core reset
   * - 2.0 to 2.3
     - 0x13 (revision 1)
     - holds at 0xFFFF until a core reset

Release 2.3 keeps revision 1, since the locked bench reads ``CONFIG`` as
0x13, and differs from release 2.2 in three accesses: a ``ROOT`` read while a
swap is pending and a write of 1 to ``SRS_LEN`` end with PSLVERR, and
``STATUS`` bit 2 is set from the edge of an occasion's first beat to its
drop or the end of its flight. Releases 1.3 to 2.2 behave alike at every port and register; release
1.4 takes less power than 1.3, release 1.5 has release 1.4's RTL, and
release 2.0 ends an APB access that a core reset cuts within four ``pclk``
cycles of the reset at every phase of the two clocks (up to release 1.5 it
could take two core cycles more). Software that reads ``CONFIG`` 7:4 as 0 must take a
``DROPPED`` read as a count modulo 65,536.

Changes since release 2.2
=========================

The run record `Release 2.3 <../runs/release_2_3.rst>`_ gives the causes
and figures.

* RTL (b761e4b): every ``ROOT`` access is refused while a swap is pending,
  as writes already were; ``STATUS`` bit 2 and the table rule take the
  ingest's busy flag and the lanes' busy bits of the same ``STATUS`` value;
  ``SRS_LEN`` runs from 2 to 1,024 and a first beat no longer waits for a
  lane. Two registers fewer (11,268).
* Directed tests beside the locked bench (``make directed``, in CI): each
  fails on release 2.2's RTL at both periods and passes on release 2.3's.
* The RC correlation check judges every one of the 500 paths and the bias
  over all of them, as the specification's limit reads; release 2.2's check
  had judged the paths that keep their cells only. Release 2.3 meets it:
  worst +4.71%, bias 1.24%.
* Layout: release 2.2's flow on the new netlist; 55 spaced nets, 348 hold
  buffers, 48 spare groups. Setup at SS +68.0 ps at 909 ps and +159.0 ps at
  1,000 ps (release 2.2: +71.5 and +162.5); hold +6.0 ps at FF; power
  104.07 / 100.55 mW; leakage 2.9328 mW, 2.2 uW under its goal; IR drop
  1.64% / 1.56%.
* The SRAM write lead at FF is 43.4 ps (release 2.2: 37.6 ps against the
  37 ps floor), and the clock tree's register skew 31.8 ps at SS.

Changes in release 2.2 since release 2.1
========================================

The run record `Release 2.2 <../runs/release_2_2.rst>`_ gives the causes
and figures.

* Layout only: long nets of near-critical paths (pins 50 um or more apart,
  driver slack 150 ps or less on the global routes; 34 nets) route with
  twice the spacing on M4 to M7, and the detailed router routes with the
  constraints loaded. The tree and the global routes are release 2.1's.
* Setup at SS: +71.5 ps at 909 ps and +162.5 ps at 1,000 ps (release 2.1:
  +66.1 and +157.1); hold +6.1 ps at FF; power 103.95 / 100.44 mW; leakage
  2.9272 mW; IR drop 1.85% / 1.75%.
* RC correlation is still missed: the stream's valid into the ingest reads
  5.11% slow at global route against extraction (limit 5%); release 2.1's
  miss (the core reset to ``rec_valid``, -7.44%) is gone. Six layouts were
  built to close it (run record).
* The core reset reaches ``rec_valid`` with 92.4 ps to spare through the
  clear arc (release 2.1: 67.7 ps) and ``s_axis_tready`` with 101.7 ps.
* The SRAM write lead at FF is 37.6 ps against its 37 ps floor (release
  2.1: 37.3 ps).

Changes in release 2.1 since release 2.0
========================================

The run record `Release 2.1 <../runs/release_2_1.rst>`_ gives the causes
and figures.

* RTL: a clock gate ahead of each SRAM clock pin, enabled by the register
  that drives the macro's ``ce_in`` (22 gates, 67 in all). On the sustained
  workload the SRAMs are clocked on 34% of the cycles, and their Liberty
  power falls from 68.34 to 25.39 mW at 1.1 GHz (62.44 to 23.34 mW at
  1.0 GHz).
* Layout: the SRAM clock chains end on the gates, which the tree stage
  sizes to ICGx8DC at each SRAM's clock pin; a single SRAM's gate takes its
  chain's last buffer's place. The tree stage keeps a chain from going back
  to a set-up that it had, so its rounds settle, and the global routes pad
  ahead of the buffer that drives a chain's gates. The placer's seed is 2.
* Power goals of 126.9 mW (1.1 GHz) and 121.2 mW (1.0 GHz), leakage
  2.935 mW at both grades; the power budget holds the SRAM and logic parts
  to their limits at each grade.
* Own checks: clock gate assertions for the SRAM gates (open at every
  access, an edge at every access and at no other outside shift) at both
  grades' periods; the SRAM duty on the workload; the cell list check
  admits the SRAM gate cell only on an SRAM gate.
* Hand-off: the abstract equals release 2.0's, pin order included, with
  the same 8 chains on the same scan ports and clocks; the timing views keep
  their arcs and move with the layout, most on the core reset's paths to
  the port gates (up to +36.4 ps, run record).

Changes since release 1.5
=========================

The run record `Release 2.0 <../runs/release_2_0.rst>`_ gives the causes
and figures.

* The period of ``clk_core`` is written once (909 ps, or 1,000 ps through
  ``CORE_PERIOD``), and every bound of one core cycle follows it. The
  layout is built against 909 ps. The bench runs at each grade's period.
* The core reset's bounds run from pin to pin: the reset pins count from the
  ideal clock edge, with outside budgets of 100 ps (``core_rst_n``) and
  4.5 ns (``presetn``), in place of the registers' mean arrival, which the
  bound's ``-ignore_clock_latency`` had counted on one side only. The
  layout stages time the port gates through the synchronizer's clear arc,
  which the timer leaves out by default and sign-off does not time, and
  ``make check-reset-arcs`` checks both pins with it. On release 1.5's
  layout that path misses its own bound by 69.9 ps at 1,000 ps (below).
* RTL: the APB half sees a core reset through the synchronizer's first
  pair, which falls with the pin. With the second pair, at 909 ps the
  locked bench saw a cut access answered 40.8 ns after the reset, against
  four ``pclk`` cycles.
* Each SRAM clock chain starts with a buffer beside its tap, so that no
  chain's wire hangs on the register tree's upper nets (106.3 ps of clock
  slew at SS on a first-level net without it, and 99.6 ps in release 1.5).
* Stage margins 90, 75, 50 and 10 ps, derived again for data paths of up
  to 793 ps.
* Own checks: the reset arc check with its test; the stage margin check's
  test now sets the placement margin to 0 ps, since the planned reset
  arrival that it took out is gone.
* Hand-off: constraints and timing views of both grades.

The hand-off's abstract equals release 1.5's but for the order of its pins,
with the same 8 chains on the same scan ports and clocks.

Release 1.5 and its reset path
------------------------------

Release 1.5 gave SIGNOFF PASS and passed every own check, and it stays
signed off as its specification then defined it. Its core reset's path to
the port gates, however, was timed on the test-mode mux's consensus arc:
through the synchronizer's clear arc, on its release layout and sign-off's
parasitics with its own constraints, it reads -69.9 ps at ``rec_valid``
and -42.0 ps at ``s_axis_tready``. With release 2.0's pin-to-pin bounds
the same layout reads +117.6 and +145.5 ps at 1,000 ps.

Changes since release 1.4
=========================

The RTL, bench and clock gates are release 1.4's; the layout is new, from
the split of release 1.4's stage losses into their parts (run record
`Release 1.5 <../runs/release_1_5.rst>`_, specification *Stage margins*).

* Ahead of the tree the constraints carry 50 ps more setup uncertainty (the
  tree's skew and the derates on the clock paths that a launching and a
  capturing register do not share), the tree's mean clock-pin slew, and
  each clock gate's clock pin 100 ps ahead of its registers.
* Scan links longer than 15 um go through a buffer beside their flop (228
  on the release layout), so that a long link no longer loads a register's
  own paths.
* Placement estimates price signal wires 15% higher; synthesis reads the
  same model, so the synthesized netlist changed (51,897 cells against
  51,634) while the RTL did not.
* Placement repairs in LVT only; SLVT is taken from the tree on where a path
  needs it (867 SLVT cells against 3,028), and leakage is 2.9241 mW against
  2.9364 (release 1.3: 2.935).
* The spare flip-flops are sinks of the tree: every register, spares
  included, lies within 35.0 ps at SS (release 1.4: 66.2 ps with the
  spares, which hung on buffers of their own).
* Setup repair after the tree holds the core reset's port paths out where
  they would stop it, leakage recovery runs on the global routes under a
  floor, and hold is repaired to 0 ps on estimates and to 6 ps on
  sign-off's extraction within each register's setup budget: 402 hold
  buffers against 611.
* Stage margins 90, 70, 45 and 10 ps (60 and 25 before at the tree and on
  the global routes), derived from the loss parts.

The hand-off's abstract equals release 1.4's, with the same 8 chains on the
same scan ports and clocks in a new order; GDS, netlist, SPEF, Liberty,
constraints and the spare list changed.

Changes since release 1.3
=========================

The power budget of the specification (*Power*) showed two thirds of the
logic's power in the clock: 3,198 registers on the free-running tree loaded
in a few percent of cycles at most, and the lanes' work set gates were open
94% of the time. Release 1.4 therefore changes:

* the RTL: release 1.3's change taken in, and 33 clock gates for groups of
  registers that share a load enable (root captures, record bus, correlator
  buses, ingest beats, each lane's APB requests and occasion values, each
  work set's ports and captures, control and bridge accesses), each checked
  by an assertion that no gated register would have loaded while its gate
  was closed;
* the clock tree: clusters of up to 28 sinks over 80 um and SLVT BUFx16f at
  the root and above the leaves, since the gates had doubled the leaf
  buffers and two levels of BUFx8 had pushed the core reset's path to
  ``rec_valid`` past its budget;
* the SRAM clocks: one chain for each abutted pair where both leads fit, of
  SLVT BUFx16f, with every lead judged at FF against the earliest write
  register as well as at SS;
* hold and scan: scan links into another gate's branch only to leaves 12 ps
  earlier, hold in the change stage repaired to 6 ps;
* leakage: the change stage sets SLVT cells with 120 ps of slack back to
  LVT, except on paths that this would bring under 160 ps;
* the spares: placed afresh, every group complete, each group's flops on a
  clock buffer of their own; the port gates of ``s_axis_tready`` and
  ``rec_valid`` at their pins.

Dropping the same-polarity rule of synthesis, to lose the inverters behind
the registers, kept 10,866 of 10,980 inverters and was not taken.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power at TT that is not SRAM (``power_mw``)
     - 19.14 mW (143.95)
     - 14.59 mW (139.45)
   * - of which clock tree and register clock pins
     - 12.40 mW
     - 7.76 mW
   * - leakage at TT
     - 2.935 mW
     - 2.9364 mW
   * - setup, SS, func / shift
     - +30.6 / +52.1 ps
     - +30.9 / +39.9 ps
   * - hold, FF / SS
     - +5.2 / +20.4 ps
     - +6.1 / +19.8 ps
   * - hold buffers (on scan links)
     - 635 (128)
     - 611 (61)
   * - clock gates
     - 12
     - 45
   * - registers on the free ``clk_core`` tree
     - 3,198
     - 875
   * - SLVT share
     - 6.7%
     - 5.2%
   * - static IR drop
     - 1.95%
     - 2.35%
   * - spare cells
     - 705 in 47 groups, 137 registers beyond 30 um after the change
     - 855 in 57 groups (1.51% of the logic cells), every register within 21.5 um of a complete group, spare flops on no chain


Release 1.3
===========

Release 1.3 (85f3d3e) was a metal-only change of release 1.2: ``DROPPED``
holds at 0xFFFF and ``CONFIG`` 7:4 reads revision 1, wired from four spare
gates of groups 20 and 33 with 12 nets routed again on M2 to M4, so only
the M1 to M4 and V1 to V3 masks differed from release 1.2's. Its run record
gives the change.

Release 1.3 against release 1.2
-------------------------------

The RTL of record, the flow that builds release 1.2, the constraints and the
targets are unchanged.

.. list-table::
   :header-rows: 1

   * - change
     - why
     - result
   * - ``DROPPED`` holds at 0xFFFF (a ``NAND2`` and an ``AO22`` of spare
       group 20 gate the count's enable with "not full")
     - a wrapping count lets 65,536 drops between two reads look like none
     - the patched bench's ``saturate`` run passes on the RTL and both
       netlists
   * - ``CONFIG`` 7:4 reads 1 (a ``NAND2`` and an ``AO22`` of spare group
       33 set bit 4 of the read value for word 1)
     - software must tell which behaviour a part has
     - read exactly as 0x13 by every run of the patched bench
   * - 12 nets routed again on M2 to M4, every other wire held; no cell
       added, removed, moved or resized
     - a metal-only change keeps the base masks, and V4 and above are kept
       too, so only four metal and three via masks change
     - frozen check: 0 changes on the base layers, pins, outline, clock
       tree and V4 to Pad
   * - the patches, the change script, its sign-off configuration, own
       checks on the changed layout, hand-off 1.3 with a comparison of its
       views against 1.2's
     - so that the change rebuilds from a clean checkout beside release 1.2
     - ``make eco-layout`` gives the same final DEF and GDS on every run

The change costs no measurable power at TT (143.945 mW in both). Setup and
hold are release 1.2's; the paths through the change keep at least 120 ps of
setup and 47 ps of hold. The run record `Release 1.3 <../runs/release_1_3.rst>`_
gives the gates, nets, touched paths and the frozen check's figures.

Release 1.2
===========

Release 1.2 (8734f68) added the spare cells to release 1.1's layout.

The RTL, the constraints and the targets are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - change
     - why
     - result
   * - 47 spare groups (4 scan flops, 11 gates and a tie cell each) placed
       after global placement, fixed and kept from repair
     - a fix after hand-off is to be made in metal only, which needs cells
       already placed (specification, *Spare cells*)
     - 705 spare cells, 1.25% of the logic; every register within 24.2 um
       of a complete group (limit 30 um)
   * - the tree built without the spare flops, which then join their
       nearest ungated leaf
     - built with them, the tree stretched to the far groups and grew 16 ps
       of insertion, which the core reset paths lost
     - insertion 292.3 ps mean at SS (288.6 in 1.1)
   * - SRAM leads kept between 60 and 105 ps at global route, one padding
       buffer a round
     - a padding buffer moves a lead by about 30 ps, and the 89 to 101 ps
       aim of 1.1 let the leads swing from round to round
     - leads 57.1 to 100.8 ps at sign-off, settled in one round
   * - layer values of the wire model fitted again, signal and clock rows
       kept
     - the core reset path to ``s_axis_tready`` read 5.02% in the RC
       correlation, over its 5%
     - worst 4.23%, bias 0.82%
   * - GDS written without time stamps
     - so that a rebuild gives the same file
     - the release run's final DEF and GDS equal the development run's
   * - floorplan check holds the spares to their plan, on the placed and
       the final layout; spare picture; spare list in the hand-off
     - so that the release can show each of the above
     - ``make signoff``, ``make spare-picture``, ``make handoff``

The spares cost 942 placed cells, 149 um2 of cell area and 0.31 mW at TT,
nearly all of it the spare flip-flops' clock power. Setup at SS is +30.6
ps against 40.0 in 1.1, since the routed change repairs only paths under 30
ps and this layout reached it at 29.9. Hold buffers rose from 444 to 635,
within the target of 2,000. The run record
`Release 1.2 <../runs/release_1_2.rst>`_ gives the figures before and
after, the spare groups by unit and the worst paths.

Deliverables
============

None of the built files is committed; each is built from a clean checkout.

.. list-table::
   :header-rows: 1

   * - deliverable
     - source
     - built by, into
   * - RTL and its testbench
     - ``rtl/``, ``tb/``, ``tests/cases``
     - ``make ci`` runs the bench, coverage and mutants
   * - technology set-up and layer RC table
     - ``flow/technology.py``, ``flow/layer_rc.tsv``
     - ``make tech``, ``build/tech``
   * - constraints by mode
     - ``constraints/``
     - read by every stage and by the sign-off
   * - flow and stage margins
     - ``flow/``, ``tools/``, ``flow/settings.tcl``
     - ``make layout``, ``build/pnr`` (GDS ``final.gds``)
   * - hand-off views: GDS, LEF, Liberty per mode and corner, SPEF per
       corner, netlist, constraints per mode and corner, scan chain order,
       spare cells
     - ``flow/handoff.mk`` and the scripts it runs
     - ``make handoff`` after ``make signoff``, ``build/handoff``
   * - comparison of the hand-off views with an earlier release's
     - ``eco/compare_views.py``
     - ``make handoff-compare HANDOFF_BEFORE=FOLDER``
   * - scripts of the next metal-only change on this release
     - ``eco/``
     - ``make eco-signoff`` once a change adds ``eco/change.mk``
       (integration notes, *Metal-only changes*)
   * - sign-off and own checks
     - ``signoff/``, ``checks/``, ``tests/``
     - ``make signoff``, ``build/signoff``, ``build/checks``
   * - documents and run records
     - ``doc/``, ``runs/``
     - committed

Earlier releases
================

Each earlier release builds from its own commit: check out the commit into a
clean folder beside the locked files, with an empty ``build``, and run the
targets below. Each rebuilt its final DEF and GDS byte for byte on its
release run.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - targets
   * - 1.0
     - ce7ffa9
     - ``make layout``, ``make signoff``, ``make handoff``
   * - 1.1
     - a71a83c
     - the same
   * - 1.2
     - 8734f68
     - the same
   * - 1.3
     - 85f3d3e
     - ``make layout`` (release 1.2's layout), then ``make signoff``, which
       builds the change (``make eco-layout``) and signs off both, then
       ``make handoff`` and ``make eco-handoff`` (views of 1.3 in
       ``build/handoff_eco``)
   * - 1.4
     - 18cc777
     - ``make layout``, ``make signoff``, ``make handoff``
   * - 1.5
     - c59029c
     - the same, beside a lock of its own (below)
   * - 2.0
     - 28ca433
     - ``make layout``, ``make signoff``, ``make handoff``
   * - 2.1
     - 83178e0
     - the same, beside a lock of its own (below)
   * - 2.2
     - bae68c3
     - the same, beside a lock of its own; its final DEF and GDS came out
       byte for byte again when it was rebuilt for release 2.3's hand-off
       comparison

The sign-off command's lock item compares the project with the locked
files beside the checkout. From release 2.0 the lock also holds the
1.1 GHz grade's limits, which the checkouts of releases 1.0 to 1.5 lack, so
their lock item fails against it. To sign off release 1.5 again, give it a
lock folder of its own that holds only its own locked files, copied from
its checkout: ``signoff/prach_analyzer.limits.toml``,
``tb/prach_analyzer_tb.sv``, ``tb/models/`` and ``tb/pending``, at the same
paths in the lock folder beside the checkout's folder. Its own
configuration then reads and compares them as it did at its release run.
The earlier releases keep their own locked files in the same way. From
release 2.3 the locked bench writes an ``SRS_LEN`` field of 2 in its
reserved-bit test, so releases 2.0 to 2.2 need such a folder too.

Their figures are in the run records `Release 1.0 <../runs/release_1_0.rst>`_,
`Release 1.1 <../runs/release_1_1.rst>`_,
`Release 1.2 <../runs/release_1_2.rst>`_,
`Release 1.3 <../runs/release_1_3.rst>`_,
`Release 1.4 <../runs/release_1_4.rst>`_,
`Release 1.5 <../runs/release_1_5.rst>`_ and
`Release 2.0 <../runs/release_2_0.rst>`_.

Known limits
============

* The sign-off command times the core reset's path to the port gates on the
  test-mode mux's consensus arc, since its timer leaves preset and clear
  arcs out; ``make check-reset-arcs`` times the real path through the
  synchronizer's clear arc (+95.6 ps at ``rec_valid`` at 909 ps). A
  top-level timer must time that arc too (integration notes).
* The reset pins carry outside budgets of 100 ps (``core_rst_n``) and
  4.5 ns (``presetn``) from the ideal clock edge, which the chip must meet.
* An APB access that a core reset cuts ends within four ``pclk`` cycles of
  the reset, or five where the reset falls within the bridge's sampling
  window of a ``pclk`` edge (interface specification).
* The stage margins pass on the release layout and on the second seed of the
  release flow (seed 1, on sign-off's extraction of that layout), with the
  clock-tree stage and the global route closest: 14.5 of 75 ps and 9.8 of
  50 ps lost. On release 2.1's netlist seed 1 placed the stream logic
  83.4 ps short of the placement bound and took leakage to 2.9426 mW; the
  release flow places with seed 2.
* RC correlation passes on release 2.3 (every path within 4.71%, bias
  1.24%), with no change to the flow since release 2.2, which missed it by
  0.11 points; over release 2.2's layouts the worst path moved between
  -14.3% and +8.2%, so a later layout may miss it again.
* The slowest SRAM write lead at FF is 43.4 ps against the 37 ps floor.
* The leakage of 2.9328 mW meets the goal of 2.935 mW by 2.2 uW.
* The SRAMs' Liberty is typical-only. Their timing carries a 10% derate,
  and every figure that rests on them (SRAM paths, 87.8 mW of the
  104.07 mW at 1.1 GHz, the IR drop) is an estimate. The model charges a
  full clock edge whether ``ce_in`` is high or not, so a real SRAM would
  gain less from the clock gates than these figures show.
* An SRAM gate stuck closed is found only by functional patterns, and one
  stuck open costs power only; scan observes neither (specification,
  *Test*).
* The power figure counts the SRAMs twice, once from their Liberty and once
  from the specification's analysis figures, so power and IR drop are
  pessimistic.
* Seven mutants of the sign-off's draw on release 2.3's RTL survive the
  testbench (tb/README.rst); four are load conditions behind clock gates
  whose extra loads are never used.
* No metal-only change has been run on releases 1.4 to 2.3; the ``eco/``
  scripts were tried on release 1.3's outputs.
* An APB access within four ``pclk`` cycles after ``core_rst_n`` rises may
  end with PSLVERR (interface specification, *APB*).
* ``tb/pending`` holds only the locked row that admits any item; the RC
  correlation row of releases 2.1 and 2.2 left it after release 2.3's run.
