==============
Top clock tree
==============

Run 18 built the top's tree against the views of the routed bank (run 15,
whose views equal run 17's in outline and pins). The bank's slow view gives
its own tree as 146 to 282 ps from the ``clk`` pin (``min_clock_tree_path``
and ``max_clock_tree_path``), so a bank pin must be reached within about
313 ps for its flops to stay under 595 ps, and the spine's flops must arrive
near the mean of the banks' flops.

The stock tree builder took the eight bank pins as macro sinks, balanced them
against the spine with 91 delay buffers, and gave figures that no repair could
mend::

    latency_flop_slow_ps 613.8 1154.2 (8029 pins)
    latency_memory_slow_ps 361.7 451.2 (8 pins)
    setup_wns_slow_ps -494.2
    hold_wns_slow_ps -443.2

The tree is now built in ``flow/cts.tcl`` in three parts.

- The bank pins are taken off the clock net before the tree builder runs, and
  fed afterwards by a trunk of our own up the middle of the spine: a buffer at
  the clock pin, a repeater halfway, a buffer at the middle, one for the lower
  and one for the upper two pairs, and a tap at each pair's height that drives
  the two banks facing each other there.
- The spine's tree is moved behind a chain of BUFx2 until its mean arrival at
  SS meets the banks' pins plus the mean of the banks' own tree.
- The clock divider gets its clock from the tree net whose arrival, with the
  wire to the divider, brings the AXI registers to the spine's mean. The clock
  mux's test bypass input is taken off the tree and joins the divider's clock.
  The tree builder had balanced that input as a sink with a chain of 20 delay
  buffers, and OpenSTA then took that chain as the AXI clock's latency::

     1    1.0   10.4   23.6  769.1 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.2   33.8   37.6  806.7 ^ u_clock_mux.u_mux/Y (AO22x1_ASAP7_75t_R)

.. list-table::
   :header-rows: 1

   * - Figure at SS, before repair
     - Stock tree
     - Own trunk, spine chain
     - With the divider and bypass moved
   * - bank clock pins (ps)
     - 361.7 to 451.2
     - 361.9 mean
     - 361.5 mean
   * - banks' flops, pin plus own tree (ps)
     - not computed
     - 576.2 mean
     - 576.1 mean
   * - spine flops (ps)
     - 613.8 and up
     - 579.6 mean, with 8 chain buffers
     - 580.7 mean, with 8 chain buffers
   * - AXI registers (ps)
     - up to 1154.2
     - about 979
     - 687.7 mean
   * - setup WNS, during repair (ps)
     - -306.8
     - -207.0
     - -40.7

After the tree's repair the top stood at -56.7 ps of setup and +10.2 ps of
hold at SS, and -167.8 ps of hold at FF, with flop latencies of 196.7 to
697.1 ps at SS. The AXI registers arrive about 107 ps after the spine's mean,
and the insertion delay at the banks' flops, pin plus own tree, reaches about
644 ps, over the 595 ps that the specification allows.

Routing and flat timing
=======================

Global routing of run 18 had no overflow (-80.8 ps of setup and -30.0 ps of
hold at SS after its repair), and detailed routing ended with no violation in
28 minutes on 8 threads. The flow's report on the extracted top gives -91.4 ps
of setup at SS (TNS -6.2 ns) and -70.0 ps and -52.9 ps of hold at SS and FF.

Flat timing (``make flat-timing``), with every bank's netlist and SPEF by
instance, gives these figures in functional mode:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Insertion at flops (ps)
   * - bank alone, SS
     - -120.6
     - -15.2
     - +16.4
     - 214.4 to 322.8
   * - bank alone, FF
     - +69.0
     - 0
     - +3.1
     - 132.4 to 227.8
   * - top, flat, SS
     - -151.7
     - -138.8
     - +14.9
     - 157.8 to 718.5 (21,172 of 26,692 over 595)
   * - top, flat, FF
     - +69.0
     - 0
     - -31.5
     - 116.6 to 493.0

The memories' clock pins reach 708.6 ps at SS and the AXI registers 524.9 to
622.8 ps, within their 714 ps. In shift mode the flat sessions cannot be
trusted, because OpenSTA passes no clock through the decoders' clock gates
with their test enable held at 1 and leaves 3,690 registers unclocked.

The insertion limit is missed because the banks' own trees spread from 214 to
323 ps and the trunk reaches their pins at 358 to 412 ps. A shallower trunk,
with fewer and stronger stages, and a bank tree with less spread are the next
steps.
