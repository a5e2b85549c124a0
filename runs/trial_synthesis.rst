===============
Trial synthesis
===============

The first synthesis of the full RTL at ``NUM_LANES = 3`` (commit 1b7726b),
mapped at SS with LVT first and SLVT allowed, registers kept as written and
the instantiated clock gates kept.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 51,430, of which 22 SRAMs and 12 clock gates
   * - logic cells (buffers and ties aside)
     - 51,356
   * - registers
     - 11,270
   * - cell area
     - 7,277 um2 of logic, 14,396 um2 of SRAM, 21,673 um2 in all
   * - slack estimate before repair
     - -210.8 ps (ideal clocks, wires by fan-out)

Each lane holds about 2,300 flops and 1,420 um2 of cells. The target was
about 50,000 cells and 22 SRAMs. Two lanes would give about 40,000 cells and
16 SRAMs, so ``NUM_LANES`` stays at 3, the planned value.

About 11,800 of the cells are inverters. The kit's flops have only an
inverted output, and synthesis keeps every register's polarity so that the
layout can be proved against the RTL register by register.

The logic area is close to the plan's 7,000 um2, so the plan's core of about
320 x 128 um holds. The floorplan takes 330.48 x 129.60 um (die 334.80 x
133.92 um, 2.5:1), which is 51.3% utilization before the scan flops are
swapped in.
