=====================================================
PRACH and SRS correlation analyzer: specification
=====================================================

The analyzer takes one occasion of frequency-domain subcarriers from the
front-end FFT, multiplies each subcarrier by the conjugate of a stored
Zadoff-Chu root, and runs a 1,024-point IFFT on the product. The result is the
delay profile of the received preamble or sounding sequence. A peak tracker
walks that profile through a table of cyclic-shift windows and sends one 64-bit
record per window to the results processor. ``NUM_LANES`` lanes (3) run in
parallel, so one occasion can be filled while up to three are transformed.
Everything runs on ``clk_core`` except the APB side, which runs on ``pclk`` at
100 MHz. ``clk_core`` runs at 1.1 GHz in the speed grade that the layout is
built for, and at 1.0 GHz in the other (*Speed grades*).

The block is laid out flat as one level, ``prach_analyzer``, which is also the
top module. The lane stays a module in the RTL and a slice in the floorplan,
but it is not hardened. Because the block is one flat level, flat timing across
levels does not apply, and the static IR-drop limit of 2.5% is not shared out.

What is seen at the ports and registers is given in the interface
specification (*PRACH and SRS correlation analyzer: interface*). This document
covers how the block produces it.

Speed grades
============

One layout serves two speed grades. The 1.1 GHz grade runs ``clk_core`` at
909 ps, and the layout is built, repaired and closed against it. The 1.0 GHz
grade runs it at 1,000 ps, as releases 1.0 to 1.5 did. Both grades have the
same ports, pins, outline, SRAMs, port budgets and cycle figures, so either
is a drop-in for the other, and each is signed off with its own
configuration against its own locked limits: ``prach_analyzer_1100`` at
909 ps and ``prach_analyzer`` at 1,000 ps. ``pclk`` and scan shift stay at
100 MHz in both.

The period is written once, in ``constraints/prach_analyzer.grade.sdc``
(909 ps unless ``CORE_PERIOD`` gives another), and every bound that stands
for one core cycle follows it: the reset bounds (*Resets*) and the bounds
on the signals between ``pclk`` and ``clk_core``. The bench runs at each
grade's period.

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - 1.1 GHz
     - 1.0 GHz
     - limit
   * - latency, beat ``L - 1`` to the last record
     - 6,330
     - 5.75 us
     - 6.33 us
     - 6,600 cycles
   * - interval of three lanes
     - 2,107
     - 1.92 us
     - 2.11 us
     - 2,200 cycles
   * - one correlation in one lane
     - 6,321
     - 5.75 us
     - 6.32 us
     - 6,400 cycles

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingest
     - ``axis_ingest``
     - West AXI4-Stream slave. Takes the tag on the first beat, counts beats
       against the length of the format, holds the first beat until its work
       set is free and the last beat until its lane can start.
   * - correlator
     - ``correlator``
     - Reads the active root bank, forms subcarrier times conjugate root,
       rounds and saturates to 16-bit I and Q, packs two products a word and
       writes them into the lane's fill set.
   * - root store
     - ``root_store``
     - Four 256x64 SRAMs in two banks of two. The correlator reads the active
       bank, and the loader writes the other one.
   * - lane
     - ``lane``
     - Two work sets, the FFT engine, the twiddle table, the readout, the
       profile store and the peak tracker.
   * - FFT engine
     - ``fft_engine``, ``butterfly``
     - In-place radix-2 decimation-in-frequency IFFT over one work set, with
       block floating point.
   * - readout and tracker
     - ``lane_readout``, ``peak_tracker``
     - Reads the result in natural delay order, forms power, writes the
       profile, tracks each window and builds its record.
   * - record path
     - ``record_merge``
     - Carries the lanes' records east on one bus and registers them at the
       port.
   * - control
     - ``apb_bridge``, ``ctrl_regs``
     - APB4 slave on ``pclk``, handshake into ``clk_core``, registers, window
       table, loaders and readback.
   * - wrappers
     - ``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - The only modules that name kit cells or macros.

Number formats
==============

Samples and products are complex, with 16-bit two's complement I and Q. A
32-bit word holds I in bits 15:0 and Q in bits 31:16, on the stream, in the
root store and in the APB registers alike. Roots and twiddles are Q1.15.

Arithmetic shifts (``>>>``) round towards minus infinity. "Round" below means
adding 2^14 before a shift right by 15.

The record float is a 16-bit unsigned float with a 6-bit exponent ``e`` in bits
15:10 and a 10-bit mantissa ``m`` in bits 9:0. For an unsigned integer ``x``:

* ``x = 0`` gives 0x0000.
* Otherwise let ``n = floor(log2(x))``. If ``n > 62`` the result is 0xFFFF.
  Otherwise ``e = n + 1``, and ``m`` is the ten bits below the leading one
  (``(x >> (n - 10)) & 0x3FF`` for ``n >= 10``, ``(x << (10 - n)) & 0x3FF``
  below).

The value is about ``(1024 + m) * 2^(e - 11)``, and it is exact below 2^11.
Floats of this format compare like unsigned integers, so thresholds are
compared as 16-bit numbers.

Data path
=========

Correlator
----------

Subcarrier ``k`` (beat ``k`` of the occasion, ``0 <= k < L``) is ``y`` and the
root coefficient ``k`` of the active bank is ``x``. The product is
``p = y * conj(x)``::

    p.re = sat((y.re * x.re + y.im * x.im + 2^14) >>> 15)
    p.im = sat((y.im * x.re - y.re * x.im + 2^14) >>> 15)

where ``sat`` limits to -32767 .. 32767. Product ``k`` goes into bin ``k`` of
the fill set. Word ``w = k >> 1`` holds bins ``2w`` (bits 31:0) and ``2w + 1``
(bits 63:32). For odd ``L`` the last word is written with its upper bin zero.
Words at and above ``ceil(L / 2)`` are not written; the first FFT stage reads
them as zero. The correlator records the largest ``|p.re|`` or ``|p.im|`` of the
occasion (``M0``).

Work sets and bank mapping
--------------------------

A work set is two 256x64 SRAMs (bank 0 and bank 1) and holds 512 words, 1,024
samples. Word ``w`` (9 bits) lies in bank ``parity(w)`` (the XOR of its nine
bits) at row ``w[8:1]``. In every stage with a span of two samples or more, the
two words of a butterfly pair differ in exactly one address bit, so they lie in
different banks, and the engine reads both in one cycle.

IFFT with block floating point
------------------------------

The engine runs ten radix-2 decimation-in-frequency stages ``s = 0 .. 9`` with
span ``h = 512 >> s``. Before stage ``s`` every input component is shifted
right by ``shift[s]``, which is 0, 1 or 2 from the largest component ``M`` that
the previous step wrote (the correlator for stage 0, stage ``s - 1``
otherwise)::

    shift = 2 if M >= 2^14, 1 if M >= 2^13, else 0

``M`` is the largest absolute value of any I or Q component, so -16,384
counts as 16,384. Every stage input then lies in -2^13 .. 2^13 - 1 (the shift
rounds down, so -2^13 itself can occur). A radix-2 butterfly can grow
a component by up to 2.83 times, so one guard bit would not be enough. For each
pair ``(i, i + h)`` with ``i & h = 0``, ``a = x[i] >>> shift[s]`` and
``b = x[i + h] >>> shift[s]``::

    x[i]     = a + b
    d        = a - b
    x[i + h].re = (d.re * c - d.im * sn + 2^14) >>> 15
    x[i + h].im = (d.re * sn + d.im * c + 2^14) >>> 15

with twiddle exponent ``t = (i mod h) << s`` (0 .. 511) and ``(c, sn)`` read
from the quarter-wave table ``C``, ``S`` (256 entries, loaded over APB)::

    t < 256:   c = C[t],         sn = S[t]
    t >= 256:  c = -S[t - 256],  sn = C[t - 256]

This is ``exp(+j 2 pi t / 1024)``, the IFFT's sign. The table is meant to hold
``round(32768 cos(2 pi r / 1024))`` and ``round(32768 sin(2 pi r / 1024))``,
with ``C[0]`` stored as 32,767 because 1.0 does not fit Q1.15. The multiply is
made even where ``t = 0``, so such outputs lose one part in 32,768 like the
rest. No output can overflow 16 bits: ``|a + b| < 2^14`` and each component of
``d * W`` stays below 23,171.

The block exponent of the correlation is ``E = shift[0] + ... + shift[9]``
(0 to 20). After stage 9 the sample at index ``i`` is delay ``bitrev10(i)``.

Readout, power and profile
--------------------------

The readout reads the 1,024 delays in natural order, one a cycle, starting at
the delay after the last window's end (``start0``, below) and wrapping. Delay
``d`` lies at sample ``bitrev10(d)``. Its power is ``P = re^2 + im^2``
(unsigned, 32 bits), and its true power is ``P << 2E``.

