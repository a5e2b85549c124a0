===========
Release 2.3
===========

Release 2.3 mends three faults of release 2.2's RTL (a212c17) that directed
tests at the ports found at both clock periods, and restores the RC
correlation check to the whole of its sample. The RTL changes need a new
synthesis and layout, so the release is laid out once, with release 2.2's
flow, and signed off at both grades. Outline, pins, pin order, pin layers,
scan ports, SRAMs and cycle figures stay those of release 2.2.

Faults and mends
================

``ROOT`` read against a pending swap
------------------------------------

With bank 1 pending (``SWAP`` = 1 after ``ROOT1[k]`` = 0x1000 + ``k``), a read of
``ROOT1[10]`` and a format-0 first beat offered 15 or 16 core cycles after
the read's setup (16 or 17 at 909 ps) ended OKAY with 0x1000, which is
``ROOT1[0]``. The control registers checked the bank against the active bank
one edge before they raised the loader's request. The first beat that takes
the swap reads root 0 of the new bank in its own acceptance cycle, and the
active bank changes only at that beat's edge, so a check in that cycle or the
one before passed, and the loader's read reached the macro in the same cycle
as the correlator's. The root store gives the address to the correlator, and
the loader took the correlator's word and acknowledged it.

The control registers now refuse every ``ROOT`` access, read or write, while
a swap is pending, as they already refused writes. A check at or before the
beat sees the swap pending, and one after it sees the bank active, so no
loader access reaches a bank that a beat reads.

``STATUS`` bit 2 one edge late
------------------------------

After idle time or a drop, a ``STATUS`` read whose core half sampled the
register one edge after a first beat read 0x0016_0001: ``next_seq`` already
counted the occasion, bit 2 was still 0. Bit 2 came from a flag registered
from the ingest's busy flag one edge after the ingest's own state, while the
other fields came from the ingest directly. The table rule used the same flag,
so a ``WIN`` write checked one edge after a first beat was still accepted.

Bit 2 and the table rule now take the ingest's busy flag and the lanes' busy
bits of the same ``STATUS`` value, and the registered flag is gone. The first
mend (a04afd1) kept the registered flag beside the ingest's; the review
showed that it then stayed in flight one edge past a drop, and b761e4b took
it out.

Full-rate PRACH with ``SRS_LEN`` at 1
-------------------------------------

While the active bank's ``SRS_LEN`` was 1, a first beat could also be beat
``L - 1``, and the ready flop is loaded before the beat's format can be seen,
so the ingest held every first beat until its lane was idle and in its slot.
With ``s_axis_tvalid`` always high, format 0 then ran at one occasion every
2,387 cycles and format 1 every 2,153, against 2,200 required and 2,107 in the
interface. ``SRS_LEN`` now runs from 2 to 1,024 (a write of 0 or 1 ends with
PSLVERR), and the first beat's hold and its paths are gone.

Directed tests
--------------

``tb/directed_tb.sv``, written from the interface specification, holds one
test of each rule (``make directed``, in CI). On release 2.2's RTL all six
runs failed; on release 2.3's all pass. ``make test-directed-check`` puts
each fault back alone into a copy of the RTL and sees its test fail at both
periods::

    1000 ps: ROOT1[10] read OKAY 00001000, expected PSLVERR or 0000100a (first beat at edge +15, delay 13)
    1000 ps: ROOT0[413] read OKAY 00003001, expected PSLVERR or 0000319d
    1000 ps: STATUS 00220001: next_seq 34 counts the first beat at edge +13 but bit 2 is 0 (idle, delay 11)
    write of 1 to SRS_LEN[1] ended OKAY, expected PSLVERR
    format 0, L = 839: three occasions took 7161 cycles in steady state (2387.0 each), limit 6321

The locked bench passed on release 2.2's RTL, which has all three faults:
it reads no root while a swap is pending, writes no ``SRS_LEN`` of 1 and reads
no ``STATUS`` at a first beat's edge. Its reserved-bit test of ``SRS_LEN`` now
writes a field of 2. The review of the mends (design review, *Release 2.3
plan*) ran on the first mended RTL and its findings are in the documents.

