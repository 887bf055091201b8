============================
Testbench, coverage, mutants
============================

The top-level bench has twelve runs, judged by ``signoff run ... --only
bench,coverage,mutants`` at both levels (commit 3398315, ``RANGES`` = 2). The
bank is tested where it stands, through the top's bench.

.. list-table::
   :header-rows: 1

   * - Check
     - ``ack_tracker``
     - ``ack_bank``
   * - bench
     - 12 of 12 runs pass, 36.1 s of simulation
     - 12 of 12 runs pass, 33.9 s
   * - coverage
     - 100% of lines, 98.3% of branches
     - (counted at the top)
   * - mutants, all modules
     - 27 of 30 caught, 1 set aside
     - 28 of 30 caught, 1 proved equivalent
   * - mutants, control logic
     - 18 of 20 caught
     - 18 of 20 caught

Figures printed by the bench: ``decoder_updates_per_kcycle`` 1000 (workload
run), ``latency_max_cycles`` and ``latency_min_cycles`` 14, and 14 for each of
the eight banks from both decoders (latency run).

Each check was seen to fail once on a bad input: a wrong expected ID in a case
file, an extra register on the event outputs (latency 15), ``ntc_ready`` open
during initialisation, an expected ``STALL_CYCLES`` of 11 against 2, and a
read in flight at a core reset expected to return 7 against its reset value 3.

Surviving mutants
=================

These survive the last runs and are open:

- ``decoder_table.sv:39`` (``in_frame[2]`` stuck at 1), ``decoder_fields.sv:116``
  (one slot and byte position of the length-code accumulation) and
  ``frame_decoder.sv:555`` (the ``bias`` condition) need decoder tests that
  reach those slot and byte positions; they are not written yet.
- ``decoder_delay.sv:19`` (bit 1 of the shift forced in ``shift <= 15``) and
  ``frame_decoder.sv:520`` appear to change no output: forcing that bit never
  moves the comparison for any shift the registers allow, and the byte that
  the second one reloads is loaded again on the beat's final pass. Neither is
  proved.
- The clock inverted at the sent-bitmap, send-time and window memories: in a
  zero-delay simulation each read only moves half a cycle earlier, and every
  read is registered at the next rising edge, so no output changes. Only timed
  gate-level simulation or timing analysis can show it. The received-range
  memory's inversion is caught, because a report captures its output on the
  edge where the next update reads it.
- ``ack_bank.sv:207`` (received-range read without the owner check) and
  ``ack_bank.sv:179`` (window read for every kind) add reads whose data no
  output uses, because updates reach a bank at least two cycles apart.

New decoder cases (``frame_end_every_byte``, ``long_field_every_place``,
``long_field_after_beat_start`` in the parse run, ``ends_inside_field_every_byte``
in the malformed run) kill ``decoder_table.sv:39`` and ``decoder_fields.sv:116``;
the top's draw is now 29 of 30 and 18 of 20. ``frame_decoder.sv:555`` still
survives. It writes ``bias`` only on passes followed by another pass over the
same beat, and ``bias`` is read only on a beat's first pass in D1, so the two
values agree wherever it is read. This is an argument, not a proof.

The sign-off runs on the frozen RTL (runs 21 and 22, with the ``axi_phase``
check in the bench) draw other mutants and leave these survivors, all open:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - State
   * - ``ack_tracker``
     - ``bitmap_update.sv:57``, one term of the prefix OR that finds the
       first lost group (``seen_lower``) stuck at 0
     - needs a loss pattern that only this term decides; the case is not
       written yet
   * - ``ack_tracker``
     - ``frame_decoder.sv:532``, ``more`` stuck at 0 in the carried-byte logic
     - needs a frame that reaches this condition with ``more`` low; the case
       is not written yet
   * - ``ack_tracker``
     - ``decoder_delay.sv:19`` and ``frame_decoder.sv:567`` (the ``bias``
       condition)
     - the two listed above, at their new line numbers
   * - ``ack_bank``
     - the bitmap and window memories' clocks inverted, and
       ``ack_bank.sv:223`` and ``ack_bank.sv:195``
     - the memory clock inversions and the two extra reads listed above, at
       their new line numbers

