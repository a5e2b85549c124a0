=============
Release notes
=============

Release 1.3 of ``prach_analyzer`` is commit 85f3d3e. It is
a metal-only change of release 1.2 (8734f68): the analyzer of the
specification at full size, three lanes and 22 SRAMs on ASAP7 at 1.0 GHz,
laid out flat in a die of 334.80 x 133.92 um, with ``DROPPED`` holding at
0xFFFF and a revision field in ``CONFIG``. Only the M1 to M4 and V1 to V3
masks differ from release 1.2's.

What it is
==========

.. list-table::
   :header-rows: 1

   * - item
     - commit or value
   * - RTL
     - frozen at f6e2554, with ``eco/rtl.patch`` applied to a copy for
       release 1.3
   * - layout
     - release 1.2's (8734f68), rebuilt by ``make layout``, with the change
       of ``eco/`` on its final database (``make eco-layout``)
   * - modes signed off
     - ``func`` (``clk_core`` 1.0 GHz, ``pclk`` 100 MHz) and ``shift`` (both
       clocks at 100 MHz)
   * - corners signed off
     - SS (0.63 V, 100 C) for setup, FF and SS for hold, TT for power and IR
       drop, with 5% OCV and 10% on the SRAMs
   * - sign-off
     - SIGNOFF PASS of ``signoff/prach_analyzer_eco.toml`` (the change,
       with its frozen table and goals) and of
       ``signoff/prach_analyzer.toml`` (release 1.2, unchanged), and
       ``--release`` on both on the release run (README); every own check
       of ``make signoff`` passed on both layouts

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
   * - 1.3
     - 0x13 (revision 1)
     - holds at 0xFFFF until a core reset

Software that reads ``CONFIG`` 7:4 as 0 must take a ``DROPPED`` read as a
count modulo 65,536.

Changes since release 1.2
=========================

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
   * - release 1.3: patched RTL and bench, change, hand-off 1.3
     - ``eco/``, ``signoff/prach_analyzer_eco.toml``
     - ``make eco-layout``, ``build/eco``; ``make eco-handoff``,
       ``build/handoff_eco``
   * - sign-off and own checks
     - ``signoff/``, ``checks/``, ``tests/``
     - ``make signoff`` (both releases), ``build/signoff``, ``build/checks``,
       ``build/eco/checks``
   * - documents and run records
     - ``doc/``, ``runs/``
     - committed

Earlier releases
================

Releases 1.0, 1.1 and 1.2 stay buildable from their commits: check out
ce7ffa9, a71a83c or 8734f68 into a clean folder with an empty ``build``,
then run ``make layout``, ``make signoff`` and ``make handoff``. Release
1.2's layout also comes from ``make layout`` on this release, byte for byte,
since the change leaves its flow as it was. Release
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
* The change used spare groups 20 and 33, so 137 registers near them have
  no complete group within 30 um (the farthest 35.9 um); 26 free cells stay
  in those two groups.
* The frozen check does not judge M1 to M4 and V1 to V3, which the change
  may alter; no figure counts the shapes that changed there.
* The sign-off's mutant draw on the patched RTL did not hit the two changed
  lines; the unpatched RTL fails the patched bench.
* Six mutants of the sign-off's draw survive the testbench
  (tb/README.rst); each is listed with the test that was tried.
* An APB access within four ``pclk`` cycles after ``core_rst_n`` rises may
  end with PSLVERR (interface specification, *APB*).
* ``tb/pending`` holds only the locked row that admits any item.
