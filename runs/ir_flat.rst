=====================================
Flat static IR drop of both levels
=====================================

The specification's limit of 3% static drop per rail applies to every cell of
the design, with the drop in the bank's grid added to that in the top's. The
sign-off's IR run at the top cannot show this figure, because its solver joins
each bank to the grid at a single node. ``make ir-flat`` stands in for it with
one flat grid of both levels. The figures below are from the top's run 21 and the bank's
run 22, at the sign-off's workload.

Single node in the sign-off's top run
=====================================

The sign-off's top run gives each bank instance the bank's whole power from
its list (33.80 mW, so 48.3 mA at 0.7 V). The solver reports it as one
terminal on M1 at the centre of the bank's supply pins, tied to every M5 strap
of the abstract, and the worst node of each rail is such a terminal::

    [INFO PSM-0040] All shapes on net VDD are connected.
    Total power      : 2.91e-01 W
    Worstcase voltage: 6.62e-01 V
    Worstcase IR drop: 3.82e-02 V
    Percentage drop  : 5.45 %

    g_bank\[4\].u_bank,VDD,M1,85.9320,281.5080,0.661832
    g_bank\[0\].u_bank,VDD,M1,85.9320,55.6200,0.664744

    Worstcase IR drop: 4.12e-02 V
    Percentage drop  : 5.89 %

    g_bank\[6\].u_bank,VSS,M1,85.7400,394.4520,0.041218

The voltage file lists instance terminals only, so the grid around the node
was read again with ``scripts/ir_flat.py --levels abstract``. This keeps the
banks as abstracts with the same settings, sources and power, and sets a probe
cell without power on the M5 landing of every via stack from M8 over a bank.
The rerun gives 5.45% and 5.88% (5.89% in sign-off), and its bank nodes lie
within 0.17 mV of the sign-off's. The table gives the drop at each bank's
node from the sign-off's own file and at the four via stacks nearest to it
from the rerun.

.. list-table::
   :header-rows: 1

   * - Bank
     - VDD node (mV)
     - VDD stacks (mV)
     - VSS node (mV)
     - VSS stacks (mV)
   * - 0
     - 35.26 (5.04%)
     - 14.78 to 16.31
     - 40.87 (5.84%)
     - 11.97 to 15.98
   * - 1
     - 35.11 (5.02%)
     - 15.18 to 16.49
     - 39.98 (5.71%)
     - 6.04 to 12.20
   * - 2
     - 17.50 (2.50%)
     - 11.68 to 13.41
     - 26.66 (3.81%)
     - 19.94 to 21.02
   * - 3
     - 17.19 (2.46%)
     - 12.46 to 13.33
     - 25.89 (3.70%)
     - 17.01 to 19.47
   * - 4
     - 38.17 (5.45%)
     - 12.50 to 14.45
     - 40.81 (5.83%)
     - 19.57 to 20.68
   * - 5
     - 37.91 (5.42%)
     - 13.39 to 14.58
     - 39.90 (5.70%)
     - 16.82 to 19.15
   * - 6
     - 34.51 (4.93%)
     - 16.34 to 18.27
     - 41.22 (5.89%)
     - 17.35 to 18.47
   * - 7
     - 34.33 (4.90%)
     - 17.10 to 18.44
     - 40.53 (5.79%)
     - 14.87 to 17.07

Between the nearest stacks and the node the drop rises by a further 4 to
34 mV, which is the bank's whole current crowding onto one point. No cell of
the bank draws its current there, so the node does not stand for any cell.
The stacks are no bound either, because in this model the bank's current
leaves the top's grid through the stacks nearest the node, not through those
above the cells that draw it.

Flat analysis
=============

