=================================================
Run 44: the routing-rule repair stage, and release
=================================================

Run 44 is top run 43 and bank run 38 taken through the new routing-rule
repair stage (``flow/drc_repair.tcl``, commit d1e603e), which runs between
the ECO stage and the final stage at both levels. It takes on the one
routing marker of run 43's sign-off::

    Corner Spacing/M3: net17856 and net23921 at 180.099 182.997 um

Cause
=====

The detailed router judges each rule inside its own work regions. After the
full reroute of the top's ECO stage it reported no violation, yet the
router's own checker, run on the whole routed design, finds the corner
spacing at 180.09 to 180.11 um, 182.99 to 183.00 um on M3. The same checker
on the whole design also reports false markers along the edges of its
own work regions: 302 on bank run 38, whose routing passed sign-off, and 344
on top run 43, many of them lined up on one x coordinate (185.526 um at the
top). Those move when the region grid moves, and a real marker does not.

Repair
======

The stage checks the whole design twice, under the router's region grid
and under one with regions 1.5 times as large, and takes a marker seen
under both as real. Every signal net in such a marker loses its wires and is
routed again from its global-route guides, and the check is repeated. A
design without markers would go on byte for byte. The stage's figures
(``drc_repair.txt`` in each level's build folder):

.. list-table::
   :header-rows: 1

   * - Level
     - Markers under the router's grid
     - Under the larger grid
     - Under both
     - Nets routed again
     - Under both after
   * - ``ack_bank`` (run 38)
     - 302
     - 95
     - 19
     - 20
     - 4 (one net, ``_19248_``, end-of-line rules on M4)
   * - ``ack_tracker`` (run 43)
     - 344
     - 107
     - 26
     - 19, ``net17856`` among them
     - 4 (one net, ``_27137_``, end-of-line rules on M4)

Each detailed route ended with no router violation, after 16 minutes at
the top. The four markers left at each
level lie on one net's wire end on M4, where the sign-off's routing check
of run 38 (bank) and run 43 (top) reported nothing.

Sign-off of the repaired databases (``signoff run --only``, so no verdict)::

    ack_bank:     PASS  routing      6 of 6 items passed, 309 s
    ack_tracker:  FAIL  routing      6 of 7 items passed, 1023 s
                    fail pending/*: nothing fails under the pending row ack_tracker:routing: remove the row
    ack_tracker:  PASS  lvs          7 of 7 items passed, 1421 s
    ack_tracker:  PASS  drc          3 of 3 items passed, 7346 s

The top's routing passes, and its pending row was removed. DRC passes at the
top with the ECO stage's 144 slew buffers and the rerouted nets, the first
DRC run since run 39.

At the bank the repair changed 20 nets and nothing else: setup at SS is
-82.1 ps as before (TNS -4.94 ns), and the bank's LEF abstract came out
byte for byte as before, so the top's stages up to the ECO stood.

The bank's ECO repair is now turned off in its configuration: on run 38 it
reached -94.5 ps against the routed bank's -82.1 ps and its result was
refused, after an hour. The stage passes the routed bank on unchanged, as it
did then.

make signoff
============

``make signoff`` now runs the bank's sign-off beside the top's flow and the
own checks that need no sign-off result beside the top's sign-off, and the
two IR checks after both. From an empty build folder the bank takes about two
hours, the top about three and its full sign-off about two more.

IR retried
==========

The top's IR row was tried again on run 44 (``signoff run --only ir``,
signoff 1.6d). It passed, but only because the bank's last sign-off report
(run 38) was written from an older bank database, and the run then gave
every bank 0 W without a note::

    PASS  ir           2 of 2 items passed, 1113 s
    drop/VDD: 1.3184 % (at most 2.5), 9.23 mV at clkbuf_leaf_feed_8 (176.742, 216.81)
    Total power      : 2.40e-02 W      (run 43: 3.17e-01 W)

This covers the top's own cells only, so the 'tool:' row stays. The release
run signs off the bank before the top, which gives the top's IR run the
current bank's power.
