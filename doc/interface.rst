====================================
Bornholm-ACK interface specification
====================================

The tracker takes ACK frames on two receive ports and notices on one notice
port, and gives events on two event outputs. Its configuration and counters
are read and written over an AXI4-Lite slave. Every port is synchronous to the
core clock ``clk`` except the AXI4-Lite port, which is timed on ``clk_axi``, a
divide-by-two of ``clk`` made inside the block with rising edges aligned to
``clk``. A transfer on a valid and ready pair takes place at a rising edge of
its clock at which both are high.

Connection ``c`` (9 bits) is tracked in bank ``c[2:0]``. What an update does to
the tracking state, and so what its event reports, is given in the Bornholm-ACK
specification, section Bank operation.

Ports
=====

Input and output delays are the budgets given to the logic outside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 11 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 943 ps. Enters at the south centre.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 472 ps
     - Core reset, active low. It may be asserted asynchronously, because
       both edges are synchronised inside.
   * - ``rx0_valid``
     - in
     - 1
     - ``clk``
     - 377 ps
     - A beat is offered on decoder port 0.
   * - ``rx0_ready``
     - out
     - 1
     - ``clk``
     - 377 ps
     - Decoder 0 takes the beat. Driven from a register and the port's
       reset synchroniser through one gate.
   * - ``rx0_data``
     - in
     - 256
     - ``clk``
     - 377 ps
     - Beat bytes. Byte ``i`` of the beat is on ``[8i+7:8i]``.
   * - ``rx0_first``
     - in
     - 1
     - ``clk``
     - 377 ps
     - First beat of a frame.
   * - ``rx0_last``
     - in
     - 1
     - ``clk``
     - 377 ps
     - Last beat of a frame.
   * - ``rx0_bytes``
     - in
     - 5
     - ``clk``
     - 377 ps
     - Valid bytes on the last beat, 0 meaning 32. Ignored on other beats.
   * - ``rx0_conn``
     - in
     - 9
     - ``clk``
     - 377 ps
     - Connection, read on the first beat only.
   * - ``rx0_space``
     - in
     - 1
     - ``clk``
     - 377 ps
     - Packet-number space (0 Handshake, 1 Application Data), read on the
       first beat only.
   * - ``rx1_*``
     -
     -
     - ``clk``
     - 377 ps
     - Decoder port 1, with the same ports as decoder port 0.
   * - ``ntc_valid``
     - in
     - 1
     - ``clk``
     - 472 ps
     - A notice is offered.
   * - ``ntc_ready``
     - out
     - 1
     - ``clk``
     - 472 ps
     - The notice is taken. Driven from a register and the port's reset
       synchroniser through one gate.
   * - ``ntc_data``
     - in
     - 96
     - ``clk``
     - 472 ps
     - Notice, laid out as in Notices below.
   * - ``evt0_valid``
     - out
     - 1
     - ``clk``
     - 424 ps
     - An event is on ``evt0_data`` in this cycle. Driven from a register.
   * - ``evt0_data``
     - out
     - 128
     - ``clk``
     - 424 ps
     - Event record of decoder 0's updates and of reports on output 0.
   * - ``evt1_valid``
     - out
     - 1
     - ``clk``
     - 424 ps
     - An event is on ``evt1_data`` in this cycle.
   * - ``evt1_data``
     - out
     - 128
     - ``clk``
     - 424 ps
     - Event record of decoder 1's updates and of reports on output 1.
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``clk_axi``
     - 943 ps
     - AXI4-Lite reset, active low. It may be asserted asynchronously, and
       is released synchronously with a rising edge of ``clk_axi``.
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``clk_axi``
     - 943 ps
     - Write address valid.
   * - ``s_axi_awready``
     - out
     - 1
     - ``clk_axi``
     - 943 ps
     - Write address ready.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``clk_axi``
     - 943 ps
     - Write byte address.
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``clk_axi``
     - 943 ps
     - Write data valid.
   * - ``s_axi_wready``
     - out
     - 1
     - ``clk_axi``
     - 943 ps
     - Write data ready.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``clk_axi``
     - 943 ps
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``clk_axi``
     - 943 ps
     - Byte strobes. Only strobed bytes are written.
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``clk_axi``
     - 943 ps
     - Write response valid.
   * - ``s_axi_bready``
     - in
     - 1
     - ``clk_axi``
     - 943 ps
     - Write response ready.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``clk_axi``
     - 943 ps
     - OKAY (00) or SLVERR (10).
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``clk_axi``
     - 943 ps
     - Read address valid.
   * - ``s_axi_arready``
     - out
     - 1
     - ``clk_axi``
     - 943 ps
     - Read address ready.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``clk_axi``
     - 943 ps
     - Read byte address.
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``clk_axi``
     - 943 ps
     - Read data valid.
   * - ``s_axi_rready``
     - in
     - 1
     - ``clk_axi``
     - 943 ps
     - Read data ready.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``clk_axi``
     - 943 ps
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``clk_axi``
     - 943 ps
     - OKAY (00) or SLVERR (10).
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - 472 ps
     - High in the core cycle that ends at a rising edge of ``clk_axi``.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 2.5 ns
     - Scan enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - 2.5 ns
     - Test mode. Bypasses the divider so that ``clk_axi`` follows ``clk``.
       Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - 2.5 ns
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - 2.5 ns
     - Scan chain outputs.

