====
Runs
====

One line per run of the layout flow. Slacks are at SS with 5% OCV (10% on
the SRAMs, whose Liberty is typical-only, so every figure that rests on them
is an estimate) and 30 ps setup uncertainty. A dash means that the run did not
reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis
     - 1b7726b
     - synthesis
     - -210.8 (estimate before repair)
     - -12,411
     - -
     - -
     - -
     - 7,277 logic, 21,673 with SRAMs
     - `Trial synthesis <trial_synthesis.rst>`_
   * - first placement
     - 1b7726b
     - placement (ideal clocks)
     - +54.7
     - 0
     - +10.3
     - -
     - -
     - 23,240 placed
     - `First placement <first_placement.rst>`_
   * - first layout
     - 5ae48c8
     - GDS
     - +44.1 (flow's extraction)
     - 0
     - +5.5 (FF)
     - 0 after global-route iterations
     - 0 (router)
     - 9,180 cells, 23,704 with SRAMs
     - `First layout <first_layout.rst>`_
   * - first whole sign-off
     - 5ae48c8
     - sign-off
     - +36.0
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 9,180 cells, 55.5% utilization
     - `First whole sign-off <first_signoff.rst>`_
   * - whole sign-off passed
     - 8922aa2
     - sign-off, SIGNOFF PASS
     - +36.0
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 9,180 cells, 55.5% utilization
     - `Whole sign-off passed <signoff_pass.rst>`_
   * - fitted layer RC
     - 2f4aa11
     - sign-off, SIGNOFF PASS, every own check passed
     - +37.5
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 9,199 cells, 55.5% utilization
     - `Fitted layer RC and margins from the runs <signoff_fitted_rc.rst>`_
   * - stage margins on the 500 worst paths
     - a77862b
     - sign-off, SIGNOFF PASS, every own check passed
     - +29.3
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 9,035 um2 of cells, 55.1% utilization
     - `Stage margins on the 500 worst paths <closure_500_paths.rst>`_
   * - release 1.0
     - ce7ffa9
     - sign-off, SIGNOFF PASS and --release, every own check passed, hand-off read back
     - +29.3
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 9,035 um2 of cells, 55.1% utilization
     - `Release 1.0 <release_1_0.rst>`_
   * - scan order and SRAM clock chains
     - 94edbcb
     - sign-off, SIGNOFF PASS but the record, every own check passed
     - +29.5
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 8,824 um2 of cells, 479 hold buffers
     - `Release 1.1 <release_1_1.rst>`_, *Runs that led here*
   * - SRAM leads set at the tree and the global routes
     - 484882e
     - sign-off, setup under the 25 ps target
     - +20.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 8,833 um2 of cells, 462 hold buffers
     - `Release 1.1 <release_1_1.rst>`_, *Runs that led here*
   * - routed change aiming at 30 ps
     - 484882e
     - sign-off, RC correlation failed on one path (5.5%)
     - +30.3
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 8,833 um2 of cells, 462 hold buffers
     - `Release 1.1 <release_1_1.rst>`_, *Runs that led here*
   * - layer RC fitted again (rejected)
     - working tree
     - routed change, reset paths 13.9 ps short (flow's extraction)
     - -13.9
     - -13.9
     - +5.0 (FF)
     - 0
     - -
     - 616 hold buffers
     - `Release 1.1 <release_1_1.rst>`_, *Runs that led here*
   * - BUFx8 chains, the release layout
     - 0bd5a1c
     - sign-off, SIGNOFF PASS but the record, every own check passed
     - +40.0
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 8,816 um2 of cells, 54.6% utilization, 444 hold buffers
     - `Release 1.1 <release_1_1.rst>`_
   * - release 1.1
     - a71a83c
     - sign-off, SIGNOFF PASS with the lock item and --release, every own check passed, hand-off read back
     - +40.0
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 8,816 um2 of cells, 54.6% utilization, 444 hold buffers
     - `Release 1.1 <release_1_1.rst>`_
   * - spares, tree built with the spare flops
     - working tree
     - global route, reset path to ``rec_valid`` 13 ps shorter
     - +6.7 (global route)
     - 0
     - +5.3 (FF, global route)
     - 0
     - -
     - insertion 295.8 ps at the tree
     - `Release 1.2 <release_1_2.rst>`_, *Runs that led here*
   * - spare flops on their nearest leaf
     - 5223efa
     - sign-off, SIGNOFF PASS; RC correlation failed on one path (5.02%)
     - +32.8
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 8,950 um2 of cells, 56,772 placed cells
     - `Release 1.2 <release_1_2.rst>`_, *Runs that led here*
   * - layer values fitted again, the release layout
     - 0e0573e
     - sign-off, SIGNOFF PASS, every own check passed
     - +30.6
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 8,965 um2 of cells, 55.0% utilization, 635 hold buffers
     - `Release 1.2 <release_1_2.rst>`_
   * - release 1.2
     - 8734f68
     - sign-off, SIGNOFF PASS with the lock item and --release, every own check passed, hand-off read back
     - +30.6
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 8,965 um2 of cells, 55.0% utilization, 635 hold buffers, 47 spare groups
     - `Release 1.2 <release_1_2.rst>`_
   * - release 1.3 change on release 1.2's layout
     - d39b40c
     - change and its sign-off, SIGNOFF PASS, every own check of the change passed
     - +30.6
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 4 spare gates connected, 12 nets routed again on M2 to M4, no cell added or moved
     - `Release 1.3 <release_1_3.rst>`_
   * - release 1.3
     - 85f3d3e
     - change and sign-off of both releases, SIGNOFF PASS with the lock item and --release on both, every own check passed, both hand-offs read back
     - +30.6
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - release 1.2's layout with 4 spare gates connected and 12 nets routed again on M2 to M4
     - `Release 1.3 <release_1_3.rst>`_
   * - release 1.4, first layouts of the gated RTL (layouts 1 to 10 of its record)
     - working trees from 387c0c2 to fe76bae
     - sign-off timing or full sign-off, each run judged on its own checks
     - -79 to +61
     - -
     - +3.6 to +6.2
     - 0
     - 0
     - 375 to 930 hold buffers; the tree's depth, the port gates, the spares' clocks and leakage recovery in turn
     - `Release 1.4 <release_1_4.rst>`_
   * - release 1.4, recovery from 120 ps with guards (layouts 12 and 13)
     - 1b6b64e, 102cca8
     - release runs, SIGNOFF PASS, stage margins over on paths of the 500 worst
     - +39.3
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - leakage 2.93575 and 2.93712 mW, 411 hold buffers
     - `Release 1.4 <release_1_4.rst>`_
   * - release 1.4
     - 18cc777
     - sign-off, SIGNOFF PASS with the lock item and --release, own checks as the record says, hand-off read back
     - +30.9
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 9,051 um2 of cells, 55.2% utilization, 611 hold buffers, 45 clock gates, 48 spare groups
     - `Release 1.4 <release_1_4.rst>`_
   * - release 1.5, layouts of the job (layouts 1 to 18 of its record)
     - working trees from 76d88c6 to 57e3eb2
     - full layout, own checks on the kit's extraction rules; sign-off timing on four of them and power on six
     - +15.9 to +48.0 (sign-off); -48.7 to +60.6 (flow)
     - -
     - +4.7 to +6.3 (FF, flow)
     - 0
     - 0
     - 279 to 559 hold buffers; stage margins over on 7 of them, 3 void; leakage 2.9210 to 2.9439 mW
     - `Release 1.5 <release_1_5.rst>`_
   * - release 1.5
     - c59029c
     - sign-off, SIGNOFF PASS with the lock item and --release, every own check passed, hand-off read back
     - +46.8
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 9,180 um2 of cells, 55.5% utilization, 402 hold buffers, 45 clock gates, 64 spare groups, leakage 2.9241 mW
     - `Release 1.5 <release_1_5.rst>`_
   * - release 2.0, layouts of the job (A to F and the second seeds of F and the release flow)
     - working trees from 1d921f1 to 28ca433
     - full layout; sign-off timing on A, sign-off on E (in part) and F, own checks on the kit's extraction on D, F and both second seeds
     - -22.1 (A, sign-off) to +58.2 (F, sign-off) at 909 ps
     - -
     - +6.0 to +6.5 (FF, flow)
     - 0
     - 0
     - 335 to 404 hold buffers; tree slew 64.3 to 106.3 ps; SLVT 1.6 to 2.2%
     - `Release 2.0 <release_2_0.rst>`_
   * - release 2.0
     - 28ca433
     - sign-off of both grades, SIGNOFF PASS with the lock item and --release, every own check passed, hand-off of both grades read back
     - +62.5 (909 ps), +153.5 (1,000 ps)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 9,208 um2 of cells, 55.5% utilization, 344 hold buffers, 45 clock gates, 49 spare groups, leakage 2.9289 mW
     - `Release 2.0 <release_2_0.rst>`_
   * - release 2.1, layouts of the job (A to F, B's and F's other seeds)
     - working trees from a212c17 to 83178e0
     - full layout but A (stopped after the tree); sign-off at 909 ps on B and D, at both grades on F; own checks on F and on F's second seed (the flow's extraction)
     - +62.2 (B, sign-off) to +66.1 (F, sign-off) at 909 ps
     - -
     - +5.5 to +6.1 (FF)
     - 0
     - 0
     - 231 to 321 hold buffers; placement -83.4 (seed 1) or -40.4 (seed 2); leakage 2.9426 (B) to 2.9272 mW (F)
     - `Release 2.1 <release_2_1.rst>`_
   * - release 2.1
     - 83178e0
     - sign-off of both grades, SIGNOFF PASS with the lock item and --release, own checks passed but RC correlation (listed in tb/pending), hand-off of both grades read back
     - +66.1 (909 ps), +157.1 (1,000 ps)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 9,208 um2 of cells, 55.5% utilization, 232 hold buffers, 67 clock gates, 50 spare groups, leakage 2.9272 mW, power 103.98 mW (SRAM Liberty 25.39)
     - `Release 2.1 <release_2_1.rst>`_
   * - release 2.2, layouts of the job (A1 to A6, A3 to A6 at the second seed)
     - working trees from 0ac6702 to d7f3918
     - full layout; sign-off's extraction of each routed layout, own RC correlation, stage margins and, but for A2 and the second seeds, clock tree and hold buffers
     - +57.4 (A1) to +62.9 (A4), own timing on sign-off's extraction at 909 ps
     - -
     - -
     - not read
     - router 0 on every layout but A2, whose log was removed before it was read
     - 231 to 631 hold buffers; RC correlation from -14.31% (A5) to +8.24% (A2), passed on A1 (its tree broke the FF write lead) and on A6 at seed 1
     - `Release 2.2 <release_2_2.rst>`_
   * - release 2.2
     - bae68c3
     - sign-off of both grades, SIGNOFF PASS with the lock item and --release, own checks passed but RC correlation (listed in tb/pending) and the stage margin check's test (mended after the run), hand-off of both grades read back
     - +71.5 (909 ps), +162.5 (1,000 ps)
     - 0
     - +6.1 (FF)
     - release 2.1's global routes, unchanged
     - 0
     - 9,208 um2 of cells, 55.5% utilization, 234 hold buffers, 34 spaced nets, leakage 2.9272 mW, power 103.95 mW (SRAM Liberty 25.38)
     - `Release 2.2 <release_2_2.rst>`_
   * - release 2.3, layouts of the job (L1; the release layout at the second seed)
     - working tree of a04afd1; f9484d6 with the placer's seed 1
     - L1 full layout, not signed off; the seed 1 layout to sign-off's extraction, own stage margins and RC correlation
     - +59.7 (L1, global route); +58.9 (seed 1, own timing on sign-off's extraction at 909 ps)
     - -
     - -
     - not read
     - 0 (router)
     - L1: the first mended RTL, whose registered in-flight flag the review took out; seed 1: stage margins -13.0 / 14.5 / -1.1 / -1.7 ps, RC correlation +2.93% (bias 1.18%), 41 spaced nets
     - `Release 2.3 <release_2_3.rst>`_
   * - release 2.3
     - f9484d6 (RTL b761e4b)
     - sign-off of both grades, SIGNOFF PASS with the lock item and --release, own checks passed but the clock tree check's test (mended after the run), hand-off of both grades read back
     - +68.0 (909 ps), +159.0 (1,000 ps)
     - 0
     - +6.0 (FF)
     - 22 tracks on 22 edges after the global route's iterations (release 2.2: 15)
     - 0
     - 9,235 um2 of cells, 55.6% utilization, 348 hold buffers, 55 spaced nets, 48 spare groups, leakage 2.9328 mW, power 104.07 mW (SRAM Liberty 25.40), RC correlation +4.71%
     - `Release 2.3 <release_2_3.rst>`_
