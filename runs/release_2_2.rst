===========
Release 2.2
===========

Release 2.2 is a layout-only spin of release 2.1 (83178e0, RTL frozen at
a212c17) that aims to close the one requirement release 2.1 missed: RC
correlation (specification, *Wire model*). It is a drop-in for release 2.1
at both speed grades: the same RTL and netlist, outline, pins, pin order,
pin layers, scan ports, SRAMs and cycle figures. The RC correlation check,
its sample (the 500 worst setup paths, func, SS, sign-off's parasitics), its
split by cells kept and changed and its 5% and 2% bars are unchanged.

This record is written in the order of the work: the cause first, then
each attempt's plan, written and committed before its layout ran, then
what the layout gave.

Cause
=====

All figures in this section come from release 2.1's release layout (the
release run of 83178e0, ``make layout`` on a clean checkout), read again
without any change: its global-route database, its routed DEF and
sign-off's SPEF of that run. Sign-off's SS, TT and FF SPEF files are the
same file for this kit.

Paths over 3%
-------------

``make rc-paths`` (``checks/rc_paths``, a report that judges nothing) times
the 500 paths point by point on the global routes and on sign-off's SPEF,
and splits each path's delay into cells and wires (each net's arc from its
driver to its load on the path). On release 2.1's layout:

* 5 paths are over 2% either way (3 slow at global route, 2 fast), 1 is
  over 3% and the same 1 over 5%: the core reset to ``rec_valid``, -7.44%
  (220.9 ps at global route, 238.6 ps extracted).
* Wire delay is 1.3% of the extracted path delay on average over the 500.
  The core reset's path has the largest share by far, 20.8% (49.7 ps); the
  next paths, ``s_axis_tvalid`` into the ingest registers, have 6.3% and
  read +1.1 to +1.5%.

The path runs from ``core_rst_n`` through its input buffer and the reset
synchronizer's output gate, along a chain of four inverters that the timing
repair placed about 65 um apart on one horizontal line at y = 86 um, to the
AND gate of ``rec_valid`` and its output buffer. Its long nets:

.. list-table::
   :header-rows: 1

   * - net
     - wire delay, ps (est / ext)
     - C, fF (est / ext)
     - R, ohm (est / ext)
     - global route
     - routed, um by layer
   * - net2559
     - 5.9 / 7.5
     - 8.34 / 8.28
     - 775 / 851
     - M7 43.9
     - M3 2.4, M5 6.7, M7 33.9
   * - net4918
     - 9.4 / 14.8
     - 11.68 / 15.61
     - 957 / 1,231
     - M6 66.7
     - M2 1.5, M4 13.5, M6 50.1
   * - net4920
     - 9.8 / 15.9
     - 10.99 / 13.15
     - 995 / 1,330
     - M6 66.7
     - M2 10.6, M4 10.2, M6 44.5
   * - net4921
     - 5.2 / 7.8
     - 9.07 / 9.06
     - 956 / 1,363
     - M6 66.1
     - M4 39.2, M5 1.3, M6 24.9

(est: ``estimate_parasitics -global_routing`` with the flow's table, written
to SPEF by the report; ext: sign-off's SPEF; C is the net's wire
capacitance, R the sum of its resistors.) What they have in common:

* They are long two-pin nets of one repeater chain, 40 to 65 um between
  pins, on a path where wires are a fifth of the delay. On any other path of
  the 500 the same per-net error would move the path by a few tenths of a
  percent.
* Capacitance: net4918 and net4920 run on M6 in a full band. net4918's
  M6 run at y = 86.16 um has signal wires on both next tracks (y = 86.096
  and 86.224) over its whole length; sign-off extracts about 0.26 fF/um on
  it, against the table's 0.153. Over this layout's signal nets with 30 um
  or more on M6, the extracted capacitance is 0.68 to 1.41 times the
  table's (5th to 95th percentile), 1.68 at most; the layer fit's per-net
  rms error is 20.5% in C against 0.1% in R. A layer figure prices a mean
  neighbourhood and can't see the neighbours of one net.
* Resistance: the global routes put all three chain nets on M6 (66 um
  each), and the detailed router moved 10 to 39 um of each to M4 and M2,
  whose resistance per um is 1.5 and 2.5 times M6's, with 14 to 22 vias
  where the estimate has about 10. The estimate's resistance is 22 to 30%
  under extraction on these three nets. The table's resistance per layer is
  right (0.1% rms): the wire is on other layers than the estimate's.
* The same path has been the worst before: on the first layout with spare
  cells it read +5.02%, on sparse channels along the west edge (0.08 fF/um
  on a 40 um M4 run), the other way. The core reset's long repeater chains
  swing with their neighbourhood in both directions.