The profile store (one 256x64 SRAM a lane) holds the float of ``P << 2E`` for
every delay, four a word: row ``r`` holds delays ``4r`` to ``4r + 3`` in bits
15:0, 31:16, 47:32 and 63:48. Every row is written once a pass, when its four
values are known. The row that ``start0`` splits is completed at the end of
the pass from values held since its start.

Peak tracker
------------

The window table has ``WIN_COUNT`` entries (1 to 64), each a start delay
``start[i]`` and a length ``len[i]`` (4 to 1,024). Window ``i`` ends at
``end[i] = (start[i] + len[i] - 1) mod 1024``, and the pass starts at
``start0 = (end[WIN_COUNT - 1] + 1) mod 1024``, so the last window's final
read is always the 1,024th read of the pass. The tracker follows the reads
exactly as below, so every table, however badly ordered, has one defined
result::

    w = 0; open = 0
    for r in 0 .. 1023:
        d = (start0 + r) mod 1024
        if not open and w < WIN_COUNT and d == start[w]:
            open = 1; peak = -1; sum = 0
        if open:
            if P(d) > peak: peak = P(d); peak_delay = d
            sum = sum + P(d)
            if d == end[w]:
                emit record w; open = 0; w = w + 1

Ties keep the first delay. The running maximum is a 32-bit compare and select
that closes in one cycle; it is a recurrence and cannot be pipelined. The sum
has 42 bits. Tables are meant to list disjoint windows in readout order; with
any other table the records are still those of the rule above, and windows
whose start is never met send nothing.

Record fields come from the rule above and from the values that the ingest
captured at the occasion's first beat (tag, sequence number, threshold), never
from registers read later, because software may rewrite an inactive bank's
threshold while the occasion is in flight.

Scheduling and latency
======================

Occasions go to the lanes in turn (0, 1, 2, 0, ...). A dropped occasion does
not advance the turn, and its work set is filled again by the next occasion.
Each lane has two work sets and alternates between them. A lane's fill set
takes the next occasion while its engine transforms the previous one.

A work set is released when the readout of its occasion has issued its last
read. The ingest holds an occasion's first beat (``s_axis_tready`` low) only
while the stream is disabled: the set that it will fill is always released by
then, because the lane's previous beat ``L - 1`` waited for the lane to be
idle. It holds beat
``L - 1`` until that lane's engine and readout are idle and the cycle's slot is
the lane's own (below). From the accepted beat ``L - 1``, everything runs on a
fixed schedule with no backpressure.

Cycle ``t`` is the ``clk_core`` edge at which beat ``L - 1`` is accepted.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - first read of FFT stage ``s``
     - ``t + 16 + 528 s``
   * - readout read ``r`` (address sampled by the SRAM)
     - ``t + 5,296 + r``
   * - set released, lane idle
     - after ``t + 6,319``
   * - record of a window whose final read is read ``r``
     - ``t + 5,296 + r + k``, ``k`` from 10 to 12

A stage reads a pair of words every other cycle (256 pairs in 512 cycles) and
writes each pair back on an odd cycle later, so each bank alternates read and
write. The remaining 16 cycles of the 528-cycle stage drain the pipeline, and
the next stage starts only after the last write of the previous one.

Record path and slots
---------------------

A global slot counter counts ``clk_core`` cycles modulo ``NUM_LANES`` from core
reset. Lane ``l`` accepts its beat ``L - 1`` only in a cycle of slot ``l``, and
its records enter the port register only at edges of slot ``l``. A record that
reaches the port in its lane's slot therefore meets no other record on the way.

From the edge at which the SRAM samples the address of a window's final read
(``k = 0``), the record path is:

.. list-table::
   :header-rows: 1

   * - k
     - stage
   * - 1
     - capture of the SRAM word, with the half-word select
   * - 2, 3
     - squares, then their sum
   * - 4
     - tracking (compare, select and sum together)
   * - 5, 6
     - conversion to floats, record register of the lane
   * - 6 + w
     - phase wait ``w`` of 0 to ``NUM_LANES - 1``
   * - ``NUM_LANES`` more
     - bus registers (lanes nearer the port are padded to the same depth)
   * - ``7 + NUM_LANES + w``
     - port register, ``rec_valid`` high

With ``NUM_LANES = 3``, ``k`` is 10, 11 or 12. A window is at least four delays
long, so a lane never has more than one record waiting.

Latency
-------

The latency is counted from edge ``t`` to the edge that loads the occasion's
last record into the port register. The last window's final read is always
read 1,023 at ``t + 6,319``, and ``t`` always falls in the lane's slot, so the
phase wait of the last record is always the same. With ``NUM_LANES = 3`` the
latency is 6,330 cycles for every length and every window table (6,319 is 1
modulo 3, so ``k = 11``). The limit is 6,600.

Throughput
----------

A lane's next beat ``L - 1`` can be accepted at the first cycle of its slot
after ``t + 6,319``, that is ``t + 6,321``. Three lanes in turn therefore take
one occasion every 2,107 cycles when the stream keeps up, against 2,200
required, and each lane completes a correlation in 6,321 cycles, against
6,400. A fill takes ``L`` cycles (at most 1,024), which hides behind the other
lanes.

Cycle budget of one correlation in one lane:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - correlator pipeline and write bus after beat ``L - 1``
     - 16
   * - ten stages of 512 cycles (256 pairs, read and write)
     - 5,120
   * - pipeline drain, 10 x 16
     - 160
   * - readout of 1,024 delays, first read to last
     - 1,023
   * - last read to the last record at the east port
     - 11
   * - latency
     - 6,330

Memories
========

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - content
   * - root store
     - fakeram_256x64
     - 4
     - bank ``b`` macro ``j``: root words ``256 j`` to ``256 j + 255`` of bank ``b``
   * - work sets
     - fakeram_256x64
     - 4 a lane
     - two sets of two banks
   * - profile store
     - fakeram_256x64
     - 1 a lane
     - four floats a row
   * - twiddle table
     - fakeram7_256x32
     - 1 a lane
     - ``C[r]`` in bits 15:0, ``S[r]`` in 31:16

With three lanes that is 19 fakeram_256x64 and 3 fakeram7_256x32, 22 in all.
Both macros are single-port with no write mask, so every write is a whole word
and loaders assemble words before they write. A 32-bit root write reads the
64-bit word of the inactive bank, merges its half and writes it back before
``apb_pready``. The kit's SRAM simulation model ORs a write into the old word,
so the wrappers come with the project's own model, which writes. Their Liberty
is typical-only, so every timing and power figure that rests on it is an
estimate.

Every SRAM output goes straight into a flop placed at its pins, and the bank
selection comes after that flop. Only the readout folds the half-word select
into that capture cycle. Address, data and enables come straight from flops.

From release 2.1 each SRAM's clock passes a clock gate of its own, so that a
macro sees only the edges of its accesses. The kit's Liberty charges 1.345 pJ
on each rise and each fall of an SRAM clock pin whether ``ce_in`` is high or
not, and with free clocks the SRAMs' Liberty came to 68.34 mW of release
2.0's 147.04 mW at 1.1 GHz, nearly all of it clock edges. The gate's enable is the register that drives the
macro's ``ce_in``: it is loaded at the edge before the access and holds
through the low phase in which the gate's latch is open, so the gate passes
exactly the edges at which ``ce_in`` is high. No new logic feeds the gates.
The banks of a work set have a gate each, since only the engine reads both
at once; the fill and the readout take one bank at a time. With the gate
closed the macro's read port holds its last word, where a free clock would
have left it undefined, and every capture flop takes it only in the cycle
after a read, as before. The gates are open in shift (test enable on
``scan_en``) and follow the enables in capture.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk_core``
     - 0.909 ns (1.1 GHz grade) or 1.0 ns
     - 10 ns
     - everything but the APB half of the bridge
   * - ``pclk``
     - 10 ns
     - 10 ns
     - ``apb_bridge`` APB half

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold 10 ps, in
both modes. Timing is signed off at SS (0.63 V, 100 C) and FF, with 5% OCV.

``core_rst_n`` and ``presetn`` are active low and asynchronous at the pins.
Each goes through its own ``reset_sync``: two flops with asynchronous assertion
and synchronous release, then two plain flops. The output of the first pair is
used only to gate ports (``s_axis_tready`` and ``rec_valid`` are ANDed with it
after their port flops, and the APB answer is masked by it) and, from release
2.0, to tell the APB half that the core is in reset. Every other flop
takes its synchronous reset from the second pair, and so does the reset term
ORed into every clock gate's enable. Using the asynchronously asserted output
deeper would let distribution skew reset some flops of a request and not
others for a whole cycle, or cut a gated clock into a runt pulse.
The SRAM clock gates of release 2.1 have no reset term: no flop sits behind
them, and their enable is the macro's own enable register, which the second
pair clears at the first edge of the reset.

