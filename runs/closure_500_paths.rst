===========================================
Stage margins on the 500 worst paths
===========================================

make signoff SIGNOFF_FLAGS=--record on a clean working tree of commit
a77862b (RTL of f6e2554). The sign-off gave SIGNOFF PASS (28 passed) in both
modes at SS, TT and FF, with the die of 334.80 x 133.92 um as the locked
outline goal, and every own check of make signoff passed, the new cell-list
check and the stage margins on the 500 worst paths among them. Each check
also failed on its bad input in the same run.

Stage margins
=============

The margin check used to judge each stage on the few paths of its own
report. Judged instead on the 500 worst setup paths of the final layout on
sign-off's parasitics, each timed again on the stage's saved database with
the stage's own wire and clock model, the layout of 2f4aa11 failed at two
stages:

.. list-table::
   :header-rows: 1

   * - stage (margin before, after)
     - 2f4aa11: worst / mean loss, paths over
     - a77862b: worst / mean loss, paths over
   * - placement (90, 90 ps)
     - 284.6 / 71.8 ps, 94
     - 88.6 / 17.8 ps, 0
   * - clock tree (20, 60 ps)
     - 91.2 / 24.0 ps, 270
     - 39.9 / -16.0 ps, 0
   * - global route (25, 25 ps)
     - 8.4 / -8.4 ps, 0
     - 5.4 / -12.2 ps, 0
   * - detailed route and routed change (10, 10 ps)
     - 6.5 / -5.5 ps, 0
     - 3.4 / -5.5 ps, 0

The paths gave four causes:

* ``core_rst_n`` to ``s_axis_tready`` and ``rec_valid`` lost 285 and 215 ps
  from placement. The input delay counts from the tree's mean arrival, but
  the maximum delay on the reset ignores clock latency, so the tree's
  insertion comes off these paths, and ideal clocks hid it. Placement now
  takes the reset at the 400 ps insertion budget.
* The tree and global-route stages sized every cell again for area, on paths
  that met too, and gave away slack that the earlier stage had counted: a
  butterfly product path had 190 ps after the tree and 66 ps after global
  route, with the same wire model. Setup repair after the tree now changes
  failing paths only.
* Hold repair kept slack in hand at every end that met: 1,975 buffers at
  global route for 26 failing ends, and 126 ps of buffers on one stream
  input path. It now pads only the ends under the 5 ps margin, with the hold
  list's buffer alone (it had also used BUFx4 and BUFx3, which the new
  cell-list check refused).
* The stream inputs, whose minimum delay is 0 against the mean arrival, are
  padded for hold after the tree by 100 to 220 ps at SS. Placement now
  counts 150 ps of that as input delay. Before the tree the clocks are also
  ideal at the planned insertion (280 ps) and each SRAM clock 75 ps earlier,
  as planned; no SRAM path is among the 500, since their setup slack is over
  500 ps.

The clock-tree margin rose from 20 to 60 ps: global-route repair still adds
up to two hold buffers (42 ps at SS) where hold changes with the routed clock
wires, which the worst clock-tree loss (39.9 ps, APB address into the
register read mux) shows. The placement margin stays at 90 ps; its worst
path, the same APB path, lost 88.6 ps, so it has 1.4 ps of room.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - 2f4aa11
     - a77862b
   * - setup, worst (func SS, shift SS)
     - +37.5 ps, -
     - +29.3 ps, +58.0 ps
   * - hold, worst (FF)
     - +6.1 ps
     - +2.9 ps
   * - register skew (SS), insertion (SS, mean)
     - 34.5 ps, 289.5 to 323.9 ps
     - 37.0 ps, 296.1 ps
   * - RC correlation, worst path / mean bias
     - 4.57% / 0.92%
     - 4.79% / 0.92% (434 paths with the same cells)
   * - hold buffers
     - 4,881 (3,069 BUFx2, 1,809 BUFx4, 3 BUFx3 SLVT)
     - 3,565 (BUFx2 only)
   * - cell area, utilization
     - 9,199 um2, 55.5%
     - 9,035 um2, 55.1%
   * - SLVT share
     - 5.3%
     - 5.6%
   * - power (TT), IR drop
     - 143.8 mW, 1.81%
     - 143.5 mW, 1.81%
   * - mutants (all, control)
     - 26 of 30, 16 of 20
     - 28 of 30, 16 of 20

The hold slack fell from 6.1 to 2.9 ps because hold is no longer padded past
its margin; the five worst hold paths are all scan links.

Worst paths
===========

From make path-reports (checks/report_paths.tcl on sign-off's SPEF, then
checks/path_summary), in ps. Launch and capture are the clock arrivals at
the start and end pins (late and early, with the 5% derate), or the input's
external arrival; the reconvergence credit (about 38 ps) is not in them.

