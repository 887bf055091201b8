=====================================
Bank closure after the first release
=====================================

Bank run 46 (release 1.0) missed setup at SS by 82.1 ps in three families
within 7 ps of each other. Each was traced to its cause in the RTL or in the
floorplan, and runs 48 to 51 changed them with the function unchanged: the
locked testbench passes every case after each change, with a latency of 14
cycles in every bank.

Forward cycle
=============

The release's worst path ran from the encoder's base register into the chunk
start of the next update, 27 stages::

    0.2343 ^ u_frontier.u_encoder.base[3]$_DFF_P_/CLK
    0.2985 ^ u_frontier.u_encoder.base[3]$_DFF_P_/QN
    0.4009 ^ place8361/Y (BUFx4f_ASAP7_75t_SL)     fanout 25
    ...
    1.1926 ^ r9_chunk_run[0]$_DFF_P_/D             -0.0821 slack (VIOLATED)

The base fanned out to every compare of the circular search, the base
group's test fed the whole group search, the member select and the compares
in series, and the covering range was picked by a priority select that
synthesis followed with the run end's subtraction. The encoder now registers
the base decoded (member threshold, group one-hot, groups above), searches
the base group and the other groups side by side, and hands both candidates
over. The chunk-start tests run on each candidate and on the registered
value, and the base group's test and the forward only choose between them.
The covering range is picked by an and-or of run ends formed before the
frontier arrives. The entry is written a cycle later from a registered
result, so the encoder drives only the chunk-start logic; an update three
cycles behind takes the registered result in B9 (doc/plan.rst, section Loss
frontier).

Write cycle
===========

The path from the chunk-start registers to the bitmap's write port ran
through the candidate select, the +21 add, the end select and an 8-bit
compare for the wrap before the circular decode (-8.3 ps at the sign-off of
run 46, -13.1 ps into the encoder's row). B10 now decodes the chunk from its
start's threshold alone: a position is in the chunk when it is at or above
the start and the position 22 below is not, read circularly, and a chunk
within 22 positions of the base is cut by the base's own threshold. No adder
or compare follows the choice of the start. The pending zone's start and wrap
are formed for both candidates before the choice. A first version formed the
encoder's group summaries from the merged row at edge 10 (run 48). They were
taken back into the encoder's cycle, since the write cycle had no budget for
them (review finding E1).

Window memory
=============

The window memory's own read-modify-write missed by 75.1 ps at sign-off and
by 171.4 ps at the global route of run 48::

     8   33.7   21.6  239.8  515.5 v u_window_ram.u_macro/rd_out[0] (fakeram7_128x64)
     2    2.0   26.9  133.0  648.5 v _72461_/Y (AO21x1_ASAP7_75t_SL)
     ...
     1   17.7   38.7   33.0 1287.6 v _43294_/Y (OR2x6_ASAP7_75t_SL)
               61.4   24.5 1312.1 v u_window_ram.u_macro/wd_in[45] (fakeram7_128x64)
                            -171.4   slack (VIOLATED)

The memory stood unflipped with its pins on its west edge (x 119.3 um), but
the placer put its compares east of it (x 142 to 151 um), beside the port
channel, where the update's packet number and the B8 registers are. The read
data crossed the memory to the compares and the selects crossed back to the
write data pins. Placing the cone at the pin edge by a placement step (run
49, ``bank_window_cone.rst``) gained 48.2 ps on this path but cost the zone
registers 113 ps. The memory is now mirrored, so its pins face the port
channel and the logic that the placer puts there (run 50). The acknowledged
mask, 256 registers fed by the base's threshold and an 8-bit wrap compare
after the read, is now cut to [base, pn] in B10 from the registered base
threshold and a registered wrap flag (run 51).

Results
=======

.. list-table:: Setup at SS (ps), bank, flow's figures
   :header-rows: 1

   * - Run
     - Change
     - Cells, area (um2)
     - Placement
     - Tree
     - Global route
   * - 46
     - release
     - 41,107, 9,480
     - -26.7
     - -22.7
     - -77.9
   * - 48
     - forward and write cycles (8369353)
     - 41,312, 9,470
     - +8.5
     - +6.2
     - -171.4 (window)
   * - 50
     - window memory mirrored
     - 41,312, 9,470
     - +9.5
     - +7.1
     - -27.1 (``acked_mask``)
   * - 51
     - acknowledged mask cut in B10 (331602d)
     - 41,315, 9,520
     - +18.4
     - +7.1
     - +1.0 (forward)

The tree is balanced as at the top from run 48 on: leaves more than 20 ps
after their tree's median are fed again and leaves wider than 40 um give
their sinks away (271 leaves at -13.7 to +14.0 ps of the median, against up
to +30.1 ps as built). Global route has no overflow in any run.

.. list-table:: Worst endpoint of each family at global route (ps), rerouted without repair, the same way for every database
   :header-rows: 1

   * - Endpoints
     - Run 46
     - Run 48
     - Run 51
   * - chunk start (``r9_chunk_*``)
     - -87.8 (encoder)
     - -5.8 (window read)
     - -25.6 (window read)
   * - bitmap write port
     - -106.8 (``r9_chunk_covered``)
     - +10.9 (``r9_chunk_covered``)
     - -18.7 (``zone_end``)
   * - encoder's row
     - -101.1 (``r9_chunk_covered``)
     - +7.3 (``r9_chunk_covered``)
     - -15.7 (``zone_end``)
   * - window memory's own path
     - -85.0
     - -70.8
     - +4.3
   * - window stage registers
     - -54.1 (``la_check``)
     - -118.4 (``acked_full``)
     - +7.1 (``zone_all``)
   * - lost row and pending groups
     - -68.5
     - -42.3
     - -49.2 (``zone_end``)

This measure reroutes the repaired database from scratch and is harsher than
the flow's own figure after its repair at global route (run 46: -106.8
against -77.9 ps; run 51: -49.2 against +1.0 ps), but it puts every database
on one footing. The encoder's paths no longer lead any family in run 51. The
mirrored window memory's read data now has further to go to the chunk start
in the middle of the bank (-25.6 ps from the window read, against -5.8 ps in
run 48), and the zone end, decoded in B10 into every position, leads the
write cycle. The utilisation with taps is 55.22% at placement in run 51
(run 46: 55.76%, in the frozen outline), a listed miss.

