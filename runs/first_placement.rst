===============
First placement
===============

Timing-driven global placement of the synthesized netlist with scan flops
swapped in (chains not yet stitched), then electrical repair and detailed
placement, on commit 1b7726b. Clocks are ideal.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed instances
     - 60,876: 54,680 cells, 6,174 taps and end caps, 22 SRAMs
   * - utilization
     - 54% (23,240 um2 placed)
   * - WNS / TNS at SS
     - +54.7 ps / 0
   * - worst hold at SS
     - +10.3 ps

The worst setup paths are logic depth inside one cycle, not wires:

* lane 0 butterfly, ``difference_im`` into the 15 x 8 partial product
  ``im_cosine_low[22]``, +54.7 ps, a chain of about 16 full-adder cells;
* lane 2 readout square cross term ``square_im_cross[15]``, +56.1 ps;
* lane 1 butterfly ``re_sine_low[22]``, +56.5 ps.

Global placement alone left the lane 2 tracker sum ``sum[39]`` at -3.6 ps,
because an inverter from the placer's own buffering drove 25 fF with a 231 ps
slew. Electrical repair and detailed placement in the same stage removed it,
so the stage now ends with both.

The placed design meets the 50 ps bar of the first milestone (WNS within 5%
of the 1.0 ns period). Clock tree, routing and extraction will take some of
the 54.7 ps, and the butterfly partial products are the first place to look
if they take more.
