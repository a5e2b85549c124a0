=============
Release notes
=============

Release 1.1 of ``prach_analyzer`` is commit a71a83c. It is the analyzer of
the specification at full size, three lanes, 51,440 cells and 22 SRAMs on
ASAP7 at 1.0 GHz, laid out flat in a die of 334.80 x 133.92 um, on the same
frozen RTL, outline and targets as release 1.0 (ce7ffa9).

What it is
==========

.. list-table::
   :header-rows: 1

   * - item
     - commit or value
   * - RTL
     - frozen at f6e2554, unchanged since
   * - layout (flow, constraints, technology set-up, sign-off configuration)
     - a71a83c
   * - modes signed off
     - ``func`` (``clk_core`` 1.0 GHz, ``pclk`` 100 MHz) and ``shift`` (both
       clocks at 100 MHz)
   * - corners signed off
     - SS (0.63 V, 100 C) for setup, FF and SS for hold, TT for power and IR
       drop, with 5% OCV and 10% on the SRAMs
   * - sign-off
     - SIGNOFF PASS and ``--release`` on the release run (README), with the
       lock item comparing the bench and the limits with the locked copies;
       every own check of ``make signoff`` passed

Changes since release 1.0
=========================

The RTL and the placement are those of release 1.0: the flow changes
nothing up to scan stitching, and the placed DEF is the same file. From the
clock tree on:

.. list-table::
   :header-rows: 1

   * - change
     - why
     - result
   * - scan chains ordered again on the built tree, leaf by leaf, climbing
       to a later leaf only where no other is left
     - 2,041 hold buffers padded scan links that joined flops on leaves
       clocked apart
     - 116 on scan links
   * - each SRAM clocked from a chain of BUFx8 buffers, its lead set at the
       tree and again on the global routes with BUFx4 padding
     - the single buffers of 1.0 gave leads of 29 to 163 ps, which cost
       write and read hold buffers, and up to 145 ps of clock transition
     - leads 47.9 to 98.9 ps, 9 buffers at SRAM pins (125), transition
       66.2 ps on the SRAM chains
   * - clock-path transition limited to 100 ps in both modes
     - no constraint limited it, so no check judged it
     - 77.6 ps worst, judged by the sign-off's electrical check
   * - the routed change repairs on the sign-off's extraction of the
       detailed route, to 30 ps of setup and 5 ps of hold
     - the flow's own extraction has no coupling and read 2 to 3 ps more
       hold slack than the sign-off
     - hold +5.3 ps at FF on the sign-off's parasitics (2.9 ps in 1.0)
   * - clock tree check judges the SRAM leads; hold paths classed by clock
       branch; a picture of the scan chains; the scan order in the hand-off
     - so that the release can show each of the above
     - ``make signoff``, ``make hold-paths``, ``make scan-picture``,
       ``make handoff``

All told: 444 hold buffers in place of 3,565, 2,971 fewer placed cells and
219 um2 less cell area, setup +40.0 ps at SS (29.3 in 1.0). The power at TT
is 143.6 mW against 143.5 mW: the SRAM clock chains add 0.30 mW of clock
power, more than the 0.12 mW that went with the hold buffers. The run record
`Release 1.1 <../runs/release_1_1.rst>`_ gives the figures before and after,
the remaining hold buffers by cause and the worst paths.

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
       corner, netlist, constraints per mode and corner, scan chain order
     - ``flow/handoff.mk`` and the scripts it runs
     - ``make handoff`` after ``make signoff``, ``build/handoff``
   * - sign-off and own checks
     - ``signoff/``, ``checks/``, ``tests/``
     - ``make signoff``, ``build/signoff``, ``build/checks``
   * - documents and run records
     - ``doc/``, ``runs/``
     - committed

Release 1.0
===========

Release 1.0 stays buildable from its commit: check out ce7ffa9 into a clean
folder with an empty ``build``, then run ``make layout``, ``make signoff``
and ``make handoff`` as for this release. Its figures are in the run record
`Release 1.0 <../runs/release_1_0.rst>`_.

Known limits
============

* The SRAMs' Liberty is typical-only. Their timing carries a 10% derate,
  and every figure that rests on them (SRAM paths, 124.8 mW of the 143.6 mW,
  the IR drop) is an estimate.
* The power figure counts the SRAMs twice, once from their Liberty and once
  from the specification's analysis figures, so power and IR drop are
  pessimistic.
* The power at TT is 0.17 mW above release 1.0, from the SRAM clock chains.
* 180 hold buffers pad stream and APB inputs, whose minimum input delay is 0
  against the mean clock arrival; 110 pad register paths between the
  readout and correlator clock gates' branches and free ones.
* Six mutants of the sign-off's draw survive the testbench
  (tb/README.rst); each is listed with the test that was tried.
* An APB access within four ``pclk`` cycles after ``core_rst_n`` rises may
  end with PSLVERR (interface specification, *APB*).
* ``tb/pending`` holds only the locked row that admits any item.