An open weakness: the interface specification says that range arithmetic is
modulo 2^32 and also that saturating gaps and lengths at 65,535 never changes
the acknowledged set. That is false for 8-byte gaps or lengths of about
2^31 - 257 or more, where the reference model (modulo) and the RTL (saturated)
disagree. No test covers it until the specification decides.

Gate-level runs
===============

The bank's sign-off (run 17) ran the bench on its synthesis and final
netlists from three random starts and from all ones. Every run first stopped
on the crossbar and event checks in the spine at the first clock edge,
because the reset synchroniser gives random values for two cycles and the
checks judged state that reset had not yet reached. The checks now wait until
reset has been seen in three cycles running. After that 22 of the 24 runs
pass. ``test=axi_reset`` still fails from seed 2, seed 3 and all ones, on the
synthesis and the final netlist alike::

    BENCH FAIL at cycle 715 (after_axi_reset): evt0 mismatch
        seen     ... first_lost 250 mask 000001
        expected ... first_lost 250 mask 000003

The netlist is not the cause. The RTL itself fails in the same way when
Verilator starts it from all ones or from seed 3, and passes from zeros, which
is how the bench runs on RTL. Module-level proofs of ``bitmap_update``,
``bank_window`` and ``received_ranges`` against their netlists found them
equal. Giving only the divider's three registers a zero start makes the
all-ones run pass. Two faults meet here:

- The clock divider is cleared only in the first cycle of a core reset
  (``running = !rst || rst_previous``). From a power-up with ``rst`` and
  ``rst_previous`` both high it is never cleared, ``divided`` and ``phase``
  keep whatever they held, and ``axi_phase`` marks the wrong core cycle. This
  is a design fault. Making ``phase`` follow ``divided`` one cycle later
  corrects it from any start.
- With the synchroniser's first flop high at power-up, the reset is seen one
  cycle early and ``clk_axi`` settles one core cycle off. The case
  ``after_axi_reset`` sends its frame right behind the loss-threshold write,
  with no margin for that cycle, so the frame meets the old threshold. This
  is a fault of the case.

Both were corrected at commit 28b3dc3.

- ``phase`` now follows ``divided`` one cycle later, so it is right from any
  power-up state, whether or not the clear is ever seen.
- The case now waits for the threshold write's response before the frame
  starts. The interface specification makes a write take effect at the core
  edge after it is applied, and an update takes the threshold when it is
  granted, so a frame sent without that wait may legally meet either value.
  The case's expected loss mask assumes the new one.

The comparison of registers against the RTL in the bank's sign-off reported
``r10_lost_member`` as different and the window memory's ``wd_in[32]`` as
unmatched, and also noted that ``u_window.pn_open_la[0]`` had no partner in
the netlist. Bit 0 of ``in_pn - 1`` equals bit 0 of ``in_pn - 255``, so
synthesis merged that flop with ``pn_last_base[0]``, and the comparison then
treated it as a free input. The RTL now takes that bit from ``pn_last_base``
(commit 126abc2), so that both hold the same flops.

Power-up states
===============

The RTL bench ran from zeros only, which is how the divider fault slipped
past it, and no check looked at ``axi_phase`` beyond its toggling. Two
changes close this:

- The bench now fails when an AXI output changes at a core edge that
  ``axi_phase`` did not mark in the cycle before.
- ``make bench-starts`` runs every test on the RTL under Verilator from all
  zeros, all ones and three random seeds (60 runs).

With the earlier divider, the registers test from all ones fails on the new
check (``AXI outputs changed at a core edge that axi_phase did not mark``);
this is the bad case of ``make bench-starts``. With the corrected divider all
60 runs pass (commit 153f585).

Loss frontier
=============

