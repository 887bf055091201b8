=====================
Resets at the ports
=====================

Directed reset cases at the ports found four faults in the spine at
9c44260, with ``RANGES`` = 2. Edges are counted on ``clk`` from edge 0, the
first that samples ``rst_n`` low, and a0 is the ``clk_axi`` edge that first
samples ``s_axi_aresetn`` low.

Causes and fixes
================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Seen at 9c44260
     - Cause
     - Fix (03f2174)
   * - ``axi_phase`` high in the cycles ending at edges 2 and 3 after a reset
       at a ``clk_axi`` edge, where ``clk_axi`` rose only at edge 3. A master
       that follows ``axi_phase`` took one response twice, or lost a request.
     - The divider's clear forced ``divided`` low and ``phase`` high, so the
       edge that ``phase`` had announced was removed.
     - The clear lets ``divided`` follow ``phase`` and holds ``phase`` low for
       a cycle. One ``clk_axi`` period grows by a core cycle, and no marked
       edge is removed.
   * - The decoder and notice readys high again after edge 4 of a one-edge
       reset, and high at edge 2 of a two-edge reset, where the decoders are
       reset. Beats and notices taken there gave no event.
     - ``ports_open`` read the banks' ``st_ready`` in the cycle before the
       banks had dropped it, and the ready registers were cleared only from
       the edge at which ``rst`` acts.
     - Each port has a synchroniser of its own whose output forces its
       readys low through one gate from edge 1, and the ports stay shut for
       the cycle after the reset as well.
   * - LOSS_THRESHOLD written with 13 around a core reset read 13 after it.
     - The registers applied a write whenever ``rst`` was low, and the AXI
       slave issued a request that it had accepted before the reset while
       the banks were initialising.
     - Writes take effect only while the ports are open, and are still
       answered.
   * - After an AXI reset of one edge a read raised at a1 was taken at a2
       and dropped, and responses of transfers in flight at a0 were offered
       after the reset.
     - The slave's reset acts at a2, and nothing held its readys and valids
       low before that.
     - The AXI synchroniser's output forces the readys and response valids
       low from a1. The AXI4-Lite readys also have a core-reset synchroniser
       whose first stage runs on ``clk`` between ``clk_axi`` edges.

A review of the change (``doc/design_review.rst``, H1 to H10) added a fifth
fault that was there before it: after a one-edge core reset, an event that a
bank registered at edge 2, where the spine's reset acts and the bank's does
not yet, left on the event outputs at edge 4 and was counted. The event path
and the counters now stay in reset one cycle longer (f62de3a). The review's
first finding stays open: each port's synchroniser has a first stage of its
own, so where ``rst_n`` falls next to an edge a port can close one edge late.
One first stage feeding the port's second stages as well as the core's was
tried on the synthesised netlist and fails the sign-off's crossing rule::

    fail reset/rst_n: rst_n to u_reset_core.meta: stage 1 of 2 (u_reset_core.meta)
    must feed one flip-flop of its own clock and nothing else, and feeds
    g_bank[0].u_feed.rst, ntc_port_reset, rx0_port_reset and 1 more

Bench
=====

The new cases are read by the ``core_reset`` and ``axi_reset`` runs after
their own case files, so the bench keeps its twelve runs. Each fails on the
RTL before its fix and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - 9c44260 (and 03f2174 for the last row)
     - f62de3a
   * - ``core_reset_one_edge_access_after_release``,
       ``core_reset_two_edges_access_after_release``
     - ``rx0_ready 1 at edge 1``, ``s_axi_awready 1 at edge 2``, ``axi_phase 1
       in the cycle ending at edge 3, where clk_axi does not rise``, beats
       taken in the reset and lost
     - pass
   * - ``core_reset_two_edges_axi_requests_around_edge_0``,
       ``core_reset_six_edges_axi_requests_around_edge_0``
     - ``read response at edge 3 without a read in flight``, ``read 010
       accepted at edge 137: 0000000d, expected 00000003``
     - pass
   * - ``axi_reset_one_edge_transfers_in_flight``,
       ``axi_reset_two_edges_transfers_in_flight``
     - ``bvalid 1 rvalid 0 at a1``, ``read 000 accepted at a2: 00000037,
       expected 41434b01``, the read of ID never answered
     - pass
   * - ``core_reset_one_edge_mid_traffic``
     - 03f2174: ``event valid in reset or initialisation (1 1)`` at edge 4
     - pass

Two checks of the bench that predate these cases were stricter than the
specification for resets of one edge and are now judged from the edge the
specification gives: the AXI4-Lite readys from the first ``clk_axi`` edge
after edge 0 (when ``clk_axi`` rose at edge 0 they cannot close before edge 2
within their 943 ps output budget), and the event outputs from edge 2, where
the reset acts inside. The bench's AXI4-Lite master steps after each
``clk_axi`` edge that ``axi_phase`` marks, since the clear lengthens one
period. The ``core_reset`` run went from 758 to about 24,000 cycles and all
twelve runs take 27 s of simulation.

Top runs
========