A wire model that reads the extraction rules does not see it either: the
place-and-route tool's own estimate from the kit's extraction rules
(tools/README.rst, *Release 2.2*) read the same global routes with a bias of
0.42% and the path at -7.42%.

Layer table
-----------

The flow's table (``flow/layer_rc.tsv``) was fitted on the first layout
with spare cells, ahead of release 2.0. ``make fit-layer-rc`` on release
2.1's layout and, for comparison, on release 2.0's release layout (its own
sign-off SPEF), capacitance in fF/um:

.. list-table::
   :header-rows: 1

   * - layer
     - table
     - fit, release 2.0
     - fit, release 2.1
     - change
     - routed um, table's layout
     - routed um, release 2.1
   * - M2
     - 0.1666
     - 0.1889
     - 0.1911
     - +14.7%
     - 71,169
     - 73,885
   * - M3
     - 0.1617
     - 0.1518
     - 0.1510
     - -6.6%
     - 113,575
     - 116,949
   * - M4
     - 0.1713
     - 0.1757
     - 0.1736
     - +1.3%
     - 95,591
     - 102,192
   * - M5
     - 0.1608
     - 0.1489
     - 0.1499
     - -6.8%
     - 86,857
     - 91,531
   * - M6
     - 0.1534
     - 0.1637
     - 0.1647
     - +7.4%
     - 56,347
     - 69,461
   * - M7
     - 0.1838
     - 0.1634
     - 0.1634
     - -11.1%
     - 41,042
     - 38,571

Resistance per layer and per cut moved by 0.1% or less. The layers moved
between the table's layout and release 2.0, not between 2.0 and 2.1 (the two
fits agree within 1.3%). The table's layout was routed against 1,000 ps;
release 2.0 is the 909 ps layout, and its routes carry 24% more wire on M6
(70,135 um) and 5% less on M7 (39,162 um) than the table's layout, so M6 is
fuller (more neighbours, more coupling) and M7 emptier. Which of release
2.0's changes moved the wire there was not traced. The SRAM gates, the
gated chains and the tree of release 2.1 left the fit where release 2.0 had
it. M2 and
M3, which share most short nets, move against each other in a least-squares
fit, and their sum over the usual pin-access mix moved less than either.
The fitting script kept the placement-scaled signal row of the technology
set-up instead of the table's (0.1891 instead of 0.1645 fF/um); it now keeps
the table's rows, and its test checks that.

The refitted table read on release 2.1's own global routes and extraction
(no new layout): bias 0.88%, the core reset to ``rec_valid`` -6.61%. On
release 2.0's layout (its own global routes and sign-off SPEF), with the
table of release 2.1's fit: bias 0.71%, worst +2.07%, none over 5%; with the
old table: bias 0.59%, worst -2.40%.

Attempts
========

Attempt 1: the layer table refitted
-----------------------------------

*Plan, written before the layout ran.* Cause: the table is stale (M6 7.4%
low, M7 11.1% high, M2 14.7% low against this layout). Change: the table
of release 2.1's fit, signal and clock rows kept. Fitted on release 2.1's
layout and checked on release 2.0's (pass, above). Predicted: on its own it
does not close the path; the same global routes read -6.6% with it, and a
new layout should read the path between -5.5% and -7.5% with a bias of
about 0.9%. It is the base of the attempts that follow.

Attempt 2: long near-critical nets kept off their neighbours
------------------------------------------------------------

*Plan, written before the layout ran.* Cause: coupling on long nets that
the layer average can't see (net4918 0.26 fF/um against 0.153). Change, on
top of attempt 1: at the start of the global-route stage, every signal net
whose pins span 30 um or more and whose driver has 150 ps of setup slack or
less gets a non-default rule with twice the spacing on M4 to M7 (the next
tracks stay free); 150 ps lies above the least slack of the 500 worst paths
on release 2.1 (131.2 ps). Chosen by span and slack only, not by name: on
release 2.1's tree database the rule picks 276 nets, 11.1 mm of span in
all, among them net4918, net4920 and net4921. The estimate keeps the layer
figure for these nets (the rule changes no width), so their extracted
capacitance should fall to between the isolated figure (about 0.10 fF/um on
M6) and the layer's, and the path's wire delay from 49.7 ps to about 38 to
45 ps, the resistance error of the layer changes remaining. Predicted: the
core reset to ``rec_valid`` between -5% and -1%, bias 0.9 to 1.3% (the
spaced nets read a little faster on extraction than estimated), no other
path over 3%. The risk is the resistance: if the detailed router still
moves these nets off M6, the path stays near -5%.

