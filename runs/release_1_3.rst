===========
Release 1.3
===========

Release 1.3 is a metal-only change of release 1.2. ``DROPPED`` holds at
0xFFFF instead of wrapping to 0, because a wrapping count lets 65,536 drops
between two reads look like none, and ``CONFIG`` 7:4 reads a revision of 1
(0 on releases 1.0 to 1.2), so that software can tell which behaviour a part
has. The specification (*Release 1.3 change*) derives the gates, the nets
and the layers before the run.

The RTL of record stays frozen at f6e2554 and the flow that builds release
1.2 is unchanged, so make still rebuilds release 1.2's routed database. The
change stands beside it: ``eco/rtl.patch`` and ``eco/bench.patch`` are
applied to a copy of the sources in ``build/eco/src``, the patched RTL is
synthesized as the reference, and the change script starts from release
1.2's final DEF. The sign-off configuration
``signoff/prach_analyzer_eco.toml`` includes the same locked limits and
freezes everything but M1 to M4 and V1 to V3.

The figures below are from ``make eco-layout``, ``signoff run
signoff/prach_analyzer_eco.toml --record`` and the own checks on the working
tree of commit d39b40c, on top of the release 1.2 layout that make rebuilt.
The release run on a clean checkout of 85f3d3e, described at the end, gave
the same files and figures.

The change
==========

``eco/plan.py`` finds the nets by their function. It reads the final DEF
and the cells' Liberty functions, sets the registers that the change reads
to chosen values (every count with at most two bits clear and every carry
chain, every low register word) and every other register at random, and
simulates 8,192 patterns. It then takes the complete spare group with the
least wire to each part's ends, and simulates the changed netlist against
the new behaviour before it writes the plan.

.. list-table::
   :header-rows: 1

   * - part
     - spare
     - cell
     - group
     - function
   * - ``DROPPED`` holds
     - ``spare_20_nand2_0``
     - ``NAND2x1``
     - 20 (ingest)
     - not full = NAND(``_026043_``, ``_026045_``): the carry into bit 15
       and bit 15's XOR, whose AND is the full count
   * - ``DROPPED`` holds
     - ``spare_20_ao22_0``
     - ``AO22x1``
     - 20 (ingest)
     - enable = ``_038115_`` AND not full, on the old enable's one load
       (``rebuffer3408``); B1 and B2 stay on the tie
   * - ``CONFIG`` revision
     - ``spare_33_nand2_0``
     - ``NAND2x1``
     - 33 (control)
     - not CONFIG = NAND(``_038219_``, ``_038229_``): the low-register
       decode and ``word[2:0] = 1``
   * - ``CONFIG`` revision
     - ``spare_33_ao22_0``
     - ``AO22x1``
     - 33 (control)
     - ``_047437_`` AND not CONFIG, on that term's one load
       (``_093560_`` A2, the last ``AO21`` of read value bit 4); B1 and B2
       stay on the tie

The nets routed again are the 12 of the specification: ``_026043_``,
``_026045_``, ``_038219_`` and ``_038229_`` (one input more each),
``_038115_`` and ``_047437_`` (load moved to the ``AO22``),
``eco_dropped_not_full``, ``eco_dropped_enable``, ``eco_config_not_selected``
and ``eco_config_value4`` (new), and the tie nets ``spare_20_tie_low`` and
``spare_33_tie_low`` (three and four inputs fewer). The router laid 130 um
of wire and 263 vias for them (M2 6 um, M3 57 um, M4 66 um), in 2 s, with 0
violations after three rounds. The whole layout's wire grew from 463,619 um
to 463,699 um.

.. image:: release_1_3_change.png
   :width: 100%

*The change over release 1.2's layout (make eco-picture): wires by layer,
the four spare gates, the drivers of the tapped nets and the two cells whose
input moved. The window is 32.4 x 25.5 um.*

The change script (``eco/change.tcl``) connects the plan in a session read
from the DEF. Every other net with wire within 30 um of the change's pins
(14,827 nets) is made special, with its shapes as special wires, so that the
router can neither move nor reroute it; nets outside that window drop out
of the session. The 12 nets are routed on M2 to M4, and ``eco/splice.py``
puts their entries into release 1.2's final DEF, in the layout writer's
sorted order. Every other line of the DEF stays as release 1.2 wrote it.

Frozen check and goals
======================

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - base layers, pins, pin order, outline, ports, clock tree
     - 0 changes each
   * - V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
     - 0 changes each
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (goals at most 0)
   * - nets routed again
     - 12 (goal at most 12)