The APB half sees the core reset through a two-flop synchronizer on
``pclk``. Up to release 1.5 its input was the second pair, which falls at
the second ``clk_core`` edge after the pin. The APB half answers a cut
access three ``pclk`` edges after the edge that first samples the reset, so
a pin that fell less than two core cycles before a ``pclk`` edge missed that
edge, and the answer came up to two core cycles after the fourth ``pclk``
cycle. At 1,000 ps the core edges keep one phase to ``pclk`` and the bench
never fell in that window, but at 909 ps the phase drifts, and its
``resets`` run (seed 2) saw an answer 40.8 ns after the pin fell. From
release 2.0 the synchronizer takes the first pair's output, which falls
with the pin, so the answer comes within four ``pclk`` cycles of the fall
unless the fall lies within the synchronizer's sampling window of a
``pclk`` edge (the clear arc, the wire and the setup time, which
``check-reset-arcs`` bounds). On release the first pair rises two core
edges before the second, and the APB half raises no request until two
``pclk`` edges after that, so the core is out of reset before any request
reaches it.

Resets at the pins
------------------

Each reset pin is bounded by one cycle of the clock that it resets, with
``set_max_delay -ignore_clock_latency``: every flop that it clears, and the
port gates behind the first pair. The pins count from the ideal clock edge,
since the bound ignores clock latency and so also leaves the tree's mean
arrival out of the outputs' budgets. The generator of ``core_rst_n`` gets
100 ps outside the block, and ``presetn`` the APB inputs' 4.5 ns. A reset
launched by a register of the chip clock reaches the pin at the registers'
mean arrival plus its own delay, and the port's receiver captures one cycle
after that mean arrival, so the insertion delay counts on both sides and
drops out. The port gates therefore have, from pin to pin:

.. list-table::
   :header-rows: 1

   * - path
     - 1.1 GHz
     - 1.0 GHz
   * - ``core_rst_n`` to ``rec_valid`` (450 ps outside)
     - 909 - 100 - 450 = 359 ps
     - 450 ps
   * - ``core_rst_n`` to ``s_axis_tready`` (400 ps outside)
     - 409 ps
     - 500 ps
   * - ``presetn`` to ``apb_pready`` and ``apb_pslverr``
     - 10,000 - 4,500 - 4,500 = 1,000 ps
     - 1,000 ps

In function mode the path runs from the pin through the first flop pair's
clear arc, an inverter and the test-mode mux. The timer leaves preset and
clear arcs out unless ``sta_preset_clear_arcs_enabled`` is set, and
sign-off does not set it, so sign-off times only the mux's consensus input,
which cannot pass an edge while ``test_mode`` is 0 and is shorter by the
clear arc. The layout stages set it, and ``checks/reset_arcs.tcl`` (``make
check-reset-arcs``) times every end of both reset pins with the clear arcs
on, in both modes at SS on sign-off's parasitics, and fails if the path
through the first pair's clear arc to either port gate is missing or
short. It is seen failing on a 600 ps core cycle.

Up to release 1.5 the reset pins counted from the registers' mean arrival
while the outputs' budgets, under ``-ignore_clock_latency``, did not, so
every ps of the tree's insertion came off the pin-to-pin bound, and the
outside delay of the reset was taken as 0. On release 1.5's layout at
909 ps that counting read -46.9 ps at ``rec_valid`` on the consensus arc;
on the first layout built at 909 ps it read -28.4 ps there and -159.9 ps
through the clear arc, against +115.0 ps from pin to pin.

ASAP7's scan flops have no reset pin, so every flop but the synchronizers uses
a synchronous reset or none.

Clock tree
----------

The ``clk_core`` tree is budgeted at 60 ps of skew between registers and at
most 400 ps of insertion delay, at every corner and in both modes. The skew
budget is what the placement margin (below) leaves: register-to-register
paths met 1.0 ns with 54 to 80 ps to spare with ideal clocks, so 60 ps of
skew still closes after repair. The insertion budget bounds the OCV cost,
since 5% on 400 ps of unshared tree is 20 ps a side. Port budgets count from
the mean arrival at the registers, so insertion delay does not eat into them.
Up to release 1.5 the core reset's paths to the port gates were the
exception, and the tree's mean insertion had to stay under about 320 ps at
SS for them (*Resets at the pins*). From release 2.0 they run from pin to
pin. The reset pin (north) and ``rec_valid`` (east) lie 262 um apart, and
the path through the clear arc took 344 ps on the first layout built at
909 ps, whose repair did not see the arc, against 359 ps at 1.1 GHz. With
the arc timed, repair takes it to about 270 ps (run record, *Release 2.0*).
The placement
therefore puts each port gate (the AND after the port flop) at its pin and
takes out the buffers and inverter pairs that the timing-driven placement
had put in front of it, since on one layout that placement left the
``rec_valid`` gate 80 um south of its pin.

The clock gates of release 1.4 split the registers into many small groups.
With the tree builder's own clusters the tree had 680 leaf buffers (16
sinks each on average, against 31 in release 1.3) and two more levels, and
its upper levels were BUFx8 cells driving 40 fF of long wire. The tree is
now built with clusters of up to 32 sinks over 80 um and with BUFx16f above
the leaves, which took its latency on one placed database from 332 to 349
ps to 267 to 286 ps at the builder's estimate. With SLVT BUFx16f at the
root and above the leaves it stood at 250 to 275 ps on the same database,
for about a hundred cells and 10 uW of leakage. Clusters take 28 sinks.
From release 1.5 the spare flip-flops are sinks of the tree like any
register: they keep the clock of their nearest register from placement
on, the tree is built with them, and skew is judged over every register,
spares included. In release 1.4 each spare group's flops hung on a BUFx4
of their own below the free leaf nearest to them, added after the tree,
which clocked them up to 60 ps later than that leaf's registers (66.2 ps of
skew over every register at sign-off, against the 60 ps above).

The SRAM clock pins are not balanced with the registers. Each SRAM clock
arrives 40 to 110 ps before the mean arrival at the ``clk_core`` registers at
SS. The read paths have over 600 ps of setup slack, and the early clock gives
the write pins, which need 50 ps of hold, their margin without long chains of
hold buffers. The lead pays for itself up to about 85 ps: with the leads set
to 70, 85, 100 and 115 ps at the tree, hold repair there placed 812, 398, 363
and 356 buffers. Too early a clock costs hold on the read side instead, where
the data reaches capture flops that are clocked later.

Each SRAM gets its clock through a short chain of BUFx8 clock buffers from
the ungated register tree, taken from the net above its nearest leaf whose
arrival fits, with no wire of the chain longer than 60 um. Two SRAMs that
are placed back to back share one chain, whose last buffer stands between
them and drives both clock pins. The floorplan's two rows hold 10 such pairs.
A pair that is still late on the earliest tap is split into two chains, and
in the first layout with shared chains four pairs at the far end of the
rows were split, which left 16 chains for 22 SRAMs. From release 2.0 a
chain's first buffer stands beside its tap's driver, so that the tree's net
above carries one more input pin and none of the chain's wire: on the first
layouts at 909 ps, six chains had hung their first wire on one first-level
net of the free tree, whose far leaf then saw 106.3 ps of slew at SS, and
release 1.5's 99.6 ps had the same cause (two chains, 25 and 36 um of wire,
on a 92 um net). Each further buffer of a
chain ends a span of its wire, so the long wires end on buffer inputs and
only the last buffer drives the 25 fF clock pins. Padding buffers (BUFx4)
go ahead of that last buffer, where each moves the lead by about 15 ps at SS.
The tree's stage aims at 85 ps (within 10) and times the built chains again
after each change, adding a padding buffer for about every 15 ps that an
SRAM is early and moving a late one up the tree. The global-route stage,
whose estimate reads the leads within 6 ps of the sign-off, keeps every
lead between 60 and 105 ps, adding or taking out one padding buffer a chain
in each of up to four rounds.

From release 2.1 the chains end on the SRAMs' clock gates. Each gate stands
at its SRAM's clock pin and drives it, and the tree stage sizes it from the
synthesized ICGx1, whose 290 ps of slew at SS into the pin's 25 fF would
break the clock transition limit, to ICGx8DC (about 45 ps of slew and 33 ps
of delay at SS). The gate sits at the end of the chain, not at its head, so
that its enable, a register beside the SRAM's pins, travels a few microns,
and so that a pair keeps one chain: the chain's last buffer drives the two
gates, and a single SRAM's gate takes the last buffer's place. The chains
and the gates' clock pins still run at the full rate. The gate adds its
delay to every chain, and with ICGx1 and a buffer after it (59 ps at SS) the
far SRAMs of lane 2 led their registers by only 25 to 35 ps at SS, which
the sizing and the dropped last buffer won back. A pad of the tree stage
can move a pair's lead by more than the band is wide (26 ps on one layout),
so a chain that would go back to a tap and pads that it had before stays
as it is, and the global-route stage pads ahead of the buffer that drives a
chain's gates.

