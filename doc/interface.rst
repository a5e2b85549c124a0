==============================================
PRACH and SRS correlation analyzer: interface
==============================================

This document gives what is seen at the ports and registers of
``prach_analyzer``, fully enough to verify the block from. Internal structure
and the reasons behind the rules are in the specification (*PRACH and SRS
correlation analyzer: specification*). Release 2.1 gates the
SRAMs' clocks inside the block, which changes nothing in this document.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 1.1 GHz (909 ps) or 1.0 GHz by speed grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - clk_core
     - west
     - subcarrier, I in 15:0, Q in 31:16
   * - ``s_axis_tuser``
     - in
     - 8
     - clk_core
     - west
     - tag, read on the first beat only
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_core
     - west
     - last beat of the occasion
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_core
     - west
     -
   * - ``s_axis_tready``
     - out
     - 1
     - clk_core
     - west
     -
   * - ``rec_data``
     - out
     - 64
     - clk_core
     - east
     - record
   * - ``rec_valid``
     - out
     - 1
     - clk_core
     - east
     - one cycle a record, no backpressure
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - north
     - APB4
   * - ``apb_paddr``
     - in
     - 16
     - pclk
     - north
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     -
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - north
     -
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - north
     - not used
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - north
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 0 in function, 1 in scan
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - shift enable
   * - ``scan_in``
     - in
     - 8
     - both
     - north
     - chains 0 to 6 on clk_core, 7 on pclk
   * - ``scan_out``
     - out
     - 8
     - both
     - north
     - low in the RTL, driven by the chains after stitching

Outside delays are 400 ps on the stream (both ways), 450 ps on the records and
4.5 ns on APB (both ways). Every port is registered inside the block, and no
path runs from port to port.

Stream
======

An occasion is a run of beats from a first beat to the beat with
``s_axis_tlast``. A beat is accepted at a ``clk_core`` edge where
``s_axis_tvalid`` and ``s_axis_tready`` are both high.

The tag is taken from ``s_axis_tuser`` on the first beat and ignored on the
others:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - format: 0 PRACH (L = 839), 1 PRACH (L = 139), 2 SRS (L from the
       active bank's ``SRS_LEN``), 3 reserved
   * - 5:2
     - symbol
   * - 7:6
     - receive port

Beat ``k`` carries subcarrier ``k``. An occasion is good when its format is 0
to 2 and its ``s_axis_tlast`` falls exactly on beat ``L - 1``. Any other
occasion (reserved format, ``tlast`` early, or no ``tlast`` on beat ``L - 1``)
is accepted to its ``tlast`` and dropped: it sends no record, and ``DROPPED``
counts it. From revision 1 (``CONFIG`` 7:4) the count holds at 0xFFFF, so
that a read of 0xFFFF tells software that 65,535 or more occasions were
dropped since the core reset. Releases 1.3 and later are revision 1, and
the release notes give how they differ (*Behaviour by release*). On
revision 0 (releases 1.0 to 1.2)
the count wraps to 0, and 65,536 drops between two reads look like none. Only a
core reset clears it. A late occasion is dropped as soon as beat ``L - 1`` arrives
without ``tlast``, and its further beats are accepted and ignored. An occasion of
the reserved format is dropped at its first beat, and its further beats are
accepted and ignored.

Each occasion, good or dropped, takes the next sequence number at its first
beat (``STATUS.next_seq``, 6 bits, wrapping). At its first beat it also takes
the effect of a pending swap, its length ``L``, and the threshold of its
format from the bank that is then active. Later register writes do not change
them.

``s_axis_tready`` is low:

* while ``core_rst_n`` is low, and until the core has left reset;
* on a first beat, while ``CTRL.stream_en`` is 0 (the work set that it will
  fill is always free by then, because the lane's previous beat ``L - 1``
  waited for the lane to be idle);
* on beat ``L - 1`` of formats 0 to 2, until its lane is idle and the cycle is
  in the lane's slot (up to 6,321 cycles after the lane's previous beat
  ``L - 1``).

A source that keeps ``s_axis_tvalid`` high sees three occasions taken every
6,321 cycles or fewer (2,107 on average, in bunches of one a lane), and about
one beat a cycle within an occasion.

Records
=======

Every good occasion sends one record per window of the table, in table order,
on ``rec_data`` with ``rec_valid`` high for one cycle. There is no
backpressure.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - receive port
   * - 61:58
     - symbol
   * - 57:56
     - format
   * - 55:50
     - window index
   * - 49:40
     - peak delay
   * - 39:24
     - peak power, record float
   * - 23:8
     - window power, record float
   * - 7:2
     - occasion sequence number, modulo 64
   * - 1
     - peak power at or above the format's threshold
   * - 0
     - last record of the occasion (window ``WIN_COUNT - 1``)

