==========================================
Spine and banks clocked together, and ties
==========================================

Top run 80 met release 1.1's setup and port-register skew, but flat timing of
both levels read -75.8 ps against release 1.1's -37.7 ps, and the run had
three new misses: clock slew of 170.6 ps at TT, two M7 spacing markers in the
bank trunk and a bank tie net at 386 ps of slew. This record covers the bank
rebuild with a tie cell per load (bank run 82), the trials of the top's tree
stage on run 80's placement (runs 83 to 86), and the top rebuild (run 87).

Tie cells
=========

Synthesis maps each constant to one tie cell, and no repair buffers a tie
net, so in bank run 76 one TIELOx1 drove 47 AO21 inputs across the bank at
386 ps. Placement now runs ``repair_tie_fanout`` after the timing-driven
placement, which gives each load a tie cell of its own beside it::

    [INFO RSZ-0042] Inserted 46 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 3 tie TIEHIx1_ASAP7_75t_L instances.

Bank run 82 (commit 5075886) read +5.0 ps of setup after its ECO stage, and its
sign-off passes every slew limit. Its first sign-off failed only on the
pending row of the tie net, which no longer fails, so the row was removed.

Spine against the banks
=======================

Flat timing of run 80 clocked the spine's flops 98.2 ps before the banks'
(means of 347.6 and 445.9 ps at SS), against the 30 ps that the plan allows.
The port budgets of the flat run count from the mean over both levels, so the
decoders' input paths lost that offset there (rx0_data[63] into
``u_decoder0.head_tables[23]``, -75.8 ps), while the top's own sign-off, whose
mean is the spine's, passed them. The tree stage balances the spine to the
banks' estimate less a correlation, set at 94.7 ps from runs 35 and 36.
Against run 80's flat timing the stage's estimate put the banks 30.5 ps late
and the spine 38.3 ps late, so the two errors no longer cancel that way, and
the correlation is now -7.8 ps.

The offset had also cost hold. With the spine early, every path from the feed
registers into the banks needed delay, and the tree stage of run 80 inserted
11,080 hold buffers, at its 40% limit.

Trials of the tree stage
========================

Each trial ran the tree stage on run 80's placement with the bank views of
run 76.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree (ps)
     - Hold buffers
   * - 80
     - correlation 94.7 ps
     - +2.8
     - 11,080 (635 behind input ports)
   * - 83
     - correlation -7.8 ps, buffers at far clock sinks
     - -28.5
     - 607
   * - 84
     - constraints read again after the tree's edits
     - -27.7
     - 6,857 (1,980 behind input ports)
   * - 85
     - correlation 17.2 ps
     - -19.7
     - 6,887
   * - 86
     - delay cells in front of input hold endpoints
     - +5.1
     - 5,293, and 816 delay cells

In run 83 the port budgets' reference register, ``u_decoder1.d1_stamp[1]``,
had been chosen at the mean before the tree's own edits, and a buffer at far
clock sinks then clocked it 30 ps later, which its -28.5 ps followed. The
constraints are now read again after those edits. Run 84 then showed the
real loss. The hold repair put its buffers where an input port's net leaves
its buffer, ahead of every load, so the decoder's skid register, which takes
the pin directly and needs hold delay, shared them with the head logic, which
needs none::

    input568/Y (BUFx2_ASAP7_75t_L)       31.0   879.6 ^
    hold23411/Y (BUFx2_ASAP7_75t_R)      47.1   926.7 ^
    hold22128/Y (BUFx2_ASAP7_75t_R)      48.9   975.6 ^
    hold17257/Y (BUFx2_ASAP7_75t_R)      41.5  1017.1 ^
    ...
    u_decoder1.head_tables[38]$_SDFF_PP0_/D    1308.8 ^    slack -27.7

The deeper tree widens the clock derate on every input path, so a spine 25 ps
below the banks (run 85) read 8 ps better, but the same buffers remained.
Before the hold repair, every endpoint that an input reaches short of the hold
margin with 150 ps of setup slack now gets a delay cell in front of its own
pin, and run 86 read +5.1 ps. The top rebuild takes the full balance with the
delay cells.

Clock slew and the trunk
========================

Of the 31 clock pins over 60 ps at TT in run 80, the worst were sinks far
from their buffer: a bank feed register 146 um from a wire repeater of the
tree builder (170.6 ps), ``u_decoder0.skid_valid`` 91 um from its port leaf
(94.2 ps), and AXI registers and decoder stamps at the far end of their
leaves (62 to 89 ps). Sinks more than 50 um from their buffer, within 30 um of
each other, now get a tree buffer among them; clock gates are left out, since
their pins bear no slew limit and a buffer ahead of one would clock its
registers late. Run 86 placed 12 such buffers.

The two M7 markers of run 80 lay where the routes into the second tap met
the middle branch, which ran past the tap in the same column, and the first
routing of run 80 had a notch on M6 at the third tap for the same reason. The
trunk's branch buffers now stand 4 um beside the taps' column. The divider
and bypass feeds no longer take a trunk net, after run 83 hung the bypass on
a tap.

The slew pin of run 80, ``output929/Y`` at 397.8 ps, was the BUFx2 at
``s_axi_rdata[0]``, which stands by the AXI logic and drives 246 um across the
left column to the west pin. The ECO stage now gives such an output buffer the
size of its slew buffer (BUFx4) when its net is over the slew target.

