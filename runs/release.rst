=======================================
Releases: make signoff from a clean tree
=======================================

Release 1.0
===========

Release 1.0 is built by one ``make signoff`` from a fresh clone with an
empty build folder and an empty home directory, as CI runs, followed by
``signoff run --release`` at both levels. The flow's inputs are those of run
44 (bank run 38 and top run 43 through the routing-rule repair stage,
``routing_repair.rst``), whose figures it should repeat, since every stage
runs on pinned thread counts. A first attempt of commit d1e603e reached the
bank's sign-off (run 45) and was lost with its machine. The second attempt,
of commit cddf4a2, gives bank run 46 and top run 47, and its sign-off was completed by ``make
signoff`` of commit 493406a, which differs from cddf4a2 only in the order of
the sign-off runs in the Makefile and in ``runs/signoff.csv``.

First attempt
-------------

The run was started at 14:44 UTC on 2026-12-24 in its own clone::

    env -i HOME=... PATH=... FLOW_HOME=... PYTHON_EXE=... make signoff

By 16:30 UTC the bank had finished synthesis (224 s), floorplan (18 s), grid
(63 s), placement (931 s), clock tree (344 s) and global routing (1,601 s),
and was in detailed routing. By 17:20 UTC the bank was finished: detailed
routing (3,621 s, no router violation), the ECO stage passing the routed
bank on (22 s), the routing-rule repair with the same 19 markers and 20 nets
as run 44 (1,016 s), the final stage and stream (192 s) and the three timing
views (201 s). Its sign-off was running beside the top's flow, and the top
was in placement. The bank's global-route and clock-tree
figures equal run 38's to the digit, and its LEF abstract and final netlist
equal run 44's byte for byte. A stop of the machine ends the run;
``make signoff`` started again in the same clone and build folder goes on
from the last finished stage, since a stage reruns only when its inputs'
content changes. The sign-off runs themselves start again from the
beginning.