``flow/ir_flat.tcl`` builds the flat grid from the top's final database. For
each of the eight bank instances it copies the bank's standard cells, memories
and supply wiring from the bank's final database, transformed by the
instance's placement (R0 in the left column, MY in the right), and removes the
abstract. Fillers are left out, because they draw nothing and only repeat the
rail beneath them. Every instance takes its power from the sign-off runs'
lists, the bank's cells from the bank run's list and the top's from the top
run's, and the script stops unless the total equals the top run's (290.60 mW,
of which 20.22 mW are the top's own cells). Layer resistances, supply voltage
and the sources at the bumps of the top's sign-off configuration are set as
the sign-off run sets them, and the solver runs once per rail. The databases
are the two levels' final ones, and the lists and settings are read from the
sign-off's output folder (``build/signoff`` unless ``IR_FLAT_RUNS`` names
another). A list that does not match its database stops the script through the
power total.

``scripts/ir_flat.py`` runs the script per rail and reads the solver's report
and voltage file. It fails above the sum of the two levels' limits (3%), and
fails without a verdict when a file or a report line is missing, the solver
stops, a shape is left unconnected or a copied instance has no terminal in the
voltage file. ``make ir-flat`` first runs it on
``tests/cases/ir_flat/one_bump.toml``, a single bump site per rail, which must
fail (306% on VDD). A solve takes about 4 minutes and 8 GB for 887,000
terminals.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - sign-off top run, worst node (a bank's single node)
     - 5.45%
     - 5.89%
   * - sign-off top run, the top's own cells (``make ir-cells``)
     - 1.83%
     - 2.07%
   * - sign-off bank run, sources on every M5 strap
     - 0.45%
     - 0.50%
   * - flat, bank memories
     - 3.00%, window memory of bank 3
     - 4.98%, bitmap memory of bank 0
   * - flat, bank standard cells
     - 2.40%, bank 6 at (0.6, 447.1)
     - 4.39%, bank 0 at (0.6, 6.5)
   * - flat, top cells
     - 1.70% at (193.8, 294.0)
     - 3.28% at (1.2, 113.9)
   * - limit
     - 3%
     - 3%

Both rails miss the limit in the flat grid::

    MISS VDD 3.001% flat, at most 3% (solver's worst node 3.00%, 21.00 mV)
    MISS VSS 4.980% flat, at most 3% (solver's worst node 4.98%, 34.90 mV)

On VSS every bank is over 3%, from 3.66% in bank 7 to 4.98% in bank 0, each
at a memory on its outer edge. On VDD only bank 3's window memory reaches
3.00%, and the other banks read 2.49% to 2.94%.

The sum of the two sign-off shares (2.28% and 2.57%) underestimated the drop
for two reasons. The bank's run feeds every M5 strap over its whole length,
while in the flat grid the straps are fed only at the via stacks from M8, so
the drop along the straps between stacks is counted only here. And two of the
banks' largest loads, the bitmap and send-time memories (7 mW each), stand at
the outer edge of each column, near the die's west and east edges. The VSS
bump columns stand at 45 to 345 um across a 386 um die, so the outer 45 um on
the west and 41 um on the east have no VSS bump, where VDD's outer columns
stand at 27.8 and 367.8 um. The worst VSS points lie at these edges: bank 0's
bitmap memory at (17.2, 30.9), its south-west row ends and the top's cells in
the west channel above it, and bank 1's bitmap memory at (369.0, 30.9).

Caveats and what was not checked
================================

- Each memory is joined to the grid at one node, as in the bank's own sign-off
  run, because the memory views have no internal grid. The memory figures rest
  on that model and are estimates.
- The memories' power is the sign-off list's, 6.99 mW per 64x256 and 4.99 mW
  per 128x64 macro, above the estimates of 4 and 2 mW in the Bornholm-ACK
  integration notes (Power). The flat figures were not rerun at the lower
  estimates.
- Bank vias are copied only when they are symmetric about their origin, so
  that the mirrored banks need no mirrored via. Every via of run 22 is.
- The solver's total reads 2.90e-01 W against the 290.60 mW set. The script
  accepts up to 1% between the two.
- No fix of the bump sites or the bank grid was tried here. Both rails stay
  over the limit.

Checkerboard bumps (top run 35, bank run 33)
============================================

With top run 35 and bank run 33 the flat analysis gives the same picture as
before. Power is 316.81 mW in all (23.57 mW in the top's cells, 36.655 mW per
bank), and the worst nodes lie where the bump arrangement leaves a gap::

    worst bank memory 3.674% (25.72 mV) at g_bank[1].u_bank/u_bitmap_ram.u_macro (369.043, 80.112)
    worst bank cell 3.564% (24.95 mV) at g_bank[1].u_bank/PHY_EDGE_ROW_377_Left_769 (385.614, 104.490)
    MISS VDD 3.674% flat, at most 3% (solver's worst node 3.67%, 25.70 mV)
    MISS VSS 3.160% flat, at most 3% (solver's worst node 3.16%, 22.10 mV)

The cause is the arrangement, not the number of bumps. Each rail had whole
columns of its own, power and ground half a pitch apart, and each bump moves
to its rail's nearest M9 strap. The last power column then stood at 347.8 um,
38 um from the east edge, where the right column's bitmap and send-time
memories and the ends of its rows draw their current.

``flow/bump_sites.tcl`` now places the bumps on one square grid with power
and ground alternating along every row and every column, so that both rails
reach all four edges. At 28 um the grid has 14 columns and 16 rows, 112 bumps
per rail against 99 and 120 before, and the outermost power columns stand at
7.8 and 367.8 um. A 24 um grid (152 bumps per rail) was solved as well, to see
whether the rest of the miss follows the bump count.

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD worst
     - VDD bank cells
     - VSS worst
     - VSS bank cells
     - top cells (VDD / VSS)
   * - centred 40 um grids, one rail per column
     - 3.674%
     - 3.564%
     - 3.160%
     - 2.218%
     - 1.757% / 1.335%
   * - 28 um checkerboard
     - 3.291%
     - 2.747%
     - 2.910%
     - 2.006%
     - 1.368% / 1.308%
   * - 24 um checkerboard
     - 2.900%
     - 2.246%
     - 3.305%
     - 2.336%
     - 1.366% / 1.344%

With either checkerboard every standard cell of both levels is within 3% on
both rails. The worst node of each rail is now a window memory
(``u_window_ram``) of bank 4 or 5 at y = 305.5 um, beside the spine, and
which rail misses depends on whether a bump of that rail happens to stand
near that memory: the finer grid helps VDD there and loses on VSS. The
remaining miss is therefore local to the memories' single-node model (each
memory draws its whole current at one node, ``Caveats`` above) and not a
shortage of bumps. The 28 um grid is kept, since it keeps the bump density of
the 40 um grids and gives the lower worst figure (3.291% against 3.305%).
The window memory's node stays listed in ``signoff/pending`` as an estimate
over the limit.

Top run 36, its ECO result with the checkerboard in its sign-off, reads the
same: 3.291% on VDD at bank 5's window memory, 2.910% on VSS at bank 4's,
2.747% and 2.006% at the bank cells and 1.369% and 1.311% at the top's cells,
for 316.82 mW in all.

Specification's memory power (top run 47, bank run 46)
======================================================

The release run read 3.290% on VDD at the window memory of bank 5 and
2.910% on VSS at that of bank 4. Both figures used the memory power of the
bank's sign-off list, which adds the estimate in the bank's limits to each
memory's Liberty power at the workload: 6.98 to 6.99 mW per 64x256 and
4.99 mW per 128x64 macro, 207.50 mW for the 32 memories. The specification
gives 4 mW per 64x256 and 2 mW per 128x64 macro as the whole power of a
memory for IR analysis, 112 mW for the 32.

``scripts/ir_flat.py`` now reads these figures from the ``[power]`` table
of the limits and solves each rail twice on the same flat grid in one
session. The first solve sets every memory to the specification's figure
and gives the verdict against 3%. The second uses the sign-off's list, and
its figure is printed beside the verdict. Every other instance keeps its
power from the lists. The script fails without a verdict when a memory
master has no figure in the limits, when either solve is missing from the
log, or when the solver's total differs by more than 1% from the power set
for that solve. The bad case solves only the specification's figure and
still fails::

    MISS VDD 233.553% flat at the specification's memory power, at most 3% (solver's worst node 233.55%, 1630.00 mV)

With the release build's databases and sign-off lists (``make ir-flat``
with ``IR_FLAT_RUNS`` set to that build's sign-off folder) both rails
pass::

    VDD at the specification's memory power (fakeram7_128x64 2 mW, fakeram7_64x256 4 mW in all): 221.33 mW flat (top cells 24.02 mW), terminals: 370760 bank cell, 32 bank memory, 574426 top cell
      worst bank cell 2.247% (15.73 mV) at g_bank[1].u_bank/clkbuf_leaf_130_clk (261.360, 107.730)
      worst bank memory 1.554% (10.88 mV) at g_bank[1].u_bank/u_window_ram.u_macro (258.562, 80.016)
    PASS VDD 2.250% flat at the specification's memory power, at most 3% (solver's worst node 2.25%, 15.70 mV); 3.290% at the sign-off's list
    PASS VSS 1.561% flat at the specification's memory power, at most 3% (solver's worst node 1.56%, 10.90 mV); 2.910% at the sign-off's list

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD, specification
     - VDD, sign-off list
     - VSS, specification
     - VSS, sign-off list
   * - power in all
     - 221.33 mW
     - 316.84 mW
     - 221.33 mW
     - 316.84 mW
   * - worst node
     - 2.250%
     - 3.290%
     - 1.561%
     - 2.910%
   * - bank memories
     - 1.554%, window memory of bank 1
     - 3.288%, window memory of bank 5
     - 1.308%, window memory of bank 4
     - 2.908%, window memory of bank 4
   * - bank standard cells
     - 2.247%, bank 1 at (261.4, 107.7)
     - 2.752%, bank 1 at (261.4, 107.7)
     - 1.424%, bank 2 at (117.8, 218.2)
     - 1.990%, bank 4 at (126.2, 318.2)
   * - top cells
     - 1.424% at (176.7, 216.8)
     - 1.452% at (176.7, 216.8)
     - 1.561% at (199.5, 192.2)
     - 1.574% at (199.5, 192.2)
   * - verdict
     - PASS
     - not judged
     - PASS
     - not judged

At the specification's power every node of both levels, each memory taken
as a single node, lies at or below 2.250% on VDD and 1.561% on VSS. The target
set for the top grid, 2.85% per rail (0.15 points below the limit), is met on
both rails by the released grid. The worst VDD node is no longer a memory
but a clock buffer at the north edge of bank 1, and the worst VSS node is a
clock buffer of the spine. The top grid (``flow/pdn_top.tcl``, the 20 um M8
and M9 mesh, the via stacks onto the banks' M5 straps and the 28 um bump
checkerboard) was therefore left unchanged. Denser via stacks over the
banks would take M6 and M7 tracks where the top's signals cross the banks,
for margin that the verdict does not need.

The sign-off's own grid, power and IR checks were run again on top run 47,
with the bank's sign-off report of run 46 (``signoff run
signoff/ack_tracker.toml --only grid,power,ir``, signoff 1.6d). Grid and
power pass (316.84 mW). The IR check still joins each bank to the grid at a
single node and reads the release run's figures there::

    fail drop/VDD: 5.4669 % (at most 2.5), 38.3 mV at g_bank[5].u_bank (300.276, 281.508)
    fail drop/VSS: 5.522 % (at most 2.5), 38.7 mV at g_bank[0].u_bank (85.74, 55.62)

What was not run or stays open:

- No grid change was made, so the top's pdn, placement, tree and global
  route were not run, and the bump sites are unchanged.
- At the sign-off's list the window memory nodes still read up to 3.290%
  on VDD. That figure is printed and not judged.
- The memory figures rest on the single-node model and are estimates.
