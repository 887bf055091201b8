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

Runs 57 and 58: the position decoded in B9
==========================================

The bitmap decoded the packet's low byte into every position in the cycle of
its memory access, and the acknowledged-mask enable gated all 256 positions
and the chunk choice from one register. Run 57 decodes the position in B9,
from the B8 register, into four 16-bit registers (groups above, group,
members above, member), so that each of the 256 positions is two gates from
registers and the packet number keeps only the send-time and received-range
loads. The enable gets five registers, each marked ``keep`` in a process of
its own: one for each quarter of the window and one for the chunk choice.
All five survive synthesis. The function is unchanged, and the locked bench
passes with a latency of 14.

Synthesis gives 41,480 cells and 9,539.5 um2 (run 51: 41,315 and 9,520), 79
registers more and the decoder moved ahead of them. At global route the
flow's repair reaches +3.7 ps (run 51: +1.0 ps), from -136.2 ps before it.

Run 58 adds the wire capacitance fitted to extraction (``wire_rc.rst``).
Its global route reads -38.6 ps after repair, since the estimate now carries
the extracted capacitance, and the extracted database -22.7 ps with TNS
-38.7 ps on five endpoints (run 51: -36.5 ps, TNS -1.69 ns on 159), 15.9 ps
better than its global route. Hold is +27.6 ps at SS and +6.2 ps at FF.

.. list-table:: Worst routed and extracted endpoints, run 58 (ps)
   :header-rows: 1

   * - From
     - To
     - Slack
   * - ``u_window_ram.u_macro``
     - ``r9_chunk_covered``
     - -22.7
   * - ``r10_base[7]``
     - ``r11_newly_position[2]``
     - -9.4
   * - ``u_window_ram.u_macro``
     - ``r9_chunk_lowest_late``
     - -2.2

The packet number's paths are gone from the list. The worst path is the
window memory's read data into the chunk start::

    487.6 v u_window_ram.u_macro/rd_out[5]   fanout 29, 48.6 fF
    644.9 v place6214/Y (BUFx5_ASAP7_75t_L)   fanout 26, 29.4 fF
    791.0 ^ _53333_/Y (NAND2x1_ASAP7_75t_R)   136.9 ps slew
   1126.6 ^ r9_chunk_covered$_DFF_P_/D        -22.7 slack (VIOLATED)

The read data bit drives 29 loads itself and 26 more through one buffer
across the bank, so two stages take 303 ps. Utilisation with taps is 55.74%
at placement (run 51: 55.22%), a listed miss.

The ECO stage on run 58
=======================

The bank's ECO stage had been off since run 38, where its repair made the
bank worse. On run 58's routed database, with the level's configuration
turned on in a scratch folder, it resized 6 cells, rerouted 15 nets with no
router violation and took setup at SS from -22.7 to +4.0 ps (TNS -38.7 ps
to 0), hold unchanged (+27.4 ps at SS, +6.2 ps at FF)::

    eco before: setup_wns_slow_ps -22.7 setup_tns_slow_ps -38.7 hold_wns_slow_ps 27.6 ...
    eco: 6 cells new, resized or moved, 15 nets changed
    eco: 0 router violations, 0 after routing

The stage is on again from commit 1510345.

Static drop
===========

Run 58's sign-off failed its own IR check, which had passed on run 51
(0.430% and 0.440%)::

    fail drop/VDD: 0.579 % (at most 0.5), 4.05 mV at clkbuf_4_13_0_clk (113.724, 67.23)
    fail drop/VSS: 0.63129 % (at most 0.5), 4.42 mV at clkbuf_4_12_0_clk (113.724, 66.96)

Run 51's worst node was also a tree buffer at x 113.724 um. Three of the
tree's upper BUFx12 stood in neighbouring rows at that x, so run 60 moves
each inner tree buffer at least 3 um from any other within two rows (7 of 53
moved). The drop then read 0.510% and 0.582%, again at a tree buffer at
x 113.724 um (``clkbuf_5_17__f_clk``, y 42.9 um). That x is the last site
before the keep-out of the received-range and window memories (x 119.3 um,
rows end at 114.26 um). The regular strap pairs stand at 110.04 and
115.44 um, so the last 4 um of every row there are fed by their rails from
one side only. Run 62 adds a strap pair just inside each row end at a
memory's keep-out that has none within 1 um, one pair at x 113.45 um.

Run 60's tree also changed its timing: routed, it read -37.9 ps (TNS
-128.3 ps) from the window memory into ``r9_chunk_covered``, where run 58
read -22.7 ps, and its ECO stage reached -27.6 ps with TNS -219.6 ps, so
the stage refused the result.

Run 61: the window memory's read data behind one buffer
=======================================================

In runs 58 and 60 the window memory's read data led, into the chunk start
(``r9_chunk_covered``, ``r9_chunk_lowest_late``). Run 61 places, after
global placement, one buffer (BUFx6f, held) at the memory's pins for each
read data bit, and moves every load of the bit except the write data's
fan-in and registers behind it: 620 loads behind 64 buffers, 841 cells in
the fan-in. At global route after repair the bank read -20.5 ps (run 58:
-38.6 ps, run 60: -41.2 ps), still from the window memory into
``r9_chunk_covered``. The run was stopped in detailed routing, since run 62
carries the same change with the strap pairs.

Run 62
======