After RTL freeze the chunk of declared losses was moved from the lowest lost
packet to the chunk start ``S`` (Bornholm-ACK interface specification, section
Losses). The reference model takes the frontier as the lowest offset
outstanding before the update, so it needs no state of its own. Before it
writes any case, ``model/generate.py`` holds the model to a plain statement of
the rule over sets of offsets, on 20,000 random windows, bases, thresholds and
frames of the kind the decoder gives. It also checks that ``S`` equals the
frontier or one past the range that holds it. Run against the frozen model,
the check stops at its 13th window (lost first 59 against 57).

Regenerating the cases changed 11 events of ``long_field_every_place``
(``test=parse``), one event in each of ``random_1`` and ``random_2``, and the
counter reads after them. No case was removed. The new cases are in
``test=notices``, because the sign-off takes at most twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - What it shows
   * - ``l1_sliding_window``
     - Threshold 3, one 32-packet ACK per frame and 96 packets in flight on
       one connection for 24 rounds. All 46 losses are declared, and
       ``LOST`` and ``WINDOW_OVERFLOWS`` are read back.
   * - ``l3_loss_below_two_range_ack``
     - Packets 0 to 99 outstanding, an ACK of [51, 99] and [0, 49] declares
       50 at once.
   * - ``acknowledged_holes_narrow_chunk``
     - Holes acknowledged earlier narrow the chunk, pending is set, and the
       next ACK declares the rest.
   * - ``over_22_losses_successive_acks``
     - 91 losses declared over seven ACKs.
   * - ``zone_end_inside_chunk``
     - Zone ending inside the chunk, at its end and one past it, ``S`` above
       the zone, and no ``S``.
   * - ``slide_past_frontier``
     - SENT moving the base past the frontier, by one packet and by more than
       the window.
   * - ``notices_between_acks``
     - SENT below the frontier, notices and an ACK of the other space, OPEN
       with and without packets sent after it.
   * - ``forwarded_frontier``
     - Updates of one frame, frames of one decoder, frames of both decoders
       one to four cycles apart, a SENT granted two to four cycles before an
       ACK, and two rows of one bank two cycles apart.
   * - ``threshold_change_between_acks``
     - Thresholds 10, 0, 40 and 3 written between ACKs of one connection, the
       last while decoder 0 waits 200 cycles between two frames.
   * - ``chunk_edges_every_position``
     - Chunk start, pending zone and frontier compares at every row position
       in every bank (written for the surviving mutants below).

The notice-to-ACK spacing rests on a report taking 10 cycles from the notice
port to its event against 14 for a frame, so a notice is granted one cycle
after the port takes it. The interface specification does not give that
figure. The spacing between a threshold write and an update is not placed
to the cycle, because the specification does not fix when a write lands.

On the frozen RTL (commit a773245) 8 of 12 runs pass. ``parse``, ``notices``,
``random_1`` and ``random_2`` fail, each only on events whose chunk start
moved::

    BENCH FAIL at cycle 97492 (acknowledged_holes_narrow_chunk): evt0 mismatch
        seen     ... pending 0 first_lost 237 mask 00ffff
        expected ... pending 1 first_lost 226 mask 3ff800

With the frontier in the RTL (commit 35a87db) all 12 runs pass at both levels,
with 18.6 s of simulation at the top.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - RTL and cases
     - ``ack_tracker`` all
     - ``ack_tracker`` control
     - ``ack_bank`` all
     - ``ack_bank`` control
   * - frozen RTL, runs 21 and 22
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - commit 68a45ae, directed cases
     - not run
     - not run
     - 26 of 30
     - 18 of 20
   * - commit 68a45ae, first and last chunk-edge sweeps
     - 28 of 30
     - 18 of 20
     - not run
     - not run
   * - commit 35a87db, frontier sweep without its range variants
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - commit 35a87db, final cases
     - 28 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20

The draw follows the RTL's text, so the bank's draw changed with the
frontier. Survivors of the new draws and the case that answers each:

- ``bitmap_update.sv:50`` (the member term of the pending zone's lower edge
  stuck at 0, commit 68a45ae) needs the only pending packet exactly 22 past
  the chunk start at position 0x68. ``chunk_edges_every_position`` puts it
  there at every position in every bank.
