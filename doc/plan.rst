==========================
Bornholm-ACK specification
==========================

Design
======

Bornholm-ACK tracks QUIC acknowledgments for a SmartNIC. The NIC carries four
instances for 2,048 offloaded connections, and one instance serves 512
connections. The top level ``ack_tracker`` contains the spine logic and eight
instances of one hardened partition, ``ack_bank``. Connection ``c`` (9 bits)
lives in bank ``c[2:0]`` at row ``c[8:3]``, and each bank holds 64 connections.

The spine parses ACK frames from two receive pipelines, takes sent, received,
open and report notices from the transmit side, and passes each item to its
bank as an update record through a 3x8 crossbar. A bank applies the update to
its sent bitmap and window, finds the newly acknowledged packets, takes an RTT
sample, declares losses by packet threshold and returns an event record. Events
leave on two 128-bit outputs with a fixed latency.

All logic runs on the core clock ``clk`` (943 ps, 1.06 GHz) except the
AXI4-Lite slave, which runs on ``clk_axi``, a divide-by-two of ``clk`` with
aligned rising edges. Resets are synchronous, because no ASAP7 scan flop has
an asynchronous reset.

The ports, the notice format and the register map are given in the
Bornholm-ACK interface specification.

Packet numbers and spaces
=========================

Packet numbers are held in 32 bits and compared modulo 2^32. A packet number
``a`` is greater than ``b`` when ``(a - b) mod 2^32`` lies in [1, 2^31 - 1],
so a connection keeps working across the wrap. Two packet numbers in one
comparison must lie within 2^31 of each other. A position in a 256-bit row is
``pn mod 256``, and the offset of a packet is ``(pn - base) mod 2^32``, which
lies in [0, 255] inside the window.

Each connection has two packet-number spaces, Handshake (0) and Application
Data (1). The window memory holds one entry per space. The three 64x256 rows of
a connection belong to one space at a time, the owner, which an OPEN notice
sets. A 64-bit owner register in each bank records it (bit ``r`` for row
``r``, reset 0).

Spine units
===========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``frame_decoder`` (2)
     - ACK frame parse (types 0x02 and 0x03, ECN counts parsed for length
       only), range expansion into absolute packet numbers, ACK delay
       conversion to ticks, arrival time stamp. A malformed frame is dropped
       and counted.
   * - ``notice_ingress``
     - 96-bit notice port. Each notice is stamped with the time base when it
       is accepted.
   * - ``update_crossbar``
     - Arbitration of three sources over eight banks, event slot allocation,
       loss threshold inserted at grant (X5).
   * - ``bank_feed`` (8)
     - T6 register beside each bank's pin edge.
   * - ``event_merge``
     - T13 register per pair and the E14 chain up the spine to the output
       registers.
   * - ``axi_regs``
     - AXI4-Lite slave (handshakes and response registers) in ``clk_axi``.
   * - ``config``
     - Loss threshold, ACK-delay exponent, tick length and tick shift, in
       ``clk``.
   * - ``stats``
     - 32-bit event counters in ``clk``, read over AXI4-Lite.
   * - ``time_base``
     - 16-bit time stamp, advanced once every ``TICK_CYCLES`` core cycles.
   * - wrappers
     - ``reset_sync`` (one per domain), ``reset_sync_divided`` (the AXI4-Lite
       readys' own), ``reset_sample`` (the AXI4-Lite response valids' own),
       ``clock_divider``, ``clock_mux`` (test
       bypass of the divider), ``clock_gate`` (ICG with test enable),
       ``sram_64x256``, ``sram_128x64``.

Decoder stalls are applied by clock gates on whole stages. The ready path then
drives a few gate enables rather than every flop.

Bank units
==========

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Stages
     - Function
   * - ``bank_window``
     - B8, B9
     - Window read, range clipping and offsets, new largest acknowledged,
       loss-zone end, unsent check, window slide for SENT and OPEN, window
       write.
   * - ``loss_frontier``
     - B8, B9
     - Loss frontier of every row, read for the update's row, and the
       chunk-start candidates.
   * - ``bitmap_update``
     - B10
     - Range, chunk and pending-zone masks, merge, newly acknowledged and lost
       rows, bitmap write.
   * - ``frontier_encoder``
     - B11
     - Written bitmap row registered, its lowest outstanding position found
       by a circular priority encoder from the base.
   * - ``ack_summary``
     - B11
     - Largest newly acknowledged by priority encoder, popcounts, lost mask
       taken from the lost row at the chunk start, RTT sample.
   * - ``send_times``
     - B9, B10
     - Sixteen 16-bit send times per connection, entry ``pn mod 16`` written by
       every SENT update.
   * - ``received_ranges``
     - B9, B10
     - Eight received ranges per connection, merged on RECEIVED and read by
       REPORT.
   * - ``bank_init``
     - after reset
     - Writes every row of the four memories with its initial value, then
       raises ``st_ready``.
   * - ``event_format``
     - B12
     - Event record into the bank output register.

Pipeline and latency
====================

Latency is counted in clock edges from the edge that accepts a frame's first
beat (edge 0) to the edge that raises the first event's valid (edge 14). The
required bound is 14 cycles without contention, the same for every bank.

