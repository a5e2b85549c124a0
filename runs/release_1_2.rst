===========
Release 1.2
===========

Release 1.2 adds spare cells to the layout of release 1.1, so that a late
fix can be made in metal only, on the same frozen RTL (f6e2554), outline and
targets. The specification (*Spare cells*) derives the group, the count and
the spacing. Four things changed in the flow:

* placement plans 47 spare groups on the global placement and places them,
  legal and fixed, with every input tied low and no output connected; the
  tree is built without the spare flip-flops, which then join the ungated
  leaf nearest to their group;
* the global-route stage keeps the SRAM leads between 60 and 105 ps, one
  padding buffer an SRAM a round, where it had aimed at 95 +- 6 ps;
* the wire model's layer values are fitted again on the layout with the
  spares, with the signal and clock figures kept;
* the GDS is written without time stamps, so that a rebuild gives the same
  file.

The figures below are from ``make layout`` and ``make signoff`` on the
working tree of commit 0e0573e. The commits after it change the floorplan
check's unit rule (below), the header of the spare list and documents; on
3c1c2a8 ``make layout`` gave the same final DEF and GDS. The release run on
a clean checkout is described at the end.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - spare cells (groups, and cells with their tie cells)
     - none
     - 47 groups, 705 cells and 47 tie cells
   * - placed cells
     - 56,087
     - 57,029
   * - cell area (utilization, floorplan check on the final layout)
     - 8,816 um2 (54.6%)
     - 8,965 um2 (55.0%)
   * - power at TT, total
     - 143.63 mW
     - 143.94 mW
   * - SRAMs (Liberty and the specification's analysis figures)
     - 124.80 mW
     - 124.80 mW
   * - the rest: clock, registers, logic
     - 18.83 mW (clock 4.24, sequential 9.67, combinational 4.92)
     - 19.14 mW (clock 4.25, sequential 9.95, combinational 4.94)
   * - of which the spare cells
     - -
     - 0.243 mW, nearly all the spare flip-flops' internal clock power
   * - leakage at TT (of which the spare cells)
     - 2.929 mW
     - 2.935 mW (0.001 mW)
   * - setup, func SS / TT / FF
     - +40.0 / +180.7 / +243.5 ps
     - +30.6 / +184.0 / +251.1 ps
   * - setup, shift SS / TT / FF
     - +60.6 / +180.7 / +243.5 ps
     - +53.7 / +174.1 / +242.6 ps
   * - hold, func SS / TT / FF
     - +18.3 / +9.5 / +5.3 ps
     - +20.4 / +10.8 / +5.2 ps
   * - hold, shift SS / TT / FF
     - +12.5 / +9.0 / +5.3 ps
     - +20.4 / +10.8 / +5.2 ps
   * - hold buffers (scan links, register paths, SRAM pins, ports)
     - 444 (116, 315, 9, 4)
     - 635 (128, 473, 29, 5)
   * - register skew, clk_core, SS
     - 23.6 ps
     - 22.9 ps
   * - insertion, clk_core, SS mean (min to max)
     - 288.6 ps (275.8 to 299.4)
     - 292.3 ps (281.0 to 304.0)
   * - SRAM lead over the registers' mean at SS
     - 47.9 to 98.9 ps
     - 57.1 to 100.8 ps (mean 78.8)
   * - worst clock transition at SS (SRAM chains)
     - 77.6 ps (66.2 ps)
     - 82.9 ps (65.3 ps)
   * - static IR drop
     - 1.84%
     - 1.95%
   * - SLVT share, routed wire
     - 5.6%, 461,365 um
     - 6.7%, 463,619 um
   * - RC correlation, 500 worst paths: worst, bias
     - 4.48%, 0.81%
     - 4.23%, 0.82%
   * - stage margins, worst loss: placement, tree, global route, route
     - 52.4, 15.3, 6.5, 1.4 ps
     - 64.1, 22.1, 11.6, 2.1 ps (of 90, 60, 25, 10)

Power and area come from the sign-off's power and placement checks, skew,
insertion, leads and transition from the clock tree check, the hold buffers
from ``make hold-paths``, all on sign-off's parasitics. The spares' own
power is the sum of their lines in the sign-off's power by instance. Every
SRAM figure is an estimate from typical-only views.

The spares cost 942 placed cells, 149 um2 of cell area (123 um2 of it the
groups themselves) and 0.31 mW at TT. Of that, 0.24 mW is the internal
power of the 188 spare flip-flops, whose clock pins toggle every cycle on
the tree, and 0.01 mW the tree's own wire to them. Tied off, the flip-flops
would have cost nothing; the specification gives the reason for keeping
them on the tree.

Setup at func SS fell from +40.0 to +30.6 ps. The routed change repairs
setup only where a path is under 30 ps (the release target of 25 ps and 5 ps
for the nets that it routes again), so a layout that reaches the change at
+29.9 ps, as this one did, leaves it at about 30. Release 1.1's layout had
reached the change at +39.7 ps. The worst path is again a lane butterfly
operand path (below).

Spare groups
============

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells at placement
     - groups
   * - ingest
     - 1,102
     - 2
   * - correlator and root store
     - 8,126
     - 6
   * - lane 0 butterfly / readout and tracker
     - 7,574 / 3,840
     - 6 / 3
   * - lane 1 butterfly / readout and tracker
     - 7,322 / 3,880
     - 7 / 3
   * - lane 2 butterfly / readout and tracker
     - 7,444 / 3,857
     - 7 / 4
   * - control registers and APB bridge
     - 10,071
     - 8
   * - record merge and top
     - 1,485
     - 1

The plan asked for 44 groups at 1.2% of the 54,701 logic cells at
placement, picked 44 centres so that every register lay within 24 um, and
added three for units with a share left over; three of the 44 centres
were left over by the shares and serve the spacing. The farthest register
from a group centre was 20.8 um in the plan. On the final layout:

* 705 spare cells, 1.25% of the 56,277 logic cells (at least 1%);
* the farthest register from a complete group is 24.2 um, to the farthest
  cell of the group (``u_correlator.index_q[4][1]``; limit 30 um);
* every spare cell lies within 3.5 um of its planned group centre;
* every group is complete and fixed, every input on its group's tie net,
  every flip-flop clock on a leaf of the free-running tree and every scan
  enable on ``scan_en``, and no output is connected (floorplan check).

The groups are drawn over the release layout in
`the spare picture <release_1_2_spares.png>`_, one colour a unit, each with
a diamond of 30 um Manhattan reach; beside it are the
`layout <release_1_2_layout.png>`_ and the
`placement density <release_1_2_density.png>`_ of the release.

Hold buffers
============

Hold buffers rose from 444 to 635, within the 2,000 of the target, 128 of
them on scan links (target 500). ``make hold-paths`` gives the causes:

* 178 pad stream and APB inputs (180 in release 1.1), whose minimum input
  delay is 0 against the mean clock arrival;
* 117 pad the correlator's gated branch into free ones, about 29 ps apart
  at FF (110 in release 1.1);
* 102 pad lane 2's work set writes into one SRAM (``g_set[1].g_bank[1]``)
  and 47 its writes into its twiddle SRAM. At FF these SRAM clocks lead the
  launching flops by only 25 and 13 ps, against the 50 ps of hold that the
  SRAM pins ask, while their leads at SS (83 and 69 ps) lie mid-band. The
  flow sets the leads at SS alone. Release 1.1 had 34 such buffers.
* one pads ``scan_en`` into a spare flip-flop's scan enable at FF in
  shift.

Next we would judge the SRAM leads at FF as well as at SS when the padding
is set, and leave the spare flip-flops' scan enables out of hold repair.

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
     - 30.4, 30.4
     - 288.0
     - 244.3
     - ``g_lane[2].u_lane.twiddle_capture[19]`` to ``u_butterfly.im_sine_low[22]``, ``[23]``
   * - setup, func SS
     - 31.3, 31.3, 32.5
     - 294.7
     - 243.3
     - ``g_lane[2].u_lane.u_lane_readout.set`` to ``square_im_cross[16]``, ``[15]``, ``square_re_cross[16]``
   * - setup, shift SS
     - 52.1, 66.8
     - 294.8 (input)
     - -
     - ``core_rst_n`` to ``rec_valid`` and ``s_axis_tready``
   * - hold, func FF
     - 5.2
     - 144.5
     - 171.4
     - lane 1 ``u_butterfly.im_cosine_high[12]`` to ``[13]``
   * - hold, func FF
     - 5.2, 5.3
     - 146.3, 146.5
     - 179.2, 179.4
     - lane 2 ``rec_data[18]``, ``[14]`` to ``u_record_merge`` pad flops
   * - hold, func FF
     - 5.5
     - 34.1 (input)
     - 40.1
     - ``apb_paddr[3]`` to ``u_apb_bridge.addr_q[1]``
   * - hold, func FF
     - 5.6
     - 149.7
     - 177.3
     - ``u_root_store.addr_q[2]`` to ``capture_q[38]``

The setup paths are lane 2's butterfly operand and readout square paths,
launched 44 to 51 ps after their capture flops with the derate. The shift
reports show the same hold paths as func. A useful-skew pass on the late
launch leaves would still be our next step for setup.

Wire model
==========

The first layout with spares failed the RC correlation check: the core
reset path to ``s_axis_tready`` read 5.02% at global route against the
sign-off's extraction (limit 5%), with a bias of 0.90%. Its wires run
through sparse channels and along the west edge, where the sign-off
extracts about 0.08 fF/um on a 40 um M4 run, half of the table's figure
for M4; every net on the path read 20 to 60% more capacitance in the
estimate. We fixed the wire model rather than those wires, since the wires
follow from the pins and the port gates: the layer values were fitted again
on that layout (``make fit-layer-rc``), with the signal and clock rows kept,
because placement and the tree builder use them and a refit of every row had
moved the tree's insertion by 23 ps in release 1.1's trial. M2 came down from
0.177 to 0.167 fF/um and M6 from 0.162 to 0.153; the path then read 4.35%
on the same global routes. Placement and scan stitching came out byte for
byte as before; the layout from the tree on changed. On the release layout
the worst path reads 4.23%, again the reset path, with a bias of 0.82%.

Runs that led here
==================

Each run is a ``make layout`` on the working tree, on 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - spares placed, their flip-flops' clock pins to be tied to the clock
       port before the tree
     - the floorplan check found all 188 clock pins open: the placement
       script connected signal pins only, and a flip-flop's clock pin is a
       clock pin in the LEF
   * - 2
     - clock pins connected; the tree built with the spare flip-flops
     - insertion at the tree 295.8 ps against 279.8 in release 1.1, since
       the tree stretched to the far groups; the core reset path to
       ``rec_valid`` lost 13 ps (20.0 ps at global route); SRAM leads
       swung between 58 and 131 ps over three padding rounds
   * - 3
     - tree built without the spares, which join their nearest leaf after;
       SRAM band of 60 to 105 ps, one pad a round
     - insertion back to 281.3 ps, leads settled in one round (67 to
       102 ps); the sign-off's parasitics check found 47 nets without
       parasitics, every spare tie net
   * - 4
     - tie nets named apart from their tie cells
     - SIGNOFF PASS (setup +32.8 ps, hold +5.1 ps); own checks: RC
       correlation 5.02% on the reset path (above), and the floorplan check
       on the final layout found record_merge one group short of its
       seats
   * - 5
     - layer values fitted again; the floorplan check's unit rule changed
       (below)
     - SIGNOFF PASS and every own check; the figures of this record

In run 3 the timer's SPEF reader had taken the tie nets' nodes
(``spare_0_tie:95``) for pins of the tie cell ``spare_0_tie``, which bore
the same name, and left each net partly annotated. The nets are now
``spare_N_tie_low``.

The unit rule first asked each unit for its seats by largest remainder of
the groups that 1% makes. The plan shares 1.2%, and a remainder seat moved
to record_merge when the total fell from 44 to 38. Each unit now needs the
whole part of its share at 1%, and one group at least.

Open and not checked
====================

* No metal-only change has been made on this release yet, so the procedure
  in the specification has not been run end to end.
* The spare flip-flops' scan enables take part in hold repair; one hold
  buffer pads one of them.
* The writes into two of lane 2's SRAMs took 149 hold buffers (above).
* SRAM figures rest on typical-only Liberty, and the power counts the SRAMs
  twice.
* Six mutants still survive (tb/README.rst); ``tb/pending`` holds only the
  locked row.

Release run
===========

The release run was made on a clean checkout of 8734f68 with ``build``
empty and the locked files beside the checkout, on the same machine and 8
threads: ``make layout`` (7.6 minutes), ``make signoff
SIGNOFF_FLAGS=--record`` (SIGNOFF PASS, 28 passed, the lock item passed,
and every own check passed and failed on its bad input), ``make
path-reports hold-paths pictures scan-picture spare-picture``, ``make
handoff`` (read-back within 1 ps of sign-off in every mode and corner, and
the abstract against GDS and netlist) with ``make test-handoff-check``, and
``signoff run signoff/prach_analyzer.toml --release`` (SIGNOFF PASS, 29
passed). Release 1.2 is commit 8734f68.

The release run rebuilt the routed database exactly. Compared byte for byte
with the development run of 3c1c2a8 (SHA-256):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, both runs
   * - synthesized netlist ``build/syn/prach_analyzer.v``
     - c1c6336d...
   * - detailed route ``build/pnr/8_route.def``
     - 3fd6d4cc...
   * - final DEF ``build/pnr/final.def``
     - 288bdaae...
   * - final GDS ``build/pnr/final.gds``
     - bb1259f9...

The pictures drawn from them (layout, density, spare groups, scan chains)
are the same files too, and the sign-off figures are the same: setup
+30.6 ps, hold +5.2 ps, 143.94 mW, 8,965 um2 of cells. The DEF was already
reproducible in release 1.1; the GDS now is too, since it is written
without time stamps. ``runs/signoff.csv`` is renewed from this run.
CI (``.ci/run``) passed on a clean clone of 8734f68 with an empty HOME in
12.6 minutes, run beside the release run's sign-off.
