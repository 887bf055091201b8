======================================================
Response valids at a0, the overflow flag and the gates
======================================================

Two reset faults remained after the reset change at the ports, and the top
that carried that change (run 73) read -83.4 ps of setup at SS against
release 1.1's -23.2 ps. This record covers the RTL mends, their bench cases,
the trials of the top's tree and placement stages (runs 77, 78, 79 and 81),
and the rebuild of both levels (bank run 76, top run 80).

Response valids during a one-edge AXI reset
===========================================

The response valids were gated only by the AXI reset synchroniser's output,
which is high from a1. After a reset of one ``clk_axi`` edge the master is out
of reset at a1, so with BREADY or RREADY held high through the reset it took a
response that was offered from a0 for a transfer that it had dropped. The
valids now have a synchroniser of their own (``u_reset_axi_response``, a
``reset_sync_divided``), whose first stage samples ``s_axi_aresetn`` at the
core edge before each ``clk_axi`` edge, where the pin has settled within its
943 ps, and whose second stage runs on ``clk_axi``. Its output is high from a0.
The request issue now reads the response registers rather than the gated
valids, so the gating issues no request of its own. A single flop on
``clk_axi`` that samples the pin was tried first (bc84cd7), but the sign-off's
configuration takes no reset crossing of fewer than two stages, so it could
not be listed as one.

The bench's AXI4-Lite reset probe expected the valids to follow the pin one
edge late, and failed on the mended RTL with "write response withdrawn at edge
0 before it was taken". It now expects them low from a0. The new case file
``axi_reset_responses.txt``, read by the ``axi_reset`` run after
``axi_reset_ports.txt``, holds one transfer a round with both response readys
high, swept so that a round has its response due at a0, for resets of one and
two edges. On e4cd2d6 it fails::

    BENCH FAIL at cycle 4509 (axi_reset_one_edge_response_due_at_a0): 1-edge AXI4-Lite reset, a0 3 clk_axi periods after the first request: bvalid 1 rvalid 0 in the cycle from a0, low from a0
    BENCH FAIL at cycle 4511 ... write response taken at a1 for a transfer lost at a0

A window overflow across a one-edge core reset
==============================================

The bank registers its reset once more, so after a one-edge core reset its
logic is reset at edge 3 only. The summary stage registers the window-overflow
flag (``sent_check && newly != 0``) without a reset, and at edge 3 it still took
the SENT that B10 held at edge 2. ``event_format`` passed it to
``st_overflow`` at edge 4, and the counters, whose reset ends at edge 3,
counted it. The flag now takes its sent check only while the bank's
registered reset is low. The other bank outputs (events, ``st_mismatch``,
``st_ready``) come from registers that are reset at edge 3 or from data that
a reset valid qualifies, and every counter input in the spine is a reset
register or is qualified by one.

The new case file ``core_reset_overflow.txt``, read by the ``core_reset`` run,
opens one connection, sends eight packets and then a SENT that slides the
window past them, accepted at each edge from 14 before edge 0 to edge 0 of a
one-edge reset, and reads every counter after initialisation. On e4cd2d6 only
the round with the SENT at edge -4 fails::

    BENCH FAIL at cycle 27491 (core_reset_one_edge_window_overflow_in_flight): 1-edge core reset, clk_axi rising at edge 0, notice accepted at edge -4: read 120 accepted at edge 200: 00000001, expected 00000000

A wider sweep outside the bench (core resets of one to three edges and of six,
with every kind of traffic from edge -24 to edge 0, and every event and
counter judged) found no other escape on the mended RTL. It is not part of
the bench, which has twelve runs at most.

The top's input paths
=====================

Run 73's worst path ran from ``rx0_valid`` into the enable of decoder 0's
skid clock gate. The placer put the enable's AND gate with the port's ready
register, beside the crossbar at y = 227 um, and put the clock gate there as
well. The tree builder then moved the gate among its registers at y = 135 um,
so ``rx0_valid`` ran from the south pins 227 um north and 92 um back. After
the tree, each clock gate more than 30 um from the first gate ahead of its
enable now gets a copy of that gate beside it (13 gates in both decoders).

The data paths into the head registers had a second cause. A south pin under
a bank reaches the spine over the bank on M6 and M7. With its buffer placed
among its loads, the net crossed the bank on a diagonal, and the global route
stage's slew repair put its buffers on the route, where legalisation moved
them into the channel above the bank::

    rx0_data[31] (105.3, 0.0)  ->  wire26393 (172.2, 36.2)  ->  wire26392 (147.1, 110.2)  ->  input242 (174.7, 71.0)
     59.3  854.9 v rx0_data[31] (in)
     69.0  923.9 v wire26393/Y (BUFx16f_ASAP7_75t_R)
    118.0 1042.0 v wire26392/Y (BUFx6f_ASAP7_75t_L)
     38.2 1080.1 v input242/Y (BUFx2_ASAP7_75t_SL)