Peak power and window power are the record floats of the true powers, the
peak ``P`` and the window's sum of ``P``, each shifted left by ``2E``. The
powers, floats and the tracking rule are defined in the specification
(sections *Number formats*, *Readout, power and profile* and *Peak tracker*).

Latency and order: the last record of every good occasion arrives exactly
6,330 ``clk_core`` cycles after the edge at which its beat ``L - 1`` was
accepted, whatever its length and window table. Every record arrives 10 to 12
cycles after the readout read of its window's last delay, which is read
``r`` at ``t + 5,296 + r`` (``r`` counted from the pass start ``start0``). All
records of one lane arrive in cycles of one residue modulo ``NUM_LANES``, and
the lanes' residues differ. Records of different occasions may interleave.

APB
===

APB4, 32 bits, on ``pclk``. Every access is carried into ``clk_core`` and
answered from there, so ``apb_pready`` stays low for several ``pclk`` cycles.
Addresses are byte addresses, and bits 1:0 are ignored. A write needs
``apb_pstrb`` = 0xF; any other strobe ends with PSLVERR and changes nothing.
``apb_pprot`` is ignored. Outside resets, ``apb_pready`` rises within eight
``pclk`` cycles of the setup edge. An access ends with PSLVERR, changes nothing and
reads 0 when:

* the address is not in the map, or a write goes to a read-only register;
* the rule of the register refuses it (below);
* ``core_rst_n`` is low, or goes low before the core has answered the access, or rose
  less than four ``pclk`` cycles before the access began (the APB half sees
  the core leave reset through a two-flop synchronizer, so an access in that
  window may still end with PSLVERR; a later one is served).

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5052_4143
     - identifier
   * - 0x0004
     - ``CONFIG``
     - RO
     - 0x13
     - 3:0 number of lanes (``NUM_LANES``, 3); 7:4 revision, 1 on releases
       1.3 and later (0 on releases 1.0 to 1.2)
   * - 0x0008
     - ``CTRL``
     - RW
     - 0
     - 0 ``stream_en``; 10:8 ``profile_hold``, a bit a lane
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - 0 active bank; 1 swap pending; 2 in flight; 13:8 ``first_seq``, the
       sequence number of the first occasion on the active bank; 21:16
       ``next_seq``; 26:24 lane busy, a bit a lane: 1 while the lane's
       transform or readout runs, from its beat ``L - 1`` to the end of that
       occasion's flight (free within 16 cycles after each)
   * - 0x0010
     - ``SWAP``
     - WO
     -
     - 0 wanted bank
   * - 0x0014
     - ``DROPPED``
     - RO
     - 0
     - 15:0 dropped occasions; revision 1 holds the count at 0xFFFF (revision
       0 wraps to 0)
   * - 0x0018
     - ``WIN_COUNT``
     - RW
     - 1
     - 6:0 windows in use, 1 to 64
   * - 0x0020 + 4l
     - ``PROFILE_INFO[l]``
     - RO
     - 0
     - 5:0 sequence number of the stored profile; 8 valid; 9 writing
   * - 0x0040 + 16b
     - ``SRS_LEN[b]``
     - RW, bank rule
     - 1,024
     - 10:0 SRS length of bank ``b``, 2 to 1,024
   * - 0x0044 + 16b
     - ``THR_839[b]``
     - RW, bank rule
     - 0xFFFF
     - 15:0 threshold for format 0, record float
   * - 0x0048 + 16b
     - ``THR_139[b]``
     - RW, bank rule
     - 0xFFFF
     - 15:0 threshold for format 1
   * - 0x004C + 16b
     - ``THR_SRS[b]``
     - RW, bank rule
     - 0xFFFF
     - 15:0 threshold for format 2
   * - 0x0100 + 4i
     - ``WIN[i]``, i = 0 .. 63
     - RW, table rule
     - start 0, length 1,024
     - 9:0 start delay; 26:16 length, 4 to 1,024
   * - 0x0400 + 4r
     - ``TWIDDLE[r]``, r = 0 .. 255
     - RW, table rule
     - none
     - 15:0 ``C[r]``, 31:16 ``S[r]``; a write goes to every lane, a read
       comes from lane 0
   * - 0x1000 + 4k
     - ``ROOT0[k]``, k = 0 .. 1023
     - RW, root rule
     - none
     - coefficient ``k`` of bank 0, I in 15:0, Q in 31:16
   * - 0x2000 + 4k
     - ``ROOT1[k]``
     - RW, root rule
     - none
     - coefficient ``k`` of bank 1
   * - 0x4000 + 0x800 l + 4j
     - ``PROFILE[l][j]``, j = 0 .. 511
     - RO
     - none
     - 15:0 delay ``2j``, 31:16 delay ``2j + 1`` of lane ``l``, record floats