The leads are judged at FF as well, where the writes' hold binds. Every
SRAM clock must lead the earliest register that writes into it by at least
37 ps at FF, both taken midway between early and late. A write pin needs
50 ps of hold, 10 ps of uncertainty and the 5 ps margin, the shortest write
path takes 38 ps (clock to output 30 ps, and 8 ps of inverter and wire), and
the derates on the unshared clock paths cost about 14 ps, of which the
shared root gives back 4. A chain that falls short at FF loses a pad or
moves up the tree, and a pad is added only where the FF lead stays 15 ps
above the bound. Setting the leads at SS alone had left two SRAMs of lane 2
leading their write registers by only 13 to 25 ps at FF, and their writes
took 149 hold buffers.

Clock transition is limited to 100 ps at every clock pin and clock buffer
input, at SS and in both modes. The constraints set it with
``set_max_transition -clock_path``, so that the sign-off's electrical check
judges the SRAM chains along with the register tree.

Reset lengths
-------------

Each reset must stay low for at least 80 ns (8 ``pclk`` periods). That covers
the four flops of its own ``reset_sync``, the two-flop synchronizer through
which the other domain sees it, and the four-phase handshake that it must
clear (a core reset ends a pending APB access with PSLVERR within four
``pclk`` cycles, or five where it falls within the APB synchronizer's
sampling window of a ``pclk`` edge, unless the core had already answered
the access, which may then end normally with that answer). ``core_rst_n`` alone resets the core and leaves the APB half
running. ``presetn`` alone resets the APB half, and the core completes any
access already handed to it.

Test
----

There are two modes, ``func`` and ``shift``. In ``func``, ``test_mode`` and
``scan_en`` are 0 by case analysis. In ``shift``, ``test_mode`` is 1 and
``scan_en`` is free, so the shift paths are timed and repaired at 100 MHz.
``test_mode`` bypasses both reset synchronizers. Scan is full: every flop but
the synchronizers is a scan flop, in 8 chains, 7 on
``clk_core`` and 1 on ``pclk``, so no chain crosses a clock. The scan ports
stand in the RTL with ``scan_out`` tied low until stitching. The chains are
stitched after placement, in seven bands of ``clk_core`` flops from west to
east (1,595 or 1,596 flops each) and one chain of the 88 ``pclk`` flops. The
kit's scan flop has only an inverted output, so each link inverts, and a chain
of odd length returns its input inverted. The synchronizer flops stay out of
the chains.

Once the clock tree is built, the chains are ordered again by clock leaf. A
link between two flops on one leaf net needs no hold buffer at FF, while one
into a leaf that is clocked later than the launching leaf does. Each chain
keeps its ports and its count, and takes its flops leaf by leaf from west to
east. Within a chain the flops of a leaf are linked nearest first, and the
chain goes on to the nearest leaf that is clocked no more than 2 ps later at
FF. A leaf under another clock gate counts as 12 ps later, since such a link
shares less of the tree and loses the 5% derates on the rest (about 10% of
100 to 150 ps below the split at FF), and the chain stays under one gate
while it can. It climbs to a later leaf only where none is left. A link to the next leaf
that is longer than 15 um loads the launching flop's output, so such a leaf
ends on a flop with at least 150 ps of setup slack, and from release 1.5 the
link goes through a BUFx2 beside that flop (228 links on the release
layout): on a layout before it a 70 um link had taken an APB address
register's clock to output from 64 to 140 ps, on a path of the 500 worst. Clock gates are
``clock_gate`` wrappers on the kit's ICG cell, with ``scan_en`` on the test
enable. There is at least one for each lane's engine, readout and work sets,
and for the root loader and the configuration registers, and from release
2.1 one ahead of each SRAM clock pin (67 in all). A gate's output reaches
only the registers or the SRAM behind it. Scan therefore observes a register
gate through the flops behind it, but not an SRAM gate: one stuck closed is
found only by functional patterns (a table written and read back over APB,
or an occasion through a lane), and one stuck open costs power only and
escapes every test, as release 2.0's free SRAM chains did.

Stage margins
=============

Each stage of the flow repairs setup to a margin above zero, so that the
slack that later stages and the sign-off extraction take away is already
paid for. A margin is judged on the 500 worst setup paths of the final
layout on sign-off's parasitics (func, SS), the set that the wire model is
judged on too: each path's start and end are timed again on the stage's
saved database with the stage's own wire and clock model, and the slack at
the stage less the slack at sign-off must stay within the stage's margin.
``make stage-loss`` splits each path's loss into its parts: the launching
and capturing clocks' latency, the pessimism given back, the uncertainty,
the setup time, the launching register's clock to output, hold buffers,
cells added after the stage, cells resized by repair or swapped by the
leakage recovery (with the stage that did it), and the wires and loads of
the cells that stayed.

In release 1.4 five paths from lane 1's peak tracker to the window table's
read registers lost up to 120.5 ps from placement against its 90 ps margin.
The split gave, for the worst of them: the capturing register (on the free
tree) clocked 55.5 ps earlier than the ideal clock and the launching one
14.5 ps earlier, 11.1 ps of pessimism given back and 9.3 ps of setup time
gained (a net 20.6 ps from the clocks); 35.4 ps more clock to output on the
launching register, whose output carried a long scan link from the scan
order after the tree; and 64.4 ps more delay in the wires and loads of cells
that placement had estimated, with no hold buffer, resizing or leakage swap
on the path. Each part is met at its cause:

* Before the tree is built, the clocks are ideal at the tree's planned
  insertion (280 ps for ``clk_core`` and 75 ps for ``pclk`` at SS), each
  SRAM clock pin 75 ps earlier than its flops, and each clock gate's clock
  pin 100 ps earlier, since a gate sits above its registers' subtree (gates
  at 128 to 221 ps against the registers' 281 ps on a release 1.5 layout);
  a gate's enable is captured at that pin. The setup uncertainty is 80 ps
  instead of 30: the tree's skew between a launching and a capturing
  register (it is built to 30 ps at SS) and the 5% derates on the clock
  paths that they do not share (the tree shares its root and first level,
  about 65 of 270 ps, so about 0.05 x 2 x 205 = 20 ps). The clock pins'
  slew is 37 ps, the tree's mean at SS, which the registers' clock to
  output and setup times follow.
* A scan link longer than 15 um goes through a buffer beside the flop that
  drives it, so that its wire does not load the flop's own paths.
* Placement estimates price a net by its Steiner length, which the routed
  wire exceeds, and the routed wires of dense areas carry more coupling than
  the fitted table's mean: on the final layout of a release 1.5 run the
  estimate read the data paths of the set up to 67 ps (9.6%) faster than
  extraction at the same placement. The placement estimate's signal
  capacitance is therefore 15% over the fitted value (worst 42 ps, 6%;
  mean 5 ps slower than extraction); global-route estimates keep the
  fitted layer values.
* The reset pins count from the ideal clock edge before and after the tree
  (*Resets at the pins*), so placement times the port gates' paths as
  sign-off does. Up to release 1.5 the core reset arrived at the 400 ps
  insertion budget ahead of the tree, since each ps of insertion came off
  that path. The stream inputs arrive 150 ps later than their budget,
  the hold padding that repair after the tree gives them (their minimum
  delay is 0 against the mean arrival, and their capture flops are clocked
  later than that at FF).
* After the tree, setup repair changes failing paths only. Before, the
  clock-tree and global-route stages sized every cell again for area and
  gave away slack that the earlier stage had counted: a butterfly path went
  from 190 ps at the tree to 66 ps after global route with no change of
  wires.
* The leakage recovery runs on the global routes before hold repair and
  never slows a path under its floor (Power, *Leakage*); hold repair in the
  routed change pads a path of the set only within the slack that the
  routed margin leaves it.

