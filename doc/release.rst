=============
Release notes
=============

Release 1.2 of ``prach_analyzer`` is commit 8734f68. It is
the analyzer of the specification at full size, three lanes, 51,440 cells
and 22 SRAMs on ASAP7 at 1.0 GHz, laid out flat in a die of 334.80 x
133.92 um, on the same frozen RTL, outline and targets as releases 1.0
(ce7ffa9) and 1.1 (a71a83c), now with spare cells for metal-only changes.

What it is
==========

.. list-table::
   :header-rows: 1

   * - item
     - commit or value
   * - RTL
     - frozen at f6e2554, unchanged since
   * - layout (flow, constraints, technology set-up, wire model, sign-off
       configuration)
     - 8734f68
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

Changes since release 1.1
=========================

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
   * - sign-off and own checks
     - ``signoff/``, ``checks/``, ``tests/``
     - ``make signoff``, ``build/signoff``, ``build/checks``
   * - documents and run records
     - ``doc/``, ``runs/``
     - committed

Earlier releases
================

Releases 1.0 and 1.1 stay buildable from their commits: check out ce7ffa9
or a71a83c into a clean folder with an empty ``build``, then run ``make
layout``, ``make signoff`` and ``make handoff`` as for this release. Release
1.1 took the hold buffers from 3,565 to 444 by ordering the scan chains
again on the built tree, gave each SRAM a chain of clock buffers set to its
lead, limited clock transition to 100 ps and repaired hold on the sign-off's
own parasitics. Their figures are in the run records
`Release 1.0 <../runs/release_1_0.rst>`_ and
`Release 1.1 <../runs/release_1_1.rst>`_.

Known limits
============

* The SRAMs' Liberty is typical-only. Their timing carries a 10% derate,
  and every figure that rests on them (SRAM paths, 124.8 mW of the 143.9 mW,
  the IR drop) is an estimate.
* The power figure counts the SRAMs twice, once from their Liberty and once
  from the specification's analysis figures, so power and IR drop are
  pessimistic.
* The power at TT is 0.31 mW above release 1.1, from the spare flip-flops
  on the clock tree, and 0.48 mW above release 1.0.
* 178 hold buffers pad stream and APB inputs, whose minimum input delay is 0
  against the mean clock arrival; 117 pad register paths between the
  correlator clock gate's branch and free ones; 149 pad lane 2's writes into
  two SRAMs, whose clocks lead their data's flops by only 13 to 25 ps at FF.
* No metal-only change has been made on this release yet.
* Six mutants of the sign-off's draw survive the testbench
  (tb/README.rst); each is listed with the test that was tried.
* An APB access within four ``pclk`` cycles after ``core_rst_n`` rises may
  end with PSLVERR (interface specification, *APB*).
* ``tb/pending`` holds only the locked row that admits any item.
