=================
Integration notes
=================

``prach_analyzer`` is delivered as one hard block. This note lists what the
chip integrator needs beyond the interface specification (*PRACH and SRS
correlation analyzer: interface*).

Views
=====

``make handoff`` builds the views from the routed block into
``build/handoff`` and then reads them back. It builds no layout: it needs the
routed database and a sign-off run of that same layout, whose parasitics it
hands on.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``prach_analyzer.gds``
   * - abstract
     - ``prach_analyzer.lef``
   * - netlist, without taps, fill and decaps
     - ``prach_analyzer.v``
   * - parasitics, one file a corner
     - ``prach_analyzer_SS.spef``, ``prach_analyzer_TT.spef``,
       ``prach_analyzer_FF.spef``
   * - constraints, one file a mode and corner
     - ``prach_analyzer_func_SS.sdc`` to ``prach_analyzer_shift_FF.sdc``
   * - scan chain order (chain, position, instance, clock)
     - ``prach_analyzer.scan_chains.txt``
   * - spare cells (instance, cell, group, unit, location, status)
     - ``prach_analyzer.spare_cells.txt``
   * - timing, one file a mode and corner
     - ``prach_analyzer_func_SS.lib`` to ``prach_analyzer_shift_FF.lib``

The constraints and timing views in the folder are those of the 1.1 GHz
grade (``clk_core`` at 909 ps). Those of the 1.0 GHz grade, under the same
names, stand in ``grade_1000`` below it; every other view serves both
grades, since the layout is one. Each grade's set is read back against its
own sign-off run. The folder ``work`` beside them holds the logs and the
read-back.
``make handoff-compare HANDOFF_BEFORE=FOLDER`` compares the views with an
earlier release's hand-off folder and writes ``views_against_release.txt``.
For a new spin it fails unless the abstract is equal but for the order of its
pins and the scan chains keep their ports and clocks; every other view is
listed as equal or changed. A metal-only change (below) also keeps the chain
order.

The parasitics are sign-off's own extraction. The layout tool's extraction
has no coupling capacitance, and on this block it gives about 8% more net
capacitance and 2% less resistance than sign-off's, which moved the worst
setup slack at SS by 5.6 ps. The kit has one set of extraction rules, so
the three files are equal.

The constraints need nothing from the project. Our own constraints count the
port budgets from the clock tree's mean arrival, through sign-off's helper.
The hand-off files hold the result as plain statements, written from the
routed layout one corner at a time, as sign-off times it: each clock's
budgets name one register clock pin by ``-reference_pin``, the pin nearest
the mean arrival at that corner. Written with all three corners loaded, as
in release 1.0, one pin had to serve every corner, and on this layout it
lay 2.6 ps off the mean at SS. The pin changes with every layout. The files
keep the driving cells and loads that sign-off times with, and are in ps and
fF.

There is one timing view for each mode and corner, because the modes differ
in their clock periods, in the case analysis on ``test_mode`` and
``scan_en``, and in the false paths on the scan ports, which no single view
can express. For scan, use the ``shift`` views, which time the block's
eight chains at 100 MHz. Each view is written in a session with only its own
corner loaded, so that the fast view does not take the slow corner's
clock-to-output, and from the hand-off constraints without their driving
cells, which would otherwise be counted into every arc. The layout tool
leaves path exceptions with ``-to`` out of the views, so the ``func`` views
also time paths to ``scan_out``, which the block leaves untimed in that
mode. Every figure that depends on the SRAMs is an estimate, because the kit
gives their Liberty at the typical corner only. The block's own timing
applies a 10% derate to them.

The abstract has the signal pins on the edges that the floorplan gives them:
the stream on the west edge and the records on the east edge, both on M4,
and all other ports on the north edge on M5. ``VDD`` and ``VSS`` are the
M9 straps. Every layer that the block uses, M1 to M9, is blocked over the
whole block, so a top router finds no track across it.

Read-back
---------

``make check-handoff`` reads the views back as a top-level timer would, in a
fresh session for each mode and corner: the hand-off netlist, the SPEF of
the corner, the kit's Liberty of the corner with the SRAMs' Liberty, and the
hand-off constraints, with recovery, removal and clock-gating checks on. The
worst setup and hold slack of each session must be within 1 ps of sign-off's
for that mode and corner, and a missing figure fails. The same target also
checks the abstract against the GDS and the netlist:

- every netlist port is a pin of the abstract, with the same direction, and
  every signal pin is a port;
- each pin shape is drawn in the GDS's pin layer at the same place, with the
  pin's label on it;
- the abstract's size equals the GDS die area and the die of 334.80 x
  133.92 um;
- the pins stand on the edges and layers above, and the supply pins on M9;
- the obstructions on M1 to M7 leave no part of the block free.

``make test-handoff-check`` shows that both checks fail on a bad view: a
record budget 100 ps larger, a pin moved by 1 um and a pin renamed.

Figures in the sections below come from the release run named in the
README, unless a section names another source. Every figure that rests on
the SRAMs' timing or power is an estimate, because their Liberty is
typical-only.

Outline and pins
================

The block is a rectangle of 334.80 x 133.92 um (core 330.48 x 129.60 um,
2.16 um from each die edge), 2.5:1, with west and east as the short edges.
Its pins are:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - direction
   * - west, within the central channel
     - M4
     - ``s_axis_tdata[31:0]``, ``s_axis_tuser[7:0]``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - input
   * - west
     - M4
     - ``s_axis_tready``
     - output
   * - east, within the central channel
     - M4
     - ``rec_data[63:0]``, ``rec_valid``
     - output
   * - north, the middle half of the edge
     - M5
     - ``clk_core``, ``pclk``, ``core_rst_n``, ``presetn``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - input
   * - north
     - M5
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``,
       ``scan_out[7:0]``
     - output
   * - whole block
     - M9
     - ``VDD``, ``VSS`` (the M9 straps, 21.6 um pitch)
     - supply

The front-end FFT should sit west of the block and the results processor
east of it. The block uses M1 to M7 for signals and M8 and M9 for its grid,
and the abstract blocks every layer over the whole block, so top-level
wires go around it.

Clocks
======

``clk_core`` (1.1 GHz, or 1.0 GHz in that grade) and ``pclk`` (100 MHz) are
asynchronous and need no phase relation. In shift both run at 100 MHz. The insertion delay below is
the mean arrival at the registers' clock pins with the late derate, from the
clock tree check of release 2.3's release run:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, mean (min to max)
     - register skew
   * - ``clk_core``
     - SS
     - 262.7 ps (244.8 to 276.6)
     - 31.8 ps
   * - ``clk_core``
     - TT
     - 201.5 ps (191.8 to 211.5)
     - 19.7 ps
   * - ``clk_core``
     - FF
     - 169.2 ps (160.2 to 180.1)
     - 19.9 ps
   * - ``pclk``
     - SS
     - 66.7 ps
     - 0.8 ps
   * - ``pclk``
     - TT
     - 49.9 ps
     - 0.8 ps
   * - ``pclk``
     - FF
     - 40.7 ps
     - 0.8 ps

The registers include the spare flip-flops. The input capacitance of the
clock pins, from the hand-off Liberty, is 2.72, 2.92 and 3.22 fF for
``clk_core`` and 4.23, 4.42 and 4.72 fF for ``pclk`` at SS, TT and FF. Each
SRAM is clocked 64.3 to 96.7 ps before the registers' mean arrival at SS,
through a chain of buffers off the register tree and, from release 2.1, a
clock gate of its own at its clock pin, which passes only the edges of the
SRAM's accesses. Clock transition stays under 100 ps at every clock pin and
clock buffer input at SS (70.7 ps worst).

Resets
======

Both resets are asynchronous at the pins, active low, and must stay low for
at least 80 ns (8 ``pclk`` periods) with both clocks running. They may be
asserted and released in any order: ``core_rst_n`` alone resets the core and
leaves the APB half running, and ``presetn`` alone resets the APB half while
the core finishes any access already handed to it. An APB access within
four ``pclk`` cycles after ``core_rst_n`` rises may end with PSLVERR.

The top must bring each reset's assertion to the pin within an outside
budget counted from the ideal edge of the clock that it resets: 100 ps
for ``core_rst_n`` and 4.5 ns for ``presetn``. From pin to pin the block
then lowers the port gates within one clock period less that budget and the
port's own budget:

.. list-table::
   :header-rows: 1

   * - path
     - 1.1 GHz
     - 1.0 GHz
   * - ``core_rst_n`` to ``rec_valid``
     - 359 ps
     - 450 ps
   * - ``core_rst_n`` to ``s_axis_tready``
     - 409 ps
     - 500 ps
   * - ``presetn`` to ``apb_pready`` and ``apb_pslverr``
     - 1,000 ps
     - 1,000 ps

These paths run through the first synchronizer flop's clear arc, which a
timer leaves out unless it is told otherwise (in OpenSTA,
``sta_preset_clear_arcs_enabled``); without it a top-level timer reads
only the test-mode mux's shorter arc. The hand-off Liberty views are
written with the clear arcs on.

Scan
====

In test, ``test_mode`` is held at 1 for the whole test, which takes both
resets past their synchronizers so that the tester drives them straight.
``scan_en`` at 1 shifts, at 0 captures; both clocks run at 100 MHz. The
chains are:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 5
     - ``clk_core``
     - 1,595
     - inverted
   * - 2, 4, 6
     - ``clk_core``
     - 1,596
     - true
   * - 7
     - ``pclk``
     - 88
     - true

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. Every link inverts,
because the kit's scan flop has only an inverted output, so a chain of odd
length returns its input inverted. The chains are ordered by clock leaf
after the tree is built; the order of each chain, flop by flop, is the
hand-off's ``prach_analyzer.scan_chains.txt`` (chain, position, instance,
clock), which test patterns must follow. The synchronizer flops are in no chain.
In function, ``test_mode`` and ``scan_en`` must be 0, and ``scan_out`` shows
each chain's last flop.

Port budgets
============

The outside delays count from the block's own mean clock arrival at its
registers: 400 ps on the stream, both ways, 450 ps on the records and
4.5 ns on APB, with a minimum delay of 0 on every port. The hand-off
constraints write this reference as ``-reference_pin`` on one register clock
pin near the mean. The top must deliver each clock with the same insertion
at the block's pins as it assumes for its own registers, or add the
difference to these budgets. The resets are timed by a maximum delay of one
clock period from the pin that ignores clock latency, with the outside
budgets of *Resets* counted from the ideal clock edge.

Power
=====

The block is one supply domain at the kit's nominal voltage, fed over the
M9 straps ``VDD`` and ``VSS``. On the workload run at TT the sign-off of
release 2.3 reads 104.07 mW at 1.1 GHz and 100.55 mW at 1.0 GHz (release
2.2: 103.95 and 100.44 mW; release 2.0: 147.04 and 139.67 mW):

.. list-table::
   :header-rows: 1

   * - part
     - 1.1 GHz
     - 1.0 GHz
   * - standard cells (registers, logic, clock tree with its 67 gates, SRAM
       clock chains, spare cells), of which leakage 0.09 mW
     - 16.27 mW
     - 14.81 mW
   * - SRAMs, from their Liberty with gated clocks, of which leakage 2.84 mW
     - 25.4 mW
     - 23.3 mW
   * - SRAMs, the specification's analysis figures (3.0 mW each 256x64,
       1.8 mW each 256x32), added on top
     - 62.4 mW
     - 62.4 mW

The SRAMs are counted twice, by two estimates, so the total and the IR drop
are pessimistic. From release 2.1 the SRAMs' clocks stop between accesses,
so their Liberty power follows the traffic: the figures above are the
sustained workload's, and an idle block's SRAMs take little more than their
leakage. The kit's SRAM model charges a full clock edge whether the SRAM is
enabled or not, so a real SRAM gains less from the gating. The static IR
drop inside the block is 1.64% (11.5 mV) at 1.1 GHz and 1.56% at 1.0 GHz,
against the 2.5% limit; a top-level grid adds its own drop. The clock gates
stop most registers while the block is idle, so the chip's budget for an
idle block is lower than this workload's; it was not measured.

Hold buffers
============

The final netlist of release 2.3 holds 348 hold buffers, all BUFx2: 26 on
scan links, 8 behind the stream and APB inputs, whose minimum input delay is
0, and 314 on register paths in function, most of them into registers behind
clock gates (release 2.2: 234). None is on a crossing or a reset net. The run
records of releases 2.1 to 2.3 give them by cause.

Metal-only changes
==================

