===========
Worst paths
===========

The worst setup paths at SS in functional mode from the sign-off runs of
release 1.1, bank run 63 and top run 64, and from bank run 65 after it,
cut to their
main lines (``timing/func/SS/setup.rpt`` of each run). Paths through the
memories rest on their typical-only views and are estimates.

Bank (run 63)
=============

The window memory's read data into the chunk start's compares, one endpoint
of 7,525 that misses::

     0.2532 ^ u_window_ram.u_macro/clk (fakeram7_128x64)
     0.4930 ^ u_window_ram.u_macro/rd_out[2] (fakeram7_128x64)      10.1 fF
     0.5271 ^ window_read_26873/Y (BUFx6f_ASAP7_75t_L)               36.7 fF, slew 83.1 ps
     0.6416 ^ place6190/Y (BUFx4_ASAP7_75t_SL)                       27 loads, 25.7 fF
     ...    NOR2, AND2, AO21, AO32, AO222, OR4, OR3, AO221, AO21, OR4, MAJ, AO21
     1.1064 v r9_chunk_lowest_late$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

     1.1410 ^ r9_chunk_lowest_late$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.1023   data required time
    -0.0041   slack (VIOLATED)

The read data's other uses sit behind one held buffer at the memory's pins,
and the placement repair's BUFx4 behind it reaches the compares across the
bank with 114.5 ps.


Bank (run 65)
=============

With BUFx12f as the held read-data buffer the bank meets. Its worst path
runs from the registered window base through the position compares into
the newly acknowledged position, and two window memory paths follow within
3.2 ps::

     0.2265 ^ r10_base[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2950 v r10_base[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.4009 v place6646/Y (BUFx6f_ASAP7_75t_SL)
     ...    OR3, NAND2, AO21, AO22, OR3, OR3, NOR3, INV, NOR3, two buffers
     0.8224 v _50848_/Y (AO32x1_ASAP7_75t_R)
     ...    OR4, OR4, OR4, NOR3, INV, OR4, OAI21, BUFx6f
     1.0993 ^ r11_newly_position[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

     1.1429 ^ r11_newly_position[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.1022   data required time
     0.0029   slack (MET)

Top (run 64)
============

The decoder's D1 count into its D2 length, through the field length's sum
and select, 47 endpoints of 17,875 missing by up to 23.2 ps::

     0.4308 ^ u_decoder0.count_sum[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.5006 v u_decoder0.count_sum[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.5413 v place14881/Y (BUFx6f_ASAP7_75t_L)
     ...    XOR2, INV, BUFx3, AND3, AO21, AO22, NAND3, OA21, AND2, AO21, OA21, OR2
     1.0877 ^ _54104_/Y (OA222x2_ASAP7_75t_R)
     ...    AND4, OA21, INV, OA21
     1.2970 v u_decoder0.d2_length[14]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

     1.3115 ^ u_decoder0.d2_length[14]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     1.2737   data required time
    -0.0232   slack (VIOLATED)

The register and logic take 866 ps of the 943 ps period. The launching
register sits four stages below the D1 gate and is clocked at 430.8 ps, the
capturing one three stages below the D2 gate at 368.5 ps, so the path also
loses 62.3 ps to the skew between the two gated subtrees.
This is the routed database without the ECO stage's repair, which the stage
refused (``release.rst``). The refused result read -12.0 ps here.
