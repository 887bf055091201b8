=================================
Top after the first release
=================================

Top run 55 builds the top from commit 1c4f915's flow on bank run 51's views:
the decoder's first two stages rebalanced with ``skid_valid``'s select split
over eight kept copies (run 53, ``top_decoder.rst``), port registers kept on
their interface's leaves, and the ECO stage's buffers on long bank input
nets (run 54, ``top_port_registers.rst``). It ran from synthesis to the
final database, with a partial sign-off.

Flow figures
============

.. list-table:: Setup at SS (ps), flow's figures
   :header-rows: 1

   * - Stage
     - Run 47 (release)
     - Run 55
   * - placement
     - -3.8
     - -3.2
   * - tree, after repair
     - -15.9
     - -5.2
   * - global route, after repair
     - -15.3
     - -8.2
   * - routed and extracted, before the ECO stage
     - -63.7
     - -32.7
   * - ECO stage
     - -11.0
     - refused, -32.7 passed on

The loss from global route to the routed database fell from 48.4 to 24.5 ps,
but no change was aimed at it, so the reason is not known. The routed
database's worst paths are still the decoder's D1 to D2 fields, now from the
carried byte (``u_decoder1.d1_data[250]`` into ``u_decoder1.d2_gap[2]``,
-32.7 ps, and ``u_decoder0.d1_data[245]`` into ``u_decoder0.d2_gap[26]``,
-26.6 ps).

Shift-mode hold
===============

Global route left hold at -146.9 ps at SS and -247.8 ps at FF after repair,
which hold repair could not mend (RSZ-0064, two buffers inserted). The path
is the shift-mode clock of the AXI registers::

    93.5 ^ divided$_SDFF_PN0_/CLK
   482.5 ^ req_wdata[6]$_DFFE_PP_/SI     (36 hold buffers on the way)
   ...
   308.7 ^ u_decoder0.d3_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   341.4 ^ clkbuf_0_u_decoder0.d3_clk/Y (BUFx12_ASAP7_75t_SL)
   383.1 ^ clkbuf_bypass/Y (BUFx16f_ASAP7_75t_SL)
   422.1 ^ u_clock_mux.u_mux/Y (AO22x1_ASAP7_75t_R)
   485.3 ^ req_wdata[6]$_DFFE_PP_/CLK
                                          -243.9 slack (VIOLATED), fast corner, before the ECO stage

The tree step that gives the clock mux's bypass input a buffer of its own
chose its feed by arrival among every clock net of the tree, and in this
placement that was decoder 0's gated D3 clock. Its enable would also stop
the AXI registers in capture mode. The ECO stage repaired setup and slew
(TNS -1.13 to -0.23 ns, 303 buffers on nets over 272 ps and on the bank input
nets over 100 um) but refused its result, because this hold read 1.6 ps
worse, so run 55's final database is its routed one. The feed is now chosen
only among nets that the clock port reaches through buffers alone (commit
fe01971). On run 55's placement the tree step then feeds the bypass from
``clknet_4_7_0_clk_regs`` and ends with hold at +6.1 ps after its repair.
Global route and the later stages were not rerun with it.

Sign-off
========

``signoff run --only clocks,slack,electrical`` on run 55 (the routed
database, since the ECO stage refused its result) gives SIGNOFF PARTIAL with
all three open. DRC, LVS, IR and the rest were not run on it. The
routing-rule repair left the 17 markers that both region grids show on 4 nets,
which only the sign-off's DRC can judge.

.. list-table:: Port-register skew, ``clk``, both modes (limit 47.15 ps)
   :header-rows: 1

   * - Corner
     - Run 47
     - Run 55
   * - SS
     - 55.0 (``u_decoder0.skid_valid``)
     - 37.2 (``u_decoder0.skid_select[7]``)
   * - TT
     - 57.6
     - 43.7
   * - FF
     - 58.8
     - 46.2