So the change needs new masks for M1 to M4 and V1 to V3 only; the frozen
table does not judge those layers, and no figure here counts the shapes
that changed on them.

Touched paths
=============

Worst slack through each driver of a net that the change touched, on
sign-off's parasitics of release 1.2 (before) and of the changed layout
(after), in ps. Shift mode at SS runs at 100 MHz and has over 9 ns on every
one of these paths.

.. list-table::
   :header-rows: 1

   * - driver
     - setup func SS, before
     - after
     - hold FF, before
     - after
   * - ``_079974_`` (the enable)
     - 204.8
     - 120.5
     - 34.8
     - 71.9
   * - ``_068409_`` (carry into bit 15)
     - 518.6
     - 310.6
     - 52.9
     - 58.1
   * - ``_068411_`` (bit 15's XOR)
     - 518.6
     - 310.6
     - 43.4
     - 47.7
   * - ``_080078_`` (low registers)
     - 289.0
     - 264.8
     - 77.8
     - 81.0
   * - ``_080088_`` (``word[2:0] = 1``)
     - 347.0
     - 339.8
     - 98.5
     - 100.4
   * - ``_088536_`` (read value bit 4 term)
     - 314.5
     - 264.8
     - 44.5
     - 59.8
   * - ``spare_20_ao22_0``
     - -
     - 120.5
     - -
     - 71.9
   * - ``spare_33_ao22_0``
     - -
     - 264.8
     - -
     - 59.8

The enable path lost 84 ps of setup, the two gate levels and the 19 um to
group 20 and back, and still has 120 ps. The change stage's own margins (30
ps setup, 10 ps hold) hold with the flow's extraction, which read these
paths 2.5 to 14.7 ps worse than sign-off for setup and up to 2.9 ps better
for hold (``build/eco/pnr/reports/change_timing*.txt``). No path through
the change is among the block's 500 worst.

Sign-off
========

Both configurations passed. The change's run, as printed::

    PASS  frozen       18 of 18 items passed, 294 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  rtl          7 of 7 items passed, 905 s
    PASS  gatesim      24 of 24 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 575 s
    SIGNOFF PASS prach_analyzer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, func / shift
     - +30.6 / +53.7 ps
     - +30.6 / +52.1 ps (output path, ``core_rst_n`` to ``rec_valid``)
   * - hold at FF / SS
     - +5.2 / +20.4 ps
     - +5.2 / +20.4 ps
   * - power at TT
     - 143.945 mW
     - 143.945 mW
   * - IR drop (VSS)
     - 1.95%
     - 1.95%
   * - clock skew, insertion at SS
     - 22.9 ps, 292.3 ps
     - 23.0 ps, 292.3 ps
   * - SRAM leads, clock transition at SS
     - 57.1 to 100.8 ps, 82.9 ps
     - 57.1 to 100.8 ps, 82.9 ps
   * - hold buffers, SLVT share
     - 635, 6.7%
     - 635, 6.7%
   * - coverage, mutants
     - 99.8% / 99.5%, 28 of 30 and 16 of 20
     - 99.8% / 99.5%, 28 of 30 and 16 of 20
   * - DRC, LVS, routing
     - clean
     - clean

