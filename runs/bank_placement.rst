=========================================
Bank placement: read-modify-write paths
=========================================

Run 1 placed the first bank RTL on its floorplan (171 x 107 um, 53.1%
utilisation with taps). Setup missed by 425 ps at the slow corner, and the
worst paths all ran into the bitmap memory's write port or out of the window
memory's read port::

    path slack -371.9 stages 28-32 from r9_range_lo/hi to u_bitmap_ram wd_in
    path slack ...     stages 29    from u_window_ram rd_out to r9_zone_hi
    path slack ...     stages 33    from r10_base to r11_lost_mask

The B10 write data waited for the range masks, which were decoded in B10 from
window-relative positions, and the loss search ran over the merged masks, so
the 256-bit mask decode and the prefix OR were in series after the read. In
B11 the lowest lost packet was found by a priority search and then used to
rotate the lost row, in one stage.

The datapath was restructured (commit 2ce996e). Every range of an update lies
at or below the frame's largest acknowledged, and only the 256 packets below it
can fall in a window that accepts the update, so B8 clamps each range there
without the window, and the masks are decoded while the window is read. B9
registers the acknowledged mask and the split at the window base. The loss
zone starts at the base, where window order starts, so the prefix OR runs over
the merged row alone and the zone is applied after it. B10 registers the
lowest lost packet as group and member one-hots, and B11 encodes it from
registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - 1
     - 31865db
     - 32,308
     - -424.6
     - -298.2
     - range registers to bitmap ``wd_in``, 28 to 32 stages
   * - 4
     - 2ce996e
     - 33,537
     - -187.4
     - -116.8
     - bitmap ``rd_out`` to bitmap ``wd_in``, 18 to 22 stages

Every register-to-register path now passes. What remains starts at a memory
read: 240 ps of access (with its 10% derate) and 50 ps of setup at the write
port leave 625 ps, and ABC mapped the prefix OR into a chain of OR3, OR4 and
OR5 cells of 45 to 95 ps each::

    239.8 v u_bitmap_ram.u_macro/rd_out[153]
    ...   OR5x1_ASAP7_75t_R 95.5, OR3x1 44.6, OR4x2 54.8, OR5x1 59.4, OR3x1 43.5
   1052.4 v u_bitmap_ram.u_macro/wd_in[140]    slack -187.4

Placement in this run had no timing repair. Run 6 added setup repair after
detailed placement (``repair_timing -setup``, then legalisation), at
``RANGES`` = 2: 1,390 cells resized (most of them to a faster threshold
flavour), 63 buffers inserted, 186 pin swaps, 18 clones. The bank then misses
by 37 ps, inside the 47 ps (5% of the period) allowed at this stage::

    final |  8 | 1390 | 63 | 18 | 186 | +0.2% | -35.048 | ... | 4 | r10_lost_group[15]
    path slack -37.3 stages 20 from u_bitmap_ram.u_macro/rd_out[13] to r10_lost_group[15]

.. list-table::
   :header-rows: 1

   * - Run
     - ``RANGES``
     - Repair
     - WNS (ps)
     - TNS (ns)
     - SLVT after placement
   * - 4
     - 4
     - none
     - -187.4
     - -116.8
     - not recorded
   * - 6
     - 2
     - setup
     - -37.3
     - -0.2
     - 13.8%

The four endpoints left are the lost-group and lost-member registers that B10
loads from the bitmap read. They are judged again with the clock tree, which
can launch the memory clock early against them.