*Result.* Layout A1, built in a working tree of 0ac6702, with release 2.1's
netlist (the synthesis output is byte for byte release 2.1's) and placement
(the same -40.4 ps; placement reads only the kept signal row). RC
correlation passed on sign-off's extraction of the routed layout (``signoff
run --only parasitics`` on the final DEF): 465 paths with the same cells,
bias 0.72%, worst +2.27%; 35 with cells changed, bias 0.53%, worst -2.60%;
no path over 3%. The core reset to ``rec_valid`` read -2.01% (235.4 ps
against 240.2 ps), with a different chain: its long nets came out 41 to
85 um, wire 34.8 ps estimated against 44.7 ps extracted. Stage margins lost
12.9 / 29.9 / 12.8 / 2.5 ps (placement, tree, global route, detailed route).

The prediction (-5.5 to -7.5%) was wrong, because the refit changed more
than the estimate: the tree builder prices clock trunks by the layer values
of the clock layers (M4 to M7), so the new M5 to M7 figures moved the tree.
Its root buffer stood at the core's centre (166.0, 75.9 um) instead of
beside the clock pin at the north edge (164.4, 131.0 um); the root's
output came 80.8 ps after the clock edge instead of 41.2 ps (placement
estimate, SS); latency 240.9 to 265.7 ps against 233.7 to 253.3, skew 24.8
against 19.6 ps; 464 hold buffers at the tree stage against 150. The SRAM
chains could not hang early enough: on the global routes the leads were
50.8 to 104.8 ps at SS and from 30.4 ps at FF (release 2.1: 78.6 to 104.2
and 42.4), and ``make check-clock-tree`` failed on the routed layout with
lane 2's profile SRAM leading its earliest write register by 26.9 ps at
FF, under the 37 ps floor. Attempt 1 is withdrawn (reverted in e179a65): a
refit of the layer rows needs the tree's clock layers kept at the values
its settings were derived on, which this job does not do; the table stays
release 2.1's.

*Result of attempt 2.* Layout A2, a working tree of 99df666 (attempt 1's
table and the rule). The rule gave 304 nets (12,193 um of span). RC
correlation failed the other way: bias 0.97% and the core reset to
``rec_valid`` at +8.24% (255.5 ps at global route against 236.0 ps
extracted); 23 paths read over 3%, all slow at global route, most of them
``s_axis_tvalid`` into the ingest registers through spaced nets. Stage
margins lost 14.9 / 26.4 / 11.9 / 1.3 ps. The extracted capacitance of the
spaced nets fell as planned (the chain's nets 0.70 to 0.73 times the
estimate), but the global router routed them on M2 and M3, where the rule
kept single spacing and which were therefore their cheapest layers (net2558:
63 um of M2 guides, routed on 53 um of M6 by the detailed router), so the
estimate's resistance doubled (1,964 ohm against 958 extracted). Reverted in
b7224a3.

Attempt 3: the spacing given after the global routes
----------------------------------------------------

