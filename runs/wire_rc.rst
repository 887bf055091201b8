===================================
Wire capacitance at global route
===================================

Bank run 51 met setup by 1.0 ps after the repair at global route and missed
by 36.5 ps in the extracted database, where the release's bank lost 4.2 ps.
The top lost 24.5 ps in run 55 and 48.4 ps in run 47 before its ECO stage.
The loss was traced at the bank, through its worst routed path and through
every net.

The worst path, global route against extraction
================================================

The path from ``r9_pn[7]`` into ``u_bitmap.pending_groups[11]`` reads
+10.4 ps when the repaired database is routed globally again, and -36.5 ps
extracted. The clock paths differ by a few ps. The data path is 50.3 ps
longer, and half of that is one buffer of the tree that the placement step
built for the packet's low byte::

    global route    cap 19.2 fF  slew 125.8 ps  delay 129.2 ps  place5389/Y (BUFx2_ASAP7_75t_L), fanout 16
    extracted       cap 22.0 fF  slew 144.5 ps  delay 154.5 ps  place5389/Y (BUFx2_ASAP7_75t_L), fanout 16

Every later gate is 3 to 10 ps slower, from the slew and from wires 10 to 15%
heavier than estimated.

Every net
=========

The global-route estimate of run 51 (written with ``estimate_parasitics
-global_routing -spef_file``) was compared with the extracted SPEF net by
net, 42,681 nets in both.

.. list-table:: Extracted over estimated wire capacitance, bank run 51
   :header-rows: 1

   * - Extracted capacitance
     - Nets
     - Median ratio
     - Ratio of sums
   * - under 1 fF
     - 29,861
     - 0.58
     - 0.67
   * - 1 to 3 fF
     - 6,086
     - 1.06
     - 1.02
   * - 3 to 10 fF
     - 5,320
     - 1.12
     - 1.07
   * - 10 to 20 fF
     - 1,286
     - 1.12
     - 1.08
   * - 20 fF and more
     - 128
     - 1.14
     - 1.16

Resistance agrees within 4% above 1 fF, and the clock nets, which carry a
double-spacing rule, are estimated 21% heavy. The short nets are estimated
heavy by the global-route grid and carry little delay. The nets that set
the timing, between 3 and 20 fF, are estimated 10 to 12% light.

The routed length of every net on every layer was read from the routed DEF,
and the extracted capacitance was fitted to it per layer
(``scripts/fit_wire_rc.py``, nets over 2 um, clock nets left out).

.. list-table:: Wire capacitance per um (fF)
   :header-rows: 1

   * - Layer
     - Platform
     - Bank run 51
     - Top run 55
   * - M2
     - 0.185
     - 0.197
     - 0.168
   * - M3
     - 0.154
     - 0.172
     - 0.170
   * - M4
     - 0.189
     - 0.214
     - 0.195
   * - M5
     - 0.172
     - 0.148
     - 0.195
   * - M6
     - 0.176
     -
     - 0.131
   * - M7
     - 0.147
     -
     - 0.185

The fit leaves 0.59 fF rms on a mean of 3.37 fF at the bank (18,825 nets) and
1.28 fF on 4.60 fF at the top (26,722 nets). The bank's dense M2 to M4 carry
more than the platform's figures, which were correlated on smaller blocks,
and its M5 less, since M5 there runs over the memories between the straps.
The top's spine is dense on M5 and M7 and sparse on M6.

Fix
===

``flow/wire_rc.tcl`` takes the platform's figures and replaces each signal
layer's capacitance with the level's own fitted figure, and the placement
estimate's average with the length-weighted mean (0.188 fF/um at the bank,
0.179 at the top). Clock nets keep the platform's M5 figures, on which both
trees' latencies and the spine's correlation against the banks were
balanced. Every stage that estimates wires reads it, so placement, the tree
step and the repair at global route size against the wires that extraction
will see.

Result
======

.. list-table:: Setup at SS (ps), global route after repair against the routed and extracted database
   :header-rows: 1

   * - Run
     - Wire figures
     - Global route
     - Routed
     - Loss
   * - bank 51
     - platform
     - +1.0
     - -36.5
     - 37.5
   * - bank 58
     - fitted
     - -38.6
     - -22.7
     - -15.9
   * - top 55
     - platform
     - -8.2
     - -32.7
     - 24.5
   * - top 56
     - platform
     - -22.0
     - -37.0
     - 15.0
   * - top 59
     - fitted
     - -2.5
     - -23.3
     - 20.8

The bank's global route now errs on the safe side, by 15.9 ps. The top's
loss is not in the signal wires. Its worst routed path in run 59, from the
AXI register ``req_write`` into ``rsp_data[3]``, reads +32.2 ps when the
database is routed globally again and -23.3 ps extracted. 43.8 ps of the
difference is in the AXI clock's launch path: the wire from the divider's
feed buffer to the divider, about 150 um on the clock layers, takes 58.7 ps
against an estimate of 33.6 ps, and the divided clock's inverter (INVx1,
12 fF, 190 ps of slew) and the clock mux (AO22x1) each add a few ps. The
data path lost 24.1 ps and the capture clock gained 12.6 ps. The clock nets
keep the platform's estimate, so this part of the loss stays, and the
divider's clock path is open.
