==========================================
Top port registers and the bank input slew
==========================================

The top's tree and global route were built again from run 47's placement
with the tree step of commit 3d783f3, and not routed further. The figures
come from a timing session of the flow's constraints on each database, one
corner a session, with the placement estimate (tree stage), the global
route's estimate, or the extraction of run 47's routed database from its
ECO stage. A port register's arrival is taken midway between its early and
late latency and compared with the mean of every register of its clock, as
sign-off does. On run 47's routed database that session gives the
port-register skew of run 47's sign-off to within 1 ps (54.0, 56.8 and
58.0 ps against 55.0, 57.6 and 58.8 ps at SS, TT and FF), and on its global
route 57.7, 60.9 and 62.2 ps, so the global route already shows the miss.

Port registers
==============

A port register is a register whose data input depends on a top input, or
that drives a top output, with the clock and the test controls (``scan_en``,
``test_mode``, held by case analysis in functional mode) left out. The
query finds 1,759 such registers on ``clk`` in run 47, as sign-off counts
them, in the interfaces ``rx0`` and ``rx1`` (695 each), ``evt0`` and
``evt1`` (129 each), ``ntc`` (97) and a few test and reset registers.

Run 47's tree stage put ``u_decoder0.skid_valid`` 5.6 ps after the mean at
SS, and its sign-off put it 55.0 ps after. Its leaf buffer
``clkbuf_leaf_1_clk_regs`` stood 28 um from it among 13 bank feed registers
of the second pair, and was itself fed by the late-leaf step over 149 um from
``clkbuf_leaf_feed_41``. On the extracted wires that leaf buffer took
125.9 ps against 73.3 ps estimated::

     1   35.6   19.7   30.6  335.2 ^ clkbuf_leaf_feed_41/Y (BUFx12_ASAP7_75t_SL)
    14   13.0   33.0  125.9  461.0 ^ clkbuf_leaf_1_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                36.2    5.7  466.8 ^ u_decoder0.skid_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

The register is ungated, while nearly every other register of the first
decoder hangs on one of its clock gates, so the ungated tree has few leaves
near it. The next latest port registers of run 47 after extraction
(``u_decoder1.head_conn[0]`` and ``[1]``, +22.5 ps) sit on a leaf fed over
137 um as well.

Change
======

The tree step (``flow/cts.tcl``) now finds the port registers by that query
after its late-leaf and wide-leaf steps, and groups them by interface. A
port register moves when its clock wire below the branch (from the branch
buffer to the leaf buffer and on to the register) is longer than 100 um, or
when its leaf lies more than 20 ps from its interface's median in its own
tree. It goes to the nearest leaf of its own tree within 20 um that is
neither, the interface's own leaves first, and else to a leaf buffer of its
own beside such a leaf and on that leaf's branch. Registers under a clock
gate stay in the gate's tree. The settings stand in the top's configuration
only (``port_wire``, ``port_reach``, ``port_band``, ``test_ports``), so the
bank's tree is built as before. The tree step also writes
``cts_port_fanout.rpt``, the worst path from every port register that
reaches more than 64 loads through buffers.

On run 47's placement the step moved six registers and left fourteen whose
tree has no fitting leaf near them (skid and head registers of both decoders
on their gates' trees)::

    cts: u_decoder0.skid_valid$_SDFF_PP0_ (rx0) 27.7 um from its leaf, fed over 149.3 um, +0.0 ps from its interface, now on clknet_port_3 beside clknet_leaf_6_clk_regs, 58.3 um from it
    cts: port registers with 2 moved to a nearer leaf and 4 to leaves of their own, 0 buffers removed, ...

Each move keeps the register in its own tree, and afterwards every port
register's leaf lies within 24.4 ps of its interface's median there. The
gates, the divider and the spine's delay chain came out as in run 47, as did
the tree stage's figures after its repair (setup -15.9 ps at SS, hold
-111.0 ps at FF).

``u_decoder0.skid_valid`` stays where the placer put it, at (176.4, 106.5)
um, which lies among the first decoder's port registers (y from 10 to 222
um, 43 of them between 100 and 120 um). It drives the 256-bit ``arriving``
select through seven placement buffers in a chain, about 600 ps at SS,
which the report shows with +23.9 ps of slack at the tree step::

     2    4.8   71.6   90.7  509.5 ^ u_decoder0.skid_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    17   17.8   79.0   62.3  571.8 ^ place15804/Y (BUFx3_ASAP7_75t_L)
    ...
    27   22.3  139.3   95.7 1110.4 ^ place15797/Y (BUFx2_ASAP7_75t_L)

Results
=======

Worst port-register offset from the mean on ``clk`` (1,759 registers), and
the offset of ``u_decoder0.skid_valid``, against the bound of 47.15 ps:

.. list-table::
   :header-rows: 1

   * - Database
     - SS
     - TT
     - FF
   * - run 47, tree stage: worst / ``skid_valid``
     - 26.6 / +5.6 ps
     - 21.4 / +10.6 ps
     - 19.1 / +12.9 ps
   * - new tree stage: worst / ``skid_valid``
     - 21.3 / +13.5 ps
     - 17.5 / +12.8 ps
     - 18.7 / +13.0 ps
   * - run 47, global route: worst / ``skid_valid``
     - 57.7 / +57.7 ps
     - 60.9 / +60.9 ps
     - 62.2 / +62.2 ps
   * - new global route: worst / ``skid_valid``
     - 26.3 / +17.0 ps
     - 20.2 / +16.9 ps
     - 17.3 / +17.3 ps
   * - run 47, routed and extracted: worst / ``skid_valid``
     - 54.0 / +54.0 ps
     - 56.8 / +56.8 ps
     - 58.0 / +58.0 ps
   * - run 47, sign-off
     - 55.0 ps
     - 57.6 ps
     - 58.8 ps

On the new global route the worst register at SS is ``u_decoder1.skid[247]``
(26.3 ps early). At SS the interfaces span -19.3 to +17.0 ps (``rx0``),
-26.3 to +14.6 ps (``rx1``), -6.1 to +18.0 ps (``evt0``), +7.5 to +17.6 ps
(``evt1``) and +0.4 to +12.0 ps (``ntc``), against -29.5 to +57.7 ps and
-26.0 to +13.1 ps for the two decoders in run 47. The AXI
registers on ``clk_axi`` stay within 11.1 ps of their mean.

The global route's setup reads -30.3 ps (TNS -0.21 ns) after its repair,
against -15.3 ps in run 47, with hold at +11.4 ps (SS) and +8.9 ps (FF). The
worst path is an input path of the first decoder, ``rx0_data[79]`` into
``u_decoder0.head_tables[36]``, which carries a 72 ps hold buffer of the
global route's repair. Its cause was not traced. The path from
``u_decoder0.skid_valid`` kept +23.9 ps at the tree stage.

Slew pins
=========

Both pins over the limit in run 47 drive nets from the lowest pair's bank
feed registers into their banks. The feed registers of banks 0 and 1 stand
at y = 165 to 193 um, next to the crossbar, while those banks' pins lie
below y = 109 um, so each output inverter drives the whole distance:

.. list-table::
   :header-rows: 1

   * - Driver
     - Net
     - Load
     - Length
     - Routed (run 47)
     - After the ECO stage (run 47)
   * - ``_42826_`` (INVx2, 212.7, 165.4 um)
     - ``g_bank[1].u_feed.up_data[38]``
     - ``g_bank[1].u_bank/up_data[38]`` at (215, 16) um
     - 153 um
     - 28.0 fF, 231.5 ps
     - 42.1 fF, 347.7 ps
   * - ``_43075_`` (INVx2, 173.2, 193.2 um)
     - ``g_bank[0].u_feed.up_data[6]``
     - ``g_bank[0].u_bank/up_data[6]`` at (171, 7) um
     - 188 um
     - 25.6 fF, 210.4 ps
     - 41.6 fF, 344.3 ps

Both stayed under the ECO stage's 272 ps target on the routed wires, so its
slew step passed them. The stage then routes every signal net again, and
the new routes gave both nets about 60% more capacitance at the same length.
Their paths keep more than 430 ps of setup slack. The ECO stage now also
buffers, halfway as before, every net into the banks whose driver is more
than 100 um from its farthest bank pin (``eco_bank_wire``, top only),
whatever its slew on the routed wires.

A first fix split every net longer than 120 um in the global route's
electrical repair (``repair_design -max_wire_length``). It added 1,235
buffers in 889 nets instead of 524 in 301, after setup repair, and the
global route's setup fell from -15.3 to -77.7 ps, with the worst path from
``rx0_valid`` through three new repeaters into the first decoder's skid
gate. It was taken out.

On run 47's routed database the selection gives the 152 nets over 272 ps and
103 nets into the banks longer than 100 um, among them both nets above, and
two nets whose midpoint lies in a bank (``net662`` and ``net17614``, left as
before). The ECO stage itself was not run with the change, so the slew after
its new routes is not measured.

Routing loss
============

Not worked on. Run 47 reads -15.3 ps of setup after the global route's
repair and -63.7 ps on the extracted routed database before its ECO stage.
The routed worst path (``src_record[2]`` into the enable of
``u_decoder1.pass_gate``) spends 173.7 ps in one AOI21x1, ``_69623_``, whose
output net carries 18.9 fF at sign-off, the largest of any top output pin.
Its figure at global route was not read.

Not run
=======

Detailed routing of the new tree was started on three cores and stopped in
its first pass after 37 minutes, so there is no routed or extracted figure of
the new tree, and the ECO stage, the final stage and sign-off were not run on
it. The new tree's port-register skew therefore rests on the global route's
estimate, which read run 47's miss 3 to 4 ps above its sign-off. Placement
was not changed: ``skid_valid`` still drives its select through a chain of
seven buffers. The stages were run with make's ``-o`` on the placement, the
tree and the bank's abstract, since the settings added after them are read
only by later stages. The bank was not rebuilt. A change to
``flow/cts.tcl`` or ``flow/eco.tcl`` reruns the bank's stages from its tree,
whose result the top-only settings leave as it was.