Run 51 routed
=============

Run 51 routed with no router violation. The routing-rule repair then stopped
on a pin that the incremental router found without an access point::

    [ERROR DRT-1231] Pin u_frontier.base_group\[11\]$_DFF_P_/SE does not have access point

It was not one of the ten nets it had been given. The repair stage now
removes the wires of such a pin's net and routes again (commit of this
record), after which the six markers seen under both region grids were
gone. The extracted database reads -36.5 ps at SS (TNS -1.69 ns) and hold
+14.3 ps at SS and +1.3 ps at FF, 37.5 ps below global route, where the
release lost 4.2 ps. None of the three families leads::

    233.7 ^ r9_pn[7]$_DFF_P_/CLK
    354.1 ^ place5394/Y (BUFx6f_ASAP7_75t_L)     fanout 16
    399.7 ^ place5390/Y (BUFx6f_ASAP7_75t_L)     fanout 25
    554.1 ^ place5389/Y (BUFx2_ASAP7_75t_L)      fanout 16, 144.5 ps slew
    ...
   1147.8 v u_bitmap.pending_groups[11]$_DFF_P_/D      -36.5 slack (VIOLATED)

The packet's low byte, which the B10 acknowledged mask now decodes into
every position, shares its register with the send-time and received-range
indices (-28.3 ps into the received-range memory from ``r9_pn[4]``), and the
acknowledged-mask enable drives every position and the chunk choice
(-28.2 ps into the pending groups, -26.0 ps into the bitmap's write port).
The flow's repair after global route sized these trees on estimated wires,
and the bank's ECO repair is off. Run 52 gives the merge stage copies of
both registers of its own.

Run 52, not kept
================

Run 52 gave the merge stage its own copy of the packet's low byte and of the
acknowledged-mask enable, each in a process of its own marked ``keep``.
Synthesis merged both back into the registers they copy (neither name is in
the netlist), so the run tested only a different mapping of run 51's logic:
41,974 cells (9,580 um2), global route -4.3 ps after repair, and -27.6 ps
(TNS -0.30 ns) routed and extracted, still from ``r9_pn[7]`` into the pending
groups. The change was not kept. In the decoder, whose copies of ``skid_valid``
survive synthesis, the register and every copy carry ``keep``; here only the
copies did. That form has not been tried.

Not yet run
===========

Run 51 is the bank under top run 55, and its sign-off is in the run table.
