=================================
Bank read paths mapped for delay
=================================

Run 13 rebuilt run 12 (commit 708578b) from a clean build and gave the same
figures: -72.6 ps at placement and -117.3 ps after global-route repair at SS.
The placement report shows where the time goes. After the bitmap memory's
240 ps access, the path to ``r10_lost_member`` runs through ten OR gates in a
row before the first-loss select::

     2    8.3   10.5  239.8  239.8 v u_bitmap_ram.u_macro/rd_out[149] (fakeram7_64x256)
     2    8.9   49.8   59.1  298.9 v _36618_/Y (OA211x2_ASAP7_75t_SL)
     1    0.6   19.6   53.4  352.3 v _36620_/Y (AO222x2_ASAP7_75t_SL)
     2    2.7   28.5   37.0  389.3 v _36621_/Y (OR3x1_ASAP7_75t_SL)
     2    1.3   21.5   39.4  428.7 v _36622_/Y (OR4x1_ASAP7_75t_SL)
     ...
     1    1.4   15.1   26.8  958.9 ^ _50872_/Y (OR5x2_ASAP7_75t_SL)
                             -72.6   slack (VIOLATED)

The Sklansky prefix OR of run 12 has eight OR2 levels, yet the mapped netlist
is deeper than that. ABC maps the whole flattened bank in one run and counts
the memory's read data as arriving at zero, so these cones look short beside
the flop-to-flop paths and are mapped for area. The mapping script does not
take a delay target, so ``abc -D`` cannot say otherwise.

Two changes followed.

- Run 14 (commit 7a198df): the first outstanding packet is found as a group
  and a member of the row's upper and lower halves, instead of through the
  256-bit prefix OR and its one-position-back vector. The new logic was proved
  equal to the old, register for register, by a SAT miter in Yosys. The lost
  group and member paths left the worst list, and the next one was the
  pending-group flag through the same prefix OR.
- Run 15 (commit 06a840c): ``bank_window``, ``bitmap_update`` and
  ``received_ranges`` keep their boundary through mapping, so that ABC maps
  each of them on its own and their read paths become the critical paths of
  that run. The netlist is flattened after mapping.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
     - Run 15
   * - cells after synthesis
     - 29,348
     - 30,689
     - 34,389
   * - cell area after synthesis (um2)
     - 8,231
     - 8,362
     - 8,686
   * - SLVT share after synthesis
     - not kept
     - 17.4%
     - 21.4%
   * - setup WNS at placement (ps)
     - -72.6
     - -71.4
     - -7.4
   * - setup TNS at placement (ns)
     - -14.04
     - -7.76
     - -0.05
   * - setup WNS after the tree and its repair (ps)
     - not run
     - not run
     - +4.1
   * - setup WNS after global-route repair (ps)
     - -117.3
     - not run
     - -66.8
   * - setup WNS, routed and extracted (ps)
     - not run
     - not run
     - -111.2 (TNS -17.8 ns)
   * - hold WNS, routed and extracted (ps)
     - not run
     - not run
     - +30.5 SS, +5.4 FF
   * - detailed-route violations
     - not run
     - not run
     - 0 (975 s on 8 threads)

The tree run also found a fault in ``flow/cts.tcl``. The list of memories to
be fed early was matched as one pattern, so no memory ever was, and the bitmap
memory took its clock from the nearest leaf at the late end of the flops'
spread. Each pattern is now matched on its own.

After global-route repair the worst path of run 15 is the bitmap's own
read-modify-write, where a read bit drives 38 fF across six loads and the last
gate before the write port drives 29 fF of wire::

     6   38.2   23.6  239.8  480.9 v u_bitmap_ram.u_macro/rd_out[42] (fakeram7_64x256)
     1    1.0   23.0  176.0  656.9 v u_bitmap/_10370_/Y (AO33x2_ASAP7_75t_SL)
     ...
     1   29.0  133.3   64.9 1010.8 v u_bitmap/_15114_/Y (OA211x2_ASAP7_75t_SL)
     1    1.7   28.2  136.7 1147.5 v u_bitmap/_15115_/Y (AO21x1_ASAP7_75t_SL)
                             -66.8   slack (VIOLATED)

Run 16 (run 15 with a placement region that was not kept) tried to hold the
merge logic to the memory. The 10,446 cells of ``bitmap_update`` were kept in an inclusive region
21.8 um wide along the bitmap memory's pin side, over the full core height, at
half density. It made the bank far worse at placement, -227.9 ps against
-7.4, with the window stage's registered masks now driving the band across
the bank::

    path slack -227.9 stages 23 from u_window/acked_full$_DFF_P_/QN to u_bitmap_ram.u_macro/wd_in[231]
    path slack -192.2 stages 15 from u_bitmap_ram.u_macro/rd_out[112] to u_bitmap_ram.u_macro/wd_in[230]

The region was dropped and run 15 was routed and finished as it stood. The
extracted wires made its worst path 44 ps slower than the global-route
estimate (the read bit's net 45 fF against 38, the AO33 205 ps against 176).
A repair stage on the routed database, with the extracted parasitics and
incremental global routing, stopped inside repair_timing::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_bitmap/place3644/Y' and net 'u_bitmap/net3642' at grid (64695, 58425): found route

so the bank goes to the top with -111.2 ps at SS, listed in the pending file.
Three changes aimed at the bitmap read have now been tried (runs 14 to 16).