*Plan, written before the layout ran.* Cause: as attempt 2, coupling on
long nets that the layer average can't see, with what attempt 2 showed
about the global router taken into account. Change, on release 2.1's flow
(the table and the tree are release 2.1's): the same rule (pins 30 um apart
or more, driver slack 150 ps or less, twice the spacing on M4 to M7) is
given at the start of the detailed-route stage, chosen on the global routes'
estimate, so that the global routes and their estimate stay exactly those
of release 2.1 and only the detailed router keeps the next tracks free. On
release 2.1's global-route database the rule picks 251 nets (10,170 um of
span), all four of the chain's long nets among them. The global-route
database should come out byte for byte release 2.1's. Predicted: the core
reset to ``rec_valid`` stays at 220.9 ps estimated and extracts at about
220 to 228 ps (the spaced nets' capacitance at 0.70 to 0.85 times the
estimate, as in attempt 2, with the detailed router's moves off M6 left),
an error of -3% to +1%; bias 0.8 to 1.2%; no path over 3%; every target
that rests on the tree and the global routes as release 2.1's. The risk is
the detailed router: spaced nets in guides that were planned without the
spacing may take detours or leave violations.

*Result.* Layout A3, a working tree of 30706d9. The global-route database
came out byte for byte release 2.1's (its DEF compared equal), and the rule
gave the same 251 nets. The detailed router left no violations. RC
correlation failed by 0.18 points: 468 paths with the same cells, bias
1.48%, worst +5.18% (``s_axis_tvalid`` to ``u_ingest.beat_data_q[23]``,
295.5 ps at global route against 281.0 ps extracted); 32 with cells
changed, bias 1.38%, worst +2.52%; 43 paths over 3%, all slow at global
route. The core reset to ``rec_valid`` left the sample: its extracted delay
fell so far that its slack is above the 500th path's (136.1 ps). Stage
margins lost -17.2 / 23.9 / 1.4 / 0.3 ps.

The spacing cut the coupling more than planned, on more nets than the ones
it was meant for: the paths over 3% are the stream's valid into the ingest
registers, which cross two spaced nets of 41 and 37 um (net7223 on 41 um of
M4 extracts 3.59 fF against the estimate's 5.71, 0.63 times; net4942 on
36 um of M6, 5.44 against 7.21, 0.75 times). On nets of 30 to 45 um, whose
coupling spread moves a path by little (their wire delay grows with the
square of the length), the spacing makes the estimate read high by more
than the spread it takes away.

Attempt 4: the spacing kept to the longest runs
-----------------------------------------------

*Plan, written before the layout ran.* Cause: as attempt 3, with its
result: the spacing belongs only on nets long enough for their coupling
spread to move a path by whole percents. Change: the rule's span from 30 to
50 um (slack bound unchanged). On release 2.1's global routes it picks 33
nets: the three 65 um runs of the core reset's chain, and no net of the
stream's valid (41.2 and 37.5 um). Predicted: the stream's valid paths back
at about +1.1 to +1.5%, as on release 2.1; the core reset to ``rec_valid``
between -2% and 0% if it stays in the sample; bias 0.8 to 1.0%; no path over
3%. The global routes and everything before them stay release 2.1's.

*Result.* Layout A4, a working tree of the attempt's commit. The global
routes were again release 2.1's, and the rule gave 34 nets. RC correlation
failed as in attempt 3: bias 1.48% over 475 paths, worst +5.11% on the same
stream path (``s_axis_tvalid`` to ``u_ingest.beat_data_q[23]``), 44 paths
over 3%, all slow at global route. Stage margins lost -17.3 / 24.5 / 1.3 /
0.9 ps.

The plan's reading of attempt 3 was wrong. net7223, which this rule left
alone, again extracted low (4.04 fF against 5.71 estimated; 4.97 on release
2.1), now routed on 41 um of M6 where release 2.1 had it on M4; over all
nets of more than 0.5 fF the extracted capacitance was 1.0% under release
2.1's. Attempts 3 and 4 read both modes' constraints and timed the global
routes ahead of the detailed router, to choose the nets; release 2.1's
stage reads them only after routing. With timing loaded, the router spends
layers and spacing by slack on every net (tools/README.rst, *Release 2.2*;
it took 74.5 s of CPU against 41.7 s), so the near-critical paths, which
are the sample, extract faster than the estimate on their own, whether their
nets carry the rule or not. That, not the spaced nets of 37 to 41 um, made the
stream's paths read slow in attempt 3.

Attempt 5: the spacing without timing at the detailed router
------------------------------------------------------------

*Plan, written before the layout ran.* Cause: attempts 3 and 4 added a
second change (a timing-driven detailed route) to the one they meant. Change:
the global-route stage, which has its timing loaded anyway, chooses the
nets by the same rule (span 50 um, slack 150 ps) at its end and lists them
in a file, leaving its database untouched; the detailed-route stage gives
the listed nets the spacing and routes without constraints, as release 2.1
did. Predicted: global routes byte for byte release 2.1's, the detailed
routes release 2.1's away from the 34 spaced nets; the stream's paths back
at about +1.1 to +1.5%, bias about 0.8%; the core reset to ``rec_valid``
between -2% and 0% if it stays in the sample; no path over 3%.

*Result.* Layout A5, a working tree of the attempt's commit. The global
routes were release 2.1's (the database compared equal), the detailed
router ran as in release 2.1 (41.7 s of CPU, no violations) and 35 nets
were spaced. The stream's paths came back to release 2.1's figures (+1.1 to
+1.5%) and the bias to 0.79%, as planned, but the core reset to
``rec_valid`` read -14.31% (220.9 ps at global route against 257.7 ps
extracted): the router put net4918 and net4920 on 55.6 and 47.8 um of M2,
where the rule kept single spacing, and their resistance tripled (3,243 and
2,836 ohm against 957 and 995 estimated) while their capacitance came out
at the estimate. Attempt 2's global router had done the same. Stage margins
lost 1.8 / 32.5 / 36.5 / 0.7 ps.

Attempt 6: the spacing on every signal layer
--------------------------------------------

*Plan, written before the layout ran.* Cause: the rule priced M2 and M3 at
single spacing, so both routers took them for the spaced nets. Change: twice
the spacing on M2 to M7, so that no layer is cheaper for a spaced net and
the router keeps to the guides' layer (M6 for the chain). Otherwise as
attempt 5. Predicted: as attempt 5 away from the spaced nets (bias about
0.8%, the stream's paths +1.1 to +1.5%); the chain's long nets on M6 with
their capacitance at 0.7 to 0.9 times the estimate and their resistance as
on release 2.1 or lower; the core reset to ``rec_valid`` between -3% and +1%
if it stays in the sample.

*Result.* Layout A6, a working tree of d7f3918. Global routes release
2.1's, 35 nets spaced, no violations. RC correlation failed: bias 0.83%, the
core reset to ``rec_valid`` at -6.83% (220.9 ps against 237.0 ps), the only
path over 3%. The spacing did what it was for on capacitance (the chain's
long nets at 0.81 to 0.96 times the estimate, against 1.00 to 1.34 on
release 2.1), and net4920 and net4921 stayed on M6, but net4918 was routed
over five layers (11 um of M2, 27 um of M4, 28 um of M6) at 2,732 ohm
against 957 estimated, and its arc alone took 24.2 ps. The FF write lead of
lane 2's twiddle SRAM came out at 36.9 ps, 0.1 ps under the 37 ps floor
(``make check-clock-tree``). Stage margins lost 4.3 / 32.5 / 18.2 / 0.3 ps.

Second seed
-----------

Each of attempts 3 to 6 was also built with the placer's seed 1 (the
second seed of the stage margins), in a working tree that differs only in
``flow(seed)``. RC correlation failed on each: attempt 3 with 5 paths over
5% (worst +5.0%, ``s_axis_tuser[1]`` into the ingest), attempt 4 with 13
(worst +5.4%, the same ends) and attempt 5 at -7.56% (the core reset to
``rec_valid``). Attempt 6 passed at seed 1: 449 paths with the same cells,
bias 0.78%, worst +3.75%, the core reset's path not in the sample. The same
flow read -6.83% at seed 2, so a pass or a miss here is a draw of the
placement as much as a property of the flow; the seed stays the one chosen
for release 2.1 on placement and leakage, and no seed was chosen for this
check. Attempt 4's stage margins at seed 1 lost -1.8 / 20.2 / -3.0 /
-1.6 ps, all within their margins.

Where the attempts end
----------------------

Six attempts, each planned from what the one before showed; none gave a
layout that passes RC correlation and keeps the other targets:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - RC correlation (worst, bias)
     - what else
   * - release 2.1
     - none
     - -7.44%, 0.75%
     - FF write lead 37.3 ps
   * - 1
     - layer rows refitted
     - **pass**: +2.27% (reset path -2.01%), 0.72%
     - the tree moved: FF write lead 26.9 ps, fails
   * - 2
     - spacing from the global route on, M4 to M7
     - +8.24%, 0.97%
     - spaced nets globally routed on M2
   * - 3
     - spacing after the global route (30 um), router timed
     - +5.18%, 1.48%
     - the timed router made the sample fast
   * - 4
     - as 3, from 50 um
     - +5.11%, 1.48%
     - FF write lead 37.6 ps, 234 hold buffers
   * - 5
     - as 4, router untimed
     - -14.31%, 0.79%
     - spaced nets routed on M2
   * - 6
     - as 5, spacing on M2 to M7
     - -6.83%, 0.83%
     - FF write lead 36.9 ps, fails

Release 2.2 takes attempt 4's flow (bae68c3): its layout has the best
figure of those that keep the other targets in reach, 0.11 points over the
5% bar, against release 2.1's 2.44. RC correlation stays a listed miss.
What limits it: the sample's outliers are a handful of long nets whose
delay the estimate can only price by layer from the global routes, while
the detailed router decides their layers, detours and neighbours; every
change to the routes moved the worst path by several percent one way or
the other (from -14.3% to +8.2% over these layouts), and the path that
sets the worst figure changed from one layout to the next. The one layout
that passed did so with a tree that broke the SRAM write leads. Left open
for a later spin: the refit with the tree's clock layers held at the values
its settings were derived on, and buffering the core reset's long runs into
shorter ones, which no attempt tried.

Layouts of the job
==================

Every layout was built in a working tree of the commit named, with release
2.1's netlist (52,468 cells) and placement (-40.4 ps at seed 2, -83.4 ps at
seed 1). RC correlation and the stage margins are the own checks on sign-off's
extraction of each routed layout (``signoff run ... --only parasitics`` on its
final DEF, 909 ps configuration); the worst slack is the least of the 500
paths on that extraction at SS, func, 909 ps (the stage margin table's
sign-off column). Clock figures are ``make check-clock-tree`` at SS (skew,
tree slew, SRAM leads over the registers' mean) and FF (write leads). Hold,
power and leakage were judged by sign-off on the release layout only.

.. list-table::
   :header-rows: 1
   :widths: 8 26 22 22 22

   * - layout
     - change
     - RC correlation (worst, bias, over 3%)
     - stage margins lost (ps), worst slack
     - clock tree, hold buffers
   * - release 2.1
     - (83178e0, release run)
     - -7.44%, 0.75%, 1
     - 6.2 / 32.3 / 20.1 / 3.1; +66.1 (sign-off)
     - skew 29.0, slew 60.2, leads 70.8-91.8 / 37.3; 232 (28 scan)
   * - A1
     - layer rows refitted (0ac6702)
     - **+2.27%**, 0.72%, 0
     - 12.9 / 29.9 / 12.8 / 2.5; +57.4
     - skew 35.0, slew 79.2, leads 49.1-99.9 / **26.9** (fails); 631 (36)
   * - A2
     - A1 and spacing from the global route (99df666)
     - +8.24%, 0.97%, 23
     - 14.9 / 26.4 / 11.9 / 1.3; +57.8
     - not checked (its build was removed before the check)
   * - A3
     - spacing after the global route, 30 um, router timed (30706d9)
     - +5.18%, 1.48%, 43
     - -17.2 / 23.9 / 1.4 / 0.3; +62.0
     - skew 29.2, slew 59.5, leads 70.9-92.4 / **36.7** (fails); 238 (28)
   * - A4
     - as A3 from 50 um (b82ed29); the release's flow
     - +5.11%, 1.48%, 44
     - -17.3 / 24.5 / 1.3 / 0.9; +62.9
     - skew 27.8, slew 59.6, leads 71.1-92.5 / 37.6; 234 (27)
   * - A5
     - as A4, router untimed (28c4638)
     - -14.31%, 0.79%, 1
     - 1.8 / 32.5 / 36.5 / 0.7; +58.1
     - skew 29.0, slew 59.9, leads 70.4-91.4 / **36.8** (fails); 232 (28)
   * - A6
     - as A5, spacing on M2 to M7 (d7f3918)
     - -6.83%, 0.83%, 1
     - 4.3 / 32.5 / 18.2 / 0.3; +58.2
     - skew 28.9, slew 60.0, leads 70.5-91.5 / **36.9** (fails); 231 (27)
   * - A3 to A6, seed 1
     - the same with the placer's seed 1
     - A3 +5.0% (5 over 5%), A4 +5.4% (13), A5 -7.56%, A6 **+3.75%**, 0.78%
     - A4 -1.8 / 20.2 / -3.0 / -1.6; A6 36.2 / 42.3 / 15.4 / -1.5
     - not checked

The tree and the global routes of A3 to A6 are release 2.1's, and so are
their SRAM leads on the global routes; the write leads at FF on the routed
layouts fall between 36.7 and 37.6 ps with the routes of the chains'
last nets, against the 37 ps floor.

Release run
===========

A clean checkout of bae68c3 with the locked files beside it and an empty
``build``: ``make layout``, ``make signoff SIGNOFF_FLAGS=--record`` (both
grades and every own check), ``make handoff``, ``make handoff-compare``
against release 2.1's views, then ``--release`` with each configuration.
The final DEF and GDS came out byte for byte those of layout A4, built from
b82ed29 in another folder (bae68c3 changes only comments of the route
stage): SHA-256 f5725c3a and 9f2c284e.

Sign-off's summary lines of the ``--record`` runs::

    SIGNOFF PASS prach_analyzer_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the ``--release`` runs that followed the hand-off::

    SIGNOFF PASS prach_analyzer_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The row that ``tb/pending`` adds for the RC correlation miss names an own
check, so no item of the command stood open under it. The release commit
carries release 2.1's wording of that row; its figures were brought up to
date after the run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.0 GHz
     - release 2.1 (1.1 / 1.0 GHz)
   * - setup at SS, func / shift
     - +71.5 / +146.6 ps
     - +162.5 / +237.6 ps
     - +66.1 / +121.9, +157.1 / +212.9 ps
   * - hold at FF / SS
     - +6.1 / +22.0 ps
     - +6.1 / +22.0 ps
     - +6.1 / +22.7 ps
   * - power (``power_mw``)
     - 103.95 mW
     - 100.44 mW
     - 103.98 / 100.47 mW
   * - of it SRAM Liberty, not SRAM (power budget)
     - 25.38 mW, 16.16 mW
     - 23.33 mW, 14.71 mW
     - 25.39 / 23.34 mW, 16.20 / 14.74 mW
   * - leakage at TT
     - 2.9272 mW
     - 2.9272 mW
     - 2.9272 mW
   * - static IR drop
     - 1.85%
     - 1.75%
     - 1.85 / 1.75%
   * - clock skew (sign-off), port skew
     - 25.0 ps, 14.1 ps
     - 25.0 ps, 14.1 ps
     - 25.1 ps, 14.9 ps
   * - SLVT share, cells placed
     - 1.7%, 59,159
     - the same
     - 1.7%, 59,157
   * - coverage, mutants
     - 99.8% lines, 99.5% branches; 29 of 30, 15 of 20
     - the same
     - the same

Own checks as printed (excerpts)::

    stage           model          paths  margin   worst    mean  over   slack
    placement       placement        500    90.0   -17.3   -49.1     0   -40.4
    clock tree      clock_tree       500    75.0    24.5   -21.1     0    30.1
    global route    global_route     500    50.0     1.3   -11.5     0    59.6
    detailed route  extracted        500    10.0     0.9    -4.1     0    62.9
    stage margins: pass
    paths            count    bias   worst over 5%   est ps   ext ps
    same cells         475   1.48%   5.11%       1    704.7    695.1
    cells changed       25   1.34%   2.50%       0    697.7    688.2
    rc correlation: +5.1% 295.5 ps against 281.2 ps, s_axis_tvalid to u_ingest.beat_data_q[23]$_DFFE_PP_/D
    rc correlation: FAIL 1 paths with the same cells differ by over 5%
    func  SS     clk_core register   11374   248.0   275.8   264.5    27.8    51.2
    func  SS     clk_core sram lead     22    71.1    92.5    82.1
    func  SS     clk_core spare        200   248.7   265.8   256.8    17.1    51.2
    func  SS     clk_core tree        1540                                    59.6  clkbuf_0__012570_/A
    func  FF     clk_core sram write    22    37.6    62.3    53.7
    clock tree: pass
    hold buffers of build/pnr/final.v: 234
    register to register (function)          199
    scan links (shift)                        27
    input ports to registers                   8
    func core_rst_n to rec_valid: 92.4 ps
    func core_rst_n to s_axis_tready: 101.7 ps
    reset arcs: pass
    slvt share: 988 of 59159 cell instances, 1.7% (LVT 58171, RVT 0, SRAM-Vt 0), limit 35%
    floorplan_check: 750 spare cells in 50 groups (50 complete), 1.29% of 58359 logic cells, at least 1.0%
    floorplan_check: farthest register from a complete spare group 21.8 um
    scan shift: 8 chains, 11256 flops, pattern of 1852 bits, 3450 cycles at 100 MHz, test_mode and scan_en at 1
    scan shift: pass
    cell lists: PASS
    power budget: SRAMs 25.382 mW, limit 45.600 mW
    power budget: not SRAM 16.164 mW, limit 18.900 mW
    power budget: SRAMs 23.334 mW, limit 41.600 mW
    power budget: not SRAM 14.708 mW, limit 17.200 mW
    clock gate runs: 12 of 12 passed
    reset check: pass
    FAIL: the stage margin check did not refuse a placement margin of 0 ps (exit 0)
    own check failed: check-rc-correlation
    own check failed: test-stage-margins-check

Two own checks failed on the release run:

* RC correlation, by 0.11 points: 1 of 475 paths over 5%, the stream's
  valid into ``u_ingest.beat_data_q[23]`` (+5.11%; 44 paths over 3%, all
  slow at global route). The core reset's path to ``rec_valid`` is out of
  the sample: its slack on sign-off's extraction rose (+92.4 ps through the
  clear arc against +67.7 ps) above the 500th path's. It stands in
  ``tb/pending``.
