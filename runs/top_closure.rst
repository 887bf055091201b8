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

Open
====

The top is to be rebuilt from its tree stage with the bypass fix, so that
the ECO stage's result is kept and the slew pins, hold and the decoder's
setup can be judged on it. The decoder's D1 to D2 fields lead setup in both
decoders after routing, now from the carried byte, and the routing loss was
not studied.
