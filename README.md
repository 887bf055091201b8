# Bornholm-ACK

Bornholm-ACK is the QUIC acknowledgment tracker of a SmartNIC, one of four
instances that together serve 2,048 offloaded connections. This instance
tracks 512 connections in eight mirrored `ack_bank` partitions of 64
connections each, around a spine that holds two ACK frame decoders, a 3x8
update crossbar, the notice port, the event outputs and the AXI4-Lite
registers. It is built in ASAP7 at 1.06 GHz, from SystemVerilog RTL to GDS,
with the team's own Yosys and OpenROAD flow.

Neither level is signed off yet. The bank misses setup at SS by 82.1 ps, and
the top misses setup by 11.0 ps, port-register skew at one register and the
slew limit at two pins; the rest of the status is below.

![Routed top level: eight banks in two mirrored columns around the spine](runs/ack_tracker_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
28 ps setup uncertainty and extracted parasitics, from the sign-off runs of
the bank (run 38, commit b7adf7c) and the top (run 43, commit 9c6b993 on
run 39's placement), and from flat timing of both. The top's sign-off of run
43 covered slack, clocks, electrical rules, IR, LVS, routing and placement,
and its other checks are those of run 39's full sign-off (commit b7adf7c).
Run 44 took both levels through the routing-rule repair stage (commit
d1e603e), which left setup, hold and the bank's LEF as they were, and its
sign-off covered routing at both levels and LVS and DRC at the top.
Runs are numbered as in [runs/](runs/README.rst).
Paths through the memories rest on their typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) | bank WNS -82.1 ps (TNS -4.93 ns), top WNS -11.0 ps (TNS -0.15 ns); flat timing -82.1 ps (the bank's path) | runs 38 and 43 |
| AXI4-Lite clock | 1,886 ps, divided and synchronous | divided from the core clock; AXI registers at 403.3 to 483.5 ps (flat) | run 43 |
| Hold | 8 ps uncertainty, SS and FF | bank +7.8 ps (FF); top met at SS, TT and FF in both modes; flat +20.0 ps (SS) and +3.8 ps (FF) in both modes | runs 38 and 43 |
| Fixed latency | at most 14 cycles, equal for every bank | 14 cycles for all 8 banks and both decoders | bench `test=latency` |
| Decoder throughput | one update a cycle | 1,000 updates per 1,000 cycles | bench `test=workload` |
| Partition utilisation | 53% | 55.76% with taps placed (57.16% in the final database), in the outline fixed at freeze, after the loss frontier | run 38 |
| Partition aspect | 1.6:1 | 1.600 (171.072 x 106.920 um) | run 38 |
| Channels between partitions | at most 12 um | 6.024 um | run 36 |
| SLVT share | at most 35% of cells | bank 17.7%, top 10.3% of the final netlists (`make slvt-share`'s script) | runs 38 and 43 |
| Cells | bank about 26,000, spine about 17,000 | bank 41,107, spine 42,480 after synthesis | runs 33 and 36 |
| Clock insertion delay | at most 595 ps (714 ps behind the divider) | flat: flops 125.6 to 469.3 ps, memories 395.2 to 489.2 ps, AXI registers 403.3 to 483.5 ps | run 43 |
| Static IR drop | at most 3% (0.5% bank, 2.5% top) | bank 0.46% (VSS) and 0.31% (VDD); flat analysis of both levels 3.290% (VDD) and 2.910% (VSS) at window memory nodes, every cell within 3%, bumps on a 28 um checkerboard; sign-off reads 5.52% at the banks' single nodes | runs 38, 39 and 43 |
| Sign-off | SIGNOFF PASS at both levels | not signed off: see the status below | runs 38, 39, 43 and 44 |

## Status

The design is not signed off. RTL freeze was declared at commit ed6cf29, with
the outline fixed from it: the bank is 171.072 x 106.920 um (18,291 um2), the
spine 44.064 um wide, the channels 6.024 um, and the die 386.208 x 450.090 um
(173,831 um2). After freeze the bank's loss search was replaced by the loss
frontier, so that the bitmap's write data depends on its own read bit through
one gate, as [doc/plan.rst](doc/plan.rst) sets out.

Both levels were last rebuilt from an empty build folder at commit b7adf7c.
The bank (run 38) was routed with no router violation, streamed to GDS and
signed off with only its setup open (`SIGNOFF OPEN`). The top (run 39) was
built on it and signed off in full (`SIGNOFF OPEN`: slack, clocks,
electrical and IR open, DRC and LVS passed). Run 43 rebuilt the top from run
39's placement with its clock leaves balanced after the tree builder and
buffers on the long nets into the banks (`runs/top_leaves.rst`). Its
sign-off was run for slack, clocks, electrical rules, IR, LVS, routing and
placement, not for DRC, and flat timing of both levels still misses only the
bank's setup. Run 44 added a routing-rule repair stage after the ECO stage
at both levels, which routed again the 19 top nets and 20 bank nets of the
markers that the router's checker finds under two region grids, among them
run 43's one sign-off marker (`runs/routing_repair.rst`). The release run,
`make signoff` from an empty build folder of commit d1e603e, was started
and had not ended when these figures were written (`runs/release.rst`). Its
bank (run 45) repeated run 44's bank exactly, and its sign-off is
`SIGNOFF OPEN` with only setup open (-82.1 ps).

Closed in this state:

- the specification, the interface and both reviews of the plan;
- the bench (12 runs passing, coverage met, the mutant bars met at both
  levels, with the surviving mutants argued in `runs/bench.rst`);
- at the bank's sign-off (run 38): placement, grid, routing, DRC, LVS,
  equivalence, the RTL comparison, gate-level simulation, crossings,
  electrical rules, clocks (port-register skew 20.2 ps), static drop (0.46%),
  power, constraints and mutants;
- at the top's sign-off (run 39): placement, grid, routing, DRC, LVS, the
  macro views, equivalence, the RTL comparison, gate-level simulation,
  crossings, power, corners, mutants and constraints;
- the ECO stage at both levels, on the routed database with its extracted
  parasitics (`runs/eco.rst`, `runs/top_eco.rst`);
- hold at both levels in every mode and corner (top run 43 signed off for
  slack), and the insertion limit at every flop and memory in flat timing
  (run 43);
- routing at both levels and LVS and DRC at the top on run 44;
- the hand-off views on run 44 (17 views, with their bad cases);
- the own checks on runs 38 and 39: four-state, bench from every start, the
  received-range proof, scan shift through all 16 top chains and both bank
  chains, SLVT share, hand-off views (17 views, with their bad cases), and
  flat timing in every mode with every register clocked, missing only the
  bank's setup; on run 43 scan shift through the 16 top chains, the SLVT
  share and flat timing again (the hand-off views were not rebuilt); the floorplan check on run 38's placement (with the bank's
  utilisation reported).

Open, each listed in `signoff/pending` with its figure:

- setup at SS: the bank (-82.1 ps in run 38, -68.3 ps in run 33) has three
  path families within 7 ps of each other, the loss frontier forwarded from
  the encoder's base and row registers and the window memory's own
  read-modify-write, after the seven attempts listed there; the top's
  decoder paths (-11.0 ps in run 43, -32.5 ps in run 39);
- the top's port-register skew, 55.0 ps at SS for one register
  (`u_decoder0.skid_valid`) in run 43, down from 78.8 ps and 12 registers in
  run 39; clock slew now meets its limit;
- 2 slew pins at the top (347.7 ps, run 43; 21 pins in run 39);
- the flat IR analysis of both levels at the memories' single nodes (3.290%
  on VDD, top run 39 with bank run 38), and the top's IR figure at the banks' single nodes, a fault of the
  sign-off's solver;
- the bank's utilisation in its frozen outline (55.76% placed).

## Building and testing

Tools that the project needs, all installed on the build machine:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout, Python 3;
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
  read in place.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, the mutants and, since RTL freeze, coverage at both levels, takes the bank through
placement and holds it to the floorplan and scan targets, and checks the
constraints of both levels against their limits with `signoff run --early`.

Other targets: `make synth`, `make floorplan`, `make place` (both levels),
`make bank-place`, `make bank-abstract`, `make top-place` for one level, the
back end of each level (`make bank-cts`, `bank-groute`, `bank-route`,
`bank-final` and the same for `top-`), `make all` to the top's GDS,
`make signoff` for both sign-off runs and the own checks, the supply bump
sites `make bump-sites`, and the own checks `make four-state`,
`make handoff`, `make check-floorplan`, `make scan-shift`,
`make flat-timing`, `make bench-starts` (the bench on the RTL from all-zero,
all-one and random power-up states), `make ir-cells` (the top's drop at
its standard cells, from the sign-off IR run), `make ir-flat` (the static
drop of both levels' grids and cells together), `make rtl-compare` (the
received-range memory's write data proved against the RTL), `make bank-eco`
and `make top-eco` (the ECO stage), `make bank-drc` and `make top-drc` (the
routing-rule repair after it) and `make slvt-share`. A stage
reruns when the content of its inputs changes. `build/` holds every result.

`make signoff` runs the bank's sign-off beside the top's flow, the own checks
that need no sign-off result beside the top's sign-off, and the two IR checks
after both. From an empty build folder its stages add up to about seven
hours on 15 cores, from the stage times of runs 38, 39 and 43; the release
run of `runs/release.rst` measures it.

The bench cases in `tests/cases/` are generated by `python3 model/generate.py`
from the reference model in `model/`, for the `RANGES` that `rtl/ack_pkg.sv`
holds.