* The stage margin check's test: its bad input, a placement margin of 0 ps,
  is no fault on this layout, where every path of the sample gains slack
  from placement to sign-off (the worst loss is -17.3 ps), so the check
  rightly passed it and the test failed. The check itself passed. The test
  now sets the placement margin 1 ps under the worst loss that the check
  reads (0 ps where a path loses slack); run after the release run on the
  release build, it saw the check refuse a margin of -18.3 ps. The release
  commit carries the old test.

Every other own check passed, and each other check's test saw it fail on
its bad input.

Clock tree
----------

The tree stage's output is release 2.1's (its database compared equal),
with its rounds settled in round 4. On the routed layout the registers'
mean arrival at SS is 264.5 ps (248.0 to 275.8, 27.8 ps of skew) and the
worst tree pin's slew is 59.6 ps. The SRAM gates lead the registers' mean
by 71.1 to 92.5 ps at SS and their earliest write register by 37.6 to
62.3 ps at FF; the least is lane 2's twiddle table, 0.6 ps over the 37 ps
floor (release 2.1: 37.3 ps). That margin is the routing's: layouts A3, A5
and A6, with the same tree and global routes, read 36.7 to 36.9 ps.

Power and IR
------------

Power is release 2.1's within 0.04 mW at both grades (103.95 and 100.44 mW
against 103.98 and 100.47), the SRAM Liberty figures 25.38 and 23.33 mW,
and leakage 2.9272 mW, 7.8 uW under the 2.935 mW goal. The spacing added no
cells; the two more hold buffers (234 against 232) and the three input
buffers sized again (one more SLVT cell, 988 against 987) add no leakage
that shows at this precision. Static IR drop is 1.85% at 1.1 GHz and 1.75% at
1.0 GHz.

