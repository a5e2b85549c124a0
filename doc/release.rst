=============
Release notes
=============

Release 1.0 of ``prach_analyzer`` is commit ce7ffa9. It is the
analyzer of the specification at full size: three lanes, 51,440 cells and 22
SRAMs on ASAP7 at 1.0 GHz, laid out flat in a die of 334.80 x 133.92 um.

What it is
==========

.. list-table::
   :header-rows: 1

   * - item
     - commit or value
   * - RTL
     - frozen at f6e2554, unchanged since
   * - layout (flow, constraints, technology set-up, sign-off configuration)
     - ce7ffa9
   * - modes signed off
     - ``func`` (``clk_core`` 1.0 GHz, ``pclk`` 100 MHz) and ``shift`` (both
       clocks at 100 MHz)
   * - corners signed off
     - SS (0.63 V, 100 C) for setup, FF and SS for hold, TT for power and IR
       drop, with 5% OCV and 10% on the SRAMs
   * - sign-off
     - SIGNOFF PASS and ``--release`` on the release run (README), every own
       check of ``make signoff`` passed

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
       corner, netlist, constraints per mode
     - ``flow/handoff.mk`` and the scripts it runs
     - ``make handoff`` after ``make signoff``, ``build/handoff``
   * - sign-off and own checks
     - ``signoff/``, ``checks/``, ``tests/``
     - ``make signoff``, ``build/signoff``, ``build/checks``
   * - documents and run records
     - ``doc/``, ``runs/``
     - committed

Limits met
==========

Every target of the specification's limits and the locked outline goal
(die at most 44,837 um2) is met on the release run; the README table gives
each with its figure. In short: setup +29.3 ps at SS, hold +2.9 ps at FF,
static IR drop 1.81%, SLVT share 5.6%, latency 6,330 cycles with no spread,
an interval of 2,107 cycles, register skew 37.0 ps, the wire model within
4.89% on each of the 500 worst paths with a bias of 0.92%, and every stage
within its margin on the same paths.

Known limits
============

* The SRAMs' Liberty is typical-only. Their timing carries a 10% derate,
  and every figure that rests on them (SRAM paths, 124.8 mW of the 143.5 mW,
  the IR drop) is an estimate.
* The power figure counts the SRAMs twice, once from their Liberty and once
  from the specification's analysis figures, so power and IR drop are
  pessimistic.
* The worst hold slack is 2.9 ps at FF, on scan links.
* The inputs of the SRAM clock buffers see up to 145 ps of slew at SS; the
  constraints set no clock-path slew limit.
* Six mutants of the sign-off's draw survive the testbench
  (tb/README.rst); each is listed with the test that was tried.
* An APB access within four ``pclk`` cycles after ``core_rst_n`` rises may
  end with PSLVERR (interface specification, *APB*).
* No row stands in ``signoff/pending``.
