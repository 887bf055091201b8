=========================================
Release 1.0: make signoff from a clean tree
=========================================

Release 1.0 is built by one ``make signoff`` of commit d1e603e from a fresh
clone with an empty build folder and an empty home directory, as CI runs,
followed by ``signoff run --release`` at both levels. Its bank is run 45 and
its top run 46. The flow's inputs are those of run 44 (bank run 38 and top
run 43 through the routing-rule repair stage, ``routing_repair.rst``), whose
figures it should repeat, since every stage runs on pinned thread counts.

Progress
========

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

Results
=======

The bank's sign-off (run 45) ended at 17:27 UTC, after 29 minutes beside the
top's flow, with only its setup open::

    OPEN  slack        35 of 36 items passed, 570 s
            fail setup/func/SS: -0.082063 ns (at least 0), u_frontier.u_encoder.base[3]$_DFF_P_/QN to r9_chunk_run[0]$_DFF_P_/D; 194 of 7295 endpoints miss, by 4.944 ns in all
    PASS  routing      6 of 6 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1561 s
    SIGNOFF OPEN ack_bank (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, among them LVS, equivalence, the RTL comparison,
gate-level simulation, clocks, electrical rules, IR, the bench (latency 14
cycles), coverage and mutants. The top (run 46) was at its clock-tree stage
when this record was written, and its sign-off, the own checks and
``signoff run --release`` were still to come.
