===================================
Bank clock tree and first routing
===================================

Run 10 took the placed bank of run 6 through the clock tree, global routing
and a first detailed routing (``make bank-cts bank-route``, commit of this
record). It did not route clean.

Clock tree. The memories' clock pins were taken off the tree builder's macro
tree and hung on the register tree, with a wire model on M5 for clock nets.
The first tree put the bitmap memory's clock directly on a level-3 net, which
slowed that net's other leaves (94 ps slew, 78 ps of flop skew); the kept tree
gives each memory a buffer of its own from level 2.

.. list-table::
   :header-rows: 1

   * - After the clock tree (SS)
     - Figure
   * - flop insertion delay
     - 166 to 228 ps
   * - memory clock pins
     - 155 to 243 ps
   * - setup WNS
     - +2.3 ps
   * - hold WNS, SS and FF
     - +19.8 ps and +9.9 ps, after 907 hold buffers

Global routing found no overflow (M2 34%, M3 28%, M4 21%, M5 6% used), but
with global-route parasitics the clock latency rose to 216 to 345 ps against
the 190 to 230 ps the tree builder estimated, because its leaf clusters span
about 50 um, and setup fell to -204 ps. Repair at global route brought it to
-51.6 ps (TNS -15.4 ns), with hold met at FF. Tighter sink clusters (12 and 20
um) did not shorten the leaves.

Detailed routing did not converge::

    iteration 0  45,405 violations
    iteration 1  about 34,600
    iteration 2  about 35,600
    iteration 3  about 27,400   (stopped there for time)

The violations are shorts and end-of-line spacing on M2 to M4. A global route
with a 0.25 capacity adjustment shows why: 369 gcells overflow beside the
bitmap memory (x 35 to 60 um, y 0 to 60 um), where placement packed the merge
and loss-search logic at a target density of 0.70 against the memory's pin
edge. Cell padding of one site made it worse (695 overflowing gcells), and two
sites did not legalise. The next run lowers the placement density near the
bitmap memory's pins and spreads the B10 cone before routing, and judges the
result at global route with the capacity adjustment on.

No GDS of a clean route exists, so the bank's layout and deck checks stay open
(``signoff/pending``).