Every port register of ``clk`` (1,773 with the copies) now lies within the
limit at every corner, with 1 ps to spare at FF, and the AXI interface within
13.3 ps of its 94.3 ps. The check still fails on clock slew at TT (84.0 ps
against 60 ps at ``s_axi_rdata[18]``, 11 pins of the AXI registers' tree),
which was not traced.

Setup misses by 32.7 ps at SS (115 endpoints, TNS -1.11 ns) in decoder 1's
D1 to D2 fields, the routed database's own figure. Hold misses by 133.0 ps
(shift, SS) to 41.5 ps (functional, FF) at ``s_axi_bresp[1]``'s scan input
from ``scan_in[9]``, on the AXI registers clocked through the gated bypass
above. The slew limit is broken at 21 pins at SS (worst 372.6 ps at
``_44019_/Y``), because the ECO stage's buffers were refused with the rest of
its result, so the long bank input nets' fix was not tested either.

Run 56: the bypass fix alone
============================

Run 56 rebuilt the top from its tree stage with the bypass fix (fe01971) on
bank run 51. The bypass now hangs on ``clknet_4_7_0_clk_regs``, and shift
mode reaches the AXI registers at 511.2 ps against 538.1 ps in functional
mode. The shift-mode hold of run 55 was gone, but the repair still left one
endpoint, a scan input that ``scan_in[9]`` reaches through its port buffer
alone::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
          410 |       0 |       3 |            0 |    +0.0% | -233.531 | -289.857 | s_axi_bresp[1]$_SDFFE_PP0P_/SI

The chain that starts there enters an AXI register, which both modes clock
about 140 ps after the core's mean, while the scan input's budget is taken
at that mean. Global route read -22.0 ps of setup and -130.9 ps of hold at
SS after repair, and the routed database -37.0 ps and -141.0 ps. The ECO
stage again gave up on the same endpoint. The run was stopped in the ECO
stage's detailed routing, since run 59 carries the fix.

Run 59: hold delay cells and fitted wires
=========================================

Run 59 is the top on bank run 58's views, with the wire capacitance fitted
to the top's own extraction (``wire_rc.rst``) and the tree stage's delay
cells. After the tree's own repair, each endpoint still short of its 10 ps
hold margin, with 150 ps of setup to spare, gets an HB4 cell in front of its
pin, one a round, until none is short. On run 59 that took hold at SS after
the tree from -155.2 to +10.9 ps, with 140 cells on 94 pins, among them the
scan input above. The 24 pins left short without setup room are the data
inputs of AXI registers at FF, where the flow's session, with both corners
loaded, gives the divided clock the slow corner's latency up to its divider,
a miss that sign-off, one corner at a time, does not see.

.. list-table:: Setup at SS (ps), flow's figures
   :header-rows: 1

   * - Stage
     - Run 55
     - Run 56
     - Run 59
   * - placement
     - -3.2
     - -3.2
     - -3.0
   * - tree, after repair
     - -5.2
     - -5.8
     - 0.0
   * - global route, after repair
     - -8.2
     - -22.0
     - -2.5
   * - routed and extracted, before the ECO stage
     - -32.7
     - -37.0
     - -23.3

The ECO stage of run 59 repaired setup at SS from -23.3 to -10.5 ps (TNS
-468.8 to -105.4 ps) and placed 275 slew buffers, then refused its result::

    refused hold_wns_fast_ps -161.6 (was -161.4)

The figure is the flow's FF hold at an AXI register, which its two-corner
session times with the slow corner's latency up to the divider (sign-off
reads -5.8 ps at FF, at a decoder input). A figure within 1 ps of its value
before now counts as unchanged (commit e2e64ac), and the rerun ECO stage
kept the same result. The routing-rule repair left 10 markers of the
router's own check on 8 rerouted nets.

Run 59's sign-off
=================

.. list-table:: Top sign-off, runs 55 and 59
   :header-rows: 1

   * - Check
     - Run 55 (partial)
     - Run 59
   * - setup, SS
     - -32.7 ps, 115 endpoints
     - -10.5 ps, 25 endpoints (TNS -0.11 ns), ``u_decoder0.head_data[14]``
       into ``u_decoder0.d1_delay[3]``
   * - hold
     - -133.0 ps (shift, SS) at ``s_axi_bresp[1]``
     - -10.4 ps (shift, SS) to -5.3 ps (shift, FF), one endpoint,
       ``rx0_data[15]`` into ``u_decoder0.skid[15]``
   * - slew, capacitance
     - 21 pins over at SS
     - none at any corner

The electrical class is closed: no pin is over the slew or capacitance limit
at any corner. The hold miss is a decoder input whose register stands on the
skid stage's gated subtree, 51 ps after the port budgets' reference register
at SS, with only its port buffer (27.7 ps) between. It has 391 ps of setup
slack, but the tree stage's delay cells were placed before routing, when the
estimate showed no miss, and the ECO stage's hold repair did not reach it.

Other checks of run 59's sign-off
=================================

DRC, LVS, routing, placement, the grid, power, equivalence, the RTL
comparison, gate-level simulation, crossings, mutants, constraints and the
recorded figures pass. The clocks check keeps port-register skew within
47 ps at every corner (43.5 ps at SS at ``u_decoder1.head_space``, 31.7 ps at
TT, 26.7 ps at FF) and fails on clock slew at TT, 100.4 ps at
``u_decoder1.carry_byte[2]``'s clock pin and 23 more pins, which was not
traced. The IR check repeats the sign-off's figure at the banks' single
nodes (5.52% on VDD, 5.57% on VSS), and ``levels`` follows the bank's
sign-off.

Open
====

The decoders' first two stages lead setup (-10.5 ps), one decoder input
misses hold by 10.4 ps, the AXI clock's launch path holds most of the top's
routing loss (``wire_rc.rst``), and 24 clock pins are over the clock slew
limit at TT. The top was not rebuilt on bank run 62, and flat timing was not
rerun.

FF hold in the ECO stage's acceptance
=====================================

The ECO stage's session loads both corners, and at FF it times ``clk_axi``
with the slow corner's latency up to the divider, so its FF hold reads about
-185 ps at an AXI register's scan input (``scan_in[9]`` into
``s_axi_bresp[1]``), where the worst that sign-off, one corner at a time,
reads in ``func`` at FF is -3.6 ps. In
release 1.1 (run 64) that figure moved from -183.4 to -185.5 ps, and the
stage refused a repair that took setup at SS from -23.2 to -12.0 ps and
placed 283 slew buffers (``release.rst``). The stage now judges FF hold on
the path groups that the level's configuration names, ``clk`` at the top,
and only reports the figure over every group. The bank names none and is
judged as before. On run 64's routed database the judged figure reads
-4.0 ps (TNS -11.9 ps) against -183.4 ps over every group, and the stage's
hold report after the repair shows ``clk``'s paths at +2.0 ps at FF, so the
stage would have kept run 64's result. The change has not yet run in a full
ECO stage.
