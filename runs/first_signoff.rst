====================
First whole sign-off
====================

The first whole sign-off run, on the routed block of commit 5ae48c8 (RTL of
f6e2554), both modes at SS, TT and FF. It took 22 minutes on 8 cores.

Verdict: SIGNOFF FAIL, with 26 checks passed and three failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 6 unread inputs not listed under [[allow]]
         what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable,
         apb_pprot[0], apb_pprot[1] and 1 more
   FAIL  crossings    3 of 5 items passed
         fail unlisted/func: 87 crossings with no [[crossing]] entry:
         u_apb_bridge.ack_q (clk_core) to u_apb_bridge.u_ack_sync.stage1
         (pclk), ...
   FAIL  record       (no runs/signoff.csv yet)

Diagnosis and fix. The unread inputs are unread by design (the interface
ignores the byte address bits and ``apb_pprot``, and the bridge starts an
access on ``apb_psel``), so they are listed with that reason. The crossings
are those of the APB bridge (handshake synchronizers, the held request and
answer words, the core reset seen in ``pclk``) and, in shift, the reset pins
that ``test_mode`` takes past their synchronizers; each now has an entry with
its scheme and reason. A run of ``structure`` and ``crossings`` alone then
passed both (7 of 7 and 10 of 10). ``record`` needs a run with ``--record``.

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func SS)
     - +36.0 ps
   * - hold slack, worst (FF)
     - +3.9 ps
   * - clock skew / insertion (clk_core, SS)
     - 43 ps / 273 ps
   * - power (workload, TT), of which SRAMs
     - 143.5 mW, 124.8 mW (estimate, typical-only SRAM views)
   * - static IR drop
     - 1.80% (12.6 mV), limit 2.5%
   * - utilization
     - 55.5% (core 42,830 um2)
   * - wire length
     - 473 mm, no signal on M1, M8 or M9
   * - router violations, DRC, LVS
     - 0, 0 beyond the stock markers, clean
   * - coverage
     - 99.8% of lines, 99.5% of branches
   * - mutants
     - 26 of 30 caught, 16 of 20 in control logic
   * - bench figures
     - interval 2,107, lane 6,321, latency 6,330, spread 0 cycles

The setup slack at sign-off (+36.0 ps) is below the +51.5 ps that an earlier
slack-only run read on the layout before the placement margin was raised
from 30 to 60 ps; the higher margin changed placement repair, and the tree
and routing followed. The cause of the 15 ps difference was not traced.
