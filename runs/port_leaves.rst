==========================
Port registers' own leaves
==========================

The build folder started empty, so both levels were built again by ``make
signoff``. Bank run 70 is bank run 65 built from the same inputs, and its
sign-off reads the same figures (``SIGNOFF PASS ack_bank``, setup +2.898 ps
at SS, hold +5.086 ps at FF, drop 0.353%).

Leaves of their own
===================

Run 69 failed port-register skew at ``u_decoder0.head_data[237]`` (+54.4 ps
at SS), and two leaf buffers beside each other at (176.47, 41.85 um) read
4.2% of static drop. Neither was traced there. Run 71 built the top of
54d22cf on the placed bank's views up to the tree stage, so that the port
registers' step could be read. The placed views carry no bank clock tree, so
the stage could not balance the spine against them, and its hold repair
later stopped on its buffer limit (RSZ-0060). That part of the stage was
not read.

The step found one leaf of decoder 0's head clock 20.4 to 21.9 ps after its
interface's median, just outside the 20 ps band, and gave each of its
registers a BUFx12 leaf buffer of its own beside the same sibling leaf::

    cts: u_decoder0.head_data\[237\]$_DFF_P_ (rx0) 2.2 um from its leaf, fed over 53.2 um, +20.8 ps from its interface, now on clknet_port_16 beside clknet_leaf_35_u_decoder0.head_clk, 16.3 um from it
    cts: port registers with 8 moved to a nearer leaf and 63 to leaves of their own, 6 buffers removed, ... rx0 704 -18.8 to +76.0, ...

Fifty-one buffers on one branch slowed the branch, so the registers moved
from +21.9 to +76.0 ps after their median, and the stacked SLVT buffers drew
their switching current from one short stretch of rail. The register that
failed the skew check in run 69 is among them, and the buffers that failed
its drop check stood at the same spot. The stage now lets later registers share a buffer of their
own, up to a leaf's 14 loads within 20 um of its first register (7555562).
Run 72 repeated run 71's tree stage with the change, and run 73 is the top
built by ``make signoff`` at 7555562.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree stage, port registers' step
     - Run 71
     - Run 72
     - Run 73
   * - Registers given leaves of their own
     - 63
     - 63
     - 66
   * - Buffers added for them
     - 63
     - 7
     - 7
   * - Spread of ``rx0`` after the step (ps)
     - -18.8 to +76.0
     - -18.8 to +15.1
     - -19.0 to +15.2

ECO stage
=========

Run 73's ECO stage stopped in its setup repair, after 150 passes had taken
setup at SS from -85.3 to -13.0 ps::

    [ERROR ODB-0370] Attempt to disconnect term SI of dont_touch instance g_bank\[4\].u_feed.up_data\[34\]$_DFF_P_

The repair holds the flops for its setup pass. A gate clone takes some of
its gate's loads, and one of them was the scan input of a held flop. The
setup repair now runs without cloning (d7e0faa). The bank's ECO stage ran
again with that change and wrote the same database (four threshold swaps and
one pin swap, no clone), so the bank's later stages did not run again. The
top's ECO stage then read::

    eco before: setup_wns_slow_ps -85.3 setup_tns_slow_ps -2756.0 ... hold_wns_fast_ps -7.9
    [INFO RSZ-0051] Resized 184 instances: 59 up, 0 up match, 0 down, 125 VT
    [INFO RSZ-0043] Swapped pins on 59 instances.
    [INFO RSZ-0032] Inserted 47 hold buffers.
    eco: 209 buffers on nets over 272 ps of slew, 8 nets left

The repair's own estimate ended at -6.5 ps, but the extracted result after
routing reads -83.0 ps (TNS -0.90 ns), on the path from ``rx0_valid`` to the
enable of decoder 0's skid clock gate. The gate is clocked at 205 ps, about
210 ps before the port budget's reference register, and the path runs over a
wire from the south pins that takes 177 ps into one AND3x4::

    377.0  792.1 v input external delay
    36.9   829.0 v rx0_valid (in)
    36.1   913.0 v wire27073/Y (BUFx16f_ASAP7_75t_SL)     40.1 fF
   176.6  1089.6 v _68277_/Y (AND3x4_ASAP7_75t_SL)
    25.9  1138.4 v u_decoder0.skid_gate.u_icg/ENA
          1055.5   data required time
           -83.0   slack (VIOLATED)

Before the ECO the worst path ran from ``rx0_data[54]`` into
``u_decoder0.head_tables[21]``, clocked at 352.1 ps against the reference
register's 415.6 ps, so run 73 starts its ECO 38.5 ps below run 69 (-85.3
against -46.8 ps). The only change to the flow between the two is the port
registers' step, and run 69's own-leaf buffers made one head leaf later.
Whether that leaf gave run 69's input paths their margin was not traced.
Decoder 0's input paths need their registers nearer the reference register
or a shorter wire from the south pins, and neither was tried.

Run 73 sign-off
===============