The scan budgets apply in shift mode, where ``clk`` runs at 10 ns. In
functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

The AXI4-Lite signals are launched and captured only at rising edges of
``clk_axi``, with 943 ps of the 1,886 ps period given to the outside. A bus
master on ``clk`` uses ``axi_phase`` to find those edges.

Clocks and resets
=================

``rst_n`` and ``s_axi_aresetn`` each pass through a two-flop synchroniser, so
the reset inside follows the pin by two rising edges of its clock at each end.
A low level on ``rst_n`` must be present at a rising edge of ``clk`` to be
seen, and a low level on ``s_axi_aresetn`` at a rising edge of ``clk_axi``.
Below, edge 0 is the rising edge of ``clk`` that first samples ``rst_n`` low,
and the core reset acts from edge 2. For an AXI reset, edge a0 is the rising
edge of ``clk_axi`` that first samples ``s_axi_aresetn`` low, and a1, a2 are
the ``clk_axi`` edges after it. The AXI reset acts from a2. A level given
from an edge holds in the cycle that begins at that edge.

``clk_axi`` keeps running through every reset. The divider is cleared at edge
2: ``clk_axi`` still rises at edge 2 if ``axi_phase`` marked it, and otherwise
it next rises at edge 4, so the clear never removes a marked edge and
lengthens at most one ``clk_axi`` period, by one core cycle. After a single
core reset that ``rst_n`` enters from high, ``clk_axi`` therefore rises at
edges 0, 2, 4 and so on if it rose at edge 0, and at edges 1, 4, 6 and so on
if it rose at edge 1. A second reset whose edge 0 falls before that lengthened
period has ended follows the same rule from its own edge 2. After a reset held
from power-up the phase may be either.

Every ready output is forced low through one gate by a synchroniser of its
port's own from the first edge of its clock after the reset is sampled, and
the gated ready is the one that the port's own handshake uses. A beat or
notice is therefore never accepted at or after the edge at which the reset
behind its port acts, and an AXI4-Lite request never after it. Each
synchroniser samples ``rst_n`` with a first stage of its own, and the one for
the AXI4-Lite readys only at core edges that are not ``clk_axi`` edges. Where
``rst_n`` falls so close to an edge that two first stages see it an edge
apart, a port can close one edge of its clock later than the table below
gives. A beat or notice accepted there is lost, and an AXI4-Lite request
accepted there is handled as one accepted at the first ``clk_axi`` edge after
edge 0.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - ``rx0_ready``, ``rx1_ready``, ``ntc_ready``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - State
   * - Core reset alone
     - Low from edge 1 until every bank is initialised. A beat or notice
       accepted at edge 1 or before is lost.
     - Low from the first rising edge of ``clk_axi`` after edge 0 (edge 1 or
       2) until every bank is initialised.
     - Every connection returns to its initial state. Configuration and
       counters return to their reset values. Events stop, and frames and
       notices in flight are lost.
   * - AXI reset alone
     - Not affected.
     - Low from a1 until two ``clk_axi`` edges after the first that samples
       ``s_axi_aresetn`` high. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
       from a0 until a new transfer is answered, wherever before a0 the pin
       falls, for a reset of one edge as for a longer one.
     - Configuration and counters keep their values. An AXI4-Lite transfer in
       flight is lost, and no response is offered for it. A write in flight
       may or may not have taken effect.