Worst paths
-----------

Read after the release run by ``make path-reports`` and ``make
gate-enable-paths`` (the project's timer on sign-off's parasitics, 909 ps).
The worst setup path at SS in function mode runs from lane 2's peak
tracker sum to its float converter's exponent, +68.0 ps (sign-off's own
figure is +71.5 ps at 909 ps and +162.5 ps at 1,000 ps); the next are the
butterflies' twiddle products (+71.1 ps) and the readout squares (+71.5 ps).
In shift mode the worst is the core reset to ``rec_valid``, +144.6 ps. The
core reset reaches ``rec_valid`` through the clear arc with 92.4 ps to
spare (``check-reset-arcs``; ``s_axis_tready`` 101.7 ps). The worst hold
path at FF runs from ``u_ingest.beat_index_q`` to the correlator's index
(+6.1 ps). The worst SRAM gate enable runs from ``u_root_store.ce_q[3]`` to
its gate, +476.9 ps; every gate's enable has between 476.9 and 547.6 ps.

Hand-off
--------

``make handoff`` read every figure back within 1 ps of sign-off's in both
modes at SS, TT and FF, for each grade (``handoff timing: pass``), and the
abstract and GDS agree (222 ports, 224 LEF pins). ``make handoff-compare``
against release 2.1's views, as the release run printed it::

    prach_analyzer.lef                       equal
    prach_analyzer.scan_chains.txt           equal
    prach_analyzer.spare_cells.txt           equal
    prach_analyzer.gds, .v, .spef, .lib, .sdc  changed