Reserved bits read as 0 and are ignored on writes. Reading a write-only
register returns 0 without error. Value checks: ``WIN_COUNT`` outside 1 to 64,
a window length outside 4 to 1,024 and ``SRS_LEN`` outside 2 to 1,024 end with
PSLVERR.

Rules
-----

Bank rule and root rule. Bank 0 is active after core reset. A write to any
``ROOT``, ``SRS_LEN`` or ``THR`` location of the active bank fails, and so does
every such write, to either bank, while a swap is pending. A read of the
active bank's ``ROOT`` fails, and so does a read of either bank's ``ROOT``
while a swap is pending. ``SRS_LEN`` and ``THR`` can always be read. Writes
and root reads of the inactive bank are accepted at any other time, including
while occasions are in flight.

Swap. A write of ``SWAP`` names the bank that software wants active. If that
bank is already active, or a swap to it is already pending, the write changes
nothing (and ends OK), so a repeated write is harmless. Otherwise the swap
becomes pending. The next first beat makes the wanted bank active, before that
occasion takes its length and threshold, and ``STATUS.first_seq`` becomes that
occasion's sequence number.

Table rule. ``WIN``, ``WIN_COUNT`` and ``TWIDDLE`` writes, and ``TWIDDLE``
reads, fail while any occasion is in flight (``STATUS`` bit 2). An occasion is in flight from its
first beat until 16 cycles after its readout's last read, or until its drop.
To change the tables under traffic, software clears ``CTRL.stream_en``, waits
for bit 2 to fall, writes, and sets ``stream_en`` again.

Profile. A lane writes its profile store during every readout, unless its
``CTRL.profile_hold`` bit was set when that readout began. ``PROFILE_INFO``
shows whether a profile pass is running (writing) and the sequence number of
the last completed pass. ``PROFILE_INFO.writing`` rises, and the pass samples
``profile_hold``, within 16 cycles before the readout's first read
(``t + 5,296``). Writing falls, and the sequence number and valid bit take the
new pass, between the readout's last read (``t + 6,319``) and the end of its
flight (``t + 6,335``). Reads are accepted at any time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a ``PROFILE`` read during a profile pass of that lane
     - order free per row: each 64-bit row is read whole, either the old or
       the new pass's value
   * - a table write in the cycle in which a first beat is accepted
     - order free: the write either fails, or succeeds and that occasion uses
       the new table
   * - a ``CTRL.stream_en`` clear in the cycle of a first beat
     - order free: the beat is either refused or taken
   * - a ``SWAP`` write in the cycle of a first beat
     - the beat takes only a swap that was pending before that cycle
   * - a ``ROOT`` access, or an ``SRS_LEN`` or ``THR`` write, that meets the
       first beat that takes a swap
     - one to the bank that the beat makes active fails; one to the other
       bank either fails, or is done (a read returns the word asked for)
   * - a ``STATUS`` read in the cycle of a first beat
     - bit 2 and ``next_seq`` either both count the occasion or neither does
   * - a write to the inactive bank while occasions of the active bank are in
       flight and no swap is pending
     - accepted; those occasions keep the length and threshold taken at their
       first beats
   * - ``core_rst_n`` low during an APB access
     - the access ends with PSLVERR within four ``pclk`` cycles of the fall
       (five if the fall comes within the bridge's sampling window of a
       ``pclk`` edge, bounded by one core cycle and about 0.1 ns on the
       release layout), or, where the core had already answered it, may end
       normally with that answer; a root or twiddle write in it may or may
       not have been done
   * - ``presetn`` low during an access
     - ``apb_pready`` and ``apb_pslverr`` go low at once; the core completes
       any access already handed to it before the bridge can take another,
       and a repeat of that access has the same result
   * - an access in the first ``pclk`` cycle after ``presetn`` rises
     - held (``apb_pready`` low) until the bridge has left reset, then taken
       as an access that begins at that moment

Resets
======

Each reset must stay low for at least 80 ns.

``core_rst_n`` low: ``s_axis_tready`` and ``rec_valid`` go low at once
(asynchronously, within the pin-to-pin bounds of the integration notes) and
stay low until the core has left reset. Every occasion
in flight is lost without a record, all core registers return to their reset
values (``CTRL.stream_en`` is 0, bank 0 is active, no swap is pending), and
APB accesses end with PSLVERR. SRAM contents (roots, twiddles, profiles) are
kept but are not defined to be whole if a write was under way. The APB half
keeps running.

``presetn`` low: ``apb_pready`` and ``apb_pslverr`` go low at once, and the APB
half resets. The core keeps running, streams and records are not disturbed.

After a core reset, software writes the window table, ``WIN_COUNT`` and any
bank registers that it needs, then sets ``CTRL.stream_en``. Twiddles and roots
need to be written only if they were never written or a write was cut by the
reset.