Run 62 carries the tree's spacing of run 60, the read-data buffers of run
61, the strap pairs at the memories' rows (one pair at x 113.45 um) and the
ECO stage. Placement reads 55.78% with taps. Global route reads -21.3 ps
after repair (TNS -45.0 ps), the routed and extracted database -3.9 ps on
one endpoint, and the ECO stage resized 6 cells, took hold from +18.9 to
+30.6 ps at SS and from +2.7 to +4.7 ps at FF, and left setup at -4.1 ps::

     493.0 ^ u_window_ram.u_macro/rd_out[2]          fanout 7, 10.1 fF
     527.1 ^ window_read_26873/Y (BUFx6f_ASAP7_75t_L) fanout 20, 36.7 fF
     641.6 ^ place6190/Y (BUFx4_ASAP7_75t_SL)         fanout 27, 25.7 fF
    1106.4 v r9_chunk_lowest_late$_DFF_P_/D           -4.1 slack (VIOLATED)

The read data bit now drives 10.1 fF and its buffer 36.7 fF, but the chunk
start's compares lie across the bank, and the repair's buffer into them
takes 114.5 ps of wire. Releasing the held buffers for the ECO stage's
sizing was tried on run 62's routed bank and gave the same five resizes,
since the repair's estimate on its incremental route reads +6.1 ps where
extraction reads -4.1 ps. It was stopped in its detailed routing and not
kept. A stronger held buffer, or buffering in the ECO stage's repair, is the
next step.

Run 62's sign-off is ``SIGNOFF OPEN`` with setup alone open, -4.1 ps on 1 of
7,525 endpoints. Hold is met (+4.7 ps at FF), and the static drop passes at
0.379% on VDD and 0.307% on VSS, with the worst nodes away from the memories'
rows (x 141.6 and 90.8 um). DRC, LVS, the bench with a latency of 14 cycles,
coverage, mutants (the same four survivors as run 51) and every other check
pass. Its figures were written to ``runs/signoff.csv``.

Run 65: a stronger read-data buffer
===================================

In run 62 the last endpoint was reached from the window memory's read data
through its held buffer, a BUFx6f that drove 36.7 fF with an 83.1 ps slew,
and the placement repair's BUFx4 behind it, which takes 114.5 ps to its 27
loads across the bank. Run 65 makes the held buffers BUFx12f and changes
nothing else. The read data bit's load rises from 10.1 to 12.1 fF, with the
memory's access unchanged at 239.8 ps, and the buffer's slew drops to
19.7 ps, so the repair buffer's output is reached 9.7 ps sooner (run 63, the release run's bank, against run 65, with
ideal clocks)::

    run 63   273.9 ^ window_read_26873/Y (BUFx6f_ASAP7_75t_L)   36.7 fF, slew 83.1
             388.4 ^ place6190/Y (BUFx4_ASAP7_75t_SL)          25.7 fF, slew 82.6
    run 65   266.5 v window_read_26873/Y (BUFx12f_ASAP7_75t_L)  39.2 fF, slew 19.7
             378.7 v place6190/Y (BUFx4f_ASAP7_75t_SL)         25.6 fF, slew 63.6

Global route read -4.5 ps after repair (TNS -8.8 ps), the routed and
extracted bank -1.8 ps on 2 endpoints, from ``u_window.passed_wrap`` into
``u_bitmap.pending_groups[14]``, and the ECO stage resized 4 cells and
swapped the pins of one, which took setup to +2.9 ps at SS with hold at
+5.1 ps at FF. Utilisation with taps rose from 55.78% to 55.82%.

Run 65's first sign-off passed every check but one item, the pending row
``ack_bank:slack`` itself, which no longer had a miss under it::

    FAIL  slack        36 of 37 items passed, 208 s
            fail pending/*: nothing fails under the pending row ack_bank:slack: remove the row

With the row removed, the sign-off of the same database, which wrote its
figures to ``runs/signoff.csv``, passes::

    SIGNOFF PASS ack_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is +5.1 ps at FF, the static drop is 0.351% on VDD and 0.353% on VSS,
and DRC, LVS, the bench with a latency of 14 cycles, coverage and mutants
(the same four survivors) pass as in run 62. The top was
not rebuilt on run 65, so the top's ``levels`` check has not yet seen it.

The worst setup paths are now spread over three families within 3.2 ps,
none of them the window memory's path into the chunk start::

    r10_base[3] to r11_newly_position[2]        +2.9 ps
    u_window_ram.u_macro to u_window.zone_all   +4.4 ps
    u_window_ram.u_macro to u_window.zone_valid +6.1 ps

.. list-table:: Bank runs of this record, setup at SS (ps)
   :header-rows: 1

   * - Run
     - Change
     - Global route, after repair
     - Routed, extracted
     - After the ECO stage
   * - 51
     - acknowledged mask cut in B10
     - +1.0
     - -36.5
     - off
   * - 58
     - position decoded in B9, fitted wires
     - -38.6
     - -22.7
     - +4.0 (scratch run)
   * - 60
     - tree buffers spaced
     - -41.2
     - -37.9
     - -27.6, refused
   * - 61
     - read data behind one buffer
     - -20.5
     - not routed
     -
   * - 62
     - strap pairs at the memories' rows
     - -21.3
     - -3.9
     - -4.1
   * - 65
     - read-data buffers BUFx12f
     - -4.5
     - -1.8
     - +2.9