The buffers of the 481 south ports outside the spine now move to the spine's
edge beside their pins after placement, in columns of 60 rows, the nearest
pins lowest.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Setup at SS (ps), flow's report
     - Run 73
     - Run 77 (enable copies)
     - Run 78 (both)
   * - after the tree's repair
     - -46.6
     - +2.3
     - -14.9
   * - global route, before repair
     - -67.0
     - -122.0
     - -90.9
   * - global route, after repair
     - -97.8 (TNS -2.62 ns)
     - -83.3 (TNS -1.31 ns)
     - -64.9 (TNS -0.84 ns)

Runs 77 and 78 are trials on run 73's netlist: run 77 from run 73's placement,
run 78 placed again. Run 77's hold repair after the tree stopped at -147 ps
(RSZ-0064) where run 73's inserted 9,045 buffers, and its delay cells left the
AXI address registers at -32 ps at FF, which global route's repair then met.
That difference was not traced. At run 78's global route the worst path runs
from ``rx0_data[151]`` through a hold buffer at the pin and the port's BUFx2
into ``u_decoder0.head_tables[76]``, clocked 50 ps before the port budget's
reference register.

Bank run 76
===========

The bank was built again from synthesis with the overflow flag's reset
(bc84cd7) and signed off at f57ff3e. Setup and hold hold their margins, but
the electrical check fails at eight pins::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   slew/func/SS: 8 pins over; worst _54538_/A1 0.386 ns (at most 0.32), _55706_/B 0.3856 ns (at most 0.32)
    PASS  ir           drop 0.355 %
    SIGNOFF FAIL ack_bank (not signed off): 28 passed; failed: electrical