RC correlation check
====================

The check had split the 500 paths by whether their cells were the same at
global route and after routing, applied the 5% and 2% limits to the first
group only and passed with half the paths judged. It now judges every path
against 5% and the bias over all 500, as the specification's limit reads;
the split is printed only. A new test without a layout feeds it a sample in
which one resized path is 8% off and sees it fail. On release 2.2's layout
no miss had been hidden (the 25 resized paths read at worst +2.50%).

Layouts of the job
==================

.. list-table::
   :header-rows: 1

   * - layout
     - RTL
     - global route, func SS
     - result
   * - L1
     - a04afd1 (registered in-flight flag kept)
     - +59.7 ps
     - routed; not signed off, since the review changed the RTL
   * - L2, the release layout
     - b761e4b
     - +59.2 ps
     - signed off at both grades

The same layout built again from a clean checkout of f9484d6 gave the same
final DEF and GDS byte for byte (SHA-256 dfd53aa5 and 1ee8165c). Release
2.2's layout (bae68c3), built again on this machine for the hand-off
comparison, came out byte for byte as on its release run (f5725c3a and
9f2c284e).

Release run
===========

A clean checkout of f9484d6 with the locked files beside it and an empty
``build``: ``make layout``, ``make signoff SIGNOFF_FLAGS=--record`` (both
grades and every own check), ``make handoff``, ``make handoff-compare``
against release 2.2's views, then ``--release`` with each configuration.

Sign-off's summary lines of the ``--record`` runs::

    SIGNOFF PASS prach_analyzer_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the ``--release`` runs that followed the hand-off::

    SIGNOFF PASS prach_analyzer_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.0 GHz
     - release 2.2 (1.1 / 1.0 GHz)
   * - setup at SS, func / shift
     - +68.0 / +151.3 ps
     - +159.0 / +242.3 ps
     - +71.5 / +146.6, +162.5 / +237.6 ps
   * - hold at FF / SS
     - +6.0 / +23.4 ps
     - +6.0 / +23.4 ps
     - +6.1 / +22.0 ps
   * - power (``power_mw``)
     - 104.07 mW
     - 100.55 mW
     - 103.95 / 100.44 mW
   * - of it SRAM Liberty, not SRAM (power budget)
     - 25.40 mW, 16.27 mW
     - 23.35 mW, 14.81 mW
     - 25.38 / 23.33 mW, 16.16 / 14.71 mW
   * - leakage at TT
     - 2.9328 mW
     - 2.9328 mW
     - 2.9272 mW
   * - static IR drop
     - 1.64%
     - 1.56%
     - 1.85 / 1.75%
   * - clock skew (sign-off), port skew
     - 27.3 ps, 14.9 ps
     - the same
     - 25.0 ps, 14.1 ps
   * - SLVT share, cells placed
     - 2.2%, 59,538
     - the same
     - 1.7%, 59,159
   * - coverage, mutants
     - 99.8% lines, 99.5% branches; 29 of 30, 14 of 20
     - the same
     - 99.8%, 99.5%; 29 of 30, 15 of 20