Initialisation takes at least 128 core cycles from the edge that first
samples ``rst_n`` high. Its end is seen as the ready outputs rising, and
``STATUS.ready`` reads 1 from then on. A beat or notice whose valid is first sampled at edge 2
or later, an AXI4-Lite request first sampled at a ``clk_axi`` edge after the
first one that follows edge 0, and an AXI4-Lite request raised from the
``clk_axi`` edge that first samples ``s_axi_aresetn`` high each wait with
their valid held until their ready output rises, and are then accepted like
any other. After a core reset of two edges or more this includes a beat or
notice offered in the cycle in which ``rst_n`` rises, and an AXI4-Lite request
offered then when ``clk_axi`` rose at edge 1. When it rose at edge 0, a request
offered then is sampled at edge 2, the first ``clk_axi`` edge after edge 0,
where it is accepted and handled as the next paragraph says, because the
AXI4-Lite readys for the cycles from edge 0 are set at edge 0, before the
reset can be seen, and cannot change between ``clk_axi`` edges within their
943 ps budget. After a reset of one edge, a
beat or notice sampled at edge 1 is accepted there and lost, as the reset
table says, because the port cannot know of the reset before that edge.

During a core reset the AXI4-Lite slave keeps running, and every request that
it has accepted gets its response. A read whose data is already offered on the
R channel keeps that data until it is taken. A read accepted before edge 0
and answered after it returns either the value before the reset or the reset
value of its register. The registers are read three core cycles after a read
is accepted, or later when another request is ahead of it, so a read accepted
at edge 0 or at the next ``clk_axi`` edge, before the ready outputs close,
returns the reset value. A write is accepted at the later of its AW and W
handshakes. It takes effect only while ``STATUS.ready`` is 1, from the end of
initialisation to the next core reset, and is answered with OKAY either way.
A write accepted before edge 0 and answered after it therefore either takes
effect before edge 2, and is then undone by the reset, or has no effect, and a
write accepted at edge 0 or at the next ``clk_axi`` edge has no effect. Either
way every register holds its reset value after the reset until it is written
again.

After a core reset each connection is tracked as if it had been opened in
space 0 with first packet number 0.

ACK frame input
===============

A frame is a sequence of beats on one decoder port. The first beat has
``first`` = 1 and starts at byte 0 of the frame, with the frame type on
``data[7:0]``. ``conn`` and ``space`` are read on the first beat only. Every
beat but the last carries 32 bytes. The last beat has ``last`` = 1 and carries
``bytes`` valid bytes from byte 0, and the bytes above them are ignored. A
one-beat frame has ``first`` and ``last`` both set. Beats of one frame may be
separated by idle cycles.

The frame is an ACK frame as defined in QUIC: A UDP-Based Multiplexed and
Secure Transport, section 19.3, with fields encoded as in section 16 of that
document. The type byte must be 0x02 or 0x03. For type 0x03 the three ECN
counts are parsed for their length only. The ranges are:

* range 0 is [``LA - FR``, ``LA``], where ``LA`` is the largest acknowledged
  and ``FR`` the first ACK range
* range ``i`` (``i`` from 1) has ``hi_i = lo_(i-1) - gap_i - 2`` and
  ``lo_i = hi_i - length_i``.

The first ACK range, gaps and lengths are saturated at 65,535, and the rest
is computed modulo 2^32, with ``LA`` truncated to 32 bits. A range that far
below ``LA`` lies below the window, so saturation never changes the applied
set.

``rx0_ready`` and ``rx1_ready`` come from registers, gated by the port's reset
synchroniser. Each is low in reset and
initialisation and while the decoder's skid buffer is full. The buffer fills
when the decoder's update waits at the crossbar, and when a beat holds more than
``RANGES`` complete ranges (two), because such a beat takes several cycles.

A frame is malformed, dropped and counted in ``MALFORMED`` when:

* the type byte is neither 0x02 nor 0x03
* the frame ends inside a field or before all its fields
* bytes remain after the last field
* the range count is above 65,534
* a beat with ``first`` = 1 arrives while a frame is open (the open frame is
  malformed and the new beat starts a new frame)