.. list-table::
   :header-rows: 1
   :widths: 8 10 18 64

   * - Edge
     - Stage
     - Unit
     - Work in the cycle that ends at this edge
   * - 0
     - input
     - ``frame_decoder``
     - Beat accepted into a skid buffer with registered ready.
   * - 1
     - D1
     - ``frame_decoder``
     - Field-start flags by a lookahead recurrence over byte positions, field
       index by prefix count.
   * - 2
     - D2
     - ``frame_decoder``
     - One-hot field extraction and varint decode. Gaps and lengths saturate
       at 65,535.
   * - 3
     - D3
     - ``frame_decoder``
     - Span of each range (gap + length + 2) and prefix sums in carry-save
       form.
   * - 4
     - D4
     - ``frame_decoder``
     - Absolute lo and hi of each range by 32-bit subtraction. The update
       record is registered and presented to the crossbar.
   * - 5
     - X5
     - ``update_crossbar``
     - Arbitration per bank, slot allocation, threshold inserted. The three
       granted records and one-hot grants are registered.
   * - 6
     - T6
     - ``bank_feed``
     - 3:1 select per bank, registered in the spine at the pair's height.
   * - 7
     - B7
     - ``ack_bank``
     - Bank input register at the pin edge.
   * - 8
     - B8
     - ``bank_window``
     - Window memory read (address sampled).
   * - 9
     - B9
     - ``bank_window``, ``loss_frontier``
     - Clipped offsets, new largest acknowledged, loss-zone end and the two
       chunk-start candidates registered. Window memory written. Bitmap,
       send-time and received-range rows read.
   * - 10
     - B10
     - ``bitmap_update``
     - Chunk start chosen and masks decoded from registered offsets during
       the access, row merged and bitmap row written. Written row, newly
       acknowledged and lost rows, pending groups and the send-time entry
       registered.
   * - 11
     - B11
     - ``ack_summary``, ``frontier_encoder``
     - Priority encoder, popcounts, lost mask and RTT sample. Frontier of the
       written row found and registered, and written to its entry at edge 12.
   * - 12
     - B12
     - ``event_format``
     - Event record into the bank output register.
   * - 13
     - T13
     - ``event_merge``
     - The pair's two banks ORed per output and registered in the spine.
   * - 14
     - E14
     - ``event_merge``
     - The four T13 registers ORed along a chain up the spine, each pair
       adding its own at its height, into the output registers.

The latency is the same for every bank by construction. Every update passes
the same registers: X5 in the crossbar, one T6 at its own pair's height, the
six bank stages, one T13 at its own pair's height and E14. The distance from
the crossbar to a pair, and from a pair to the outputs, is covered inside
these cycles by wire and never by an extra register. Contention adds whole
cycles before X5, because a source holds its record until granted. Nothing
stalls after X5, since a bank is never granted more often than it can accept
and the event outputs have no ready.

The bound holds whatever the varint encoding, because the first update leaves
from the first beat alone. Type, largest acknowledged, ACK delay and range
count lie within the first 25 bytes. The first update always carries them,
every range complete in that beat, and at least [largest, largest], which
every ACK frame acknowledges.

T6 and T13 carry nothing but selection and merging. If the placed decoder
needs a fifth stage, one of them is removed once placement shows that its wire
fits in one cycle, and this table is updated.

The testbench latency run (``test=latency``) measures 14 cycles for every
bank and both decoders, with frames of every varint encoding, including frames
whose first range ends in a second beat after an idle cycle.

Throughput
----------

Each decoder issues one update a cycle while consecutive updates go to
different banks. A bank accepts an update at most every second cycle, and the
updates of one frame, which all go to one bank, issue every second cycle. A
beat that holds more than ``RANGES`` complete ranges takes several cycles, and
the skid buffer holds it meanwhile.

Memories
========

Each bank contains four single-port macros (fakeram7, no bit mask).

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 44

   * - Memory
     - Macro
     - Address
     - Row
   * - sent bitmap
     - ``fakeram7_64x256``
     - ``conn[8:3]``
     - Bit ``i`` is set while the packet with ``pn mod 256 = i`` is
       outstanding.
   * - send times
     - ``fakeram7_64x256``
     - ``conn[8:3]``
     - Bits ``[16j+15:16j]`` hold the send time of the packet with
       ``pn mod 16 = j``.
   * - received ranges
     - ``fakeram7_64x256``
     - ``conn[8:3]``
     - Entry ``i`` in bits ``[32i+27:32i]`` is ``{valid, hi[15:0],
       len[10:0]}`` and covers ``[hi - len, hi]`` modulo 2^16. Bits
       ``[32i+31:32i+28]`` are zero.
   * - window
     - ``fakeram7_128x64``
     - ``{conn[8:3], space}``
     - Bits ``[31:0]`` window base, bits ``[63:32]`` largest acknowledged.

The window memory is read at edge 8 and written at edge 9. The three 64x256
rows are read at edge 9 and written at edge 10, with the write data formed
combinationally from the read data. Because a bank accepts an update at most
every second cycle, the next update reads a row after the previous write to it,
so the memories need no forwarding.

The bitmap read-modify-write is the bank's critical path. It starts at the
macro clock, takes the 218 ps access of the kit's typical-only model, and must
reach the write port 50 ps before the next edge. With 10% derate on the
access and 28 ps uncertainty, about 625 ps are left for the merge and the
wire. The write data is ``R & keep | set``. ``keep`` clears the acknowledged
positions, the loss chunk and the positions that a sliding SENT passes, and it
is zero on OPEN and during initialisation. ``set`` holds a SENT notice's own
bit. Both are decoded from B9 registers while the macro is being read, so each
written bit depends only on its own read bit and on registers, through one
AND-OR in the RTL, and nothing searches the row before the write. The update's
own position is registered in B9 already decoded into groups of 16 and members
within a group, so that each bit of the acknowledged mask and of ``set`` is two
gates from registers. These figures rest on the typical-only macro model and
are estimates.