The block carries 48 groups of spare cells (720 cells and a tie cell a
group), so that a late fix of a few gates and up to four flip-flops can be
made in metal only, on the routed database of a release, without a new
placement or new base masks. Every register has a complete group within
30 um.
The specification (*PRACH and SRS correlation analyzer: specification*,
Spare cells) gives the mix of a group, the count and the spacing.
``prach_analyzer.spare_cells.txt`` lists every spare cell with its cell,
group, unit and placed location (lower left corner, um).

Every input of a spare is held low by its group's tie cell, and no output
is connected. The spare flip-flops are scan flops on the free-running clock
tree, sinks of the tree like any register (within the registers' 31.8 ps of
skew at SS), with ``scan_en`` on their scan enable. They are on no scan chain, so the hand-off's chain order does not
list them. A change that uses one links it into a chain and delivers a new
chain order.

A metal-only change keeps the block's outline, pins, placement view and
base layers. The chip integrator receives new GDS, netlist, SPEF, timing
views and constraints, and the chain order where it changed. The LEF stays
the same unless a pin moves, which a metal-only change never needs.

A change on release 2.3 starts from its final layout as make rebuilds it
and connects spare gates on M2 to M4. The scripts in ``eco/``
serve every such change, which adds these files:

* ``eco/rtl.patch`` and ``eco/bench.patch`` against the sources of record,
  which make applies to a copy in ``build/eco/src``.
* A plan script in ``eco/`` built on ``eco/spare_logic.py``. It finds the
  nets to tap by simulating the layout's netlist from the cells' Liberty
  functions, picks the nearest complete spare groups and checks the changed
  netlist against the new behaviour, and a test shows that check refusing a
  wrong tap.
* A sign-off configuration for each grade that includes the same limits and
  common settings as that grade's (``signoff/prach_analyzer_1100.toml`` or
  ``signoff/prach_analyzer.toml``) and its modes with their
  ``CORE_PERIOD``, freezes V4 and the layers above it in a ``[frozen]``
  table, and sets its own goals (no cell added, removed, moved or resized,
  and the number of nets routed again).
* ``eco/change.mk``, which names them in ``ECO_PATCHES``,
  ``ECO_PLAN_SCRIPT``, ``ECO_PLAN_TEST`` and ``ECO_CONFIG``, and any new
  bench runs in ``ECO_RUNS``.

We run ``make eco-bench`` on the patched sources, then ``make signoff`` for
the release, then ``make eco-signoff``, which builds the change, signs it
off and runs its own checks. ``make eco-handoff`` writes its views and
compares them with those of ``make handoff``. Without ``eco/change.mk``
every ``eco-`` target stops with a message.

Release 1.3 was such a change on release 1.2 (``DROPPED`` holds at 0xFFFF,
``CONFIG`` 7:4 reads revision 1): four spare gates of groups 20 and 33 and
12 nets routed again on M2 to M4, with new masks for M1 to M4 and V1 to V3
only. Release 1.4 holds that change in its RTL and places its spares afresh,
so every group is complete again, and releases 1.5 and 2.0 place them afresh
too.

Open items
==========

* Seven mutants of the sign-off's draw on release 2.3's RTL survive the
  testbench, listed in tb/README.rst with the test tried; four of them are
  load conditions behind clock gates that only add loads while a gate is
  open or whose loads are never used.
* The SRAM figures (timing, 87.8 mW at 1.1 GHz and 85.7 mW at 1.0 GHz,
  IR drop) rest on typical-only views.
* From release 2.2 the final DEF holds a non-default rule
  (``LONG_SPACED``, twice the spacing on M4 to M7), on 55 nets in release
  2.3; the LEF and GDS layers are as before.

Software
========

After a core reset software writes the twiddle table (once after power-up),
the window table and ``WIN_COUNT``, the inactive bank's roots, ``SRS_LEN``
and thresholds, then writes ``SWAP`` and sets ``CTRL.stream_en``. Roots for
the next occasion can be loaded into the inactive bank at any time when no
swap is pending. Every ``ROOT`` access fails while a swap is pending, and only
a first beat or a core reset ends the swap, so software reads the roots back
before it writes ``SWAP``. To change the window or twiddle table, software clears
``stream_en``, waits for ``STATUS`` bit 2 to fall, writes, and sets
``stream_en`` again.
