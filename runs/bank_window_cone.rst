=========================================
Bank window memory's cone at its pins
=========================================

Run 49 tried to close the window memory's family by placement alone, on the
RTL of run 46. The step was not kept: mirroring the memory, so that its pins
face the logic that the placer puts beside the port channel, served better
(run 50, ``bank_closure.rst``). The placement script of this run is not in
the flow.

In the sign-off of run 46 the window memory's own read-modify-write misses by
75.1 ps at SS. The path runs from ``rd_out`` through the 31-bit compare of
the largest acknowledged, the buffered fanout of the write select and the
write multiplexer into ``wd_in``::

     6    8.9411  0.0107  0.2398  0.4846 v u_window_ram.u_macro/rd_out[0] (fakeram7_128x64)
     2   20.4273  0.0921  0.0374  0.5749 v _72159_/Y (AO31x2_ASAP7_75t_SL)
     2    1.3145  0.0259  0.1061  0.6810 v _72160_/Y (OA211x2_ASAP7_75t_SL)
     ...
     1   19.8296  0.0451  0.0312  1.1535 v _44262_/Y (OR2x6_ASAP7_75t_SL)
                  0.0778  0.0315  1.1850 v u_window_ram.u_macro/wd_in[26] (fakeram7_128x64)
                                 -0.0753   slack (VIOLATED)

The memory's pins all lie on its west edge, yet 175 of the 544 cells between
its read data and its write data were placed east of it, behind the memory
(up to x 152 um, against a pin edge at x 119.3 um). ``_44262_``, which drives
``wd_in[26]``, stood 24 um from its pin, and the compare chain crossed the
memory several times. The read data also fed the zone, the offsets and the chunk
start directly, about 600 loads on 64 nets after placement.

Change
======

``flow/window_cone.tcl`` runs in the bank's placement after the timing- and
routability-driven global placement, when ``window_cone_fill`` is set (only
``flow/config/ack_bank.tcl`` sets it). It finds the window memory by its role,
and the cone as the fan-in of ``wd_in`` back to registers, memories and ports,
kept where the read data reaches it. That is the three 31-bit compares
(``la_increases``, ``pn_above``, ``pn_below``), both 32-bit selects and the
write multiplexer, 545 cells. Logic fed only by registers (kind decode, owner
select) is left where it is. Every other load of a read-data net that is not
a register is moved behind one ``BUFx4f`` placed at the pin edge, 590 loads
behind 62 buffers. The buffers are kept from later repair (``dont_touch``),
because setup repair can take a buffer out and load the read data again. Every
cone cell outside a band beside the pin edge is then moved to its nearest
point in the band. The band spans the memory's height and starts at the rows'
keep-out, and it is wide enough (7.9 um) that the cone and the buffers fill
40% of it. Electrical repair, legalisation and setup repair follow as before.
The placement, tree and global route of this flow were built twice from
the same inputs and gave the same figures to the digit.

The flow's timing at global route is taken from ``groute.txt``. The endpoint
figures come from the global-routed database with the global route run again
and its parasitics, the same way for run 46 and for the new database, so
they differ from the flow's own figure by a few picoseconds (-85.2 ps against
-77.9 ps for run 46, -152.6 ps against -155.7 ps after the change).

Results
=======

.. list-table:: Setup slack at SS (ps), placement with ideal clocks
   :header-rows: 1

   * - Endpoints
     - Run 46
     - Run 49
   * - bank WNS (TNS, ns)
     - -26.7 (-0.15)
     - -26.9 (-0.17)
   * - window memory ``wd_in``
     - +12.7
     - +2.1
   * - ``la_check``
     - +1.1
     - +6.4
   * - ``acked_enable``
     - +14.7
     - +22.4
   * - ``acked_full``
     - +70.5
     - +57.8
   * - ``zone_all``
     - +2.2
     - -2.1
   * - ``zone_valid``
     - +6.8
     - +4.2
   * - ``base_next``
     - +65.4
     - +50.1
   * - ``r9_chunk_run``
     - -26.7
     - -26.9
   * - ``r9_chunk_lowest_late``
     - -8.7
     - -23.2