After a core reset, ``bank_init`` writes bitmap, send-time and received rows to
zero and every window entry to base 0xFFFF_FF00 and largest acknowledged
0xFFFF_FFFF, as if each connection were opened in space 0 with first packet
number 0. It then raises ``st_ready``. The window memory has 128 rows and takes
one write a cycle, and initialisation lasts at least 128 cycles.

Update record
=============

Every source sends the same record to the crossbar. The width is
``88 + 65 x RANGES`` bits (218 for ``RANGES`` = 2). Offsets are the
``ack_pkg`` constants, least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - Field
     - Offset
     - Width
     - Meaning
   * - kind
     - 0 (``UP_KIND``)
     - 3
     - 0 ACK, 1 OPEN, 2 SENT, 3 RECEIVED, 4 REPORT, 5 ABORT.
   * - first
     - 3 (``UP_FIRST``)
     - 1
     - First update of an ACK frame. Set on every notice.
   * - last
     - 4 (``UP_LAST``)
     - 1
     - Last update of a frame. Set on every notice and on ABORT.
   * - slot
     - 5 (``UP_SLOT``)
     - 1
     - Event output used by this update's events, set by the crossbar.
   * - conn
     - 6 (``UP_CONN``)
     - 9
     - Connection.
   * - space
     - 15 (``UP_SPACE``)
     - 1
     - Packet-number space.
   * - threshold
     - 16 (``UP_THRESHOLD``)
     - 8
     - Loss threshold, filled by the crossbar at grant.
   * - pn
     - 24 (``UP_PN``)
     - 32
     - ACK: largest acknowledged. Notices: the notice's packet number.
   * - delay
     - 56 (``UP_DELAY``)
     - 16
     - ACK: ACK delay in ticks.
   * - time
     - 72 (``UP_TIME``)
     - 16
     - ACK: arrival time of the first beat. Notices: acceptance time.
   * - range ``i``
     - ``88 + 65i`` (``UP_RANGES``)
     - 65
     - lo at ``[+31:+0]``, hi at ``[+63:+32]``, valid at ``[+64]``, for
       ``i`` = 0 to ``RANGES - 1``.

Every update of a frame carries the frame's largest acknowledged, delay and
arrival time, because the unsent check and the loss zone use them in each
update.

Bank operation
==============

A bank processes updates in the order the crossbar grants them. Below, ``W``
is the window entry of the update's row and space, ``R`` the bitmap row as
read, ``LA`` the update's ``pn`` and ``owner`` the row's owner bit.

ACK
---

1. If ``LA > W.base + 255`` the frame acknowledges a packet that was never
   sent. Nothing changes and the event kind is UNSENT.
2. Otherwise, if the space is not the owner, only ``W.la = max(W.la, LA)`` is
   written. Nothing is cleared, no sample is taken and the event kind is
   OTHER_SPACE.
3. Otherwise the update is applied and the event kind is ACK.

An applied ACK writes ``la_new = max(W.la, LA)`` to the window. Each valid
range is clipped to [base, base + 255] and is empty if it lies wholly outside.
The union of the clipped ranges is the acknowledged set ``A``. The newly
acknowledged row is ``N = R & A`` and the bitmap becomes ``R & ~A``.

Losses are declared by packet threshold as in QUIC Loss Detection and
Congestion Control, section 6.1.1, and only by the last update of a frame, so
a packet acknowledged by a later range of the same frame is never declared
lost. Offsets are taken from ``W.base`` and ``T`` is the update's threshold.
The rule is exact, and the reference model and the RTL must agree on it bit
for bit:

1. If ``la_new - T`` is below the base, the loss zone is empty and nothing is
   declared. Otherwise the zone is [0, Z] with
   ``Z = min(offset of la_new - T, 255)``.
2. The frontier ``F`` is the offset of the lowest outstanding packet in
   ``R``. If ``R`` is empty, nothing is declared.
3. The chunk starts at ``S``, the lowest offset at or above ``F`` that ``A``
   does not contain. If there is none, or ``S > Z``, nothing is declared.
4. Every outstanding packet in [S, min(S + 21, Z)] that ``A`` does not
   contain is declared lost and cleared from the row.
5. The pending flag is set when an outstanding packet that ``A`` does not
   contain lies in (min(S + 21, Z), Z].

The lost mask bit ``i`` stands for offset ``S + i``, and the lost first field
is ``S`` when at least one packet is declared, else 0. When nothing is
declared under rules 1 to 3, pending is 0. ``S`` is usually the lowest lost
packet. A hole acknowledged by an earlier frame between ``F`` and the first
loss narrows the chunk, and the losses beyond it are flagged pending. Pending
packets are declared by the connection's next last update. If no further ACK
frame arrives for the connection, they leave the window on a later slide and
are counted as window overflows.

An RTT sample is taken when the update newly acknowledges ``LA`` itself. If
``LA - base >= 240`` the packet is among the 16 latest sent, its send time is
still in entry ``LA mod 16``, and the sample is
``(time - sendtime) mod 2^16`` ticks. Otherwise the entry may already hold a
later packet's time. The sample is then dropped and flagged. The rule holds
because every SENT update keeps ``base + 255`` equal to the largest packet
sent.