- ``bitmap_update.sv:47`` (bit 2 of the chunk start's member stuck at 0)
  widens the chunk to positions just below ``S`` in its group of 16. Only
  packets at the top of a zone reaching offset 255 sit there, so the case
  starts the chunk a few offsets above the base with packets outstanding at
  offsets 252 to 254 and threshold 0, and the next ACK finds them gone.
- ``bank_window.sv:107`` (one member compare against LA's position
  inverted) needs the frontier in LA's group of 16, covered by the frame's
  range below LA, or above LA at the position of a range reaching below the
  base.
- ``loss_frontier.sv:52`` (one group term of the range's lower bound stuck at
  0, commit 35a87db) needs the frontier covered by the second range of an
  update, where that range starts in the group below.

Each of these cases fails with its mutant and passes without it on that
draw's own mutant build.

These survivors have no input that shows them at the ports:

- ``decoder_delay.sv:19``, bit 1 of ``shift`` stuck at 1 in
  ``shift <= 15``. Setting bit 1 never moves a 7-bit signed value across 15,
  so the comparison is the same for all 128 values of ``shift``, which was
  checked exhaustively.
- ``frame_decoder.sv:567`` (line 532 before the decoder's rebalance), ``more`` stuck at 0 in the load of
  ``carry_byte``. The register then also loads on passes that another pass
  over the same beat follows. It loads ``d1_data[255:248]``, which D1 holds
  over all passes of a beat, and ``normal`` is the same on every pass of a
  beat, so the beat's last pass loads the same byte. ``carry_byte`` is read
  only for a field carried into the next beat of an open frame, which always
  follows that last pass. This is an argument, not a proof.
- ``frame_decoder.sv:602`` (line 567 before the rebalance), the ``bias``
  condition, as argued above.
- The sent-bitmap memory's clock inverted. The memory model reads and writes
  at the clock edge, so the inverted clock only moves each access half a
  cycle earlier. The read data is used only in the cycle after the read,
  where it is the same either way, the write data is formed from that same
  data, and the model keeps its output on a write. Only timed simulation or
  timing analysis shows it.
- The window memory's ``ce`` stuck at 1 in one bank of the top's draw adds
  reads of the entry named by the B7 register in cycles without an accepted
  update. The window data is used only in the cycle after an accepted read,
  which reads the same entry either way.
- ``ack_bank.sv:270`` (received-range read without ``r8_valid``) and
  ``ack_bank.sv:242`` (window read for every kind) add reads whose data no
  output uses. The first repeats the read of the row in the B8 register
  while B8 holds no update. Nothing writes that row between a report's read
  and the edge that captures it, and every other use of the output follows a
  read of its own. The second reads the window entry for OPEN, RECEIVED,
  REPORT and ABORT updates, which do not use it. The sign-off sets such reads
  aside by rule, but its analysis did not settle these two. Neither is
  proved.

Survivor of the closure change
==============================

The bank's draw after the closure change (commit 331602d) passes its
threshold with one new survivor, open:

- ``loss_frontier.sv:49``, the group term ``4'(k) > bound[7:4]`` of a lower
  bound inverted in the tests of the encoder's base-group candidate. It shows
  only when the frontier lies in the base's own group of 16, is forwarded
  two cycles after its write, and a range starting in a lower group covers
  it. A case that does this was written: with 301 packets sent the base sits
  at 45, an ACK of 45 and 46 puts the frontier at 47, and the decoder's next
  frame acknowledges 60 and 20 to 50, so the chunk starts at 51 and declares
  51 to 57, where the mutant starts it at 47 and reports another lost-first
  offset. It could not be added: the testbench and its case files are locked
  at twelve runs, the most the sign-off allows a bench, so a thirteenth file
  fails the design check. The case was not run against the mutant. The
top's draw after the decoder's rebalance (commit f88cd6b) keeps the four
survivors listed above and adds none.

Survivor of the reset change
============================

The top's draw in run 69's sign-off (commit 0acb7e9) passes its threshold
and adds one survivor, open:

- ``reset_sync_divided.sv:18``, the value of ``meta <= ~rst_n_in`` inverted,
  in the AXI4-Lite ports' reset synchroniser. The same inversion written into
  the RTL by hand holds the AXI4-Lite readys low after the first reset and
  fails every run. The drawn mutant, as the sign-off builds it from Yosys's
  reading of the RTL, passes every run, so it is not the same change. Its
  effect was not traced, and no better case has been written yet.

Response valids and the overflow flag
=====================================

Two hand-written case files were added, read after the reset cases at the
ports by the same runs, so the bench keeps its twelve runs:
``axi_reset_responses.txt`` (command ``axiresponse``: one write or read a
round with both response readys held high, swept until a round has its
response due at a0, for AXI resets of one and two edges) and
``core_reset_overflow.txt`` (command ``rstnotice``: a SENT that slides the
window past eight outstanding packets, accepted at each edge from 14 before
edge 0 to edge 0 of a one-edge core reset, and every counter read after
initialisation). The AXI4-Lite reset probe now expects both response valids
low from a0. On e4cd2d6 the new cases fail with the valid high in the cycle
from a0, the response taken at a1, and ``WINDOW_OVERFLOWS`` reading 1 after
the SENT at edge -4. Each new command was seen to fail on a bad case file
(no round due at a0, no round answered before a0, more than one transfer)
and on a notice port changed by hand to accept late or early.

The draws at commit 9f832b8 pass both levels' thresholds. Their survivors
are open: at the top ``reset_sync_divided.sv:18`` (the AXI4-Lite ports'
synchroniser, above), ``decoder_delay.sv:19`` (above), ``sram_128x64.sv:10``
(a window memory's enable stuck at 1), ``frame_decoder.sv:573``
(decoder 0's ``more`` stuck at 0 in the carried byte), ``frame_decoder.sv:608``
(decoder 1's ``bias``, of the kind argued above for ``frame_decoder.sv:555``), and in the bank ``loss_frontier.sv:49`` (above),
``sram_64x256.sv:10`` (the bitmap memory's clock inverted) and
``ack_bank.sv:287`` (``r8_valid`` stuck at 1 in the received-range read). No
better case has been written for those not argued above. The simulation of
all twelve runs took 33.4 s and 44.6 s on a loaded machine against the
sign-off's 40 s, so the bar is not assured under load. A wider sweep of core
resets of one to six edges with every kind of traffic, outside the bench,
found no other event or count that escapes a reset.

AXI reset asserted late in the clk_axi cycle
============================================

One hand-written case file was added, read after ``axi_reset_responses.txt``
by the ``axi_reset`` run: ``axi_reset_late_fall.txt`` (command
``axilatefall``: the ``axiresponse`` sweep with ``s_axi_aresetn`` falling
after the core edge between a-1 and a0, for an AXI reset of one edge, a write
and a read of LOSS_THRESHOLD with both response readys held high). On the RTL
of d8d1689 it fails with each valid high in the cycle from a0 and its
response taken at a1::

    BENCH FAIL at cycle 6813 (axi_reset_one_edge_late_fall_response_due_at_a0): 1-edge AXI4-Lite reset, a0 3 clk_axi periods after the first request, pin falling after edge -1: bvalid 1 rvalid 0 in the cycle from a0, low from a0
    BENCH FAIL at cycle 6815 (axi_reset_one_edge_late_fall_response_due_at_a0): 1-edge AXI4-Lite reset, a0 3 clk_axi periods after the first request, pin falling after edge -1: write response taken at a1 for a transfer lost at a0

With the valids gated by ``reset_sample`` (commit 021ad57) the whole
``axi_reset`` run passes from the all-zero, all-one and random starts. The
run grew from 6,769 to 7,065 core cycles. The top's draw at commit bd0adbf
passes its threshold and keeps the five survivors listed above
(``reset_sync_divided.sv:18``, ``decoder_delay.sv:19``, ``sram_128x64.sv:10``,
``frame_decoder.sv:573`` and ``frame_decoder.sv:608``), all open. The twelve
runs took 48 s of simulation on a machine loaded by a flow run, against the
sign-off's 40 s.
