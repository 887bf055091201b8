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

The routing was capped at four iterations so that the run leaves a database.
``make bank-final`` then filled every row (266,620 one-site fillers),
connected the supplies, wrote ``final.odb``, the netlist and the DEF, and
streamed ``final.gds`` with the platform's layer map; the memories stay empty
cells, since the kit has no layout for them. On it, ``signoff run
signoff/ack_bank.toml --only placement,macros,grid,routing,antenna,slack,
clocks,electrical,drc,lvs`` gave SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - placement, macros, grid, antenna
     - pass (utilisation 52.5% with taps, 33,189 cells)
   * - routing
     - 26,783 router markers
   * - drc
     - 2,311 markers beyond a stock block's (M4.S.2 806, M4.AUX.3 548,
       M4.S.1 480, M5.S.2 150), all at x 40 to 46 um, y 20 to 28 um
   * - lvs
     - 304 shorts, VDD to VSS among them, from the router's shorts
   * - slack
     - SS setup -80.9 ps (TNS -32.3 ns), window ``rd_out`` to
       ``r9_acked_mask``; TT +87.9 ps, FF +170 ps; hold passes everywhere
       (worst +8.4 ps at FF)
   * - clocks
     - clock slew 81.65 ps at TT against 60 ps at four pins of one long leaf;
       routed latency 247 ps mean at SS, 192 at TT, 161 at FF; skew 73 ps
   * - electrical
     - 203 pins over the slew limit at SS (worst 0.40 ns against 0.32)

Every failure but the clock slew traces to the congested corner beside the
bitmap memory. The finish script's report order was corrected after this run
and not rerun. The fast-corner RVT SIMPLE library lacks some XOR, XNOR and
half-adder arcs that the slow one has (STA-1111), so fast-corner timing
through those cells may be incomplete.