The abstract is equal to release 2.1's, pin order included, and so are the
scan chains and the spare list. The comparison now names what changed in
the timing and constraint views; run after the release run on the same two
folders (both grades' views alike), it gave at 1.1 GHz::

    prach_analyzer_func_SS.lib  same 845 tables, 32 moved by over 7 ps, largest: rec_valid from core_rst_n
                                combinational -23.6; rec_valid from clk_core rising_edge -23.5
    prach_analyzer_func_FF.lib  same 845 tables, 19 moved by over 7 ps, largest: rec_valid -19.0
    prach_analyzer_shift_SS.lib same 885 tables, 39 moved by over 7 ps, largest: rec_valid -23.7,
                                s_axis_tlast setup -23.5
    prach_analyzer_*.sdc        equal but for the reference pins and line order

The timing views have the same tables. The paths to ``rec_valid`` are
faster by 19 to 24 ps (the core reset's chain, spaced and routed with
timing); the other moves over 7 ps are setup and hold at stream inputs
(``s_axis_tlast`` -23.5 ps, ``s_axis_tuser[4]`` -21.2 / +18.8 ps) and at
``apb_pwdata[22]`` (+19.5 ps setup on its 10 ns period). The constraint
views differ only in the registers that stand for the tree's mean arrival
in the port budgets, which the writer picks again on each layout. The
netlist differs from release 2.1's by two hold buffers (hold8919 and
hold8920) and three input buffers sized again after routing (input8338 and
input8391 from BUFx2 to BUFx3, the second in SLVT, and input8399 from BUFx3
to BUFx2).