OPEN
----

OPEN sets the owner bit of the row to the notice's space and writes the opened
space's window entry as base ``pn - 256`` and largest acknowledged ``pn - 1``,
where ``pn`` is the first packet number to be sent. The bitmap, send-time and
received-range rows are written to zero in their normal read and write slots.
The other space's window entry is left unchanged. OPEN gives no event.

SENT
----

If the space is not the owner, ``st_mismatch`` is pulsed and nothing else
changes. If ``pn`` is above ``W.base + 255``, the window slides so that
``pn`` becomes its top (new base ``pn - 255``). The positions from the old base
to the new base minus one are cleared (all 256 when the shift is 256 or more),
and ``st_overflow`` is pulsed if any of them was set. The bit of ``pn`` is then
set and its send time written to entry ``pn mod 16``. If ``pn`` is below the
window base, ``st_overflow`` is pulsed and nothing else changes. Inside the
window the bit is set and the send time written. SENT gives no event.

RECEIVED
--------

If the space is not the owner, ``st_mismatch`` is pulsed. Otherwise
``p = pn[15:0]`` is merged into the eight entries, modulo 2^16, by the first
rule that applies:

1. If a valid entry covers ``p`` (``(hi - p) mod 2^16 <= len``), nothing
   changes.
2. If the lowest-numbered valid entry with ``p = hi + 1`` has ``len`` below
   2,047, its ``hi`` becomes ``p`` and its ``len`` grows by one.
3. If the lowest-numbered valid entry with ``p = hi - len - 1`` has ``len``
   below 2,047, its ``len`` grows by one.
4. Otherwise the entries shift up by one (entry 7 is dropped) and entry 0
   becomes ``{1, p, 0}``.

Entries are never merged with each other. RECEIVED gives no event.

REPORT
------

If the space is not the owner, ``st_mismatch`` is pulsed and no event is
given. Otherwise the bank gives two events in consecutive cycles on the
update's slot: REPORT0 with entries 0 to 3 and REPORT1 with entries 4 to 7.

ABORT
-----

A frame found malformed after its first update was issued ends with an ABORT
update flagged last. The bank changes nothing and gives one ABORT event. The
frame's earlier updates stay applied, and no losses are declared for it. The
update releases the crossbar's hold on the bank. A frame found malformed on its
first beat issues no update at all.

Loss frontier
-------------

``F`` is held per row in ``loss_frontier`` as a position with a none flag, 64
entries of 9 bits in flops, because a position needs no correction when the
base moves and the window memory's entries are full. Reset sets every entry to
none, which matches the empty rows that ``bank_init`` writes. The unit sits
beside ``bank_window`` rather than in it, because synthesis maps
``bank_window`` on its own and the forwarded path below must be mapped whole.

Every bitmap write by an applied ACK, a SENT or an OPEN is registered in
``frontier_encoder`` at edge 10, with the base after the write (an OPEN sets a new
base and a sliding SENT moves it). The base is registered decoded, as a member
threshold, a group one-hot and a threshold of the groups above it, so the
search starts from flops with few loads. In the next cycle a circular priority
encoder finds the lowest set position at or above that base, wrapping below it.
The search has two outcomes. The base group wins when it holds a set position at
or above the base, and its first such member is the result. Otherwise the first
non-empty group above the base, or failing that the first non-empty group from
the bottom (the base group taken whole), gives the result with its first member.
Both outcomes are formed side by side and handed over with the base group's test,
which only chooses between them.

The encoder's result is registered at edge 11 and the entry is written from
that register at edge 12, so the search drives only the chunk-start logic. An
update reads the entry of its row in B8, registered at edge 8, so the 64:1
select stays out of B9. An update of the same row that reads before the entry is
written takes ``F`` from a forward, by its distance ``d`` in cycles from the
writing update:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``d``
     - Source of ``F``
   * - 2
     - The encoder, straight into the chunk-start logic in B9.
   * - 3
     - The registered result, in B9.
   * - 4
     - The registered result, through the B8 read at edge 8.
   * - 5 and more
     - The entry.

Two writes of one row are always at least two cycles apart, so the encoder and
the registered result never both hold the same row.

The chunk start is found in B9 from positions alone. A position is
acknowledged when it lies in one of the update's clipped ranges and in
[base, LA], where LA is the frame's largest acknowledged. Both are intervals
within [LA - 255, LA], where positions do not alias, so each test is a compare
of the position with registered bounds or with the base from the window read.
Each candidate of ``F`` (the encoder's two outcomes and the registered value)
is tested on its own as a one-hot group and member, without an index encoder or
a carry chain, and the tests are chosen after them. From the top of each range,
the packet above is looked up in every range until none holds it, which gives
the end of the run of ranges that starts there, before ``F`` arrives. ``S`` is
the end of the run that covers ``F``, picked by an and-or of those ends, or ``F``
when no range covers it, so it is exact for any set of ranges, touching or
overlapping.

Both candidates are registered at edge 9 as positions, each with a flag for
lying within 22 positions below the base, and the run end with a flag for
having no end (offset 256). The merge stage takes the run end when ``F`` is
covered and LA lies in the window. That last test ends a 32-bit compare in B9,
and it reaches B10 as the enable of the acknowledged mask. A run with no end
disables the chunk. The chunk is enabled at all only for the last update of an
applied ACK, in the owner space with LA at most base + 255, whose zone
[base, LA - T] is not empty. That enable is registered at edge 9 from the
compares that decide whether the ACK applies, so an UNSENT frame, an ACK of the
other space and a zone ending below the base declare nothing.

In B10 the chunk is decoded from its start's threshold (positions at or above
``S``) alone: position ``p`` is in the chunk when it is at or above ``S`` and
``p - 22`` is not, with the threshold read circularly, so no adder or end
compare follows the choice of ``S``. A chunk starting within 22 positions below
the base is cut to those positions, taken the same way from the base's own
threshold. The pending zone beyond the chunk has its start and wrap formed for
both candidates before the choice. The lost row (``R & chunk & ~A``) and 16
group ORs of the pending zone are registered at edge 10 and never reach the
write port. ``ack_summary`` takes the lost mask from the registered lost row at
the registered chunk start.

