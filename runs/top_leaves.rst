=====================================================
Run 43: the top's clock leaves and the long bank nets
=====================================================

Run 43 is the top rebuilt from run 39's placement (commit aa2aa73 and the
per-level settings of the commit after it), on bank run 38. It takes on the
three clock and electrical misses of run 39's sign-off: port-register skew
78.8 ps at SS against 47 ps, clock slew 72.2 ps at TT against 60 ps, and 21
pins over the 320 ps slew limit.

Full sign-off of run 39
=======================

Run 39's final database was signed off in full before run 43 replaced it
(signoff 1.6d, 8,049 s, DRC most of it). DRC, LVS, routing, placement,
grid, gate-level simulation, equivalence, the RTL comparison, power and
constraints passed. Slack, clocks, electrical and IR stayed open with the
figures of `signoff/pending`::

    SIGNOFF OPEN ack_tracker (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels
    fail drop/VDD: 5.4667 % (at most 2.5), 38.3 mV at g_bank[5].u_bank (300.276, 281.508)
    fail drop/VSS: 5.522 % (at most 2.5), 38.7 mV at g_bank[0].u_bank (85.74, 55.62)

The IR figures are again those of a bank joined to the grid at one node, so
the 'tool:' row stays, retried on run 39.

Late and wide leaves
====================

Every late port register of run 39 hangs on a leaf buffer that is itself
late, not on a long leaf wire. The tree builder's last branches fed leaves
far from them: ``clkbuf_5_6_0_clk_regs`` at y = 192.7 um fed leaves down to
y = 11.5 um through two wire repeaters, and the decoders' gated trees fed
leaves at y = 253 um from branches at y = 67 um::

    debug: clknet_leaf_425_clk_regs late +101.4 span 3.3 at 174.112 12.374 parent clknet_5_6_0_clk_regs (clkbuf_5_6_0_clk_regs at 189.971 192.706, 12 loads)
    debug: clknet_leaf_6_u_decoder1.head_clk late +62.5 span 16.3 at 191.165 253.232 parent clknet_2_1__leaf_u_decoder1.head_clk (clkbuf_2_1__f_u_decoder1.head_clk at 204.281 66.889, 12 loads)

The cause is in the tree builder's geometry. Its sink clustering scales x
by the sinks' width and y by their height, and then compares distances with
the diameter divided by the smaller of the two. For the spine's register
tree the sinks span 28 x 250 um, so a 20 um diameter allows about 180 um
along y, and the H-tree is laid out on the same square scale::

    [INFO CTS-0024]  Normalized sink region: [(128.548, 8.44759), (156.684, 258.798)].
    [INFO CTS-0025]     Width:  28.1360.
    [INFO CTS-0026]     Height: 250.3504.

A step after the tree builder now corrects the leaves, with the arrivals of
the placement estimate at SS. A leaf more than 20 ps after its tree's median
is fed from the net of its own tree whose arrival brings it nearest the
median: a branch within 30 um directly, any other through a buffer of its
own beside that net's driver. Wires are taken at 0.4 ps a micron. The sinks
of a leaf wider than 40 um then move to the nearest leaves of the same tree
that are on time and have room::

    cts: leaves as built: 819 leaves, 53 over 20 ps after their tree's median (-133.8 to +69.7 ps), 39 wider than 40 um
    cts: 1 late leaves fed from a nearer branch, 52 through a buffer of their own, 9 buffers removed: 819 leaves, 0 over 20 ps after their tree's median (-134.8 to +18.1 ps), 39 wider than 40 um
    cts: 261 sinks of wide leaves moved, 118 kept, 17 buffers removed: 803 leaves, 0 over 20 ps after their tree's median (-134.6 to +19.6 ps), 20 wider than 40 um

A first version that only took wide and late leaves apart moved 371 sinks
and kept 427, because a late leaf's neighbours were late too, so it was
stopped before routing. Early leaves (down to -134 ps from their tree's
median) are left as they are, since the step moves only late and wide ones.

The port registers at the tree step, from the same diagnostic session on
both databases (placement estimate, the flow's constraints):

.. list-table::
   :header-rows: 1

   * - Figure at the tree step
     - Run 39
     - Run 43
   * - port registers' worst offset from their mean at SS
     - +76.2 ps (``u_decoder0.skid_valid``)
     - +24.5 ps (``evt0_data[77]``)
   * - at FF
     - +61.5 ps
     - +20.2 ps
   * - port registers over 47 ps at SS
     - 12 of 1,746
     - 0 of 1,746
   * - worst register clock-pin slew at SS
     - 61.4 ps
     - 57.7 ps
   * - setup WNS / TNS before repair
     - -211.3 ps / -17.41 ns
     - -198.7 ps / -14.05 ns

Global route
============

The global route's setup repair stopped in run 43's first attempt, after it
had removed a buffer and put it back::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (47, 391) usage=65531 limit=3400

The usage is an unsigned count below zero, so the incremental router lost
track of a removed net's route. The repair now keeps every buffer at the
top's global route (``groute_keep_buffers``), and the second attempt ended
with no overflow:

.. list-table::
   :header-rows: 1

   * - Figure at global route, after repair (flow's report)
     - Run 39
     - Run 43
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS at SS
     - -17.8 ps / -0.12 ns
     - -15.3 ps / -0.18 ns
   * - hold WNS at SS / FF
     - +9.3 / +10.0 ps
     - +12.0 / +10.0 ps

The bank's global route was rerun by mistake with these scripts, whose new
steps are off for the bank. It gave run 38's figures again (overflow 0,
setup -77.9 ps, hold +33.0 ps at SS), so the bank's routed database of run 38
was kept.

Long nets into the banks
========================

The 21 slew pins of run 39 are the bank feed's output inverters of the
lowest pair and a few buffers. The feed registers of banks 0 and 1 were
placed at y = 150 to 237 um, next to the crossbar, while their banks end at
y = 109 um, so each inverter drives up to 190 um of wire into a bank pin. The
global route's estimate showed the slew repair nothing to do there, and
extraction gave up to 510 ps at the bank pin (the flow's extraction).

The ECO stage now reads the slew of the extracted wires against 85% of the
limit (272 ps) and puts a buffer halfway along each such net, unless the
midpoint lies in a bank. On run 39's routed database this gave 134 buffers,
left five nets (four AXI read data nets to the ports and one whose midpoint
is in a bank) and 17 port nets to the port buffers.

Result
======

Detailed routing ended with no violation and -63.7 ps of setup on the
flow's extraction, the worst path a clock gate's enable in the second
decoder. The ECO stage's first attempt stopped in the slew step, because the
banks were still held from the setup repair when a buffer went onto their
``test_mode`` net::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net net17606

The step now runs after the clock sinks are released, with the tree's cells
released for it too. The second attempt put 144 buffers on nets over 272 ps,
left seven nets and 22 port nets, repaired hold with six buffers and routed
every net again with no violation::

    setup_wns_slow_ps -63.7 -11.0
    hold_wns_slow_ps -0.7 6.2
    hold_wns_fast_ps -4.3 3.8

Run 43's final database was signed off for slack, clocks, electrical, IR,
LVS, routing and placement (``signoff run --only``, so no verdict). DRC and
the function checks were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 39
     - Run 43
   * - setup WNS / TNS at SS
     - -32.5 ps / -0.51 ns (65 endpoints)
     - -11.0 ps / -0.15 ns (37 endpoints)
   * - hold
     - met at every corner
     - met at every corner
   * - port-register skew at SS / TT / FF
     - 78.8 / 67.6 / 63.8 ps (12 registers over)
     - 55.0 / 57.6 / 58.8 ps (1 register over)
   * - clock slew at TT
     - 72.2 ps at 4 pins
     - within 60 ps
   * - pins over the slew limit at SS
     - 21 (423.3 ps)
     - 2 (347.7 ps)
   * - routing rules
     - passed
     - 1 M3 corner-spacing marker
   * - IR at the banks' single nodes
     - 5.47% / 5.52%
     - 5.47% / 5.52%

The one late port register left is ``u_decoder0.skid_valid`` (432.7 ps
against a mean of 377.7 ps at SS). The worst setup path is now inside the
first decoder (``d1_entry[0]`` to ``d2_gap[21]``). The routing marker lies
between ``net17856`` and ``net23921`` at (180.099, 182.997) um, where the
detailed router had reported none, and it is listed as a miss.

Flat timing of both levels (top run 43, bank run 38) still misses only the
bank's setup (-82.1 ps), with hold at +20.0 ps (SS) and +3.8 ps (FF) in both
modes, every flop between 125.6 and 469.3 ps and every memory between 395.2
and 489.2 ps at SS. Scan shift passed through all 16 top chains (1,749 s),
and the SLVT shares are 17.7% (bank) and 10.3% (top).