All eight pins are inputs of AO21 gates on net ``_16960_``, which one
TIELOx1 cell drives into 47 loads across the bank. Synthesis maps every
constant to a single tie cell (``hilomap -singleton``), and neither the
placement's nor the ECO stage's slew repair buffers a tie cell's net. Run 70
passed every slew limit. A tie cell for each load, or a
repair of tie nets after placement, was not tried, because it reruns the
bank from placement and the top after it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Bank sign-off
     - Run 70
     - Run 76
   * - Setup at SS (ps)
     - +2.9
     - +3.2
   * - Hold at FF (ps)
     - +5.1
     - +4.3
   * - Static drop (VDD)
     - 0.351%
     - 0.355%
   * - Slew pins over the limit
     - 0
     - 8 (one tie net)
   * - Cells after synthesis (sign-off's count)
     - 41,476
     - 41,477

Top run 79
==========

Run 79 is the top of f57ff3e on bank run 76, started by ``make signoff``. Its
tree stage reads +1.4 ps of setup at SS, and its global route -55.9 ps before
repair, against run 73's -67.0 ps. The repair at global route then took it to
-299.3 ps (TNS -4.09 ns)::

    global route:
      slow setup wns -55.9 ps tns -1527.8 ps, hold wns -19.4 ps tns -344.7 ps
    global route after repair:
      slow setup wns -299.3 ps tns -4086.0 ps, hold wns 5.7 ps tns 0.0 ps

     95.1  829.9 v rx0_data[47] (in)
     83.5  913.4 v wire29188/Y (BUFx16f_ASAP7_75t_R)
    109.2 1022.6 v wire29187/Y (BUFx12f_ASAP7_75t_R)
    123.2 1145.8 v wire28127/Y (BUFx16f_ASAP7_75t_R)
     55.8 1201.6 v input259/Y (BUFx2_ASAP7_75t_SL)

The slew repair's long-wire buffers went onto the pin's own net, which now
runs over the bank to the buffer at the spine's edge, and were legalised off
the route as before. The run was stopped in detailed routing. The buffers'
move keeps the pin's net short only if no repair touches it, so the nets
between south pins and their moved buffers are now held from the repairs
(``setDoNotTouch``), and run 80 tries that from placement to global route.

Runs 80 and 81
==============

Run 80 is the top of 5fba31f and 7f69470 on bank run 76, with the south
pins' nets held and the enable copies. Its tree stage first stopped in the
hold repair (``RSZ-0060 Max buffer count reached`` after 10,365 buffers),
since the held nets left the input paths' hold to buffers further in. The
repair may now add buffers up to 40% of the instances, and inserted 11,080.
Run 81 is the same top with the enable copies alone (no port buffers moved,
no nets held), built beside it in a build folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setup at SS (ps), flow's report
     - Run 73
     - Run 80 (both)
     - Run 81 (enable copies)
   * - after the tree's repair
     - -46.6
     - +2.8
     - +2.8
   * - global route, before repair
     - -67.0
     - -129.9
     - -34.8
   * - global route, after repair
     - -97.8 (TNS -2.62 ns)
     - -25.7 (TNS -0.03 ns)
     - -13.4 (TNS -0.11 ns)

At global route both runs miss hold at FF by about 120 ps at one endpoint,
``u_axi.aw_addr[7]/SI``, where chain 9 starts: ``scan_in[9]`` reaches an AXI
register in the flow's functional view, whose setup leaves the delay cells
no room. Sign-off times that pin in shift mode only. Run 80's worst setup
path is internal, from ``u_decoder0.d1_starts[15]`` into the enable copy of
decoder 0's D1 gate, which is clocked 190 ps before its registers.

Run 80 through the ECO stage took setup at SS from -21.9 to -6.0 ps (TNS
-263.5 to -25.5 ps) and hold at FF on the core clock's paths from -5.8 to
+1.7 ps, and run 81 from -14.7 to -10.5 ps (TNS -208.5 to -14.9 ps). Run 80
has the better worst path, so it was taken to GDS and signed off, and run
81 was stopped.

Run 80 sign-off
===============

::

    OPEN  slack       setup/func/SS: -0.006043 ns (at least 0), u_decoder0.head_data[15]$_DFF_P_/QN to u_decoder0.d1_fields_total[16]$_DFF_P_/D; 8 of 17894 endpoints miss, by 0.02649 ns in all
    FAIL  clocks      pending/port_skew/func/FF: nothing fails under the pending row ack_tracker:clocks:port_skew/func/FF: remove the row
                      slew/func/TT: 170.56 ps (at most 60), g_bank[0].u_feed.up_data[22]$_DFF_P_/CLK; 31 of 8057 pins over
    OPEN  electrical  slew/func/SS: 1 pins over; worst output929/Y 0.3978 ns (at most 0.32)
    OPEN  ir          drop/VDD: 5.3916 % (at most 2.5), 37.7 mV at g_bank[4].u_bank (86.771, 281.508)
    FAIL  routing     rules/Metal_Spacing/M7: 2 in routing/violations.txt: clknet_trunk_lower and clknet_trunk_middle at 192.944 177.072 um, clknet_trunk_lower and clknet_trunk_middle at 193.136 178.864 um
    FAIL  record      setup_slack_ns: -0.006043, recorded as -0.08338
    PASS  drc, lvs, crossings, equiv, rtl, gatesim, bench, coverage, mutants, grid, macros, parasitics, corners, power, sdc, exceptions, constrained
    SIGNOFF FAIL ack_tracker (not signed off): 23 passed; failed: routing, clocks, record; open: ir, slack, electrical, levels

The pending row of port-register skew and ``runs/signoff.csv`` were brought
up to date as the sign-off asked. The two routing markers lie between two
nets of the bank trunk in the spine, which carry a non-default rule. The
routing-rule repair stage's checker did not report them, and the KLayout
deck passes. They are listed as open, and rerouting the two nets in that
stage was not tried.

The decoders' input paths, which led runs 69 and 73, now pass at the top.
The worst path is internal to decoder 0, from a head register into D1's
field total. Port-register skew passes at every corner, and its pending row
was removed. Hold passes in every mode and corner (+2.3 ps at FF). The clock
slew at TT moved from the AXI registers to 31 pins whose worst, the bank feed
register ``g_bank[0].u_feed.up_data[22]``, hangs alone on a net that runs
146 um from a BUFx16f wire buffer (``wire16542``) below its branch. How that
buffer came onto the clock net was not traced.

Flat timing reads -75.8 ps at SS (184 endpoints), from ``rx0_data[63]`` into
``u_decoder0.head_tables[23]``. The flat run takes the port budgets' mean
arrival over the flops of both levels, which puts its reference register in
a bank at 422.8 ps, against 290.8 ps at the head register. The top's own
sign-off, whose reference is its own mean, passes those paths. The port
buffer on that path is still the BUFx2 that placement gave it, driving
24.4 fF with a 164 ps slew.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Top
     - Run 73
     - Run 80
   * - Setup at SS before the ECO stage, flow's report (ps)
     - -85.3
     - -21.9
   * - Setup at SS, sign-off (ps)
     - -83.4 (46 endpoints)
     - -6.0 (8 endpoints)
   * - Hold at FF, sign-off (ps)
     - +2.2
     - +2.3
   * - Port-register skew at FF (ps)
     - 50.2
     - passes
   * - Clock slew at TT (ps)
     - 84.6 (17 pins)
     - 170.6 (31 pins)
   * - Slew pins at SS
     - 2
     - 1
   * - Flat timing, setup at SS (ps)
     - -102.9
     - -75.8

Own checks on runs 76 and 80
============================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run 73 with bank run 70
     - Run 80 with bank run 76
   * - Flat timing, setup at SS (ps)
     - -102.9 (miss)
     - -75.8 (miss)
   * - Flat timing, hold at FF (ps)
     - +4.2
     - +0.5
   * - Top cells' static drop, VDD and VSS
     - 1.692% and 1.471%
     - 1.699% and 1.530%
   * - Flat drop of both levels at 4 and 2 mW, VDD and VSS
     - 1.960% and 1.330%
     - 1.974% and 1.320%
   * - Flat drop at the sign-off's memory power (reported)
     - 3.252% and 2.900%
     - 3.280% and 2.912%
   * - SLVT share, bank and top
     - 15.9% and 11.1%
     - 16.5% and 10.6%
   * - Scan shift, four-state, bench from every start, floorplan, hand-off
     - pass
     - pass
   * - RTL comparison of the received-range memory's write data
     - 256 of 256 bits
     - 256 of 256 bits

The hand-off views were written from a checkout whose records were still
being brought up to date, and the script printed that seven paths differed
from commit 7f69470. None of them is an input of the views.