* a beat with ``first`` = 0 arrives outside a frame (a run of such beats, up to
  one with ``last`` = 1 or to the next beat with ``first`` = 1, is dropped and
  counted once)

A frame found malformed on its first beat gives no update and no event. A frame
found malformed later ends with an ABORT event, flagged last, after the events
of the updates already issued.

Each frame gives one or more updates. The first update carries the first
``RANGES`` (two) ranges complete in the first beat, or as many as there are,
and at least [``LA``, ``LA``]. The later ranges follow in order, at most
``RANGES`` an update, and the final update is flagged last. How the later
ranges are split into updates, and whether the last update carries a range,
is free. Each update gives one event on output ``k`` for
decoder ``k``, and the events of a frame come out in order.

A decoder issues one update a cycle when consecutive updates go to different
banks. The updates of one frame go to one bank and issue every second cycle.

The first event of a frame is valid 14 cycles after the edge that accepts its
first beat when there is no contention, for every bank: if the first beat is
accepted at edge 0, ``evt*_valid`` is high after edge 14. Contention at the
crossbar delays it by whole cycles.

The arrival time of a frame is the time base value at the edge that accepts its
first beat. Its ACK delay is converted to ticks as
``min((ack_delay << ACK_DELAY_EXPONENT) >> TICK_SHIFT, 65535)``.

Notices
=======

A notice is a 96-bit word on ``ntc_data``, taken at an edge where
``ntc_valid`` and ``ntc_ready`` are both high. Each notice is stamped with the
time base value at that edge, which for a sent notice is the send time.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - pn
     - Open: first packet number to be sent (normally 0). Sent: the packet
       sent, within 2^31 of the connection's window base. Received: the packet
       received. Report: ignored.
   * - 40:32
     - conn
     - Connection.
   * - 41
     - space
     - Packet-number space.
   * - 44:42
     - kind
     - 0 open, 1 sent, 2 received, 3 report request. Kinds 4 to 7 are
       malformed, dropped and counted in ``MALFORMED``.
   * - 95:45
     - reserved
     - Ignored.

``ntc_ready`` comes from a register, gated by the port's reset synchroniser.
It is low in reset and initialisation, and
while a report request waits for event slots. It can also fall while an earlier
notice waits for its bank. Only a report request gives events (two of them).
Open, sent and received notices give none, and a notice for a space that does
not own the connection's rows is counted in ``SPACE_MISMATCHES``. A sent notice
that pushes outstanding packets out of the window, or names a packet below it,
is counted in ``WINDOW_OVERFLOWS``.

Events
======

An event is valid for one cycle on ``evt0`` or ``evt1``. There is no ready, so
the receiver must take every event. Events of decoder ``k``'s frames use output
``k``, and a report uses whichever output the crossbar gives it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 127:125
     - kind
     - 0 ACK, 1 OTHER_SPACE, 2 UNSENT, 3 ABORT, 4 REPORT0, 5 REPORT1.
   * - 124
     - last
     - The update's last flag. 0 on REPORT0, 1 on REPORT1 and ABORT.
   * - 123:115
     - conn
     - Connection.
   * - 114
     - space
     - Packet-number space.
   * - 113:82
     - base
     - Window base, the reference for every offset below. Zero on ABORT.
   * - 81
     - sample valid
     - An RTT sample was taken.
   * - 80
     - sample dropped
     - The largest acknowledged was newly acknowledged but was not among the
       16 latest packets sent, so no sample was taken.
   * - 79:64
     - RTT
     - Sample in ticks, arrival time minus send time modulo 2^16. Zero when
       sample valid is 0.
   * - 63:48
     - delay
     - ACK delay in ticks.
   * - 47:39
     - newly count
     - Packets newly acknowledged by this update (0 to 256).
   * - 38:31
     - newly largest
     - Offset of the largest newly acknowledged packet, 0 if none.
   * - 30
     - pending
     - Packets in the loss zone beyond the chunk are still outstanding and
       unacknowledged. They are declared by a later event of the connection.
   * - 29:22
     - lost first
     - Chunk start ``S`` when at least one packet is declared lost, 0
       otherwise.
   * - 21:0
     - lost mask
     - Bit ``i`` set when packet ``base + S + i`` is declared lost.