Event record
============

A bank gives one 128-bit event per ACK or ABORT update and two per REPORT.
Packet numbers are 8-bit offsets from the window base carried in the record.
Offsets are the ``ack_pkg`` constants.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Bits
     - Field
     - Meaning
   * - 127:125
     - kind (``EV_KIND``)
     - 0 ACK, 1 OTHER_SPACE, 2 UNSENT, 3 ABORT, 4 REPORT0, 5 REPORT1.
   * - 124
     - last (``EV_LAST``)
     - The update's last flag. 0 on REPORT0, 1 on REPORT1 and ABORT.
   * - 123:115
     - conn (``EV_CONN``)
     - Connection.
   * - 114
     - space (``EV_SPACE``)
     - Packet-number space.
   * - 113:82
     - base (``EV_BASE``)
     - Window base of the row and space. Zero on ABORT.
   * - 81
     - sample valid (``EV_SAMPLE_VALID``)
     - An RTT sample was taken.
   * - 80
     - sample dropped (``EV_SAMPLE_DROPPED``)
     - The largest acknowledged was newly acknowledged but older than the 16
       latest packets sent.
   * - 79:64
     - RTT (``EV_RTT``)
     - Sample in ticks.
   * - 63:48
     - delay (``EV_DELAY``)
     - ACK delay in ticks, from the update.
   * - 47:39
     - newly count (``EV_NEWLY_COUNT``)
     - Packets newly acknowledged by the update (0 to 256).
   * - 38:31
     - newly largest (``EV_NEWLY_LARGEST``)
     - Offset of the largest newly acknowledged packet, 0 if none.
   * - 30
     - pending (``EV_LOSS_PENDING``)
     - Loss candidates remain beyond the lost mask.
   * - 29:22
     - lost first (``EV_LOST_FIRST``)
     - Chunk start ``S`` of the loss rule, 0 if no packet is declared.
   * - 21:0
     - lost mask (``EV_LOST_MASK``)
     - Bit ``i`` set when packet ``base + S + i`` is declared lost.

On OTHER_SPACE and UNSENT events, bits 81:0 are zero. On ABORT events, bits
113:0 are zero.

ACK report
----------

REPORT0 and REPORT1 carry the kind, last, conn and space fields above. Bits
113:112 are zero and bits 111:0 hold four received-range entries, entry ``j``
at ``[28j+27:28j]`` as ``{valid, hi[15:0], len[10:0]}``. REPORT0 holds entries
0 to 3 and REPORT1 entries 4 to 7. Entry 0 is the range most recently started.

Crossbar
========

The crossbar has three sources (0 and 1 for the decoders, 2 for the notice
ingress) and eight banks. Each source presents a registered record and holds
it until granted. Grants are combinational in the same cycle, and X5 registers
the granted records with one-hot grants per bank. The rules are:

1. A bank is granted at most once in any two cycles. It is not granted at
   ``t`` if it was granted at ``t - 1``.
2. A source granted a bank with an update whose last flag is clear holds that
   bank until its update with the last flag set is granted. While held, only
   that source may be granted the bank.
3. Among the eligible sources requesting a bank, the grant goes round robin,
   starting with the source after the one granted last at that bank.
4. Decoder ``k``'s updates use event output ``k``.
5. An ACK report needs two consecutive event cycles on one output. Output
   ``k`` is free at ``t`` if decoder ``k`` presents no valid update at ``t``
   and no report granted at ``t - 1`` reserved it. A report is eligible when
   its bank is neither held nor granted at ``t - 1`` and an output is free,
   and it takes the lowest free output.
6. A report that has waited 16 cycles is forced. It wins its bank as soon as
   the bank is neither held nor granted in the previous cycle. It takes output
   1 if that is free and output 0 otherwise, and then decoder 0 is denied at
   ``t``.
7. A report granted at ``t`` on output ``k`` denies decoder ``k`` at
   ``t + 1``.

The threshold register is copied into the record at grant. Because slots are
allocated at grant and the latency after X5 is fixed, no two banks drive one
output in the same cycle, and ``event_merge`` needs only OR gates. The notice
port holds ``ntc_ready`` low while a report waits.

Ranges per cycle
================

``RANGES`` is the number of ACK ranges applied per update. It moves the size of
both levels more than any other parameter. It is planned at 4 and may be set
from 2 to 6. It is never overridden at an instance.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - ``RANGES`` = 2
     - ``RANGES`` = 4
     - ``RANGES`` = 6
   * - Gap and length fields per update after the header
     - 4
     - 8
     - 12
   * - Update record width (``88 + 65 x RANGES``)
     - 218
     - 348
     - 478
   * - Range mask decoders per bank
     - 2
     - 4
     - 6