Own checks as printed (excerpts)::

    stage           model          paths  margin   worst    mean  over   slack
    placement       placement        500    90.0    -1.5   -50.3     0   -43.5
    clock tree      clock_tree       500    75.0    14.5   -28.5     0    -0.1
    global route    global_route     500    50.0     9.8   -10.4     0    57.6
    detailed route  extracted        500    10.0    -1.8    -5.6     0    48.2
    stage margins: pass
    paths            count    bias   worst over 5%   est ps   ext ps
    all                500   1.24%   4.71%       0    738.2    729.4
    same cells         461   1.22%   3.75%       0    741.2    732.3
    cells changed       39   1.46%   4.71%       0    703.7    695.1
    rc correlation: pass
    func  SS     clk_core register   11364   244.8   276.6   262.7    31.8    58.1
    func  SS     clk_core sram lead     22    64.3    96.7    81.3
    func  SS     clk_core spare        192   245.6   258.3   251.7    12.8    53.6
    func  SS     clk_core tree        1486                                    70.7  clkbuf_0__012595_/A
    func  FF     clk_core sram write    22    43.4    68.3    52.9
    clock tree: pass
    hold buffers of build/pnr/final.v: 348
    register to register (function)          314
    scan links (shift)                        26
    input ports to registers                   8
    func core_rst_n to rec_valid: 95.6 ps
    func core_rst_n to s_axis_tready: 129.4 ps
    reset arcs: pass
    slvt share: 1326 of 59538 cell instances, 2.2% (LVT 58212, RVT 0, SRAM-Vt 0), limit 35%
    floorplan_check: 720 spare cells in 48 groups (48 complete), 1.23% of 58770 logic cells, at least 1.0%
    floorplan_check: farthest register from a complete spare group 24.1 um
    scan shift: 8 chains, 11254 flops, pattern of 1852 bits, 3450 cycles at 100 MHz, test_mode and scan_en at 1
    scan shift: pass
    cell lists: PASS
    power budget: SRAMs 25.395 mW, limit 45.600 mW
    power budget: not SRAM 16.274 mW, limit 18.900 mW
    power budget: SRAMs 23.345 mW, limit 41.600 mW
    power budget: not SRAM 14.809 mW, limit 17.200 mW
    clock gate runs: 12 of 12 passed
    directed runs: 6 of 6 passed
    PASS: every directed test fails with its fault put back
    FAIL: the clock tree check did not refuse a slow leaf (exit 0)
    own check failed: test-clock-tree-check

One own check failed on the release run: the clock tree check's test. Its
bad input slowed leaf net 0 of the free tree ten times, and on this layout
that leaf is short (969 ohm), so the skew rose only to 44.9 ps, under the
60 ps limit; the check rightly passed it and the test failed. The check
itself passed. The test now slows the free tree's leaf net with the most
resistance at SS; run after the release run on the same layout, it chose
``clknet_leaf_4_clk_core`` (3,333 ohm) and saw the check refuse 169.4 ps of
skew. The release commit carries the old test. Every other own check passed,
and each other check's test saw it fail on its bad input.

RC correlation, missed by releases 2.1 and 2.2 and listed in ``tb/pending``
until this release, passes under the restored check: the worst path is a
resized one at +4.71%, the worst with the same cells +3.75%, the bias 1.24%.
No flow setting changed; the new netlist placed and routed differently, and
the paths that release 2.2 read over 5% (the stream's valid into the
ingest) are within the limit here. The release commit still carries the
``tb/pending`` row of release 2.2, which names an own check and so left no
item of the command open; it was taken out after the run.

Clock tree
----------

The tree is new with the netlist; its SRAM clock rounds settled in round 3.
On the routed layout the registers' mean arrival at SS is 262.7 ps (244.8 to
276.6, 31.8 ps of skew, release 2.2: 27.8 ps) and the worst tree pin's slew
is 70.7 ps (59.6 ps). The SRAM gates lead the registers' mean by 64.3 to
96.7 ps at SS and their earliest write register by 43.4 to 68.3 ps at FF,
6.4 ps over the 37 ps floor and over the 40 ps aim, which release 2.2 missed
(37.6 ps).

Power and IR
------------

Power rises by 0.12 and 0.11 mW over release 2.2 (104.07 and 100.55 mW),
all in the standard cells (16.27 against 16.16 mW at 1.1 GHz): 114 more hold
buffers and 338 more SLVT cells. It stays 22.8 mW under the 126.9 mW goal
but is 0.09 mW over the aim of release 2.1's 103.98 mW. Leakage is
2.9328 mW, 2.2 uW under the 2.935 mW goal (release 2.2: 7.8 uW under).
Static IR drop is 1.64% at 1.1 GHz and 1.56% at 1.0 GHz.

Worst paths
-----------

