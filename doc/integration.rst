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
   * - constraints, one file a mode
     - ``prach_analyzer.func.sdc``, ``prach_analyzer.shift.sdc``
   * - timing, one file a mode and corner
     - ``prach_analyzer_func_SS.lib`` to ``prach_analyzer_shift_FF.lib``

The folder ``work`` beside them holds the logs and the read-back.

The parasitics are sign-off's own extraction. The layout tool's extraction
has no coupling capacitance, and on this block it gives about 8% more net
capacitance and 2% less resistance than sign-off's, which moved the worst
setup slack at SS by 5.6 ps. The kit has one set of extraction rules, so
the three files are equal.

The constraints need nothing from the project. Our own constraints count the
port budgets from the clock tree's mean arrival, through sign-off's helper.
The hand-off files hold the result as plain statements, written from the
routed layout with all three corners loaded: each clock's budgets name one
register clock pin by ``-reference_pin``, the pin nearest the mean arrival
at every corner. Sign-off times one corner at a time and picks the nearest
pin for that corner, so slack on port paths can differ from sign-off's by
up to about 1 ps. The pin changes with every layout. The files keep the
driving cells and loads that sign-off times with, and are in ps and fF.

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
record budget 10 ps larger, a pin moved by 1 um and a pin renamed.

Placement at the top
====================

The stream pins are on the west edge and the record pins on the east edge,
both within the height of the central channel, so the front-end FFT and the
results processor should sit on those sides. APB, scan, clocks, resets and
``test_mode`` are on the north edge. The block uses M1 to M7 for signals;
M8 and M9 carry its power grid, and its M9 straps are the supply pins
``VDD`` and ``VSS``. Top-level routing may cross the block on M8 and M9 only
where it leaves the straps alone.

Clocks and resets
=================

``clk_core`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous and need no
phase relation. Both resets are asynchronous at the pins and must stay low for
at least 80 ns. They may be released in any order. In scan, ``test_mode`` is
held at 1 for the whole test, both clocks run at 100 MHz, and the resets are
driven straight by the tester.

Port timing
===========

Outside delays are counted from the mean clock arrival at the block's
registers, as in the constraints: 400 ps on the stream, both ways, 450 ps on
the records and 4.5 ns on APB. The top must deliver the clocks with the same
insertion at the block's pins as it assumes for its own registers, or add the
difference to these budgets.

Power
=====

The block is one supply domain at the kit's nominal voltage. Static IR drop
inside the block is held to 2.5% of the supply with 3.0 mW per 256x64 SRAM
and 1.8 mW per 256x32 SRAM, fed from the M9 straps. A top-level grid adds its
own drop to this.

Software
========

After a core reset software writes the twiddle table (once after power-up),
the window table and ``WIN_COUNT``, the inactive bank's roots, ``SRS_LEN``
and thresholds, then writes ``SWAP`` and sets ``CTRL.stream_en``. Roots for
the next occasion can be loaded into the inactive bank at any time when no
swap is pending. To change the window or twiddle table, software clears
``stream_en``, waits for ``STATUS`` bit 2 to fall, writes, and sets
``stream_en`` again.
