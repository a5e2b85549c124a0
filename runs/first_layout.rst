============
First layout
============

The first run of the whole flow, from synthesis to GDS, on commit 5ae48c8
(RTL of f6e2554). It takes 2 minutes 42 seconds on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - placement, ideal clocks
     - +80.3
     - -
     - +10.8
     - -
   * - tree built, before repair
     - -94.6
     - +162.7
     - -35.1
     - -28.4
   * - after tree repair
     - +11.1
     - +206.4
     - +16.1
     - +5.8
   * - global route, after repair
     - +31.4
     - +231.9
     - +20.6
     - +7.1
   * - routed, the flow's extraction
     - +44.1
     - +247.0
     - +17.7
     - +5.5

Two problems were met on the way and decided how the clock tree is built.

SRAM clocks. Hanging each SRAM's clock pin on a register leaf slowed that
leaf by about 100 ps (a 25 fF pin) and took about 10,000 hold buffers. Each
SRAM now has its own BUFx4 fed from the ungated register tree three levels
above its nearest leaf. Its clock then arrives 40 to 110 ps before its flops',
which the SRAM read paths (over 600 ps of setup slack) allow, and the hold
buffers fell to about 4,400.

Extraction. The flow's own extraction read clock latency about 40 ps low and
setup 18 to 30 ps optimistic against the sign-off extraction, until the cut
layers' resistances were set on the technology before extracting. With that
the two agree within 3 to 7 ps for setup and 0.5 ps for hold.

Global routing overflowed on about 15,000 tracks in its first pass and
cleared to 0 in its later iterations; layer use is 11 to 23%. Detailed
routing left 6,629 violations after its first pass and none at the end. The
kit's LEF has no antenna rules, so the antenna count of 0 says little.

Not checked in this run: a congestion-map picture, and decap beyond the
decap cells used as fill.