The margins were derived again for the 1.1 GHz grade. At 909 ps the
set's data paths run up to 793 ps from the launching clock pin, against
700 ps in release 1.5, so the parts that scale with a path grew, and the
clock-tree and global-route margins went from 70 and 45 ps to 75 and 50.
The layout built with the old margins lost at most 14.5, 35.9, 22.9 and
0.6 ps on its set, and its second seed 49.4, 44.6, 26.3 and 1.1 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup margin
     - reason
   * - placement
     - 90 ps
     - the placement estimate's error on the set's wires after the
       capacitance above, up to 6% of a data path of 793 ps (48 ps); hold
       buffers that repair after the tree puts on a path (up to 20 ps at SS
       each); and paths that repair after the tree takes through other
       cells (up to 20 ps)
   * - clock tree
     - 75 ps
     - the same placement estimate (48 ps), the tree's arrivals and
       pessimism moving by up to 8 ps from its estimate to extraction, and a
       hold buffer that global-route repair puts on a path (20 ps)
   * - global route
     - 50 ps
     - the RC correlation check holds the global-route estimate within 5%
       of extraction on every path of the set, 40 ps of 793 ps, and the
       tree's arrivals and pessimism moved by up to 8 ps from the
       global-route estimate to extraction (a free capturing register
       clocked earlier, its gated launching register less so)
   * - detailed route
     - 10 ps
     - sign-off read 3 to 7 ps more than the flow's own extraction on
       register paths, and the reset arcs to the port gates lost up to 5.5 ps

Setup repair after the tree holds the core reset's paths to the port gates
out. Up to release 1.5 they lost every ps of insertion delay, none of their
cells could win it back, and the repair, which takes the worst end first,
had stopped on them and repaired nothing else (on one layout 92 failing
ends at the tree were left as they were). Their maximum delay is loosened
for the repair and set back after it, and their cells keep their size
meanwhile; hold repair keeps them too, since it once downsized a buffer
that they share with the reset synchronizer's input. From release 2.0 the
first pass of the repair on the global routes works on these paths alone,
with their clear arcs timed, and the rest of the repair leaves them as
they are.

Hold is repaired to 0 ps at FF after the tree and on the global routes, and
to 6 ps in the routed change, which reads the sign-off's own extraction of
the detailed route, so that it repairs on the figures that the sign-off will
judge. A hold buffer takes about 12 ps at FF, so an end repaired twice to a
margin on different estimates took a second buffer where the first would
have served: with 5 ps at both estimated stages the paths through the hold
buffers ended with a median of 18.7 ps at FF. The routed change pads a path
only within the slack that the routed margin leaves it: each register's
setup uncertainty in the function mode is raised, for the hold repair
alone, by its slack less 8 ps where it may be among the set (under the
floor of the leakage recovery) and by that floor above it. It aims at 30 ps
of setup at SS, the 25 ps that the release targets and 5 ps for the nets
that it routes again, and the detailed-route margin above still bounds
what the stage may lose. The run records give the figures of each run.

Wire model
==========

Placement, the clock tree and global routing estimate wires from a table of
resistance and capacitance per layer (``flow/layer_rc.tsv``), with one
figure for signal and one for clock wires. The table is fitted by least
squares to the sign-off extraction of the routed block
(``make fit-layer-rc``); vias keep the kit's values, which the extraction
uses too. With the platform's values the global-route delay of one of the
500 worst setup paths was 5.8% below its extracted delay; with the fitted
table every path is within 5% and the mean bias is under 1%.

The layer values are fitted again when the layout moves enough to change
them, while the signal and clock figures keep theirs, because placement and
the tree builder use them and a refit of every row moved the tree's
insertion by 23 ps. The worst path is the core reset to
``s_axis_tready``, whose wires run through sparse channels and along the
west edge, with few neighbours to couple to: sign-off extracts about
0.08 fF/um on its 40 um M4 run at the west edge, less than half of the
layer's fitted figure. The first layout with spare cells read it at 5.02%
with the table fitted on the first routed layout, ahead of release 1.0.
The layer values refitted on that layout read the same global routes at
4.35%, mainly because the M2 and M6 figures came down by 5 to 6%.

From release 2.2 the table stays that fit, although fits on releases 2.0
and 2.1 put M6 7.4% higher, M7 11.1% lower and M2 14.7% higher: the tree
builder prices its trunks by the layer values of the clock layers (M4 to
M7), and with the refitted rows it built another tree whose SRAM write
leads fell to 26.9 ps at FF, under the 37 ps floor (run record of release
2.2, *Attempts*). A refit of the layer rows therefore needs the tree's
clock layers held at the values that its settings were derived on. The fit
keeps the table's own signal and clock rows, not the placement-scaled one
of the technology set-up.

Spaced nets
-----------

From release 2.2, long nets of near-critical paths route with twice the
spacing on M4 to M7 (a non-default rule, ``LONG_SPACED``): every signal net
whose pins span 50 um or more and whose driver has 150 ps of setup slack or
less on the global routes (both modes, SS and FF), 34 nets on release
2.2's layout and 55 on release 2.3's. The rule is given at the start of the detailed-route stage, so that
the global routes, which the wire model estimates, are not planned around
it. Source: on release 2.1's layout the core reset's path to ``rec_valid``,
whose three 65 um runs lay on M6 between two neighbours, extracted 7.4%
slower than its global-route estimate, with capacitance up to 1.7 times the
layer's figure on one run. The route stage reads both modes' constraints
for the choice, so the router routes with timing. The run record of release
2.2 gives six layouts of this rule and of others: none met every target
with RC correlation inside its 5%, which release 2.2 misses by 0.11 points.
Release 2.3's layout, the same flow on a new netlist, meets it (every path
within 4.71%, bias 1.24%).

Floorplan
=========

The die is a 2.5:1 rectangle with its long edges north and south. The planning
figures are 14,396 um2 of SRAM (19 x 702.2 and 3 x 351.1) and about 7,000 um2
of cells, so 52% gives a core of about 41,000 um2, about 320 x 128 um. The
trial synthesis replaces the cell figure, and the outline is frozen with the
RTL.

From west to east the core holds the ingest, correlator and root store, the
lanes in slices, and the record output. All SRAMs stand in R0 or MY, flush with
the north or south core edge, and none is rotated by 90 degrees, because their
pins are M4 shapes on one vertical edge. Edges without pins are abutted back
to back, and each pin edge faces a channel that two facing pin edges can
share. A channel is at least 15 um wide, so that its rows are 14 um or more
and get taps, and it holds the capture flops and the hold buffers of the SRAM
pins. The central channel, about 44 um high (128 um less two 42 um SRAM rows),
carries the correlator's write bus east through the lanes and the record bus
east to the pins. Signals cross the SRAM rows on M5 to M7, above the macros'
M4 obstructions. The control registers and window table sit in the central
channel of the middle slice, and only the ``pclk`` half of the APB bridge
stands near the APB pins on the north edge.

