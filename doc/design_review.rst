=============
Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Findings R1 to R13 come from the first review. S1 to
S5 come from a second review of the plan with those fixes in place. L1 to L3
come from the review of the loss-frontier change made after RTL freeze, and D1
to D4 from a review of the implementation's departures from that change (the
entries beside the window stage, read at B8 with two forwards, and an exact
chunk start for any ranges). C1 to C9 come from the review of the closure
plan after the first release, E1 to E5 and F1 to F4 from two reviews of the
implementation's departures from it (a second forward at three cycles, the
encoder's two candidates tested apart, and the chunk decoded from its start's
threshold). G1 to G4 come from a review of the later departures (the
position decoded in B9, the enable copies, the read-data buffers, the ECO
stage, the tree's spacing, the strap pairs at the memories' rows and the
fitted wire figures). H1 to H10 come from a review of the reset change at
the ports (a synchroniser for each port's readys, the divider's clear that
keeps a marked edge, writes only while the ports are open). Each row
gives the failing case, the fix now in the specification and the run that
covers it. Testbench runs are named by their ``test`` setting and directed
cases by name.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Packet 100 is sent, then 101 to 116. Packet 116 overwrites send-time
       entry 4, and an ACK of 100 gives 116's send time as a sample.
     - serious
     - Every sent notice keeps ``base + 255`` at the largest packet sent. A
       sample is taken only when the largest acknowledged is at least
       ``base + 240``, and is otherwise dropped and counted.
     - ``test=timestamps``: ``r1_sample_dropped``, ``r1_base_plus_240`` (at
       ``base + 240`` and ``base + 239``)
   * - R2
     - A legal frame with 8-byte varints completes its first range only in the
       second beat, so its first event comes after edge 14.
     - serious
     - The first update leaves from the first beat alone, with the largest
       acknowledged, the delay, every range complete in that beat and at least
       [largest, largest].
     - ``test=latency``, with such frames and an idle cycle between their
       beats, for every bank
   * - R3
     - Below the top pair about 1,470 wires (700 update, 774 event) must run
       north against about 1,093 M5 and M7 tracks in a 30 um spine.
     - serious
     - Events are ORed along a chain through the pairs, so 258 event wires
       cross any point. The spine is 44 um wide. Top via stacks were kept out
       of the inner 16 um of each column for overflow, which S5 revised.
     - Top placement (runs 7 and 8) places the spine at 44 um. The top global
       route with no overflow is not built yet.
   * - R4
     - A core reset also reset the divider, so ``clk_axi`` stopped and the
       configuration registers on it came up unknown.
     - serious
     - Configuration and counters are in ``clk``. The divider is cleared only
       in the first cycle of a core reset and runs on.
     - ``test=core_reset`` (core reset alone in mid-traffic, AXI reads during
       and after it)
   * - R5
     - With both decoders issuing an update every cycle, a report never finds
       a free event slot and ``ntc_ready`` stays low for good.
     - serious
     - A report that has waited 16 cycles takes its slots and stalls the
       decoder that owns the output. The throughput figure is measured without
       reports.
     - ``test=contention``: ``r5_reports_under_saturated_decoders``
   * - R6
     - With base 0xFFFF_FF00, packet 2^32 arrives as 0, an unsigned compare
       never slides the window, and loss detection stops.
     - serious
     - Every packet-number comparison is modulo 2^32, with operands within
       2^31 of each other.
     - ``test=notices``: ``r6_wrap``
   * - R7
     - Frame F0 (ranges 100 down to 80) splits into two updates. A one-update
       frame for the same connection from the other decoder is granted between
       them and declares 80 lost although F0 acknowledges it.
     - moderate
     - The crossbar holds a bank for one source from a frame's first update to
       its last.
     - ``test=contention``: ``r7_frame_not_split``
   * - R8
     - The loss threshold was neither a bank port nor an update field, so it
       never reached B9.
     - moderate
     - An 8-bit threshold is written into every update at grant.
     - ``test=registers``: ``r8_threshold_over_axi``
   * - R9
     - Updates carried only the 6-bit row, so identical banks gave identical
       events that did not name the connection.
     - moderate
     - The 9-bit connection travels in the update and the event.
     - ``test=latency`` checks the connection of every event from every bank
   * - R10
     - The event fields came to about 162 bits, and a lowest, highest and
       count of lost packets could not say which ones in between were
       acknowledged.
     - moderate
     - One 128-bit event per update, offsets from one 32-bit base, and losses
       as a mask anchored at the lowest lost packet.
     - ``test=notices``: ``r10_scattered_losses``, ``r10_more_losses_than_mask``
   * - R11
     - A 16-range frame gives several updates to one bank (eight at
       ``RANGES`` = 2), which accepts one every second cycle, so a decoder
       cannot issue one a cycle.
     - moderate
     - None in the design. The throughput is specified for consecutive updates
       to different banks.
     - ``test=workload`` prints the throughput, and ``test=parse``:
       ``r11_long_frame_every_second_cycle`` checks the spacing within a
       frame.
   * - R12
     - Base 1,000, packets sent up to 1,099, and an ACK claiming 5,000. Every
       later ACK declares every packet lost, and the 8-bit loss offset wraps.
     - moderate
     - Such a frame acknowledges unsent packets. It is counted and not
       applied, and the loss offset is clamped.
     - ``test=notices``: ``r12_largest_above_window``
   * - R13
     - The utilisation sum left out about 70 um2 of taps, so the 156 x 97 um
       outline came to 53.5%.
     - minor
     - Taps are included, giving about 156.4 x 97.7 um.
     - ``scripts/check_floorplan.py`` on every placed bank, which counts taps
       in the utilisation (run 6: 51.4% with taps after placement)
   * - S1
     - A frame found malformed after its first update never sends an update
       flagged last, so the crossbar holds its bank for good.
     - serious
     - The decoder ends the frame with an ABORT update flagged last. It
       releases the bank, changes nothing and gives an ABORT event.
     - ``test=malformed``: ``second_beat_ends_inside_range``
   * - S2
     - The lowest lost packet was found in B11, after the bitmap write in
       B10, so every loss in the zone was cleared while only 22 could be
       reported. With 30 losses in one ACK, eight were never declared.
     - serious
     - B10 finds the lowest lost packet by a prefix OR in the same cycle as
       the write and clears only the 22 positions from it. The others stay
       outstanding and the pending flag is set.
     - ``test=notices``: ``r10_more_losses_than_mask``, ``loss_search_positions``.
       The prefix OR was later taken off the write path by the loss frontier
       (L1 to L3).
   * - S3
     - At the planned 1 us tick the 16-bit time stamps wrap after 65.5 ms, so
       a longer RTT gives a wrong sample.
     - moderate
     - The default tick is 16 us (``TICK_CYCLES`` 16,960), the ACK delay is
       converted with ``TICK_SHIFT``, and the largest measurable RTT (65,535
       ticks, about 1.05 s) is stated in the interface specification.
     - ``test=timestamps``: ``delay_100ms_default_tick``, ``rtt_6250_ticks``
   * - S4
     - A reopened connection, or one moving from Handshake to Application
       Data, kept the old bitmap, send times and received ranges. Its first
       ACK declared stale packets lost.
     - serious
     - OPEN rewrites the bitmap, send-time and received-range rows and the
       opened space's window entry, in the normal read and write slots.
     - ``test=notices``: ``open_reinitialises_rows``
   * - S5
     - With top via stacks kept out of the inner 16 um of each column, the
       bank M5 straps there had no feed from the top grid, and the bank's
       pin-edge logic drew its current through the rails from straps farther
       out.
     - moderate
     - Top via stacks land on every bank M5 strap, including the inner 16 um.
       M7 between the stacks still takes overflow, and its remaining tracks
       are counted when the top grid is built.
     - ``top global route`` and the sign-off static IR-drop check (neither
       built yet)
   * - L1
     - A frontier that moved by 22 positions per loss-declaring update fell
       behind a sliding window. With a threshold of 3, one 32-packet ACK per
       frame and 96 packets in flight, the base rises by 32 per frame and the
       frontier by 22. Offsets 22 to 31 of every round go unexamined, and a
       loss entering at offset 152 is cleared as a window overflow without
       being declared.
     - serious
     - The frontier is the exact position of the lowest outstanding packet. A
       priority encoder finds it from a registered copy of every written row
       in the next cycle. An update of the same row that reads the entry
       before it is written takes the encoder's output instead.
     - ``test=notices``: ``l1_sliding_window`` (every loss declared, no
       window overflow), ``slide_past_frontier``, ``notices_between_acks``,
       ``forwarded_frontier``
   * - L2
     - The frontier entries, the registered row and the encoder add about 830
       flops and a 64:1 read multiplexer to a bank, against the prefix OR that
       is removed. The bank moves from 52% towards 54% in the outline fixed at
       freeze.
     - moderate
     - The outline stays fixed. The bank's utilisation and aspect are measured
       again after the change.
     - Bank run after the change, utilisation measured by the floorplan check
   * - L3
     - With the chunk starting at the frontier as it stood before the update,
       an ACK of [51, 99] and [0, 49] over outstanding 0 to 99 examines 0 to
       21, all acknowledged by the same update. Packet 50 is only flagged
       pending and is declared one ACK later.
     - serious
     - The chunk starts at the lowest offset at or above the frontier that the
       update's own ranges do not acknowledge, found in B9 from the update's
       registered ranges.
     - ``test=notices``: ``l3_loss_below_two_range_ack``,
       ``acknowledged_holes_narrow_chunk`` (chunk narrowed, pending set, the
       rest declared by the next ACK)
   * - D1
     - The implemented chunk start, as first specified, built one flag for LA
       lying in the window. Read as written, an UNSENT frame (LA 1270 over a
       window from 1000 to 1255) takes S = F and declares 22 losses.
     - serious
     - None needed in the RTL, where the chunk is enabled only for an applied
       ACK (owner space, LA at most base + 255) with a non-empty zone, from
       the compares that decide whether the ACK applies. The specification
       now states that enable.
     - ``test=notices``: ``r12_largest_above_window``
   * - D2
     - Absent range slots or a range reaching below the base could cover F
       and push S past the zone, so an update with fewer ranges than
       ``RANGES`` declares nothing.
     - serious
     - None needed: every coverage and run test is qualified by the range's
       registered valid bit and by [base, LA], so absent and aliased ranges
       cover nothing.
     - ``test=notices``: ``chunk_edges_every_position``, the loss cases with
       ranges below the base; ``test=random_1`` and ``random_2``
   * - D3
     - An ACK of the other space that wrote the row back with that space's
       base would reload F from the wrong base.
     - moderate
     - None needed: the encoder is loaded only by an applied ACK, an applied
       SENT or an OPEN, so another space's update leaves F as it was.
     - ``test=notices``: ``space_mismatch``, ``application_space_every_row``
   * - D4
     - With LA - T below the base (LA = base + 1, T = 3) a zone end clamped to
       offset 0 would declare the packet at the base.
     - serious
     - None needed: the zone's emptiness is registered in B9 from a signed
       compare and disables the chunk and the pending flag.
     - ``test=notices``: ``zone_end_inside_chunk``, ``loss_zone_high_bases``
   * - C1
     - Encoder summaries formed in the write cycle from a copy of the merge and
       registered beside the window memory put the whole chunk-start select,
       the +21 add, the circular decode and the group search in series across
       the bank, about 25 stages in about 850 ps.
     - serious
     - The encoder's registers stay beside the merge. Only the base decodes
       (from B9 registers, off the merge path) are formed in the write cycle,
       and B10 decodes the chunk from its start's threshold with no adder after
       the choice, which gives the write cycle room rather than taking it.
     - Run 48: forward family -87.8 to +7.4 ps and write family -106.8 to
       +10.9 ps at global route rerouted without repair, against run 46 the
       same way; run 51's sign-off, where neither family leads (-36.5 ps
       from the packet's low byte into the pending groups)
   * - C2
     - Deriving the outline again at 53% needs about 5.2% more area, so both
       die-area goals fail and the top's trunk, bumps and hand-off reopen.
     - serious
     - The outline stays 171.072 x 106.920 um. The utilisation stays a listed
       miss with its figure.
     - Floorplan check on the placed bank (run 51: 55.22%),
       ``bank_utilisation`` in the pending list
   * - C3
     - The window memory's cone named two compares, but the base half of the
       write data also depends on ``pn_below`` through ``sent_applies``.
     - serious
     - The cone is every term of the write data: ``la_increases``,
       ``pn_above``, ``pn_below`` and both selects.
     - The window memory's own path at global route (run 50, mirrored memory:
       -171.4 to +17.7 ps) and in run 51's sign-off, where it does not lead;
       the sliding sent-notice cases of ``test=notices``
   * - C4
     - A copy of ``u_decoder0.skid_valid`` is a port register too, so copying
       it leaves the original on its late leaf (55.0 ps of skew at SS).
     - serious
     - Every register whose data input depends on a port is kept on its
       interface's subtree. The 256-bit select is split over eight kept copies
       of 32 bits each, all port registers.
     - The clocks check at SS, TT and FF in the top's sign-off: run 55,
       37.2, 43.7 and 46.2 ps at ``u_decoder0.skid_select[7]``
   * - C5
     - The top lost 16.1 ps from global route to the routed database in run
       39 and 48.4 ps in run 47, which only the ECO stage recovered.
     - moderate
     - Each level's margin comes from its own routing loss, and the top's loss
       is found and reduced.
     - ``runs/wire_rc.rst``: the bank's loss fell from 37.5 ps (run 51) to
       -15.9 ps (run 58) with the wire figures fitted to its extraction; the
       top still loses 20.8 ps (run 59), 43.8 ps of its worst path's in the
       AXI clock's launch path, which stays open
   * - C6
     - Two slew pins at 347.7 and 344.3 ps were listed with no cause.
     - moderate
     - Their nets, loads and lengths are found and fixed where they arise.
     - The electrical check of the top's sign-off at every corner: run 59,
       no pin over a limit
   * - C7
     - A merge copy adds a second gate to every bitmap read-data net, which led
       the bitmap path in run 15 at 38 fF.
     - moderate
     - Nothing is added to the read-data nets. The summaries that remain come
       from registers.
     - The bitmap memory's own path in run 51's sign-off, where it does not
       lead
   * - C8
     - The flat drop used 6.99 and 4.99 mW per memory, the sign-off's list,
       where the requirements state 4 and 2 mW in all.
     - moderate
     - ``make ir-flat`` takes its verdict at 4 and 2 mW and prints the list's
       figure beside it.
     - ``make ir-flat`` on runs 47 and 46: 2.250% (VDD) and 1.561% (VSS) at
       the specification's power, 3.290% and 2.910% at the list
   * - C9
     - The skew miss was quoted at SS only, where FF is the worst corner
       (58.8 ps).
     - moderate
     - Skew is quoted at every corner.
     - As C4
   * - E1
     - A per-group OR of the merged row registered at edge 10 adds two levels
       after the merge, on nets already at -13 ps to the row register.
     - serious
     - Taken out: the group ORs are formed from the registered row in the
       encoder's cycle, which has the room.
     - Run 48, write family at global route
   * - E2
     - Forming the chunk's end for both candidates before the choice still
       leaves a select and an adder between the registers and the merge.
     - serious
     - The chunk is decoded from its start's threshold alone (a position is in
       it when it is at or above ``S`` and the position 22 below is not), and
       cut below the base from the base's own threshold, so no adder follows
       the choice.
     - Run 48, write family at global route; ``test=notices`` loss cases,
       ``test=random_1`` and ``random_2``
   * - E3
     - An update of the other space that rewrote the row would reload the
       encoder from that space's base.
     - moderate
     - None needed: as D3, the encoder is loaded only by an applied ACK, an
       applied SENT or an OPEN, all in the owner space.
     - ``test=notices``: ``space_mismatch``, ``application_space_every_row``
   * - E4
     - The change adds flops and a second adder pair with nothing removed,
       where the plan asks for no net cell growth.
     - moderate
     - The adders and the end decoder left with E2, and the group summary
       flops with E1. Synthesis reads 41,312 cells and 9,470 um2 against
       41,107 cells and 9,480 um2 at the release: area falls and the count
       rises by 205 small cells. The 256-bit registered row stays, because the
       member search needs it.
     - Synthesis of run 48 against run 46
   * - E5
     - The encoder's priority over the registered result can never decide,
       because two writes of one row are at least two cycles apart.
     - minor
     - None needed: the order is kept, and the specification states that the
       two never hold the same row.
     - ``test=random_1`` and ``random_2`` (forwards at two and three cycles)
   * - F1
     - With both encoder candidates sent across, the search and the whole
       compares could still be in series.
     - serious
     - None needed beyond the change: the base group's test now only chooses
       between tests already made, and the measured forward family has room.
     - Run 48: encoder to chunk start over +60 ps at placement, +7.4 ps at
       global route rerouted without repair (run 46 -87.8 ps)
   * - F2
     - The chunk-start compares are built three times, so the bank grows.
     - moderate
     - As E4.
     - As E4
   * - F3
     - A summary is formed in the write cycle without a budget.
     - moderate
     - As E1: only the base decodes, from B9 registers, are formed there.
     - As E1
   * - F4
     - 66 wires cross the bank where the plan allowed the 33-bit one-hot.
     - minor
     - The specification states what crosses. About 1.5% of the M4 tracks
       across the bank.
     - Run 48 global route, no overflow
   * - G1
     - The position decoded in B9, the enable copies and the read-data buffers
       add 373 cells and 59.5 um2 in synthesis and 64 buffers at placement,
       with nothing removed. The position bit and the passed test are still
       formed per position in B10, so no decode leaves that cycle.
     - moderate
     - None found that removes as much: the 256-bit registered row stays, as
       in E4, because the member search needs it. The growth is a listed miss
       beside the utilisation.
     - Synthesis of run 58 (41,480 cells, 9,539.5 um2) against run 46
       (41,107, 9,480); ``bank_utilisation`` in the pending list
   * - G2
     - The chunk choice's enable copy adds an AND and a select to the write
       cycle without a budget.
     - moderate
     - None needed: the choice and its AND existed before. The copy only takes
       the 256 mask loads off the register that drives it.
     - Run 58's sign-off, where no write-cycle path leads
   * - G3
     - A SENT notice that slides the window by 256 or more (``pn`` = top + 300)
       cannot clear every position through the passed test alone.
     - serious
     - None needed: such a slide sets ``acked_full`` in B9 (``shift_all``),
       which clears every position, and the passed test is equal to the one
       it replaces.
     - The sliding sent-notice cases of ``test=notices``
   * - G4
     - The global-route margin was taken from a routing loss measured with
       the platform's wire figures, which the fitted figures change.
     - minor
     - The loss is measured again with the fitted figures at both levels.
     - ``runs/wire_rc.rst``: bank run 58 routes 15.9 ps better than its global
       route, top run 59 20.8 ps worse
   * - H1
     - Each port's synchroniser samples ``rst_n`` with a first stage of its
       own. Where ``rst_n`` falls next to an edge, the core's stage sees it at
       edge 0 and ``rx0``'s at edge 1, so ``rx0_ready`` is still high in the
       cycle that ends at edge 2 and a beat accepted there is lost.
     - serious
     - None in the structure: one first stage feeding several second stages
       fails the sign-off's crossing rule (a first stage feeds one flip-flop
       and nothing else). The specification states that a port can close one
       edge late where ``rst_n`` falls next to an edge, and what happens to a
       transfer accepted there. Listed as a weakness.
     - None: the bench drives ``rst_n`` between edges. In run 69 the five
       first stages on ``rst_n`` sample within 9.8 ps of one another at SS
       with extracted wires (``runs/reset_ports.rst``)
   * - H2
     - After a one-edge core reset, an event that a bank registers at edge 2
       (the bank's reset acts at edge 3) is taken by T13 at edge 3, leaves at
       edge 4 and is counted.
     - serious
     - The event path (T13, E14) and the counters stay in reset for one cycle
       after the spine's reset. The bank's window-overflow flag, which its
       summary stage registers without a reset, takes its sent check only
       while the bank's registered reset is low, since a SENT held in B10 at
       edge 3 otherwise reached ``st_overflow`` at edge 4 and was counted.
     - ``test=core_reset``: ``core_reset_one_edge_mid_traffic`` and
       ``core_reset_one_edge_window_overflow_in_flight``
   * - H3
     - The plan did not say whether the slave's own handshake uses the
       registered ready or the gated one. With the registered one a write is
       taken inside while the pin shows it refused, and answered twice.
     - moderate
     - The gated ready drives both the pin and the port's handshake.
     - ``test=core_reset``: ``core_reset_*_axi_requests_around_edge_0``
       (one response per transfer)
   * - H4
     - When ``clk_axi`` rose at edge 0, an AXI4-Lite request offered as
       ``rst_n`` rises after a two-edge reset is sampled at edge 2, where the
       core's reset acts, and is accepted.
     - moderate
     - None within the budget: the readys for the cycles from edge 0 are set
       at edge 0, and a change between ``clk_axi`` edges cannot meet the
       943 ps output budget. The request is answered, a write has no effect
       and a read returns the reset value, as the specification states.
     - As H3
   * - H5
     - The value a read returns around the reset depends on when it samples
       the registers, which was not stated.
     - moderate
     - The specification states that the registers are read three core
       cycles after the read is accepted, or later.
     - As H3
   * - H6
     - "A write takes effect only while the ready outputs are open" would drop
       a write made while a decoder port is back-pressured.
     - moderate
     - A write takes effect while ``STATUS.ready`` is 1 and is answered OKAY
       either way.
     - ``test=registers``, and as H3
   * - H7
     - With AW accepted at edge 0 and W after initialisation, the write is not
       "accepted at edge 0" in any one sense.
     - minor
     - A write is accepted at the later of its two handshakes.
     - As H3
   * - H8
     - The list of ``clk_axi`` edges after a reset missed a second reset whose
       edge 0 falls inside the period that the first clear lengthened.
     - minor
     - The clear is stated as a rule from each reset's edge 2.
     - None: no bench case starts a reset inside the lengthened period
   * - H9
     - BVALID, RVALID and the readys stay as they were in the cycle after a0,
       where AMBA AXI asks a slave to drive the valids low during reset. After
       a reset of one edge the master takes a response offered there at a1.
     - moderate
     - The response valids are gated by a ``clk_axi`` flop that samples the
       pin at every ``clk_axi`` edge, so they are low from a0 wherever before
       it the pin falls. A master that sees a reset of one edge is out of
       reset at a1 and would otherwise take a response of a lost transfer.
       The readys stay as they were, since the master drives no valid during
       its reset.
     - ``test=axi_reset``: ``axi_reset_*_transfers_in_flight``,
       ``axi_reset_*_response_due_at_a0`` and
       ``axi_reset_one_edge_late_fall_response_due_at_a0``
   * - H10
     - ``STATUS.ready`` cannot be read as 0 during initialisation, because
       ARREADY is low then.
     - minor
     - The end of initialisation is stated as the ready outputs rising.
     - None needed

The review also worked through the memory read and write schedule, the count
of 14 edges, the macro area and bank outline, the bank pins against M4 tracks,
the south, north and west pin counts, the port budgets and the bank's share of
IR drop, and found no fault in them. The bitmap read-modify-write was
recomputed at the slow corner and leaves about 625 ps after the access. The
clock insertion cap was found tight but not shown to fail. The top trunk takes
about 265 ps and leaves about 300 ps for a bank tree, which is measured at the
first bank clock-tree run.

The review of the loss-frontier change also worked through the write path (one
gate after the access, with masks decoded from B9 registers), the frontier's
read in B9 and write at edge 11 with forwarding against the single-port
schedule, other-space, aborted and empty-zone updates, threshold changes and
the wrap, and found no fault in them.

The review of the reset change also worked through the divider's clear at both
phases of ``clk_axi``, the decoder, notice and AXI4-Lite readys after resets
of one, two, three and many edges (closed from edge 1, the extra shut cycle
covering the banks' late ``st_ready``), the AXI reset's table, core and AXI
resets overlapping or back to back with queued writes, the four-state
sequence, test mode, and the port budgets of the gated readys, and found no
fault in them.