Setup, func, SS::

    slack  launch capture   cells   wires  start -> end
     29.2   290.0   243.4   905.7     2.1  lane 2 butterfly.im_sine_low[14] -> butterfly.product[15]
     33.4   288.8   242.3   895.6     2.7  lane 1 butterfly.im_sine_low[14] -> butterfly.product[15]
     34.1   283.3   243.2   886.0     4.6  lane 2 twiddle_capture[19] -> butterfly.im_sine_low[22]
     34.1   283.3   243.2   886.0     4.6  lane 2 twiddle_capture[19] -> butterfly.im_sine_low[23]
     34.9   298.1   248.1   895.6     3.3  lane 0 butterfly.im_cosine_low[0] -> butterfly.product[30]

Setup, shift, SS (the reset paths, timed by their 1 ns maximum delay)::

     53.5   302.7       -   162.2    31.5  core_rst_n -> rec_valid
     61.3   302.7       -   216.4    19.6  core_rst_n -> s_axis_tready
    528.2   302.7       -   154.0     6.8  core_rst_n -> u_core_reset/pipe_q[0]
    684.0   302.7       -    36.9     0.4  core_rst_n -> u_core_reset/sync_q[0] (recovery)
    684.0   302.7       -    36.9     0.4  core_rst_n -> u_core_reset/sync_q[1] (recovery)

Hold, func and shift, FF (the same five, all scan links into SI)::

      2.8   150.6   172.1    33.7     0.4  lane 0 rec_data[20] -> lane 2 read_track[4]
      4.4   145.1   174.4    43.6     0.1  lane 0 read_sample[12] -> lane 2 peak_tracker.refill[1]
      4.9   148.1   170.0    32.9     0.1  lane 2 exponent[3] -> control_multiply[12]
      5.0   149.7   175.3    36.1     0.3  correlator.high_q[2][22] -> root_store.coefficient_q[13]
      5.0   148.6   176.2    34.1     0.2  record_merge lane 2 pad_data_q[91] -> data_q[28]

The setup paths are the butterfly's multiplier: 16 full adders in a ripple
chain, 0.9 ns of cells and almost no wire, launched behind the engine's
clock gate. Next we would try a parallel-prefix final adder in synthesis, or
SLVT full adders along the chain (the share is 5.6% of 35%). The hold paths
are short scan links that met the flow's 5 ps at its own extraction and
read 2 to 3 ps less on sign-off's, which has coupling. Next we would repair
hold in the routed change on sign-off's parasitics, or keep the hold margin
at 8 ps for scan links only.

Hold buffers
============

make path-reports also counts the hold buffers of the final netlist by what
they feed (checks/hold_buffers):

.. list-table::
   :header-rows: 1

   * - kind of path
     - buffers
   * - scan links, shift
     - 2,041
   * - register to register, function
     - 1,396
   * - SRAM input pins
     - 125
   * - input ports to registers (scan_en into SE)
     - 3
   * - crossings (synchronizer inputs)
     - 0

All 3,565 are BUFx2_ASAP7_75t_L. Re-ordering the chains after the tree
would cut most of the scan-link buffers; that is later work.

Power make-up
=============

The sign-off's 143.5 mW (TT, on the workload run) holds 124.8 mW of SRAM
power, twice the specification's analysis figures (19 x 3.0 + 3 x 1.8 =
62.4 mW). power/instances.tsv shows how: the SRAMs' own Liberty gives them
62.4 mW on the workload (59.3 mW internal, 0.3 mW switching, 2.8 mW
leakage), and the sign-off adds the analysis figure of each SRAM on top, as
the limits ask (macro_mw). The SRAMs are counted twice, by two estimates
that happen to agree. The other cells take 18.7 mW. The IR drop of 1.81%
(12.7 mV) counts all 143.5 mW, so it is pessimistic by about the Liberty
share of the SRAMs; every SRAM figure is an estimate, since their Liberty is
typical-only.

Pictures
========

* `Final layout <closure_layout.png>`_, 2,400 px wide, from make pictures.
* `Placement density <closure_density.png>`_, in 4 um bins, at placement.

The density map shows the logic packed in the central channel between the
two SRAM rows, at 40 to 70% in most bins, with the emptier west and east
ends of the core beyond the macro rows.

Open and not checked
====================

* The SRAM clock buffers' inputs see up to 145 ps of slew at SS (the
  register tree's pins stay under 53 ps). The constraints set no clock-path
  slew limit, so the clock tree check shows it and does not judge it.
* The SRAM clocks arrive 31 to 171 ps before their flops at SS, wider than
  the 40 to 110 ps of the plan; their paths keep over 500 ps of setup slack.
* Six mutants survive (tb/README.rst).
