===========
Release 1.1
===========

Release 1.1 takes the hold buffers, the SRAM clocks and the clock transition
of release 1.0 in hand, on the same frozen RTL (f6e2554), outline and targets.
Four things changed in the flow:

* the scan chains are ordered again once the clock tree is built, leaf by
  leaf, so that a link seldom climbs to a later clock;
* each SRAM gets a chain of BUFx8 clock buffers with BUFx4 padding, set to
  its lead at the tree and again on the global routes;
* the constraints limit clock-path transition to 100 ps in both modes;
* the routed change repairs on sign-off's own extraction of the detailed
  route, read for each corner, to 30 ps of setup and 5 ps of hold.

Release 1.1 is commit a71a83c. The figures below are from ``make layout``
and ``make signoff`` on the working tree of commit 0bd5a1c, whose flow,
constraints and settings the release commit keeps unchanged. The release run
on a clean checkout of a71a83c gave the same final DEF, byte for byte, and
the same sign-off figures; it is described at the end.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers (all BUFx2)
     - 3,565
     - 444
   * - on scan links (shift)
     - 2,041
     - 116
   * - on register paths (function)
     - 1,396
     - 315
   * - at SRAM input pins
     - 125
     - 9
   * - on input ports to registers
     - 3
     - 4
   * - placed cells
     - 59,058
     - 56,087
   * - cell area (utilization)
     - 9,035 um2 (55.1%)
     - 8,816 um2 (54.6%)
   * - power at TT, total
     - 143.46 mW
     - 143.63 mW
   * - SRAMs (Liberty and the specification's analysis figures)
     - 124.80 mW
     - 124.80 mW
   * - the rest: clock, registers, logic
     - 18.66 mW (clock 3.94, sequential 9.67, combinational 5.04)
     - 18.83 mW (clock 4.24, sequential 9.67, combinational 4.92)
   * - leakage
     - 2.93 mW
     - 2.93 mW
   * - setup, func SS / TT / FF
     - +29.3 / +181.3 / +248.5 ps
     - +40.0 / +180.7 / +243.5 ps
   * - setup, shift SS / TT / FF
     - +58.0 / +181.3 / +248.5 ps
     - +60.6 / +180.7 / +243.5 ps
   * - hold, func SS / TT / FF
     - +12.6 / +7.8 / +2.9 ps
     - +18.3 / +9.5 / +5.3 ps
   * - hold, shift SS / TT / FF
     - +12.6 / +7.8 / +2.9 ps
     - +12.5 / +9.0 / +5.3 ps
   * - register skew, clk_core, SS (clock tree check)
     - 37.0 ps
     - 23.6 ps
   * - insertion, clk_core, SS mean (min to max)
     - 296.1 ps (276.0 to 313.0)
     - 288.6 ps (275.8 to 299.4)
   * - insertion at FF, mean
     - 174.2 ps
     - 175.0 ps
   * - SRAM lead over the registers' mean at SS
     - 29.2 to 163.2 ps
     - 47.9 to 98.9 ps (mean 75.5)
   * - static IR drop
     - 1.81%
     - 1.84%
   * - SLVT share, routed wire
     - 5.6%, 461,869 um
     - 5.6%, 461,365 um

Power and area come from the sign-off's power and placement checks, skew,
insertion and SRAM leads from the clock tree check (late derate taken off
the leads), all on sign-off's parasitics. Every SRAM figure is an estimate
from typical-only views.

The area fell by 219 um2 and the cells by 2,971, but the power did not:
the hold buffers took 0.12 mW of combinational power with them, while the
SRAM clock chains added 0.30 mW of clock power, since each SRAM now has
its own wire from an early tap of the tree. The chains were BUFx12f at
first and cost 0.72 mW; BUFx8 with BUFx4 padding brought that down. Next we
would feed each abutted SRAM pair from one chain, which would halve the
chains' wire.

Hold buffers by cause
=====================

``make hold-paths`` times the worst hold path through every hold buffer at
FF on sign-off's parasitics and classes its two ends by clock branch. The
offset is the capture clock's arrival less the launch clock's, with the 5%
derate of the constraints.

.. list-table::
   :header-rows: 1

   * - kind, launch to capture
     - 1.0 buffers
     - 1.1 buffers
     - 1.1 offset, median
   * - scan links across branches (gated to free, to another gate, free
       to gated)
     - 1,956
     - 102
     - 25 to 27 ps
   * - scan links, other (free leaves, one gate, pins with no function path)
     - 85
     - 14
     -
   * - input port to register (``s_axis_tdata`` to ``u_ingest``,
       ``apb_pwdata`` and ``apb_paddr`` to ``u_apb_bridge``, scan enables)
     - 218
     - 184
     - minimum input delay 0
   * - register, gated to free (``u_correlator``'s gate, the readout gates
       into ``u_record_merge``)
     - 470
     - 92
     - 28 ps
   * - register, free to gated
     - 8
     - 18
     - 27 ps
   * - register, free to free on other leaves
     - 90
     - 0
     -
   * - SRAM reads into ``profile_capture``, set at SS
     - 256
     - 0
     -
   * - SRAM write pins, direct or through logic
     - 482
     - 34
     - -20 to -29 ps

The causes that lay in the tree are gone: the lane 1 SRAM writes (415 of
1.0's buffers) went into SRAMs whose clocks were among the latest, leading
by about 30 ps, and the 256 reads into ``profile_capture`` came from profile
SRAMs clocked about 110 ps ahead of their capture flops at FF. The tree
builder's ``-balance_levels`` reports that gated branches are already
balanced against free ones, and changed nothing, so the gated-to-free
offsets stand.

What remains:

* 180 on input ports: the stream and APB inputs have a minimum delay of 0
  against the mean arrival, and their capture flops are clocked later at FF.
  That is the port budget of the specification, not the tree.
* 92 gated to free and 18 free to gated: the readout gates and the
  correlator's gate launch onto free branches 27 to 32 ps later with the
  derate, about 18 ps of real skew.
* 116 on scan links: links between leaves where no earlier leaf was left.
* 34 at SRAM write pins, on the SRAMs with the smallest leads (48 ps for
  lane 2's twiddle SRAM).

Scan order
==========

After the tree, each chain keeps its ports and its 1,595 or 1,596 flops
(88 for ``pclk``), taken leaf by leaf from west to east. Within a chain the
flops of one leaf are linked nearest first, and the chain then goes to the
nearest leaf clocked no more than 2 ps later at FF; where none is left it
climbs to the latest remaining one. Of 11,248 links at the tree, 8,205 of
1.0's joined flops on one leaf, and those needed no buffer (their hold slack
was at least 7.5 ps), while half the links into a leaf clocked 2 to 5 ps
later needed one, and four in five of those into a leaf 5 to 10 ps later. A first order by falling arrival alone gave links of up to
125 um that loaded functional outputs: one butterfly path lost 82 ps of
setup. The nearest-leaf order and a leaf exit on a flop with 150 ps of setup
slack for links over 15 um cured it. The links total 20,903 um against
20,395 um in 1.0, and the scan shift check passes on the final netlist.

* `Scan links of release 1.0 <release_1_0_scan_links.png>`_, stitched in
  strips by location.
* `Scan links of release 1.1 <release_1_1_scan_links.png>`_, ordered by leaf
  after the tree.

Both pictures come from ``checks/scan_picture`` (``make scan-picture``); a
filled square marks each chain's input and an open one its output.

SRAM clocks
===========

With 1.0's single buffer three levels above the nearest leaf, the SRAM leads
spread from 29 to 163 ps. The new chains take the net above the nearest leaf
whose arrival fits, and padding sets the rest. At the tree the lead was
chosen from its effect on hold repair there:

.. list-table::
   :header-rows: 1

   * - lead at the tree
     - 70 ps
     - 85 ps
     - 100 ps
     - 115 ps
   * - hold buffers after the tree
     - 812
     - 398
     - 363
     - 356

The tree's estimate read the leads 6 to 40 ps smaller than sign-off, and
the global routes within 6 ps, so the global-route stage sets them again
(95 ps, within 6). It left 57.8 to 100.3 ps, because the padding buffer's
delay differs from the 15 ps that the first correction assumes and three
rounds did not settle every SRAM; sign-off reads 47.9 to 98.9 ps, inside
the specification's 40 to 110 ps, and the clock tree check judges that
range.

Clock transition
================

.. list-table::
   :header-rows: 1

   * - worst transition at SS, clk_core
     - 1.0
     - 1.1
   * - free tree (register leaves and buffers)
     - 105.2 ps, ``clkbuf_2_0_0_clk_core/A``
     - 66.0 ps, ``clkbuf_5_1__f_clk_core/A``
   * - gated branches
     - 85.1 ps, ``clkbuf_leaf_0__012571_/A``
     - 77.6 ps, ``clkbuf_leaf_0__012571_/A``
   * - SRAM chains and pins
     - 144.8 ps, ``sram_clock_buffer_17/A``
     - 66.2 ps, ``u_root_store.g_macro[2].u_sram.u_macro/clk``

In 1.0 the SRAM buffers stood at their SRAM, at the end of a long branch of
an upper tree net, and slowed that net for the tree buffers on it too (the
free tree's 105.2 ps). The constraints now set
``set_max_transition 100 -clock_path`` in both modes, and the sign-off's
electrical check passes with it. The 1.0 column comes from the clock tree
check run on 1.0's final layout with sign-off's parasitics of its release
run.

Hold on sign-off's parasitics
=============================

The change stage now runs the sign-off's parasitics check on the detailed
route (``signoff run ... --only parasitics -D layout=build/pnr/8_route``)
and repairs with that SPEF for each corner. Before the change stage it read
+20.8 ps of setup at SS and +1.6 ps of hold at FF in the layout of 484882e;
it repaired hold to 5 ps, and sign-off then read +20.9 ps and +5.1 ps.
Since sign-off and the stage read the same figures, the change now aims at
the release target for setup too: 30 ps, 25 ps plus 5 ps for the nets that
it routes again. On that layout it then repaired 9 setup endpoints, all but
one by Vt swaps (sign-off +30.3 ps). On the release layout setup was already
+39.7 ps, and it padded 13 hold endpoints; hold at FF is +5.3 ps in both
modes.

Hand-off
========

The hand-off constraints are now written one mode and corner a session, as
sign-off times them. Written with all three corners loaded, as in 1.0, each
clock's ``-reference_pin`` had to be one register near the mean at every
corner; on this layout the best such pin lay 2.6 ps off the mean at SS, and
the read-back missed sign-off by 2.57 ps (shift SS setup), 2.25 ps (shift SS
hold) and 1.45 ps (FF setup) against its 1 ps bound. With one corner a
session every worst setup and hold slack read back equal to sign-off's, in
both modes at SS, TT and FF. The hand-off also carries the scan chain order
after the tree (``prach_analyzer.scan_chains.txt``).

Worst paths
===========

From ``make path-reports`` on sign-off's parasitics (ps; launch and capture
are the clock arrivals at the two ends):

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - launch
     - capture
     - path
   * - setup, func SS
     - 39.7
     - 284.1
     - 238.5
     - ``g_lane[0].u_lane.twiddle_capture[26]`` to ``u_butterfly.re_sine_high[21]``
   * - setup, func SS
     - 41.3, 41.4
     - 290.3
     - 236.0
     - ``g_lane[1].u_lane.set_capture[10]`` to ``square_re_cross[16]``, ``[15]``
   * - setup, func SS
     - 42.2, 42.2
     - 287.6
     - 239.3
     - ``g_lane[0].u_lane.twiddle_capture[3]`` to ``u_butterfly.im_cosine_low[23]``, ``[22]``
   * - setup, shift SS
     - 60.0, 72.0
     - 291.7 (input)
     - -
     - ``core_rst_n`` to ``rec_valid`` and ``s_axis_tready``
   * - hold, func FF
     - 5.3
     - 149.8
     - 178.9
     - ``profile_data[41]`` to ``partial_fields[25]`` (lane 0 readout)
   * - hold, func FF
     - 5.5, 5.6
     - 149.8, 150.1
     - 173.4, 173.5
     - ``u_correlator.word_data_q[34]``, ``[32]`` to ``fill_bus_data_q``
   * - hold, func FF
     - 5.5, 5.7
     - 144.7
     - 176.6
     - lane 1 ``rec_data[46]``, ``[48]`` to ``u_record_merge`` pad flops
   * - hold, shift FF
     - 4.7
     - 146.5 (input)
     - 176.6
     - ``scan_in[4]`` to ``g_lane[1].u_lane.profile_capture[9]``

The setup paths are butterfly operand and readout square paths whose launch
flops sit on late leaves, 45 to 54 ps after their capture flops with the
derate. The hold paths are the gated-to-free and port cases above, each
padded to the 5 ps margin. The shift path from ``scan_in[4]`` reads 4.7 ps
in this report but 5.3 ps at sign-off: the report measures the port's input
delay from its own mean arrival, 0.6 ps off sign-off's.

Next we would try, in this order: a useful-skew pass on the late launch
leaves of the setup paths; balancing the readout gates' branches by a few
ps against the free branches, which would take most of the 110 register
buffers between them; and one chain for each abutted SRAM pair.

Other checks
============

Every own check of ``make signoff`` passed, and each failed on its bad input
in the same run. On the 500 worst setup paths:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - worst loss
     - mean loss
     - paths over
   * - placement
     - 90
     - 52.4
     - 16.1
     - 0
   * - clock tree
     - 60
     - 15.3
     - -10.9
     - 0
   * - global route
     - 25
     - 6.5
     - -8.3
     - 0
   * - detailed route and routed change
     - 10
     - 1.4
     - -6.3
     - 0

The RC correlation gave a worst path of 4.48% and a bias of 0.81% on the
451 paths with the same cells. The cell lists found 444 hold buffers, all on
the hold list, and clock trees of BUFx4, BUFx8, BUFx12f and BUFx16f only.

Runs that led here
==================

Each run below is a ``make layout`` and ``make signoff`` on the working tree
named, on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - outcome
   * - 5607a22, 94edbcb
     - scan order after the tree, SRAM clock chains, change stage on
       sign-off's parasitics
     - 479 hold buffers, setup +29.5 ps, hold +5.2 ps at FF. The SRAM leads
       came out at 84 to 137 ps: the tree stage took the registers' mean
       arrival once, before the chains loaded the upper tree by 23 ps, and
       read every lead 23 ps small.
   * - working tree
     - the mean taken in each round, 70 ps at the tree
     - 870 hold buffers, leads 73 to 108 ps: the write pins of the SRAMs
       with the smaller leads needed padding again.
   * - working tree, tree stage only
     - leads of 70, 85, 100 and 115 ps
     - the table under *SRAM clocks*
   * - working tree
     - 85 ps at the tree, 95 ps on the global routes
     - stopped at the route's extraction: each padding buffer's output net
       had the buffer's own name, and sign-off found 22 nets without
       parasitics. The nets were renamed.
   * - 484882e
     - as above
     - setup +20.9 ps at SS, under the 25 ps target, on
       ``g_lane[0].u_lane.u_lane_readout.set`` to ``square_im_cross[15]``,
       which the change stage, aiming at 10 ps, had left alone. It now aims
       at 30 ps.
   * - 484882e, 30 ps
     - 
     - setup +30.3 ps, hold +5.1 ps, 462 hold buffers, leads 81 to 97 ps,
       power 144.05 mW. The RC correlation failed on ``core_rst_n`` to
       ``s_axis_tready``, 5.5% (229.4 ps against 217.4 ps): its nets cross
       the empty north and west edges, where the extraction finds half the
       capacitance per um that the fitted table gives.
   * - working tree
     - the layer table fitted again on that layout, BUFx8 and BUFx4 chains
     - rejected: the new table changed the tree, the insertion grew by
       23 ps, and the reset paths to the port gates, which lose every ps of
       insertion, missed by 13.9 ps after the change stage. On the layout
       before, the new table would have left the reset path at 5.04%. The
       committed table stayed.
   * - 0bd5a1c
     - BUFx8 and BUFx4 chains, padding taken out on the global routes too
     - the release layout: every sign-off check passed but the record, which
       the release run renews; the RC correlation passed at 4.48%.

Open and not checked
====================

* The power is 0.17 mW above release 1.0, from the SRAM clock chains.
* The SRAM leads spread over 51 ps, wider than the padding aims at; the
  global-route rounds do not settle every SRAM.
* The RC correlation passes at 4.48% on this layout, but the reset path to
  ``s_axis_tready`` was 5.5% on an earlier one: the wire model has no notion
  of wire density, and that path is near the limit on any layout.
* Six mutants of the sign-off's draw survive the bench (tb/README.rst).
* Every SRAM figure rests on typical-only views.

Pictures
========

* `Release layout <release_1_1_layout.png>`_, 2,400 px, from
  ``make pictures``.
* The placement density map of the release layout is byte for byte
  `the one of release 1.0 <closure_density.png>`_: the flow changed nothing
  up to scan stitching, and the placed DEF is the same.

Release run
===========

The release run was made on a clean checkout of a71a83c with ``build``
empty and the locked files beside it, in this order: ``make layout``,
``make signoff SIGNOFF_FLAGS=--record``, ``make path-reports hold-paths
pictures scan-picture``, ``make handoff``, ``make test-handoff-check`` and
``signoff run signoff/prach_analyzer.toml --release``. Every step passed.
The final DEF had the same SHA-256 as the one of the run above (adf3b6ad...),
and ``make signoff`` gave SIGNOFF PASS (28 passed, with the lock item; the
record written anew) and every own check, each also failing on its bad
input. The hand-off read-back equalled sign-off's worst setup and hold in
both modes at SS, TT and FF.

Excerpt of the ``--release`` run's report::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  bench        15 of 15 items passed, 69 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  macros       11 of 11 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  crossings    10 of 10 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 253 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  slack        42 of 42 items passed, 262 s
    PASS  corners      11 of 11 items passed, 262 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  exceptions   3 of 3 items passed, 622 s
    PASS  clocks       16 of 16 items passed, 623 s
    PASS  constrained  19 of 19 items passed, 623 s
    PASS  sdc          21 of 21 items passed, 623 s
    PASS  gatesim      22 of 22 items passed, 629 s
    PASS  routing      6 of 6 items passed, 644 s
    PASS  power        4 of 4 items passed, 713 s
    PASS  drc          3 of 3 items passed, 796 s
    PASS  mutants      2 of 2 items passed, 828 s
    PASS  rtl          7 of 7 items passed, 847 s
    PASS  ir           2 of 2 items passed, 866 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS prach_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