Offsets are taken from ``base`` modulo 2^32. On OTHER_SPACE and UNSENT events
bits 81:0 are zero. On ABORT events bits 113:0 are zero.

Losses
------

Losses are declared by packet threshold, as in QUIC Loss Detection and
Congestion Control, section 6.1.1. Only the last update of a frame looks for
them, and only when its event is of kind ACK, so a packet acknowledged by a
later range of the same frame is never declared lost. The terms below are
offsets from the window base of the update's row and space.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Term
     - Definition
   * - ``LA``
     - Largest acknowledged after the update, the later of the stored value
       and the frame's.
   * - ``T``
     - ``LOSS_THRESHOLD`` when the update is granted.
   * - ``Z``
     - End of the loss zone, ``min(LA - T - base, 255)``. The zone is empty
       when ``LA - T`` lies below the base.
   * - ``A``
     - Offsets acknowledged by the update's own ranges, clipped to the
       window.
   * - ``F``
     - Frontier, the lowest offset outstanding before the update. It has no
       value when nothing is outstanding.
   * - ``S``
     - Chunk start, the lowest offset at or above ``F`` that is not in ``A``.
       It has no value when every offset from ``F`` to 255 is in ``A``.

Nothing is declared and pending is 0 when the zone is empty, when ``F`` or
``S`` has no value, or when ``S`` is above ``Z``. Otherwise the chunk is
[``S``, ``min(S + 21, Z)``]. Every offset in the chunk that was outstanding
before the update and is not in ``A`` is declared lost and is no longer
outstanding. Pending is 1 when an outstanding offset that is not in ``A`` lies
above the chunk and at or below ``Z``.

``S`` is normally the lowest lost packet. It lies lower when packets
acknowledged by earlier frames sit between ``F`` and the first lost packet, and
the chunk then reaches fewer losses. For example, with packets 0 to 59
outstanding, an ACK of 59 and 30 to 40 declares 0 to 21 and sets pending. An
ACK of 22 to 29 that follows starts its chunk at 30, declares 41 to 51 and sets
pending again, and a further ACK of 59 declares 52 to 56.

Pending packets stay outstanding until a later last update of the connection
declares or acknowledges them. If none arrives, they leave the window on a
later slide and are counted in ``WINDOW_OVERFLOWS``.

A report request gives two events in consecutive cycles on one output,
REPORT0 then REPORT1. Both carry the kind, last, conn and space fields above.
Bits 113:112 are zero and bits 111:0 hold four received ranges, entry ``j`` at
``[28j+27:28j]`` as ``{valid, hi[15:0], len[10:0]}``. Entry ``j`` covers packet
numbers ``hi - len`` to ``hi`` in their low 16 bits. REPORT0 holds entries 0
to 3 and REPORT1 entries 4 to 7. Entry 0 is the range started most recently,
and entries are never merged with each other. A report request for a space
that does not own the connection's rows gives no event.

Time and the largest RTT
------------------------

Times are 16-bit tick counts. The default tick is 16 us (``TICK_CYCLES`` =
16,960 at 1.06 GHz, ``TICK_SHIFT`` = 4). The largest measurable RTT is 65,535
ticks, about 1.05 s at the default tick. A longer RTT is reported modulo 2^16
ticks. ``TICK_CYCLES`` must be kept equal to ``1,060 x 2^TICK_SHIFT`` by
software for RTT and delay to share one unit.

Registers
=========