What failed on the way and what was not checked
-----------------------------------------------

* Six attempts at RC correlation (*Attempts*); none gave a layout that
  meets every target with RC correlation within 5%. Attempt 1 passed it but
  broke the SRAM write leads. The plans of attempts 1 and 3 were wrong about
  what their change would do, and attempt 4's plan read attempt 3's result
  wrongly; both are stated beside the results.
* The stage margin check's test failed on the release run (above); the
  test was mended after it.
* Layout A2's build was removed before its clock tree was checked; the
  second-seed layouts were judged on RC correlation and stage margins only.
* Hold, power, leakage and IR were judged by sign-off on the release layout
  only; the attempts' figures for them are not known.
* The seed was not chosen for RC correlation (attempt 6 passed at seed 1
  and missed at seed 2).
* The SRAM write lead at FF keeps 0.6 ps over its floor; on three of the
  job's layouts the same tree missed it by 0.1 to 0.3 ps.
* Release 2.1's open items stand: the review of the plan came after the RTL
  change of release 2.1, a stuck SRAM gate escapes scan, the SRAM figures
  are typical-only estimates and the power counts the SRAMs twice, and the
  mutant survivors of release 2.1 stand.

.. image:: release_2_2_layout.png

*Routed block of release 2.2 (the release run's build, drawn by
``flow/picture.tcl``).*