Read after the release run by ``make path-reports`` and ``make
gate-enable-paths`` on the same layout (the project's timer on sign-off's
parasitics, 909 ps). The worst setup path at SS in function mode runs from
the root store's coefficient to the correlator's product, +60.7 ps
(sign-off's own figure is +68.0 ps at 909 ps and +159.0 ps at 1,000 ps); the
next are the peak trackers' sums into their float converters (+66.1 ps). In
shift mode the worst is the core reset to ``rec_valid``, +150.9 ps. The core
reset reaches ``rec_valid`` through the clear arc with 95.6 ps to spare
(``check-reset-arcs``; ``s_axis_tready`` 129.4 ps). The worst hold path at FF
runs from the correlator's word data to its fill bus (+6.1 ps). The worst
SRAM gate enable, lane 2's set 0 bank 1, has +477.9 ps. The new path from
the ingest's busy flag into the control registers' check is not among the
worst.

Hand-off
--------

``make handoff`` read every figure back within 1 ps of sign-off's in both
modes at SS, TT and FF, for each grade (``handoff timing: pass``), and the
abstract and GDS agree (222 ports, 224 LEF pins). ``make handoff-compare``
against release 2.2's views, as the release run printed it (abridged)::

    prach_analyzer.lef                       equal
    prach_analyzer.scan_chains.txt           same chains and clocks, order changed
    prach_analyzer.spare_cells.txt           changed
    prach_analyzer_func_SS.lib               changed: same 845 tables, 373 moved by over 7 ps, largest: pclk
                                             minimum_period -106.5; apb_psel setup -102.6
    prach_analyzer_shift_SS.lib              changed: same 885 tables, 399 moved by over 7 ps, largest: scan_en
                                             setup +113.9; pclk minimum_period -106.5
    prach_analyzer_*.sdc                     equal but for the reference pins and line order
    prach_analyzer.gds, .v, .spef            changed

The abstract is release 2.2's, pin order included, and the 8 chains keep
their scan ports and clocks, with the flops in a new order (1,595 or 1,596
a chain and 88 on ``pclk``). The timing views keep their tables; the largest
moves are on the ``pclk`` side, whose registers and tree were placed afresh,
and stay small against its 10 ns period. The spare list is new (48 groups
against 50).

Second seed
-----------

The release commit was built again with the placer's seed 1 (the second
seed of the stage margins), in a checkout that differs only in
``flow(seed)``, and judged on sign-off's extraction of its routed layout:

.. list-table::
   :header-rows: 1

   * - seed
     - placement
     - clock tree
     - global route
     - detailed route
     - RC correlation (worst, bias)
   * - 2 (release)
     - -1.5 ps
     - 14.5 ps
     - 9.8 ps
     - -1.8 ps
     - +4.71%, 1.24%
   * - 1
     - -13.0 ps
     - 14.5 ps
     - -1.1 ps
     - -1.7 ps
     - +2.93%, 1.18%

Every loss is within its margin (90, 75, 50 and 10 ps) at both seeds.
Seed 1 placed within 25.8 ps of the placement bound (seed 2: 43.5 ps) and
spaced 41 nets. Sign-off, hold, power and the clock tree were not judged on
the seed 1 layout.

What failed on the way and what was not checked
-----------------------------------------------

* The clock tree check's test failed on the release run (above); the test
  was mended after it.
* Layout L1 was routed but not signed off; its figures above are the flow's
  global-route timing only.
* The review of the mends ran on the first mended RTL, before the release
  layout; its one RTL finding changed the RTL (b761e4b), and the rest
  changed documents.
* The directed tests fix the ``pclk`` phase, sweep only the pending bank's
  reads against the beat and do not check ``STATUS`` bit 2 at a drop's edge
  (tb/README.rst).
* The mutant draw changed with the RTL: 14 of 20 control mutants caught, at
  the bar of 70%; the new survivor is explained and was injected without a
  failing run (tb/README.rst).
* Leakage keeps 2.2 uW under its goal, and power is 0.09 mW over the aim of
  release 2.1's figure.
* Release 2.2's open items stand: a stuck SRAM gate escapes scan, the SRAM
  figures are typical-only estimates and the power counts the SRAMs twice.

.. image:: release_2_3_layout.png

*Routed block of release 2.3 (the release run's build, drawn by
``flow/picture.tcl``).*