.. list-table:: Setup slack at SS (ps), global route after repair
   :header-rows: 1

   * - Endpoints
     - Run 46
     - Run 49
   * - bank WNS, flow's report (TNS, ns)
     - -77.9 (-4.73)
     - -155.7 (-3.63)
   * - window memory ``wd_in``
     - -55.5
     - -7.3
   * - ``la_check``
     - -58.6
     - +26.9
   * - ``acked_enable``
     - -28.0
     - +28.1
   * - ``acked_full``
     - -19.5
     - +10.6
   * - ``base_next``
     - -4.2
     - +40.4
   * - ``zone_all``
     - -39.8
     - -152.6
   * - ``zone_valid``
     - -19.9
     - -129.0
   * - ``acked_mask``
     - -11.8
     - -33.2
   * - ``r9_chunk_run``
     - -73.3
     - -77.0
   * - ``r9_chunk_lowest_late``
     - -64.6
     - -66.9
   * - ``r9_chunk_covered``
     - -35.0
     - -26.7
   * - bitmap memory ``wd_in``
     - -52.4
     - +32.7

The window memory's own path gains 48.2 ps at global route, and its worst
endpoint now starts at a register (``r8_data[24]``), not at the read data.
The registers fed by the same compares gain 30 to 85 ps. The placement
figures do not show this gain. Run 46's window path met at placement and
missed by 55.5 ps once its wires across the memory were routed.

The zone registers lose 109 and 113 ps, so the bank's worst slack at global route
is twice run 46's. Their logic (the carry-save form of ``la - base -
threshold``, the frame candidate and the select by ``la_increases``) is
another use of the read data and stays where global placement put it, on
both sides of the memory (x 110 to 162 um) as in run 46. It now takes its
read data from the buffers on the west side and ``la_increases`` from the
band, and its worst path crosses the memory four times::

     8   10.7   11.5  239.8  604.0 v u_window_ram.u_macro/rd_out[9] (fakeram7_128x64)
     6   11.1   28.6   27.8  631.9 v window_read8704/Y (BUFx4f_ASAP7_75t_SL)
     7   21.4   15.3   43.2  675.1 v wire11326/Y (BUFx16f_ASAP7_75t_R)
     3   14.8   57.5  109.8  784.9 v _74163_/Y (MAJx3_ASAP7_75t_SL)
     1   15.9   27.6   71.0  855.9 v wire10350/Y (BUFx12f_ASAP7_75t_R)
     1   20.1   98.0   88.1  944.0 v _74241_/Y (OA211x2_ASAP7_75t_SL)
     ...
                             -155.7   slack (VIOLATED)

At global route the frontier paths into ``r9_chunk_*`` are within 4 ps of
run 46. At placement ``r9_chunk_lowest_late`` read 14.5 ps worse, and the
rest of that family within 0.2 ps. Utilisation with taps is 55.80% (run 46: 55.76%), and the floorplan
check passes its 33 checks, with utilisation the listed miss it was.

Attempts that failed
====================

- A placement region (``dbRegion`` and group) holding the cone and the
  buffers during the timing- and routability-driven global placement, at
  40% fill. The global placer keeps every other cell out of a region, and
  its own repair buffers join no group. The weighted routing congestion
  started at 1.74 against 1.44 in run 46, the routability loop ran 22 rounds
  against 7 and inflated the cells by 70% against 10%, and setup repair at
  placement ended at -97.3 ps against -23.0 ps. The buffers also missed their
  supplies, because ``global_connect`` passes over an instance that is not to
  be touched, so the stage stopped at its supply check.
- The same region at 20% fill: the congestion read 1.56, 1.49, 1.41 and 1.43
  in the first four rounds (run 46: 1.44, 1.37, 1.30, 1.27). The run was
  stopped in global placement.
- The committed guidance, with the band also taking the read-data logic of
  every register whose data depends on more than a byte of the read data
  (the zone, ``la_check``, ``acked_*``, ``base_next``), where that logic lay
  behind the memory, 402 cells more in a 13.0 um band. Placement matched
  run 46 on the frontier (-26.5 ps), but before repair at global route the
  bank read -399.5 ps, setup repair ended at -187.9 ps on the window memory's
  ``wd_in[9]``, and the rerouted nets around the band came out at up to
  55 fF and 826 ps of slew, -1,198.6 ps after the second repair.

Open
====

The window memory's own path meets its gain, but the change is not fit to
land while it costs the zone registers 113 ps. The zone logic has to move
to the west side with the cone without crowding the band, or be reached by
global placement with the band in view, which the region did not manage.
Clock tree and global route were run, detailed routing, extraction and the
sign-off were not, so no figure here is a sign-off figure. The buffers carry
``dont_touch`` into every later stage, where they cannot be resized.