Decoder throughput in ranges per cycle scales with ``RANGES``. Each step of
one range adds 130 wires to the two decoder records crossing the spine. At
6 the spine below the top pair carries about 1,220 wires, about 76% of the
tracks in a 44 um spine, and the spine width must be derived again.

The value is chosen to bring the bank nearest 26,000 cells and the spine
nearest 17,000, and ``RANGES`` is 2. The first synthesis of the full design at
2, 4 and 6 (run 3 of the run records) gave the counts below (cells include synthesis buffers, macros
excluded). Each step of two ranges adds about 3,600 cells to a bank and 13,000 to
15,000 to the spine, and 2 is nearest on both counts. The spine exceeds its estimate
at every setting because of the decoders' field extraction and byte-position
tables.

.. list-table::
   :header-rows: 1

   * - ``RANGES``
     - Bank cells
     - Spine cells
     - Whole design
   * - 2
     - 29,721
     - 41,506
     - 279,274
   * - 4
     - 33,537
     - 54,534
     - 322,830
   * - 6
     - 37,008
     - 69,282
     - 365,346

Time base and ACK delay
=======================

The time base is a 16-bit counter that advances once every ``TICK_CYCLES``
core cycles. The default of 16,960 cycles makes a tick 16 us at 1.06 GHz. Send
times, arrival times, RTT samples and ACK delays are all in ticks. The
largest measurable RTT is 65,535 ticks (about 1.05 s at the default tick). A
longer RTT is reported modulo 2^16 ticks.