Pins: the stream goes west, the records east, and APB, scan, clocks and resets
north. Every release keeps the places that the pin placer gave them in
release 1.0 (``flow/pins.tsv``, written from release 1.3's final DEF), since
with a new RTL the placer moves them within their edges and the chip's view
of the block would change. Signals use M1 to M7, and M8 and M9 carry only power. The grid has rails
on M1 and M2, straps on M5 and M6, M5 straps over each SRAM to meet its M4
pins, and wide M8 and M9 straps whose M9 shapes are the block's supply pins.
Static IR drop is at most 2.5% per rail, with 3.0 mW per 256x64 and 1.8 mW per
256x32.

Spare cells
===========

A late fix to this block is made in metal only, on the routed database of a
release. The block therefore carries groups of spare cells, placed with the
logic and left unconnected, so that a change of a few gates and up to four
flip-flops can be wired from them without a new placement or a new base
layer.

Group
-----

Each group holds 15 cells and one tie cell:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``SDFHx1``
     - 4
     - a register stage, a delay or state bit of the change
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - qualifying terms and synchronous resets
   * - ``INVx1``
     - 2
     - polarity, and the select of a mux
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - select and enable terms in one stage
   * - ``XOR2x1``
     - 1
     - a compare or parity bit
   * - ``AO22x1``
     - 1
     - a 2:1 mux (with one inverter), such as a register enable
   * - ``BUFx2``
     - 1
     - fanout, or delay on a short path
   * - ``TIELOx1``
     - 1
     - holds every input of the group

All are LVT cells, like the logic that synthesis maps. The kit has no mux
cell, and the platform bars the weaker ``xp33`` and ``xp5`` sizes, so the
group uses the ``x1`` sizes. The flip-flop is the scan flop of the block,
so that a used spare can join a scan chain.

Count
-----

The groups together hold at least 1% of the placed standard cells (fill,
decap and taps left out). They are planned on the global placement at 1.2%
of its logic cells, because the clock tree and repair add about 5% more
cells later. With 54,700 logic cells at placement that is 44 groups (660
cells). The 44 are shared among the units in proportion to their placed
cells, by largest remainder and at least one each. A cell belongs to the unit
of the register that the fewest cells separate it from, through nets of 16
loads or fewer. The units are the ingest; the correlator with the root
store; each lane's butterfly (its FFT engine, work sets and twiddle table);
each lane's readout and tracker with its profile store; the control
registers, window table and APB bridge; and the record merge with the
reset synchronizers and slot counter of the top. More groups are added where
the spacing below needs them, 47 in all on release 1.2. On any later layout
each unit must still hold the whole part of its share of the groups that 1%
makes, and one group at least.

Spacing
-------

A change rarely touches one of the critical paths. In release 1.1, the
500th worst setup path at SS (func) had 171 ps of slack, so all other
paths have at least that. A change on such a path that adds three gate
levels (about 25 ps each at SS) and goes out to a spare group and back
still keeps the release target of 25 ps if each of its two wires costs no
more than about 35 ps (171 - 25 - 75 = 71 ps). Under the wire model (37.2
ohm and 0.164 fF per um on signal layers), an ``x1`` LVT driver at SS
(about 5.1 kohm, from the slope of ``INVx1``'s delay table) loses
``0.84 L + 0.0031 L^2`` ps on a wire of ``L`` um, which is 28 ps at 30 um.
Every register therefore has a complete group within 30 um, Manhattan, of
its own centre to the centre of each cell of the group. The plan places
the group centres within 24 um of every register, which leaves 6 um for the
group's own extent (about 4.6 x 1.1 um, in four rows).

The groups are planned on the global placement. The centres are picked
over all registers, farthest first, and each centre is then moved to the
middle of the registers nearest to it, until every register lies within 24
um. Each unit then takes its share of the centres where most of its
registers are nearest. A centre left over is a group for spacing, owned by
the unit with most registers near it, and a unit with a share left over
gets a group among its own registers.

Connections
-----------

Every input of a group, the flip-flops' data and scan inputs included but
not their clock and scan enable, is held low by the group's one tie cell. About 33 inputs load it with some 20 fF,
under the cell's 46 fF limit. One tie a group rather than one an input
keeps the group small, and the tie net is metal only, so that a change
frees any input by routing the tie net again without that pin. Outputs are
left unconnected.

The spare flip-flops are on the clock tree as sinks like any register (in
releases 1.2 to 1.4 they joined a leaf, or a buffer of their own below one,
after the tree was built), so a change needs no clock wire. Until the tree
is built they take the clock port of their nearest register, and the tree
builder then clusters them with the registers around them. In release 1.2 a
tree built with them first stretched to reach the groups far out, and its
insertion grew by 16 ps; on release 1.5's layout the registers' mean
arrival at SS stands at 289.2 ps, 19.5 ps above release 1.4's, which the
core reset's path to ``rec_valid`` pays (Clock tree; it keeps +47.0 ps in
shift at sign-off). Built with the tree, the
spare flops are timed, routed and signed off with the tree. A clock
connection made later, in metal only, would load a signed-off leaf, need
the tree's wider spacing in a routed area, and move the arrival of every
register on that leaf. Tying the clock off would save their clock power,
0.24 mW at TT in release 1.2, which is the price of that. The kit's scan flop has no reset
pin, so a used spare takes a synchronous reset through a spare gate at its
data input, like every other flop of the block. Its scan enable is on
``scan_en`` like every scan flop, and its scan input is tied low, so a
spare flop is on no chain. Scan is full, so a change that uses a spare
flip-flop also links it into the chain of its nearest flop on the same
leaf. That takes two more connections (the previous flop's output to the
spare's scan input, and the spare's output to the next scan input), and the
hand-off's chain order is written again.

The spares are placed after global placement, legalized with the other
cells and then fixed. The gates, tie cells and tie nets are kept from every
later repair, resize and removal. The flip-flops are kept from the clock
tree on, because the tree builder can't connect a kept flop.

Metal-only change
-----------------

A change starts from the final layout of the release, as make rebuilds it.
The changed RTL is kept as a patch to a copy of the frozen sources and
synthesized on its own, as the reference of the changed layout. The nets that
the change taps are found in the layout by their function, and the change is
mapped onto the cells of the nearest complete groups. Each spare input that
is used is taken off its tie net and connected, and the outputs drive the new
loads. The wires of every net whose pins changed, the group's tie net among
them, are removed and routed again on M2 to M4, while every other wire in the
area is held where it is, so that V4 and the layers above keep the release's
masks. The block is then signed off with the change's own sign-off
configuration, whose frozen table keeps the base layers, pins, outline and
clock tree of the release. Filler and decap cells around the spares stay where
they are, since they are base layers too.

Power
=====

Power is judged by the sign-off at TT on the bench's sustained workload
(``+test=workload``, from the start to the end of its traffic), with the
parasitics of the final layout. Its figure ``power_mw`` adds two lines for
the SRAMs: their typical-only Liberty (62.4 mW) and the analysis figures of
3.0 mW per 256x64 and 1.8 mW per 256x32 (62.4 mW), so the SRAMs are counted
twice and every SRAM figure is an estimate. The budget below leaves the SRAMs
out and covers the logic, the clock and the spares.

``checks/power_budget`` reads the sign-off's power by instance, its activity
and the final DEF. It walks each clock from its port through buffers and
clock gates, so every register is known by the gate (or the free tree) that
clocks it. A register's internal power is split into its clock pins and its
data by a fit of internal power against the transition rates of its clock,
data and output pins over every register (0.607 fJ a clock transition on
release 1.3's layout, so a register on an always-running ``clk_core`` costs
1.21 uW before it loads anything). Registers belong to units by name, and any
other cell takes the unit of the register that the fewest cells separate it
from, as in the spare plan, so a lane's work-set logic counts with its engine.

Budget of release 2.1
---------------------

Release 2.1 gates the SRAM clocks (*Memories*). Its targets at TT on the
sustained workload, from sign-off's power by instance:

.. list-table::
   :header-rows: 1

   * - part
     - 1.1 GHz
     - 1.0 GHz
     - release 2.0 (1.1 / 1.0 GHz)
   * - SRAMs' Liberty
     - 45.6 mW
     - 41.6 mW
     - 68.34 / 62.44 mW
   * - not SRAM, gates and chains included
     - 18.9 mW
     - 17.2 mW
     - 16.30 / 14.83 mW
   * - ``power_mw`` (with the analysis figures, 62.40 mW)
     - 126.9 mW
     - 121.2 mW
     - 147.04 / 139.67 mW
   * - leakage
     - 2.935 mW
     - 2.935 mW
     - 2.9289 mW

The SRAM targets are two thirds of release 2.0's figures. Leakage is held to
the 1.0 GHz grade's 2.935 mW at both grades, since both sign one layout.
``power_mw`` and leakage are goals of each grade's sign-off configuration, and
``checks/power_budget`` holds the two parts to their limits.

Sign-off's power runs the workload on the final netlist and takes the
activity of every pin, clock pins included, so a gated clock counts at its
simulated rate: on the first layout a work set's clock pin toggled 9.26e8
times a second at 1.1 GHz, a duty of 0.421, as in the RTL. The power budget
reads sign-off's power by instance and its activity, so it sees the same. No
figure of the project counts a gated clock at the clock's full rate.

``make sram-duty`` counts each macro's accesses on the workload (RTL, 909 ps,
121,890 cycles between the traffic bounds). The clock gate assertions hold
the edges at each clock pin to exactly the accesses outside shift, so the
duty is also the share of edges that the pin sees:

.. list-table::
   :header-rows: 1

   * - role
     - macros
     - duty
     - SRAM Liberty, gated (free clock)
   * - root store, active bank
     - 4
     - 0.076
     - 0.71 mW (6.18)
   * - root store, idle bank
     - 4
     - 0.007
     - 0.30 mW (6.18)
   * - work sets, filling
     - 12
     - 0.013
     - 1.00 mW (18.52)
   * - work sets, transforming
     - 12
     - 0.969
     - 13.77 mW (14.19)
   * - work sets, reading out
     - 12
     - 0.491
     - 1.43 mW (2.80)
   * - work sets, waiting for a start
     - 12
     - 0
     - 0.07 mW (1.55)
   * - twiddle tables
     - 3
     - 0.742
     - 6.98 mW (9.27)
   * - profile stores
     - 3
     - 0.037
     - 0.72 mW (9.27)
   * - all 22
     - 
     - 0.340
     - 24.97 mW (67.94)

A work set's cycles split by the state of its set, so a set's four states add
up to its macros' cycles. The figures hold the clock pin's 2.69 pJ an
access and the 0.129 mW of leakage a macro; the other pins' few hundredths of
a pJ a toggle come on top. The correlator reads one macro of its bank a
beat, and the loader only reaches the idle bank (every root access is
refused while a swap is pending), so the root store, which
ran free at 12.4 mW, takes about 1 mW. The transforms keep their work sets
busy, so they save little. The kit's SRAM model charges the clock's energy
whether ``ce_in`` is high or not; a real SRAM spends far less on an idle
edge than on an access, so its saving would be smaller than this model's.