The bank's sign-off (run 45) ended at 17:27 UTC, after 29 minutes beside the
top's flow, with only its setup open::

    OPEN  slack        35 of 36 items passed, 570 s
            fail setup/func/SS: -0.082063 ns (at least 0), u_frontier.u_encoder.base[3]$_DFF_P_/QN to r9_chunk_run[0]$_DFF_P_/D; 194 of 7295 endpoints miss, by 4.944 ns in all
    PASS  routing      6 of 6 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1561 s
    SIGNOFF OPEN ack_bank (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, among them LVS, equivalence, the RTL comparison,
gate-level simulation, clocks, electrical rules, IR, the bench (latency 14
cycles), coverage and mutants.

The machine stopped while the top was in detailed routing. ``make signoff``
was started again in the same clone and failed at once::

    mv: cannot stat 'build/ack_bank/pdn.hash.new': No such file or directory

``make signoff`` runs the bank's sign-off and the top's flow as two make
calls side by side, and both recompute the bank's stamps when they start.
Both wrote the same temporary file, and the slower one found it gone. Each
stamp now writes its new hash to a file named with its own process number
(commit cddf4a2), which leaves every stamp's content as it was. The run went
on from the top's ECO stage at 20:45 UTC, and the machine was replaced before
that stage ended. Its build folder was lost with it, so the release was
started again from an empty build folder.

Second attempt
--------------

The second attempt was started at 21:08 UTC on 2026-12-24 in a fresh clone
of cddf4a2 on the new machine, whose cores are faster. The bank took 107 s
for synthesis, 340 s for placement, 172 s for the tree, 594 s for global
routing, 1,521 s for detailed routing (no router violation), 15 s for the
ECO stage, 440 s for the routing-rule repair (the same 19 markers and 20
nets as runs 44 and 45), 82 s for the final stage and stream and 102 s for
the three timing views, so the top began at 22:06 UTC. Global routing ended
with no overflow and -77.9 ps of setup, as in run 38, and the final report
gives -82.1 ps (TNS -4.94 ns) at SS and +7.8 ps of hold at FF, as in run 45.

The top's flow repeated run 44's top: 163 s for synthesis, 504 s for
placement, 555 s for the tree, 750 s for global routing (no overflow,
-15.3 ps), 1,647 s for detailed routing, 1,960 s for the ECO stage (-63.7 ps
before its repair and -11.0 ps after, 144 slew buffers), the routing-rule
repair with the same 26 markers on 19 nets and 4 left, and the final stage
and stream, so the top's GDS was written at 23:59 UTC.

The bank's sign-off (run 46) ended at 22:23 UTC, after 16 minutes, with the
figures of run 45 to the digit and only setup open::

    SIGNOFF OPEN ack_bank (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run --release`` of the bank, in a folder of its own, followed it::

    FAIL  slack        35 of 36 items passed, 315 s
    SIGNOFF FAIL ack_bank (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's ``signoff run --release`` was started beside ``make signoff`` as
soon as the top's GDS was written. With both top sign-offs (about 11 GB
each) and flat timing's four top sessions (5.7 GB each) at once, the kernel
stopped the sign-off that ``make signoff`` had started::

    Out of memory: Killed process 21981 (python3) total-vm:15100080kB, anon-rss:11194764kB
    make[1]: *** [Makefile:290: signoff-top] Killed

Two top sign-offs must not run beside flat timing on a 48 GB machine. The
release sign-off went on. ``make signoff`` went on with the own checks,
which ended at 00:45 UTC::

    MISS ack_tracker_func_slow setup WNS -82.1 ps, TNS -40724.3 ps, 1663 endpoints
    scan_shift ack_bank: PASS, 2 chains
    scan_shift ack_tracker: PASS, 16 chains
    PASS build/ack_bank/final.v: SLVT 17.7% of 44234 cells (at most 35.0%), LVT 9532, RVT 26863, SLVT 7839
    PASS build/ack_tracker/final.v: SLVT 10.3% of 59251 cells (at most 35.0%), LVT 18107, RVT 35054, SLVT 6090
    PASS handoff: 360 pins on the east edge on M4, 78 budget rows over 2 modes and 3 corners, written to build/handoff
    PASS handoff: 17 views of ack_bank and ack_tracker written to build/handoff at commit cddf4a25e576, checkout clean
    ir_cells: no voltage file build/signoff/ack_tracker/ir/VDD.voltage.csv
    signoff: failed: flat-timing ack_tracker ir-cells ir-flat

Four-state, the bench from every start, the RTL comparison and the
floorplan check passed as well. Flat timing repeats run 43's figures, with
only the bank's setup missed, and ``ir-cells`` and ``ir-flat`` stopped
because the top's sign-off had left no IR result.

The top's release sign-off ended at 01:23 UTC, after 84 minutes, 80 of
them in DRC::

    FAIL  electrical   11 of 13 items passed, 557 s
    FAIL  slack        29 of 30 items passed, 560 s
    FAIL  ir           0 of 2 items passed, 768 s
    FAIL  clocks       10 of 13 items passed, 994 s
    PASS  drc          3 of 3 items passed, 4804 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: -0.010968, recorded as -0.032506 (within 0.0189)
    SIGNOFF FAIL ack_tracker (not signed off): 23 passed; failed: ir, slack, clocks, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Slack, clocks, electrical rules, IR and levels fail on exactly the items of
their pending rows, with run 43's figures: -11.0 ps of setup, 55.0 ps of
port-register skew at ``u_decoder0.skid_valid``, two slew pins at 347.7 ps,
5.47% and 5.52% at the banks' single supply nodes, and the bank not signed
off. The ``record`` item failed because ``runs/signoff.csv`` still held run
39's top slack, as no full top sign-off had been run since run 43's repair.
``signoff run --only slack --record`` wrote the release figures into it.

A fault of ``make signoff`` showed in the resumed run as well. With every
stage built, the bank's sign-off and the top's started together, so the top's IR
would have read the bank's sign-off folder while that run had just emptied
it, and given every bank 0 W as on run 44. The top's sign-off now starts
once the bank's has ended, which in a run from an empty folder costs
nothing, since the bank's sign-off ends long before the top's flow. The
Makefile and the new record are commit 493406a. Neither is an input of any
stage, so every stage built from cddf4a2 stood, and ``make signoff`` of
493406a was started again in the same clone at 01:32 UTC.


Completing the sign-off
-----------------------

``make signoff`` of 493406a found every stage built and ran only the
sign-off runs and the own checks. The bank's sign-off repeated run 46's
verdict at 01:49 UTC::

    SIGNOFF OPEN ack_bank (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's sign-off (run 47) ended at 02:50 UTC, DRC taking 3,278 s of it
on 8 cores::

    OPEN  electrical   11 of 13 items passed, 535 s
    OPEN  slack        29 of 30 items passed, 540 s
    OPEN  ir           0 of 2 items passed, 801 s
    PASS  lvs          7 of 7 items passed, 1032 s
    OPEN  clocks       10 of 13 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 3278 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN ack_tracker (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Every open item is the release sign-off's, with the same figures. Hold is
met at every corner in both modes, by 0.4 ps at FF at the thinnest, from
the decoder input ``rx0_data[46]``. The own checks beside it gave the same
results as in the first ``make signoff`` (flat timing missing only the
bank's setup, the rest passing), the bench from every start passed all 60
runs, and the RTL comparison proved all 256 write data bits of the
received-range memory. The top's drop at its own cells, from the sign-off's
IR run, is within its share::

    PASS VDD 1.654% (at most 2.5%), 11.6 mV at wire28348 (172.6920, 174.6900); 574426 cell terminals, 8 bank nodes left out
    PASS VSS 1.627% (at most 2.5%), 11.4 mV at clkbuf_leaf_feed_15 (199.4760, 192.2400); 574426 cell terminals, 8 bank nodes left out

The flat IR analysis of both levels repeats run 39's figures at the
memories and the bank cells, and the top's cells, which now carry the ECO
stage's buffers, read a little more::

    worst bank memory 3.288% (23.02 mV) at g_bank[5].u_bank/u_window_ram.u_macro (258.562, 305.904)
    worst top cell 1.452% (10.16 mV) at clkbuf_leaf_feed_8 (176.742, 216.810)
    MISS VDD 3.290% flat, at most 3% (solver's worst node 3.29%, 23.00 mV)
    PASS VSS 2.910% flat, at most 3% (solver's worst node 2.91%, 20.40 mV)

``make signoff`` ended at 03:05 UTC::

    signoff: failed: flat-timing ir-flat

Both are listed misses (``flat_timing`` and ``ir_total`` in
``signoff/pending``), and both levels' sign-offs are ``SIGNOFF OPEN`` on
their listed items alone.

.. list-table::
   :header-rows: 1

   * - Result
     - Bank (run 46)
     - Top (run 47)
   * - ``make signoff`` verdict
     - SIGNOFF OPEN: slack
     - SIGNOFF OPEN: slack, clocks, electrical, IR, levels
   * - ``signoff run --release``
     - SIGNOFF FAIL: slack
     - SIGNOFF FAIL: slack, clocks, electrical, IR, levels, record
   * - setup WNS at SS
     - -82.1 ps
     - -11.0 ps (flat -82.1 ps)
   * - hold WNS
     - +7.8 ps (FF)
     - +0.4 ps (FF), flat +3.8 ps
   * - static IR drop
     - 0.46%
     - 3.290% flat (estimate), 5.52% at the sign-off's bank nodes
   * - own checks
     - all passed
     - flat timing and the flat IR analysis missed, the rest passed

Release 1.0 is tagged ``v1.0`` on the commit that records this run. It
differs from 493406a only in ``runs/``, ``doc/``, the README and the text
of the pending rows, none of which is an input of a stage, so ``make
signoff`` of it rebuilds the same results.

Release 1.1
===========

Release 1.1 is built by one ``make signoff`` of commit 9a8a1e7 in a fresh
clone with an empty build folder and an empty home directory, started at
00:46 UTC on 2026-12-26, followed by ``signoff run --release`` at both
levels, each in its own folder. Its bank is run 63 and its top run 64. The
bank's release sign-off ran beside the top's flow. The top's release
sign-off was started once flat timing had ended, beside the top's sign-off
of ``make signoff`` and the own checks that follow flat timing, so that two
top sign-offs never ran beside flat timing's four top sessions.

The bank
--------

The bank took 117 s for synthesis, 442 s for placement, 106 s for the tree,
508 s for global routing, 1,343 s for detailed routing, 1,536 s for the ECO
stage, 762 s for the routing-rule repair and 82 s for the final stage and
stream, so the top began at 02:09 UTC. Every figure repeats run 62 to the
digit: global route -21.3 ps after repair (TNS -45.0 ps), the routed and
extracted bank -3.9 ps, and the ECO stage's result -4.1 ps with hold at
+4.7 ps at FF. The bank's sign-off (run 63) ended at 02:24 UTC::

    SIGNOFF OPEN ack_bank (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Its release sign-off, 02:24 to 02:40 UTC, fails on the same item::

    FAIL  slack        35 of 36 items passed, 220 s
            fail setup/func/SS: -0.004148 ns (at least 0), u_window_ram.u_macro/rd_out[2] to r9_chunk_lowest_late$_DFF_P_/D; 1 of 7525 endpoints miss, by 0.004148 ns in all
    SIGNOFF FAIL ack_bank (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The top
-------

The top took 166 s for synthesis, 745 s for placement, 606 s for the tree,
850 s for global routing, 1,837 s for detailed routing, 2,149 s for the ECO
stage, 1,132 s for the routing-rule repair and 178 s for the final stage
and stream, and its GDS was written at 04:19 UTC. It is the top flow of
run 59 on bank run 63's views, which equal run 62's, and it reads worse
than run 59 from the tree stage on:

.. list-table:: Top setup at SS (ps), flow's figures
   :header-rows: 1

   * - Stage
     - Run 59
     - Run 64
   * - tree, after repair
     - 0.0
     - -18.5
   * - global route, after repair
     - -2.5
     - -31.3
   * - routed and extracted, before the ECO stage
     - -23.3
     - -23.2
   * - after the ECO stage
     - -10.5 (kept)
     - -12.0 (refused)

The worst path at global route is a decoder input,
``rx0_data[31]`` into ``u_decoder0.head_tables[5]``, that starts with a
65 ps hold buffer between the port and its port buffer::

     0.8058 v input external delay
     0.8612 v rx0_data[31] (in)
     0.9262 v hold27251/Y (BUFx2_ASAP7_75t_R)
     0.9530 v input242/Y (BUFx2_ASAP7_75t_L)
     ...    BUFx3, AO21, BUFx5 (114.7 ps of wire to its load), AND2, OA21, AO21, AND2
     1.2973 v u_decoder0.head_tables[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    -0.0313   slack (VIOLATED)

The tree stage's hold repair delays a port register's data by putting a
buffer on the port's net, in front of its port buffer, where it delays
every other load of the port as well. At global route 495 hold buffers sit
on port nets in this way. Where a port also feeds the decoder's head logic,
as ``rx0_data[31]`` does, the buffer comes off that path's setup. Putting
the delay at the port registers' own pins, as the tree stage's delay cells
do, would leave the logic's path alone. That change was not made in this
release.

The ECO stage took setup at SS from -23.2 to -12.0 ps (TNS -431.2 to
-152.1 ps) and placed 283 slew buffers, and then refused its result::

    refused hold_wns_fast_ps -185.5 (was -183.4)

As in run 59, the figure is the flow's FF hold at an AXI register, which the
stage's two-corner session times with the slow corner's latency up to the
clock divider (``top_closure.rst``). It moved by 2.1 ps, more than the 1 ps
that counts as unchanged, so the routed database went on without the
repair and without the slew buffers. The stage's hold report shows the
clock ``clk``'s paths at +2.0 ps at FF after the repair, where they read
-4.0 ps before it, so a refusal that judges FF hold on ``clk``'s paths alone
would have kept the result. The routing-rule repair found 16 markers of the
router's own check under both region grids, rerouted 11 nets and left 5.

The sign-off and the own checks
-------------------------------

The top's sign-off of ``make signoff`` (run 64) began at 04:20 UTC and its
release sign-off at 04:31 UTC, once flat timing had ended. At 04:42 UTC a
layout picture of the top was drawn in KLayout beside the two sign-offs and
the top's scan shift simulation, and the kernel stopped the sign-off that
``make signoff`` had started::

    Out of memory: Killed process 29157 (python3) total-vm:14666568kB, anon-rss:10530912kB
    make[1]: *** [Makefile:295: signoff-top] Killed

By then it had finished every check but DRC, and each of them gave the same
items as the release sign-off, which ran on to the end::

    FAIL  electrical   11 of 13 items passed, 458 s
            fail slew/func/SS: 7 pins over; worst output951/A 0.4211 ns (at most 0.32), _58732_/A1 0.4149 ns (at most 0.32)
    FAIL  slack        23 of 30 items passed, 464 s
            fail setup/func/SS: -0.023245 ns (at least 0), u_decoder0.count_sum[3]$_DFF_P_/QN to u_decoder0.d2_length[14]$_SDFF_PP0_/D; 47 of 17875 endpoints miss, by 0.3294 ns in all
            fail hold/func/SS: -0.008551 ns (at least 0), rx0_data[14] to u_decoder0.skid[14]$_DFF_P_/D; 2 of 17873 endpoints miss, by 0.01467 ns in all
            fail hold/shift/FF: -0.021746 ns (at least 0), scan_in[9] to s_axi_bresp[1]$_SDFFE_PP0P_/SI; 5 of 17873 endpoints miss, by 0.03317 ns in all
    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 82.917 ps (at most 60), u_decoder1.carry_byte[4]$_DFFE_PP_/CLK; 8 of 8047 pins over
    FAIL  ir           0 of 2 items passed, 1295 s
            fail drop/VDD: 5.3944 % (at most 2.5), 37.8 mV at g_bank[4].u_bank (86.771, 281.508)
    PASS  lvs          7 of 7 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 4558 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       17 of 19 items passed, 0 s
            fail hold_slack_ns: -0.021746, recorded as 0.000377 (within 0.0189)
            fail wire_length_um: 8.1837e+05, recorded as 8.0195e+05 (within 1.6e+04)
    SIGNOFF FAIL ack_tracker (not signed off): 24 passed; failed: ir, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

No picture or other large job may run beside two top sign-offs on a 48 GB
machine. The top's verdict of this release is therefore the release
sign-off's, and its DRC is the release sign-off's alone.

Electrical rules fail on 7 slew pins at SS (421.1 ps at ``output951/A`` at
worst), which the refused ECO result would have buffered. That class had no
pending row, since run 59 had closed it, so the sign-off of ``make
signoff`` also failed on it before it was stopped, where the other misses
were open. Setup misses by 23.2 ps on 47
endpoints, and hold misses at SS, TT and FF in both modes, by 8.6 ps at SS
at the decoder input ``rx0_data[14]`` into ``u_decoder0.skid[14]`` and by
21.7 ps at FF in shift mode at the scan input ``scan_in[9]`` into the scan
input of ``s_axi_bresp[1]``. Clock slew at TT is 82.9 ps on 8 pins, all on
``clknet_1_0_0_u_decoder1.d2_clk``, an inner net of decoder 1's D2 gated
subtree whose BUFx12 at (205.7, 135.4) drives 10 sinks spread over 93 um in
y. The sign-off's IR figure at the banks' single nodes reads 5.39% on VDD
and 5.43% on VSS, and ``levels`` follows the bank.

The own checks ran beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - missed: setup -37.7 ps at SS (79 endpoints, ``u_decoder0.head_tables[5]``
       from ``rx0_data[31]``, and the bank's -4.1 ps), hold -3.6 ps at FF in
       both modes; every flop within 595 ps (127.8 to 514.9 ps at SS),
       memories 392.6 to 519.9 ps, AXI registers 442.0 to 531.9 ps
   * - scan shift
     - bank: passed, 2 chains; top: failed, ``vvp timed out after 1200 s``
       beside the two top sign-offs at cycle 2,234 of 2,435; run again alone
       with the same script and ``--time-limit 2400`` after ``make signoff``:
       passed, 16 chains, 1,401 s
   * - four-state
     - passed, 16 outputs, none unknown after ready
   * - bench from every start
     - passed, 0 of 60 runs failed
   * - RTL comparison
     - failed: Yosys stopped on the script's own check that no register is
       left in the compared cone
   * - SLVT share
     - passed, bank 16.1% of 43,810 cells, top 11.0% of 57,391
   * - floorplan
     - passed, bank 33 checks, top 1,108 checks
   * - hand-off views
     - passed, 360 bank pins on the east edge on M4, 78 budget rows, 17
       views written at commit 9a8a1e7, checkout clean
   * - static drop of the top's cells, flat drop
     - passed: the top's cells 1.611% (VDD) and 1.607% (VSS) against 2.5%;
       both levels flat 1.960% (VDD) and 1.470% (VSS) at the
       specification's memory power, 3.254% and 2.900% at the sign-off's
       list

The RTL comparison proves the received-range memory's write data in the
final netlist against the RTL, with the packet number's registers
(``r9_pn``) and the clear row cut as inputs. In this release that cone
reaches 17 registers besides them (``rst_q``, ``in_data``, ``r8_data``,
``owner``, the window stage's ``pn_open_base`` and ``pn_last_base``, the
five ``acked_enable`` copies, and ``u_init``'s ``active``, ``row`` and
``ready`` among them), which the script does not cut, and it stops where it
checks that no register is left. Release 1.0 proved all 256 bits, before
the bank's RTL changes of commits 8369353 to 8b13aeb, and no run of the
check between those changes and this release is recorded. The sign-off's
own RTL comparison (``rtl``) passes at both levels.

``make signoff`` ended at 05:46 UTC::

    signoff: failed: flat-timing scan-shift rtl-compare ack_tracker

The recorded figures were renewed from the release's top with ``signoff
run --only slack,routing --record``, since ``runs/signoff.csv`` still held
release 1.0's hold slack and wire length.

.. list-table::
   :header-rows: 1

   * - Result
     - Bank (run 63)
     - Top (run 64)
   * - ``make signoff`` verdict
     - SIGNOFF OPEN: slack
     - stopped by the out-of-memory killer before DRC; electrical failed,
       slack, clocks and IR open
   * - ``signoff run --release``
     - SIGNOFF FAIL: slack
     - SIGNOFF FAIL: electrical, slack, clocks, IR, levels, record
   * - setup WNS at SS
     - -4.1 ps
     - -23.2 ps (flat -37.7 ps)
   * - hold WNS
     - +4.7 ps (FF)
     - -8.6 ps (SS), -21.7 ps (FF, shift mode), flat -3.6 ps (FF)
   * - port-register skew
     - 21.5 ps (FF)
     - 42.2 ps (SS), 32.4 ps (TT), 37.1 ps (FF)
   * - static IR drop
     - 0.379%
     - 1.960% flat at the specification's memory power, 5.39% at the
       sign-off's bank nodes
   * - DRC, LVS
     - passed
     - passed
   * - own checks
     - scan shift, SLVT share and floorplan passed
     - flat timing and the RTL comparison failed, scan shift timed out and
       passed when run alone with a longer limit, the rest passed

Release 1.1 is tagged ``v1.1`` on the commit that records this run. It
differs from 9a8a1e7 only in ``runs/``, ``doc/``, the README and
``signoff/pending``, none of which is an input of a stage, so ``make
signoff`` of it rebuilds the same results.