The decoder converts the frame's ACK delay, whose unit is
``2^ack_delay_exponent`` us, to ticks as
``sat16((ack_delay << ACK_DELAY_EXPONENT) >> TICK_SHIFT)``. ``TICK_SHIFT`` is
the base-2 logarithm of the tick in microseconds (default 4). Software must
keep ``TICK_CYCLES`` equal to ``1,060 x 2^TICK_SHIFT``, because the hardware
does not tie the two together. The exponent and tick shift are taken once per
frame, when its first update is formed.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 943 ps. ``clk_axi`` 1,886 ps, generated on the clock mux output
       after the divider flop.
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` 10 ns. ``clk_axi`` is bypassed to ``clk`` and not defined.
     - ``scan_en`` = 1, ``test_mode`` = 1

The AXI4-Lite port is timed on ``clk_axi``. Because that clock is made inside
the block, ``axi_phase`` is given at the boundary so that the bus master can
launch and capture on the cycles that end at a rising edge of ``clk_axi``.
Clock setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes.

Resets
======

The core reset ``rst_n`` and the AXI reset ``s_axi_aresetn`` each pass through
their own two-flop ``reset_sync``. Each bank registers its reset once more
inside. Each decoder port and the notice port have a two-flop synchroniser of
their own, and the AXI4-Lite readys have one whose first stage runs on ``clk``
between ``clk_axi`` edges and whose second runs on ``clk_axi``. Their outputs
force the ready outputs low through one gate from the first edge of their
clock after the pin is sampled low, and
the gated ready is the one that the port's handshake uses, so that no beat or
notice is taken at the edge that resets the logic behind its port, and no
AXI4-Lite request after it. The AXI4-Lite readys are forced low by the AXI
synchroniser's output in the same way. The response valids are forced low from
a0, the ``clk_axi`` edge that first samples ``s_axi_aresetn`` low, because a
master that sees a reset of one edge is out of reset at a1, where the AXI
synchroniser's output first acts. The pin may be asserted at any time before
a0, so the valids are gated by ``reset_sample``, a single ``clk_axi`` flop that
samples the pin at every ``clk_axi`` edge and drives nothing but the gates of
the two valid outputs. A sample taken while the pin falls has a whole
``clk_axi`` period to settle before the master samples the valids, and a
two-flop chain could not act before a1. The event path (T13 and
E14) and the counters stay in reset for one cycle after the spine's reset,
because a bank registers its reset once more and an event that it registers at
the edge at which the spine's reset acts reaches T13 a cycle later. Inside the
bank, every flag that reaches an output without a reset of its own (the window
overflow that the summary stage registers) takes its condition only while the
bank's registered reset is low.

A reset of ``clk`` alone resets the spine and the banks, reinitialises every
memory row and returns the configuration and counters to their defaults. The
clock divider is cleared only in the first cycle of a core reset and runs on
through it, so ``clk_axi`` never stops and its phase after a reset is known.
The clear holds the phase register low for a cycle and lets the divided clock
follow it, so a ``clk_axi`` edge that ``axi_phase`` has announced still comes.
The first cycle is found by comparing the synchronised reset with its value a
cycle earlier, so a simulation that starts every register unknown must hold
``rst_n`` high for a few cycles before the first reset. The four-state check
(``make four-state``) does so: ``rst_n`` high for 4 cycles and low for 8,
``s_axi_aresetn`` low from the start, both released together. After that no
control output is unknown in the 400 cycles it judges.
The AXI4-Lite slave keeps running but holds its address and data ready outputs
low until the banks are ready again. A request that it accepted before that
is still answered, and a configuration write takes effect only while the
ports are open, so one that reaches the registers in reset or initialisation
has no effect. The ports stay shut for one cycle after the reset ends as well,
because each bank drops ``st_ready`` a cycle after the spine's reset.

A reset of ``clk_axi`` alone resets the AXI4-Lite slave only. A transfer in
flight is lost without a response, and the configuration and counters keep
their values.

No port accepts a transfer while the logic behind it is in reset or
initialising. The decoder, notice and AXI4-Lite ready outputs stay low until
every bank raises ``st_ready`` after a core reset, and the AXI4-Lite ready
outputs are also low while the AXI reset is asserted.

Scan
====

Every flop is a scan flop. Each bank has two chains of about 1,800 flops.
Top chain ``i`` (0 to 15) runs through a spine segment and then through chain
``i mod 2`` of bank ``i / 2``. The RTL ties the bank scan outputs low, and the
flow stitches the chains after synthesis. No chain ends on the first stage of
a synchroniser. Clock gates are opened in shift by their test enable, which is
tied to ``scan_en``, and ``test_mode`` bypasses the divider so that the whole
design shifts on ``clk``. The spine segment length and the exact bank chain
length follow from the first synthesis at ``RANGES`` = 2: each bank has
2,333 flops in two chains of 1,166 and 1,167, and each top chain starts with
a spine segment of about 490 flops.

Floorplan
=========

The sizes below are first estimates and are derived again from the first
synthesis.

Utilisation is standard cells, taps and macros over the core area, as the
sign-off command counts it. A bank holds:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - three 64x256 macros, 33.25 x 46.8 um each (kit LEF)
     - 4,668
   * - one 128x64 macro, 16.72 x 21.6 um (kit LEF)
     - 361
   * - standard cells after scan and repair (first estimate)
     - 3,000
   * - taps
     - 70
   * - total
     - 8,099

At 53% the outline is about 15,280 um2. At an aspect of 1.6:1 this gives a
bank of about 156.4 x 97.7 um.

The flow derived the outline again from each synthesis until RTL freeze. It
takes the synthesised cell area, adds 12% for scan flops, port and repair
buffers, the clock tree and hold buffers, adds the macros and taps, and
divides by 53%. With the memory read cones mapped on their own (34,389 cells)
this gives the outline that is now fixed.

RTL freeze is at commit ed6cf29, and the outline below is fixed from it.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - bank outline
     - 171.072 x 106.920 um, 18,291 um2, aspect 1.600
   * - bank utilisation with taps
     - 52.0% when routed with the frozen RTL (run 22), 55.76% placed and
       57.16% routed after the loss frontier (run 46, commit cddf4a2),
       55.78% placed in release 1.1 (run 63, commit 9a8a1e7)
   * - spine width
     - 44.064 um
   * - channels between bank rows
     - 6.024 um
   * - die
     - 386.208 x 450.090 um, 173,831 um2

The die holds two columns of 171.072 um around the 44.064 um spine, and four
rows of 106.920 um with three 6.024 um channels and 2.16 um of margin at the
south and north edges.

The left column holds four banks placed unflipped (R0) and the right column
four placed mirrored about the vertical axis (MY). Each bank's pin edge
therefore faces the spine, and its pin order along y is the same on both
sides. Rows are separated by plain 6 um channels, within the 12 um that the
specification allows. The channels hold no logic, because the top crosses the
banks on M6 and M7.

The spine width follows from the wires that cross it. Just below the top pair
about 700 northbound update wires (the decoder records, the notice fields and
the grants) and 258 event wires (two outputs of 129) run north, about 960 in
all. A 44 um spine has 916 M5 tracks at 48 nm pitch and 687 M7 tracks at 64 nm
pitch, 1,603 in all, and these wires use about 60% of them. The die is then
about 357 x 409 um (two columns of 156.4 um and the spine, four rows of
97.7 um and three channels).

In the spine, the decoders fill the south end with the crossbar above them.
Each pair's ``bank_feed`` and T13 registers sit at the pair's height, and the
E14 output registers at the north end. The decoder and notice pins lie on the
south edge, spread about 100 um either side of the clock pin, and reach the
spine on M6 and M7 over the bottom pair. The event pins lie on the north edge.
The AXI4-Lite and scan pins sit at mid-height on the west edge and cross the
left column on M6.

Inside a bank the macro pins all lie on one vertical edge, on M4. Macros are
placed unrotated with that edge facing the logic that uses them. The bitmap
and send-time macros stand in one column at the far edge, mirrored so that
their pins face the centre (2 x 46.8 um = 93.6 um of the 97.7 um height). The
merge and summary logic sits between them and the window and received-range
macros. The received-range macro faces that logic. The window macro above it
is mirrored, so its pins face the port channel, where its read-modify-write
cone meets the update's registers. If the outline comes out under 97 um tall, the three 64x256 macros go
in three columns instead. The bank's about 490 pins lie on M4 along the
spine-facing edge.

Clock tree
==========

Insertion delay must be at most 595 ps at every flop and macro clock pin, and
714 ps at flops behind the divider, counted flat from the ``clk`` port. It is
shared as at most 280 ps from the ``clk`` port to every bank clock pin and at
most 270 ps inside a bank, at SS with derates and extracted wires, which
leaves 45 ps of margin. The clock enters at the south centre. Hold between the
spine and the banks must close with data delay, not clock delay, so the tree
brings bank flops and spine flops to the same mean arrival.

The bank's own tree is built first, with SLVT BUFx12 buffers, and its memory
clock pins join the register tree at a leaf. None is clocked early, since the
bitmap's read-modify-write starts and ends at one clock pin.

The top feeds the eight bank pins by a trunk of its own up the spine: a
buffer at the clock pin, a repeater halfway up, a buffer at the middle, one for
the lower and one for the upper two pairs, and a tap at each pair that drives
the two banks facing each other. Its buffers are SLVT BUFx16f. Clock nets that
drive no register are routed on M6 and M7, and the trunk's nets carry a
0.16 um wide rule with 0.072 um spacing, the first wide width of those layers'
width table. The trunk reaches the bank pins at 240.6 to 251.3 ps at SS once
routed and extracted (run 23), against 324 to 373 ps at minimum width on M4
and M5 (run 21).

The tree builder's own tree, of SLVT BUFx12, serves the spine behind a chain
of buffers that moves its mean arrival to that of the banks' flops. Each
clock gate's clock pin is then moved to the tree net whose arrival brings the
gate's registers to the mean of the free registers, so the balancing delay
stands above the gate. The tree builder still spreads the leaves inside a
gated group, so a leaf of flops that misses setup after the tree's repair gets
a tree buffer ahead of its leaf buffer, beside it, wherever the paths that its
flops launch and hold into them leave room for that stage. The clock divider is fed from the tree net whose
arrival brings the AXI registers to the same mean, through one buffer beside
that net's driver and one beside the divider. The clock mux's test bypass has
a buffer of its own, fed from the net that clocks the AXI registers in shift
mode when they are clocked in functional mode. No data path leaves the
divider's output, which is the AXI clock, because hold repair would put its
buffers on that clock. Hold is repaired in data paths.

Layers and power
================

Banks route on M1 to M5, with pins on M4 on the spine-facing edge. The top
routes on M1 to M7 and crosses the banks on M6 and M7, with north-south trunks
on M7. M8 and M9 carry power only.

The bank grid has M1 and M2 rails and M5 straps, which are the bank's supply
pins and cross the macros' M4 supply pins. The top grid is an M8 and M9 mesh
with via stacks down to the spine and bank M5 straps. A stack lands on every
bank M5 strap, including those in the inner 16 um of each column next to the
spine. M7 in that strip still takes route overflow between the stacks. The
number of M7 tracks left there is counted when the top grid is built.

The 3% static IR drop (18.9 mV at 0.63 V) is shared between the levels,
because their drops add. The bank takes 0.5% (3.15 mV) and the top 2.5%
(15.75 mV). Macro power is taken as 4 mW per 64x256 macro and 2 mW per 128x64
macro, 14 mW per bank and 112 mW in all. These are estimates. The logic power
is set after the first workload run of the testbench. The top is fed at bump
sites on M9 whose pitch is chosen to meet 2.5%, and the pitch is stated in the
integration notes.

Port budgets
============

Each budget is the external delay of the port, and the remainder of the period
is the block's own.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Ports
     - Clock
     - Input and output delay
     - Left inside
   * - ``rx0_*``, ``rx1_*``
     - ``clk``
     - 377 ps
     - 566 ps
   * - ``ntc_*``
     - ``clk``
     - 472 ps
     - 471 ps
   * - ``evt0_*``, ``evt1_*``
     - ``clk``
     - 424 ps (output)
     - 519 ps
   * - ``s_axi_*``
     - ``clk_axi`` (1,886 ps)
     - 943 ps
     - 943 ps
   * - ``axi_phase`` and other ports
     - ``clk``
     - 472 ps (half a core period)
     - 471 ps
   * - ``scan_*``
     - ``clk`` in ``shift`` (10 ns)
     - 2.5 ns
     - 7.5 ns

The decoder ports are the tightest because their neighbours in the receive
pipelines are adjacent. Every bank input is registered at B7 and every bank
output is driven from B12 registers, so each bank port sits on a path of one
core period between a spine register (T6 or T13) and a bank register. The
period is shared at the mean clock arrival: 472 ps outside the bank and 443 ps
inside it after the 28 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Quantity (ps)
     - T6 to B7
     - B12 to T13
   * - budget outside the bank
     - 472
     - 472
   * - left to the bank
     - 443
     - 443
   * - bank need, measured on the placed bank of run 4
     - 81 (pin to B7 43, setup 37)
     - 222 (B12 to pin)
   * - spine need, estimated
     - 150 (T6 clock to output 60, 60 um wire with two repeaters 90)
     - 155 (wire 90, OR of the pair 30, setup 35)

In shift mode every bank port has 2.5 ns, as the top's scan ports do.

Measured results
================

Release 1.1 builds both levels with ``make signoff`` of commit 9a8a1e7 from
an empty build folder. Its bank is run 63 and its top run 64 in the run
records. Timing is at SS with extracted parasitics, and paths through the
memories rest on their typical-only views.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - Bank (run 63)
     - Top (run 64)
   * - setup WNS
     - 0
     - -4.1 ps
     - -23.2 ps (flat -37.7 ps)
   * - hold WNS, SS and FF
     - 0
     - +4.7 ps (FF)
     - -8.6 ps (SS), -21.7 ps (FF, shift mode), flat -3.6 ps (FF)
   * - insertion delay, flat
     - 595 ps
     - 195.5 to 303.5 ps inside the bank
     - 127.8 to 519.9 ps
   * - port-register skew
     - 47 ps
     - 21.5 ps
     - 42.2 ps (SS), 32.4 ps (TT), 37.1 ps (FF)
   * - static IR drop
     - 0.5% and 3%
     - 0.379%
     - 1.960% flat (VDD), with the memories as single nodes (estimate)
   * - latency
     - 14 cycles
     - 14 cycles for every bank and decoder
     -