Budget of release 2.0
---------------------

The 1.1 GHz grade keeps release 1.4's energy a cycle: at most 18.9 mW that
is not SRAM at TT on the sustained workload at 909 ps (17.2 mW at 1.0 GHz
times 1,000/909), with at most 3.0 mW of leakage. The SRAM lines grow with
the clock to 130.74 mW (68.34 mW of Liberty and the 62.40 mW of analysis
figures), so the goal of ``prach_analyzer_1100`` is ``power_mw`` at most
149.6. The 1.0 GHz grade keeps 142.0. The budget scales release 1.4's
leakage with the clock too, which costs it about 0.01 mW, and the run
records split the figure into dynamic power and leakage.

Budget of release 1.3
---------------------

On release 1.3's layout the block takes 19.145 mW that is not SRAM
(``power_mw`` 143.945 less the SRAMs' 124.80), by unit and class in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - tree
     - register clock pins
     - register data
     - combinational
     - leakage
     - total
   * - ingest
     -
     - 0.244
     - 0.021
     - 0.024
     - 0.005
     - 0.294
   * - correlator
     -
     - 0.717
     - 0.110
     - 0.366
     - 0.013
     - 1.206
   * - root store
     -
     - 0.425
     - 0.026
     -
     - 0.002
     - 0.453
   * - lane 0 engine
     -
     - 0.815
     - 0.386
     - 1.469
     - 0.011
     - 2.682
   * - lane 0 work sets
     -
     - 0.737
     - 0.121
     -
     - 0.002
     - 0.860
   * - lane 0 readout and tracker
     -
     - 0.299
     - 0.039
     - 0.074
     - 0.006
     - 0.419
   * - lane 1 engine
     -
     - 0.814
     - 0.375
     - 1.456
     - 0.010
     - 2.656
   * - lane 1 work sets
     -
     - 0.737
     - 0.127
     -
     - 0.002
     - 0.865
   * - lane 1 readout and tracker
     -
     - 0.299
     - 0.038
     - 0.062
     - 0.008
     - 0.406
   * - lane 2 engine
     -
     - 0.778
     - 0.339
     - 1.347
     - 0.010
     - 2.474
   * - lane 2 work sets
     -
     - 0.702
     - 0.110
     -
     - 0.002
     - 0.814
   * - lane 2 readout and tracker
     -
     - 0.292
     - 0.036
     - 0.059
     - 0.008
     - 0.396
   * - control registers
     -
     - 0.515
     - 0.017
     - 0.008
     - 0.016
     - 0.556
   * - record merge
     -
     - 0.547
     - 0.007
     - 0.013
     - 0.003
     - 0.569
   * - clock tree
     - 3.568
     -
     -
     -
     - 0.002
     - 3.570
   * - SRAM clock chains
     - 0.681
     -
     -
     -
     - 0.000
     - 0.681
   * - spares
     -
     - 0.228
     - 0.014
     -
     - 0.001
     - 0.243
   * - all
     - 4.250
     - 8.150
     - 1.768
     - 4.879
     - 0.099
     - 19.145

Two thirds of it is clock: the tree and the registers' clock pins take
12.4 mW, while the registers' data, the logic and leakage take 6.7 mW. The
12 clock gates of the RTL freeze give the following (open is the share of the
workload's ``clk_core`` cycles in which the gate passes the clock):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open
     - tree, mW
     - registers, mW
   * - each lane's engine
     - 681
     - 0.74 to 0.78
     - 0.25 to 0.27
     - 0.92 to 1.00
   * - each lane's work sets
     - 556
     - 0.89 to 0.94
     - 0.25 to 0.31
     - 0.71 to 0.76
   * - each lane's readout
     - 730
     - 0.15 to 0.16
     - 0.06 to 0.07
     - 0.16 to 0.17
   * - correlator
     - 650
     - 0.15
     - 0.06
     - 0.21
   * - control registers
     - 1,473
     - 0.00
     - 0.00
     - 0.01
   * - root loader
     - 140
     - 0.03
     - 0.00
     - 0.01
   * - none (``clk_core``)
     - 3,198
     - 1
     - 2.38
     - 4.11
   * - none (``pclk``)
     - 96
     - 1
     - 0.01
     - 0.01

The gated registers cost little, except where a gate is open most of the
time. The 3,198 registers on the free ``clk_core`` tree take 4.11 mW, and the
free tree 2.38 mW, of which 0.68 mW are the SRAM clock chains, although most
of these registers have a load enable in the RTL and load in a few percent of
cycles at most. With the 96 on ``pclk`` they are grouped by that enable
below (4.12 mW in all).

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - mW
     - load enable in the RTL
   * - root store ``capture_q``, a macro each
     - 256
     - 0.325
     - the macro's read sampled (``read_sampled_q``)
   * - record merge bus and pad registers
     - 390
     - 0.466
     - a record valid on the lane's bus or pad stage
   * - record merge ``port_data_q``
     - 64
     - 0.077
     - the last bus stage's valid
   * - correlator fill, start and field buses
     - 125
     - 0.158
     - a word, launch or first beat of the correlator
   * - correlator per-lane fill, start and field registers
     - 354
     - 0.438
     - the lane's bus valid
   * - ingest beat and occasion registers
     - 111
     - 0.140
     - an accepted beat or first beat
   * - each lane's request, twiddle write, read data and profile capture
     - 519
     - 0.668
     - a memory request from the control registers, a read in flight or a
       profile read sampled
   * - each engine's occasion fields (set, length, tag, sequence, threshold)
     - 126
     - 0.152
     - the engine's start
   * - control registers' access, read value and request fields
     - 187
     - 0.233
     - an APB access taken, or a state of the access sequence
   * - APB bridge core request and answer
     - 84
     - 0.104
     - a request seen, or an answer done
   * - each readout's pass fields (set, scale, tag, sequence, threshold)
     - 117
     - 0.142
     - the start of a readout pass
   * - spare flip-flops
     - 188
     - 0.244
     - none (off the chains, on the nearest free leaf)
   * - counters, sequencers, table read ports, single control flops and
       the APB half
     - 773
     - 0.972
     - none, or one that is true most cycles (``twiddle_capture``,
       ``lane_wait_q``, ``tick``, ``step``)

Release 1.4 changes
-------------------

Each change below is taken for the gain that the budget shows, and keeps the
cycle behaviour: the bench passes unchanged with the same lane, interval and
latency cycles (6,321, 2,107, 6,330 and a spread of 0), and the netlist is
proved equal to the RTL.

Clock gates. 33 new ``clock_gate`` wrappers, each fed from the ``clk_core``
root, with ``scan_en`` on the test enable and the module's synchronous reset
ORed into the enable, as for the gates of the RTL freeze. No gate sits behind
another: the tree builder balances every register to the deepest path, so a
gate behind a gate deepens the whole tree by a gate's delay. A first layout
with the work sets' gates behind the work set gate and a butterfly pair gate
behind the engine gate had 57 ps more insertion delay at SS than release
1.2, and the core reset's path to ``rec_valid``, which loses every
picosecond of insertion (see Clock tree), missed by 7.1 ps. The work sets'
gates therefore split from the engine's registers at the root, as the work
set gate did before, and the butterfly pair registers stay behind the engine
gate, because their paths into the engine's pipeline run close to the
period. The work set gate keeps its 16 enable and read-flag registers. A gated register
keeps its own load condition in its code, so the gate's enable has only to
cover the loads of its registers. Each enable is the OR of those loads and
comes from flops through at most three levels of logic, since the ICG
samples it while the clock is low. Groups under about 16 flops, and groups
whose enable is true most cycles, stay on the free tree.

.. list-table::
   :header-rows: 1

   * - gates
     - registers
     - flops
     - expected open
     - expected gain, mW
   * - root store, one a macro (4)
     - ``capture_q``
     - 256
     - 0.05
     - 0.29
   * - record merge, one a lane and one at the port (4)
     - bus, pad and port registers
     - 448
     - 0.01 to 0.04
     - 0.53
   * - correlator buses (1) and one a lane (3)
     - fill, start and field registers
     - 470
     - 0.03 to 0.08
     - 0.54
   * - ingest beat (1)
     - beat and occasion registers, enabled by ``tready``
     - 110
     - 0.2
     - 0.10
   * - each lane's requests (3)
     - request, twiddle write data, read data, profile capture
     - 519
     - under 0.01
     - 0.62
   * - each work set's ports and captures (12)
     - ``set_addr``, ``set_wdata``; ``set_capture``
     - 1,632
     - 0.5 and 0.28, against 0.94
     - 1.05
   * - each engine's occasion fields (3)
     - set, length, tag, sequence, threshold
     - 126
     - 0.0002
     - 0.15
   * - control registers' access (1), APB bridge core side (1)
     - access, read value, request fields; core request and answer
     - 282
     - 0.03 to 0.05
     - 0.32

The readouts' pass fields (117 flops, loaded at the start of a pass) move
behind the readout gates that already cover that load (0.12 mW). The
register clock pins should lose about 3.7 mW. The free tree costs about
0.53 uW a register beyond the SRAM chains, so taking 2,328 registers off it
should save about 1.1 mW more, less the new gates' own clock pins and
enables. Against the 1.95 mW that the target asks, that leaves room for
open shares above the estimates.
``twiddle_wdata`` copied the request data every cycle and now loads with the
request. Its value differs only before the first request, which no write can
precede.

SRAM clocks. Two SRAMs abutted back to back share one clock chain whose last
buffer drives both clock pins, which halves the chains (0.68 mW today). The
leads are judged at FF as well as at SS where the flow sets and pads them, so
that no SRAM's write pins need hold buffers at FF (149 today, on lane 2's
writes, whose leads are mid-band at SS and 13 to 25 ps at FF).

Spare flip-flops. Their scan enables stay in hold repair. A spare flop is off
the chains and its output unloaded, but the sign-off times hold at its scan
enable in ``shift`` like any other, and a later change that links it into a
chain needs that hold met. It costs one buffer today.

Register polarity. The kit's scan flop has only an inverted output, so synthesis
keeps an inverter behind most registers (10,980 ``INVx1``). Synthesis without
its same-polarity rule, which lets a register hold its complement, kept
10,866 of them and gave 58 more cells in all, so the rule stays and the
inverters with it.

Targets. The release is judged on its own layout with the sign-off's
parasitics: at most 17.2 mW that is not SRAM at TT on the sustained workload
(``power_mw`` at most 142.0 with the SRAM lines at 124.80), leakage not
above 2.935 mW, and at most 450 hold buffers, at most 150 of them on scan
links. The leakage figure holds the SRAMs' typical-only Liberty (2.836 mW)
and the logic (0.099 mW), so the logic's leakage may not grow: the new gates
and their enables must leak no more than the hold buffers and chain buffers
that come out. Release 1.3 has 635 hold buffers: 149 on lane 2's SRAM
writes, 128 on scan links, 1 on a spare flop's scan enable and 357 on
register paths, about 180 of them behind the stream and APB inputs and 110
between gated and free branches. The new branches add such boundaries (for
example a lane's record register, behind the readout gate, into the record
merge's bus registers behind their own), so the SRAM leads at FF must give
back more than the new branches take.

Gate enables. Each gated register keeps its own load condition, and the
check ``make check-clock-gates`` binds assertions beside the bench into
every module with a release 1.4 gate: at each edge of the ungated clock, a
register behind a gate may load only while that gate's enable or test
enable is high. It runs all twelve bench runs, and a test shows it failing
on a gate whose enable lost a term.

Result. On release 1.4's layout the block took 14.59 mW that is not
SRAM (``power_mw`` 139.45), against release 1.3's 19.14 mW: the register
clock pins took 4.41 mW instead of 8.15 and the tree 3.35 mW instead of
4.25. Leakage was 2.9364 mW, 1.4 uW over release 1.3's. On release 1.5's
layout the block takes 14.89 mW that is not SRAM (``power_mw`` 139.74) and
leaks 2.9241 mW, under release 1.3's; the run record of release 1.4 gives
the budget by unit and gate.

Leakage. Release 1.4's placement repaired on ideal clocks and estimated
wires and took 2,513 SLVT swaps, most of them on paths that had slack to
spare once the tree was built, and its change stage gave SLVT cells back to
LVT only where their outputs kept 250 ps; lower settings slowed paths of the
500 worst past their stage margins. From release 1.5 placement repairs in
LVT only, and repair from the tree on takes SLVT where a path needs it
(867 SLVT cells on the release layout against 3,028). The leakage recovery
runs on the global routes, before hold repair: an SLVT cell goes back to its
LVT twin, timed as the swap is made, only if no path through it falls under
a floor, the slack of the thousandth register by slack (twice the 500 paths
that the stage margins judge), which stands as the setup uncertainty while
the recovery runs; the paths under the floor are left as they are. A
recovery against each register's own budget instead gave more back (2.9298
mW on a layout of the job) but slowed paths into a register that were not
its worst into the judged set, which the margins judge path by path. The
core reset's port paths keep their cells, as the uncertainty does not reach
their maximum delays.

Release 1.3 change
==================

Release 1.3 was a metal-only change on release 1.2. ``DROPPED`` holds at
0xFFFF instead of wrapping to 0, and ``CONFIG`` 7:4 reads a revision of 1. It
was wired from two spare groups, a ``NAND2`` and an ``AO22`` from each, on M1
to M4 and V1 to V3, and its run record gives the gates, the 12 nets and their
timing. From release 1.4 the RTL of record holds the change: the count takes
its increment only while it is below 0xFFFF, and the read value of
``CONFIG`` carries the revision in bits 7:4. Release 1.4 places its spares
afresh, so every group is complete again.

RTL freeze
==========

The RTL is frozen at commit f6e2554. Its synthesized netlist has 51,522
cells (51,474 without buffers and ties), 11,270 registers and 22 SRAMs, with
7,277 um2 of logic and 14,396 um2 of SRAM. With the scan flops and taps the
floorplan holds 21,977 um2. At 52% this asks for a core of 42,263 um2; the
nearest core of whole row groups in the 2.5:1 outline is 330.48 x 129.60 um
(42,830 um2, 51.3%), in a die of 334.80 x 133.92 um (44,836 um2). The
outline is frozen with it. After the tree, repair and hold buffers the routed
block stands at 55.5%.

A later change to the RTL needs a reason from a report, a review or a
failing test.

Release 1.4 freezes the RTL again at commit 8477113. It takes release 1.3's
change (``DROPPED`` holds at 0xFFFF, ``CONFIG`` reads revision 1) and the 33
clock gates of the power budget (see Power), each with the budget's reason
and the bound assertions that check its enable. The synthesized netlist has
51,656 cells, 11,270 registers and 45 clock gates. The outline, pins, pin
order, pin layers and scan ports stay those of release 1.3.

Release 2.0 freezes the RTL again at commit 150b79b, for both speed grades.
Its one change since release 1.4 is the APB half's view of the core reset
(*Clocks, resets and test*), which the locked bench called for at 909 ps.
Synthesized against the 909 ps constraints, the netlist has 52,483 cells
(52,461 by the sign-off's count), 11,270 registers and 45 clock gates. The floorplan measures it at
7,680 um2 of cells and 14,396 um2 of SRAM, 22,076 um2 in release 1.5's
core of 42,830 um2, or 51.5% against the 52% of the specification (release
1.5: 22,024 um2, 51.4%). The outline, pins, pin order, pin layers and scan
ports stay those of release 1.3.

Release 2.1 freezes the RTL again at commit a212c17, for both speed grades.
Its one change since release 2.0 is a clock gate ahead of each SRAM clock
pin (*Memories*), for power. Synthesized against the 909 ps constraints,
the netlist has 52,468 cells, 11,270 registers and 67 clock gates. The
floorplan measures it at 7,686 um2 of cells and 14,396 um2 of SRAM,
22,082 um2 in the same core of 42,830 um2, or 51.6% against the 52% of the
specification. The outline, pins, pin order, pin layers and scan ports stay
those of release 1.3.

Release 2.2 changes no RTL: it is built from the RTL of a212c17, and its
synthesis output is byte for byte release 2.1's. Only the detailed-route
stage changed (*Wire model*, *Spaced nets*).

Release 2.3 freezes the RTL again at commit b761e4b, for both speed grades,
with three changes at the registers: every ``ROOT`` access is refused while
a swap is pending; ``STATUS`` bit 2 and the table rule take the ingest's busy
flag and the lanes' busy bits of the same ``STATUS`` value, so an occasion is
in flight from the edge at which ``next_seq`` counts it; and ``SRS_LEN`` runs
from 2 to 1,024, so that no first beat can be beat ``L - 1`` and no first
beat waits for a lane. The run record of release 2.3 gives their causes.
Synthesized against the 909 ps constraints, the netlist has 52,459 cells by
the sign-off's count, 11,268 registers (two fewer) and 67 clock gates. The
floorplan measures it at 9,156 um2 of cells with scan and taps at placement
and 14,396 um2 of SRAM, 55.0% of the same core of 42,830 um2. The outline, pins, pin order, pin layers and scan ports stay those
of release 1.3.