Addresses are byte addresses of 32-bit registers. Bits not listed read as zero
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x41434B01
     - Block identifier.
   * - 0x004
     - ``STATUS``
     - RO
     - ready 0, ``RANGES``
     - [0] ready (every bank initialised), [11:8] ``RANGES`` (2).
   * - 0x010
     - ``LOSS_THRESHOLD``
     - RW
     - 3
     - [7:0] packet threshold for loss.
   * - 0x014
     - ``ACK_DELAY_EXPONENT``
     - RW
     - 3
     - [4:0] exponent applied to the ACK delay field.
   * - 0x018
     - ``TICK_CYCLES``
     - RW
     - 16,960
     - [19:0] core cycles per tick. 0 acts as 1.
   * - 0x01C
     - ``TICK_SHIFT``
     - RW
     - 4
     - [3:0] base-2 logarithm of the tick in microseconds.
   * - 0x020
     - ``TIME``
     - RO
     - 0
     - [15:0] time base.
   * - 0x100
     - ``FRAMES``
     - RO
     - 0
     - Frames accepted by both decoders (first beats).
   * - 0x104
     - ``UPDATES``
     - RO
     - 0
     - Updates granted to banks.
   * - 0x108
     - ``SAMPLES``
     - RO
     - 0
     - Events with sample valid.
   * - 0x10C
     - ``SAMPLES_DROPPED``
     - RO
     - 0
     - Events with sample dropped.
   * - 0x110
     - ``NEWLY_ACKED``
     - RO
     - 0
     - Sum of newly acknowledged counts.
   * - 0x114
     - ``LOST``
     - RO
     - 0
     - Sum of the bits set in lost masks.
   * - 0x118
     - ``MALFORMED``
     - RO
     - 0
     - Malformed frames and notices.
   * - 0x11C
     - ``UNSENT_ACKS``
     - RO
     - 0
     - UNSENT events with last = 1.
   * - 0x120
     - ``WINDOW_OVERFLOWS``
     - RO
     - 0
     - Sent notices that pushed outstanding packets out of the window or named
       a packet below it.
   * - 0x124
     - ``STALL_CYCLES``
     - RO
     - 0
     - Cycles in which a decoder's update waited at the crossbar, counted per
       decoder. The cycle that each later update of a frame waits for its
       bank counts.
   * - 0x128
     - ``SPACE_MISMATCHES``
     - RO
     - 0
     - OTHER_SPACE events with last = 1, plus sent, received and report
       notices for a space that does not own the connection's rows.

Counters are 32 bits wide, wrap, and are cleared by a core reset only. Every
increment is counted even when several sources add to one counter in the same
cycle. A write to a read-only or unmapped address, or a read of an unmapped
address, answers SLVERR and changes nothing, and such a read returns 0.

Contention and ordering
=======================

Updates reach the banks through a crossbar with three sources (decoder 0,
decoder 1 and the notice port) and eight banks.

Several sources on one bank
  When two decoders and the notice port present updates for one bank in one
  cycle, one is granted, chosen round robin starting with the source after the
  one last granted at that bank. The others wait with their records held, and
  their ready outputs fall once their buffers fill. A bank is granted at most
  once in any two cycles. The order among the sources at a bank before its
  first grant after a core reset is free.

Frame hold
  From the grant of a frame's first update until its update flagged last, the
  bank is held for that decoder and no other source is granted it. An ABORT
  update releases the hold.

ACK and sent notice for one connection
  Updates for one connection are processed in the order they are granted, and
  each sees the effect of the ones before it. A sent notice granted before an
  ACK update has its packet tracked when the ACK is applied. An ACK granted
  before a sent notice is applied to the window as it was, and the notice then
  slides the window and sets its bit. The grant order can differ from the
  order in which the ports accepted the two. Without contention a notice
  accepted at edge n is granted at edge n + 1, and the first update of a
  frame whose first beat is accepted at edge 0 is granted at edge 5.

Two frames for one connection
  Frames on both decoders for one connection are applied whole, one after the
  other, in the order their first updates are granted.

Report waiting for event slots
  A report request needs one event output for two consecutive cycles. It takes
  an output whose decoder has no update waiting. While it waits,
  ``ntc_ready`` is low. After 16 cycles of waiting it is forced. It is then
  granted as soon as its bank is neither held nor granted in the previous
  cycle, and it takes output 0
  unless output 1 is free, stalling decoder 0 for that cycle. The decoder
  whose output a report takes is stalled in the following cycle too.

Register written while in use
  A write takes effect at a core edge between the one that accepts it and the
  one that raises its BVALID. An update takes the loss threshold when it is
  granted, and only a frame's last update uses it. A frame takes the
  ACK-delay exponent and tick shift once, when its first update is formed, at
  an edge between the one that accepts its first beat and the grant of its
  first update, so a write in the middle of a frame never changes its delay.

Counter read while it increments
  A read returns the value held before the core edge that samples it. An
  increment on that edge shows on the next read.

Read and write of one register together
  When a read and a write of one register are accepted in the same cycle, the
  read returns either the old or the new value. The order is free.