The bank's sign-off passes (``SIGNOFF PASS ack_bank``), and the top's
reads::

    FAIL  clocks  port_skew/func/FF/clk: 0.05023 ns (at most 0.04715), u_decoder1.skid_select[3]$_DFF_P_/CLK at 0.3015, mean 0.2513; 10 of 1778 port registers over
                  slew/func/TT: 84.609 ps (at most 60), req_valid$_SDFF_PP0_/CLK; 17 of 8055 pins over
    OPEN  slack   setup/func/SS: -0.08338 ns (at least 0), rx0_valid to u_decoder0.skid_gate.u_icg/ENA; 46 of 17891 endpoints miss, by 0.9069 ns in all
    OPEN  electrical  slew/func/SS: 2 pins over; worst output931/A 0.3953 ns (at most 0.32), clkbuf_leaf_425_clk_regs/A 0.3229 ns (at most 0.32)
    OPEN  ir      drop/VDD: 5.3883 % (at most 2.5), 37.7 mV at g_bank[4].u_bank (86.771, 281.508)
    PASS  drc, lvs, crossings, equiv, rtl, gatesim, bench, coverage, mutants, levels, routing, placement, grid, power

Port-register skew at SS and TT now passes, and the clocks check asked for
their pending rows to be removed, which was done. The ``record`` check
failed only because ``runs/signoff.csv`` still held run 69's setup figure,
and it now holds run 73's. The FF figure
fails at ``u_decoder1.skid_select[3]``, a register that the tree stage left
on its leaf because no leaf of its tree was near and on time::

    cts: u_decoder1.skid_select\[3\]$_DFF_P_ (rx1) 3.9 um from its leaf, fed over 213.4 um, +0.0 ps from its interface, left, since no leaf of its tree is near and on time

The clock slew is the AXI registers' leaf described below. The top cells'
drop fell from 4.242% to 1.692%, at a filler cell and no longer at a leaf
buffer, although four of the shared buffers still stand together at
(176.0, 41.3 to 41.9 um), each driving 13 or 14 registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - Run 69
     - Run 73
   * - Setup at SS before the ECO stage, flow's report (ps)
     - -46.8
     - -85.3
   * - Setup at SS, sign-off (ps)
     - -35.2 (57 endpoints)
     - -83.4 (46 endpoints)
   * - Hold, worst over modes and corners (ps)
     - +0.4 (FF)
     - +2.2 (FF)
   * - Port-register skew (ps)
     - 54.4 (SS), 56.7 (TT), 61.8 (FF)
     - passes at SS and TT, 50.2 (FF)
   * - Clock slew at TT (ps)
     - 89.4 (18 pins)
     - 84.6 (17 pins)
   * - Slew pins at SS
     - 1
     - 2
   * - Flat timing setup at SS (ps)
     - -70.7
     - -102.9
   * - Flat timing hold (ps)
     - +0.4 (FF)
     - +4.2 (FF)
   * - Top cells' static drop, VDD (``make ir-cells``)
     - 4.242% at ``clkbuf_port_11``
     - 1.692%
   * - Flat static drop of both levels, VDD at the specification's memory
       power (``make ir-flat``)
     - 4.110% at ``clkbuf_port_11``
     - 1.960%

Scan shift passes through every chain (the top's in 780 s), and the RTL
comparison, four-state, the bench from every start, the SLVT share (bank
15.9%, top 11.1%), the floorplan check and the hand-off views pass.

RTL comparison
==============

The comparison of the received-range memory's write data had stopped since
release 1.1 on registers in the write data's cone that it did not cut. Their
names had misled the earlier attempt to cut every register: ``r8_data[6]``
to ``[15]`` have no flop of that name because synthesis names those flops
``r8_conn`` and ``r8_space``, the wires that the bank reads them by. The
check now finds the registers that the write data's logic reads by a cone
search on both sides, pairs them by every name on their output wire, cuts
them on both sides with the QN outputs inverted back, and stops on any
register in either cone that has no partner. On bank run 70's netlist it
cuts 18 registers (``r9_pn``, ``u_init.active`` and the window's open-row
register) and proves all 256 bits in 36 s::

    PASS /var/cache/bornholm-ack/main-build/ack_bank/final.v: 256 of 256 write data bits of the received-range memory proved equal to the RTL (224 carry logic, 18 registers cut)

Its bad case, a model without the length limit, still gives a MISS with a
counterexample. The proof is combinational: each cut register is taken as
equal to its RTL partner, and its own next-state logic is not proved here.

Wide leaves split (not taken)
=============================

At the tree stage, clock slew at TT before routing reached 64.3 ps at the
AXI registers (``s_axi_rdata[17]``), on a leaf of 9 registers spread over
62 um of the channel between two banks, where run 69 read 89.4 ps at sign-off
against 60 ps. Run 74 split every leaf still wider than 40 um after the wide
leaves' move, on its own branch, by the median of its longer side. The new
leaves came out up to +63.3 ps after their tree's median, and the run was
stopped. Run 75 split the leaves first, so that the late-leaf step fed the
late halves again:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage and global route
     - Run 73
     - Run 75 (leaves split)
   * - Leaves split
     - 0
     - 91
   * - Worst flop clock slew at TT, before routing (ps)
     - 64.3 (AXI registers)
     - 35.7
   * - Hold buffers of the tree stage
     - 9,045
     - 8,757
   * - ``rx0`` port registers from their median (ps)
     - -19.0 to +15.2
     - -59.7 to +14.9
   * - Setup at SS, global route (ps)
     - -97.8 (TNS -2.62 ns)
     - -105.0 (TNS -1.37 ns)

The split cured the clock slew, but ``u_decoder0.skid_select[0]`` to ``[2]``
were left on a leaf 53 to 60 ps early, which the skew check would fail, and
setup at global route was 7.2 ps worse. It was stopped at global route and
is not in the flow.