Top run 87
==========

Run 87 is the top of 55b88ba on bank run 82, built by ``make top-final``. Its
tree stage balanced the spine with six buffers ahead of its tree::

    cts: banks' flops at 470.8 ps on average (pins 284.8, inside 186.0), spine 353.8 ps, its target 478.6 ps
    cts: 6 buffers ahead of the spine's tree, spine at 476.6 ps against 478.6
    cts: 9 buffers beside far clock sinks
    cts: 853 delay cells before input hold endpoints

The hold repair after it inserted 4,833 buffers, against 11,080 in run 80.

.. list-table::
   :header-rows: 1

   * - Setup at SS (ps), flow's report
     - Run 80
     - Run 87
   * - after the tree's repair
     - +2.8
     - -5.2 (a scan input, timed in the flow only)
   * - global route, before repair
     - -129.9
     - -104.5
   * - global route, after repair
     - -25.7 (TNS -0.03 ns)
     - -22.6 (TNS -0.17 ns)
   * - routed, before the ECO stage
     - -21.9
     - -18.7
   * - after the ECO stage
     - -6.0 (sign-off)
     - -10.2

The routing-rule repair found 34 markers under both region grids, ten of
them on ``clknet_trunk_lower`` at (193.0, 167.7) um on M6 and M7, below the
second tap, and routed those nine nets again. Eight markers on one M4 net
remained under both grids.

Flat timing of runs 87 and 82 met setup, -10.2 ps at SS in decoder 0's D1
(the top's own worst path), against -75.8 ps in run 80. It missed hold, -47.9
ps at SS on 81 endpoints and -8.6 ps at FF, all from the decoders' data
inputs into their skid registers. The spine now runs late of the banks:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival (ps), flat
     - Run 80, SS
     - Run 87, SS
     - Run 87, FF
   * - spine flops
     - 347.6
     - 513.9
     - 323.2
   * - bank flops
     - 445.9
     - 437.1
     - 304.4

The tree stage's estimate put the spine 37.3 ps early at SS, where in run 80
it had put it 38.3 ps late, so the correlation taken from run 80 moved the
spine 75 ps past the banks. The six buffers ahead of the spine's tree were
estimated within 6 ps (185.9 ps at the chain's end after the tree, 180.0 ps
extracted), so the error lies in the tree below them, which was not traced.
The chain is the level's plain BUFx2 (LVT), which took 144 ps at SS and 71 ps
at FF, and that accounts for much of the spread between the spine's offset
at SS (77 ps) and at FF (19 ps). The next step is a chain of the tree's own
SLVT buffer and a correlation measured on run 87, with the tree step's figure
checked against flat timing before routing.

Sign-off of runs 82 and 87
==========================

Bank run 82 reads ``SIGNOFF PASS ack_bank``, with setup +5.0 ps at SS, hold
+8.0 ps at FF and a drop of 0.358% on VDD and 0.356% on VSS. Its figures were
written to ``runs/signoff.csv`` with ``--record``.

Top run 87 reads::

    SIGNOFF FAIL ack_tracker (not signed off): 24 passed; failed: routing, slack, clocks, electrical; open: ir

.. list-table::
   :header-rows: 1

   * - Item
     - Run 80
     - Run 87
   * - setup at SS
     - -6.0 ps (8 endpoints)
     - -10.2 ps (12 endpoints), decoder 0's D1
   * - hold at SS
     - met
     - -1.3 ps (1 endpoint), rx0_data[31] into u_decoder0.skid[31]
   * - hold at FF
     - +2.3 ps
     - +1.0 ps
   * - port-register skew (SS, TT, FF)
     - within 47 ps
     - 43.3, 28.4 and 27.7 ps
   * - clock slew at TT
     - 170.6 ps (31 pins)
     - 52.3 ps, none over 60 ps
   * - slew limits
     - 1 pin at 397.8 ps
     - met at every corner
   * - routing markers
     - 2 on M7, trunk nets
     - 1 on M6, clknet_divider_feed against clknet_trunk_lower
   * - drop at the banks' single nodes
     - 5.39% and 5.43%
     - 5.39% and 5.43% (the solver's fault, retried)

The electrical, clocks and one routing item failed only because their
pending rows no longer fail, and those five rows were removed. The M6 marker
lies where ``clknet_trunk_lower`` was routed again by the routing-rule repair
stage, whose check after it did not report the new marker, as in run 80.

Own checks on runs 87 and 82: four-state, the bench from every start, scan
shift through all 16 chains, SLVT share (bank 16.3%, top 11.7%), the
floorplan check, the hand-off views, the RTL comparison and ``make ir-cells``
(1.989% on VDD, 1.712% on VSS) pass. Flat timing fails on hold, as above.

What failed or went unchecked
=============================

- The correlation taken from run 80 overshot: the tree stage's estimate of
  the spine moved by 75 ps between runs 80 and 87, and only part of that is
  the LVT delay chain. It was not traced before the session ended.
- The top's hold miss at SS (1.3 ps) and the flat hold misses were not
  mended by an ECO round.
- No trial of the full balance with the input delay cells was run before
  run 87. Runs 84 and 86 differ in both the correlation and the delay cells.