Run 66 tried, on run 64's placement, to keep the tree stage's hold repair off
the nets between the input ports and their port buffers, where a hold buffer
delays every path from the port. The repair then worked below the port
buffers, buffered the port registers one load at a time and gave up earlier.
The change was not taken.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage on run 64's placement
     - Run 64
     - Run 66
   * - Hold buffers
     - 4,540
     - 8,762
   * - Hold at SS after the repair (ps)
     - +1.0
     - -10.3
   * - Setup at SS (ps)
     - -18.5
     - -18.5

Run 67 built the top at 03f2174 on bank run 65's views and was stopped at
global route when the review found the escaping event. Run 68 built f62de3a.
Its tree stage clocked the AXI registers 145 ps after the spine's mean
(546.3 ps against 401.8 ps), and the AXI-to-core read path missed by 51.8 ps::

    divided$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        68.7  258.5
    _35496_/Y (INVx1_ASAP7_75t_R)     11.8 fF     93.1  351.7   slew 183.6
    u_clock_mux.u_mux/Y (AO22x1_ASAP7_75t_R)      80.7  432.4
    ...
    rsp_data[26]$_SDFFCE_PP0P_/D                       slack -51.8 (VIOLATED)

The tree stage moves the clock mux beside the AXI registers, 48 um from the
divider, and the inverter that synthesis puts between them was an INVx1. The
stage now makes it INVx4 (SLVT), and the AXI registers were clocked at
469.7 ps in run 69, 68 ps after the spine's mean, as near as the earliest
feed of the divider allows.

The first stages that sample ``rst_n`` in run 69, at SS with the extracted
wires (clock arrival at the flop less the pin's delay to its data input, so a
later figure samples the pin later):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - First stage
     - Clock (ps)
     - Data from the pin (ps)
     - Sampling (ps)
   * - ``u_reset_core.meta``
     - 404.9
     - 651.4
     - -246.5
   * - ``u_reset_rx0.meta``
     - 414.2
     - 650.9
     - -236.7
   * - ``u_reset_rx1.meta``
     - 411.3
     - 650.9
     - -239.6
   * - ``u_reset_ntc.meta``
     - 411.1
     - 650.9
     - -239.8
   * - ``u_reset_axi_port.meta``
     - 411.1
     - 655.3
     - -244.2

They lie within 9.8 ps of one another, so only a fall of ``rst_n`` that close
to a rising edge of ``clk`` can be seen an edge apart by two of them (review
finding H1).

Run 69
======

Run 69 is the top of commit 0acb7e9 built by ``make`` on bank run 65, whose
database repeats run 65 to the byte through the tree stage (its other stages
take inputs of the same content). The bank's sign-off was run again at
03f2174 and at 0acb7e9 (``SIGNOFF PASS ack_bank``). The ECO stage kept its
result, and the top's sign-off reads::

    FAIL  slack   setup/func/SS: -0.035239 ns, rx0_data[6] to u_decoder0.head_tables[1]; 57 of 17891 endpoints miss
    FAIL  clocks  port_skew/func/SS/clk: 0.054437 ns (at most 0.04715), u_decoder0.head_data[237] at 0.4397, mean 0.3852
                  slew/func/TT: 89.436 ps (at most 60), req_valid/CLK; 18 of 8055 pins over
    OPEN  electrical  slew/func/SS: 1 pins over; worst output965/A 0.3721 ns (at most 0.32)
    OPEN  ir      drop/VDD: 5.3884 % (at most 2.5), 37.7 mV at g_bank[4].u_bank
    PASS  drc, lvs, crossings, equiv, rtl, gatesim, bench, coverage, mutants, routing, placement, grid, power

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - Run 64 (release 1.1)
     - Run 69
   * - Setup at SS, sign-off (ps)
     - -23.2 (47 endpoints)
     - -35.2 (57 endpoints)
   * - Setup before the ECO stage, flow's report (ps)
     - -23.2
     - -46.8
   * - Hold, worst over modes and corners (ps)
     - -21.7 (FF, shift)
     - +0.4 (FF)
   * - Port-register skew at SS (ps)
     - 42.2
     - 54.4
   * - Clock slew at TT (ps)
     - 82.9 (8 pins)
     - 89.4 (18 pins)
   * - Slew pins at SS
     - 7
     - 1
   * - Flat timing setup at SS (ps)
     - -37.7
     - -70.7
   * - Flat timing hold (ps)
     - -3.6 (FF)
     - +0.4 (FF)
   * - Top cells' static drop, VDD (``make ir-cells``)
     - 1.611%
     - 4.242% at ``clkbuf_port_11``
   * - Flat static drop of both levels, VDD at the specification's memory
       power (``make ir-flat``)
     - 1.960%
     - 4.110% at ``clkbuf_port_11``

Every hold item passes, so the six hold rows left ``signoff/pending``. The
``levels`` check of that run read the bank's sign-off at 03f2174 and failed,
because the top's RTL had changed since. Run alone after the bank's sign-off
at 0acb7e9 it passes, and its row left as well. The
ECO stage judged FF hold on the core clock's paths and kept its repair. The
decoder's input paths lead setup, with two long-wire buffers between the
south pins and the head logic. Port-register skew now fails at one decoder
head register, and two leaf buffers that the tree stage added for port
registers read 4.2% of static drop in the top's own cell check. Neither was
traced. Scan shift passes through every chain in 1,331 s, and the SLVT share,
the floorplan check and the hand-off views pass.
