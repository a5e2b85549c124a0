===========
Release 1.0
===========

The release run was made on a clean checkout of commit ce7ffa9 (RTL of
f6e2554), with ``build`` empty, in this order: ``make layout``,
``make signoff SIGNOFF_FLAGS=--record``, ``make path-reports pictures``,
``make handoff``, ``make test-handoff-check`` and
``signoff run signoff/prach_analyzer.toml --release``. Every step passed.

The layout is the one of the run on a77862b (record *Stage margins on the
500 worst paths*): the final DEF is the same file, and so is every sign-off
figure below. The checkout had no lock folder beside it, so the sign-off's
lock item was not applicable there; on the working checkout it passed.

Sign-off
========

``make signoff`` gave SIGNOFF PASS (27 passed; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable), and ``--release`` gave
SIGNOFF PASS with 28 passed, its record item comparing the 21 recorded
figures with runs/signoff.csv. Every own check passed, and each failed on its
bad input:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - pass (die 334.80 x 133.92 um, 54.3% at placement)
   * - SLVT share
     - 5.6% of 59,058 cells
   * - scan shift, 8 chains
     - pass, 11,256 flops
   * - clock tree
     - skew 37.0 ps, insertion 276.0 to 313.0 ps at SS
   * - RC correlation, 500 worst paths
     - worst 4.89%, bias 0.92%
   * - stage margins, 500 worst paths
     - pass, below
   * - cell lists
     - pass, 3,565 hold buffers all BUFx2
   * - four-state reset
     - pass

Stage margins of the release run, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - worst loss
     - mean loss
     - paths over
   * - placement
     - 90
     - 88.6
     - 17.8
     - 0
   * - clock tree
     - 60
     - 39.9
     - -16.0
     - 0
   * - global route
     - 25
     - 5.4
     - -12.2
     - 0
   * - detailed route
     - 10
     - 3.4
     - -5.5
     - 0
   * - routed change
     - 10
     - 3.4
     - -5.5
     - 0

Hand-off
========

``make handoff`` wrote the views and read them back in fresh timing
sessions; the worst slack matched sign-off's within 0.8 ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, hand-off against sign-off (ps)
     - hold (ps)
   * - func SS
     - 29.3 / 29.3
     - 12.6 / 12.6
   * - shift SS
     - 58.1 / 58.0
     - 12.6 / 12.6
   * - func and shift TT
     - 181.1 / 181.3
     - 7.8 / 7.8
   * - func and shift FF
     - 247.7 / 248.5
     - 2.9 / 2.9

The abstract, GDS and netlist agreed: 222 ports, 224 LEF pins with the two
supplies, 334.80 x 133.92 um.

A first release run, on d9ee90d, passed every step but one: the read-back's
bad-input test let through a record budget made 10 ps larger, because the
worst func path at SS had moved from the reset path to the records onto a
butterfly path, which the budget does not reach. The test now makes the
budget 100 ps larger (ce7ffa9), and the read-back then fails by 71 ps, as it
must.

Excerpt of the ``--release`` run's report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  bench        15 of 15 items passed, 64 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  macros       11 of 11 items passed, 101 s
    PASS  crossings    10 of 10 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  electrical   13 of 13 items passed, 215 s
    PASS  slack        42 of 42 items passed, 222 s
    PASS  corners      11 of 11 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 289 s
    PASS  exceptions   3 of 3 items passed, 570 s
    PASS  clocks       16 of 16 items passed, 571 s
    PASS  constrained  19 of 19 items passed, 571 s
    PASS  sdc          21 of 21 items passed, 571 s
    PASS  gatesim      22 of 22 items passed, 585 s
    PASS  routing      6 of 6 items passed, 587 s
    PASS  power        4 of 4 items passed, 664 s
    PASS  drc          3 of 3 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  rtl          7 of 7 items passed, 792 s
    PASS  ir           2 of 2 items passed, 797 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prach_analyzer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