The worst paths are release 1.2's: none of them runs through the change.
The core reset's path to ``rec_valid`` reads 1.7 ps less in both modes
(+52.1 ps in shift, the mode's worst). The path's own delays are the same
to 0.01 ps, but its input budget counts from the register clock pin nearest
the mean arrival, and with the change's parasitics that pin is another
register (``u_ctrl_regs.table_start_q[480]``, arriving at 293.7 ps against
292.0 ps for release 1.2's ``prime[1]``).
The power is the same to the recorded precision; the four gates switch
only when a drop or an access occurs. The mutant draw on the patched RTL
left the same six survivors as release 1.2's and did not hit the two
changed lines; the unpatched RTL, which is the mutant that drops the hold
condition, fails the patched bench (tb/README.rst).

Own checks
==========

The floorplan check of the changed layout lists the four spares, finds
every other spare tied and unloaded, and lists 137 registers (such as
``u_ingest.dropped_q[11]``, now 35.9 um away) that no longer have a
complete group within 30 um, since groups 20 and 33 are used. It passes,
since a change uses groups up, and ``tests/floorplan_check_unplanned_spare.sh``
shows it refusing a plan that names another spare. Scan shift through
release 1.2's eight chains, clock tree, SLVT share, cell lists and the
four-state reset check on the patched RTL pass, as do the change's timing
margins (with a bad-input test at a 2,000 ps margin). Stage margins and the
RC correlation are release 1.2's.

``make eco-handoff`` builds the views from the changed database and reads
them back within 1 ps of sign-off in every mode and corner. Against release
1.2's views, the abstract is the same but for the order of its pins (the
changed database lists the supply pins first) and the scan chain order is
the same; the GDS, netlist, SPEF, timing views, constraints (another
reference pin, the same budgets) and the spare list changed.

A patch that no longer applies stops make: with one line of
``rtl/ctrl_regs.sv`` changed in a scratch clone, ``make eco-sources`` ended
with "Hunk #2 FAILED" and "eco: eco/rtl.patch does not apply to the
sources", and CI, which runs the same target, would fail with it.

Rebuild
=======

``make eco-layout`` run twice at the pinned thread count gave the same plan,
final DEF and GDS, byte for byte, and the release run below gave them again
on a clean checkout.

What failed on the way
======================

* The first plan took ``_026041_`` (AND of bits 0 to 13) with bit 15's XOR
  as the full count. Random counts almost never reach 0x3FFF, where that
  pair is 1 and the count is not full. The patterns now hold every count
  with at most two bits clear and every carry chain, and the plan takes the
  carry into bit 15 instead.
* The plan's first check of the changed netlist reported a false mismatch:
  the tie inputs were simulated as an integer, which turned the NAND's
  inverted values negative. They are now Boolean zeros.
* The first group choice, nearest to the moved load, put the ``NAND2`` 26
  um from both of its inputs. The group with the least wire to all of a
  part's ends is taken now.
* The hand-off refused sign-off's parasitics, since the splice had put the
  four new nets after the others and sign-off's copy of the layout is
  written again in sorted order. The splice now sorts.
* The hand-off comparison first called the abstract changed; its pins were
  only in another order.

Not checked
===========

* The frozen table does not judge M1 to M4 and V1 to V3, and no figure
  counts the shapes that changed there; the router's totals above are the
  only measure.
* The stage margins and RC correlation were not run again on the changed
  layout; the change keeps every stage database but the last.
* SRAM timing and power rest on typical-only Liberty, so those figures are
  estimates, as in release 1.2.

Release run
===========

A clean clone of 85f3d3e beside the locked files, with an empty ``build``
folder, ran ``make layout`` (7 minutes), ``make signoff
SIGNOFF_FLAGS=--record`` (36 minutes: the change's layout, then both
configurations and every own check of each), ``make handoff`` with ``make
test-handoff-check``, ``make eco-handoff`` with ``make
eco-test-handoff-check``, ``make eco-picture``, and ``signoff run ...
--release`` on both configurations. Every step passed::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS prach_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS prach_analyzer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_analyzer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off of release 1.3 read back within 1 ps of sign-off in every mode
and corner, and its comparison with release 1.2's views gave the abstract
equal but for the order of its pins and the chain order equal. The release
run rebuilt both releases exactly. Compared with the development run
(SHA-256):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, both runs
   * - release 1.2 synthesized netlist ``build/syn/prach_analyzer.v``
     - c1c6336d...
   * - release 1.2 detailed route and final DEF, final GDS
     - 3fd6d4cc..., 288bdaae..., bb1259f9...
   * - synthesized netlist of the patched RTL ``build/eco/syn/prach_analyzer.v``
     - c961088c...
   * - plan ``build/eco/plan.tsv``
     - 673256ec...
   * - change's routed nets ``build/eco/pnr/route.def``
     - 8ddec65b...
   * - release 1.3 final DEF ``build/eco/pnr/final.def``
     - cece4234...
   * - release 1.3 final GDS ``build/eco/pnr/final.gds``
     - d2ecf536...
   * - hand-off 1.3 netlist and spare list
     - 57f46066..., 66329669...
   * - picture of the change
     - 3f446904...

Release 1.2's files are those of its own release run, so make on this
commit still builds release 1.2. ``runs/signoff.csv`` needed no change from
the release run. CI (``.ci/run``) passed on a clean clone of 85f3d3e with
an empty HOME in 20.8 minutes, run beside the release run, and on a clean
clone of 78f7972 (the record of this run, with no change to code) in 13.1
minutes on an idle machine; the change's bench and mutants take about 4.5
minutes of that.
