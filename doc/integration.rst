=================
Integration notes
=================

``prach_analyzer`` is delivered as one hard block. This note lists what the
chip integrator needs beyond the interface specification (*PRACH and SRS
correlation analyzer: interface*).

Views
=====

``make handoff`` builds the views from the routed block into
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``prach_analyzer.gds``
   * - abstract
     - ``prach_analyzer.lef``
   * - timing, one file a corner
     - ``prach_analyzer_SS.lib``, ``prach_analyzer_TT.lib``,
       ``prach_analyzer_FF.lib``
   * - netlist
     - ``prach_analyzer.v``
   * - parasitics, one file a corner
     - ``prach_analyzer_SS.spef`` and the others
   * - constraints
     - ``prach_analyzer.func.sdc``, ``prach_analyzer.shift.sdc``

Each timing view is written in a session with only its own corner loaded,
from the constraints without the outside driving cells, so that the fast view
does not take the slow corner's clock-to-output. Every figure that depends on
the SRAMs is an estimate, because the kit gives their Liberty at the typical
corner only. The block's own timing applies a 10% derate to them.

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
