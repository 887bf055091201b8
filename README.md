# Bornholm-ACK

Bornholm-ACK is the QUIC acknowledgment tracker of a SmartNIC, one of four
instances that together serve 2,048 offloaded connections. This instance
tracks 512 connections in eight mirrored `ack_bank` partitions of 64
connections each, around a spine that holds two ACK frame decoders, a 3x8
update crossbar, the notice port, the event outputs and the AXI4-Lite
registers. It is built in ASAP7 at 1.06 GHz, from SystemVerilog RTL to GDS,
with the team's own Yosys and OpenROAD flow.

Neither level is signed off. Release 1.0, built by `make signoff` from an
empty build folder (bank run 46, top run 47, commits cddf4a2 and 493406a),
leaves the bank's setup at SS 82.1 ps short. At the top it leaves 11.0 ps
of setup, port-register skew at one register, the slew limit at two pins
and the sign-off's IR figure at the banks' single supply nodes open. The
rest of the status is below.

Since that release the bank's three setup families were fixed at their
cause in the RTL and the floorplan, the bank's position decode moved into
B9, the window memory's read data drives its own cone with every other use
behind one buffer, every stage estimates wires with the capacitance fitted
to the level's own extraction, and the bank's ECO stage is on again. Bank
run 62 (commit 1c87152) misses setup at SS by 4.1 ps on one endpoint (run
51: 36.5 ps on 159). Top run 59, built with the same top flow on bank run
58, passes DRC, LVS, electrical rules at every corner and port-register
skew at every corner (43.5 ps at SS). Its sign-off leaves setup at -10.5 ps
in the decoders' first two stages, hold at -10.4 ps on one decoder input,
clock slew on 24 pins at TT and the sign-off's IR figure at the banks'
single nodes, and `levels` follows the bank. `make ir-flat` takes its
verdict at the specification's memory power, where both levels pass (2.250%
on VDD, runs 47 and 46). These changes are not yet released: `make signoff`
from an empty build folder has not been run on them.

![Routed top level of run 59: eight banks in two mirrored columns around the spine](runs/ack_tracker_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
28 ps setup uncertainty and extracted parasitics, from the release run of
commits cddf4a2 and 493406a (`runs/release.rst`): the sign-off runs of the bank (run 46)
and the top (run 47), and flat timing of both. Both levels repeat runs 44
and 45 to the digit. Runs are numbered as in [runs/](runs/README.rst).
Paths through the memories rest on their typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) | bank WNS -82.1 ps (TNS -4.94 ns), top WNS -11.0 ps (TNS -0.15 ns); flat timing -82.1 ps (the bank's path) | runs 46 and 47 |
| AXI4-Lite clock | 1,886 ps, divided and synchronous | divided from the core clock; AXI registers at 403.3 to 483.5 ps (flat) | run 47 |
| Hold | 8 ps uncertainty, SS and FF | bank +7.8 ps (FF); top met at SS, TT and FF in both modes, by +0.4 ps at FF at least; flat +20.0 ps (SS) and +3.8 ps (FF) in both modes | runs 46 and 47 |
| Fixed latency | at most 14 cycles, equal for every bank | 14 cycles for all 8 banks and both decoders | bench `test=latency`, run 47 |
| Decoder throughput | one update a cycle | 1,000 updates per 1,000 cycles | bench `test=workload`, run 47 |
| Partition utilisation | 53% | 55.76% with taps placed (57.16% in the final database), in the outline fixed at freeze, after the loss frontier | run 46 |
| Partition aspect | 1.6:1 | 1.600 (171.072 x 106.920 um) | run 46 |
| Channels between partitions | at most 12 um | 6.024 um | run 47 |
| SLVT share | at most 35% of cells | bank 17.7%, top 10.3% of the final netlists (`make slvt-share`'s script) | runs 46 and 47 |
| Cells | bank about 26,000, spine about 17,000 | bank 41,103, spine 42,472 standard cells after synthesis, 371,296 in all, with `RANGES` = 2 | runs 46 and 47 |
| Clock insertion delay | at most 595 ps (714 ps behind the divider) | flat: flops 125.6 to 469.3 ps, memories 395.2 to 489.1 ps, AXI registers 403.3 to 483.5 ps | run 47 |
| Static IR drop | at most 3% (0.5% bank, 2.5% top) | bank 0.46% (VSS) and 0.31% (VDD); top cells 1.654% (VDD) and 1.627% (VSS) from the sign-off IR run; flat analysis of both levels 2.250% (VDD) and 1.561% (VSS) with the memories at the specification's 4 and 2 mW (3.290% and 2.910% at the sign-off's memory power, reported beside), bumps on a 28 um checkerboard; sign-off reads 5.52% at the banks' single nodes | runs 46 and 47 |
| Sign-off | SIGNOFF PASS at both levels | not signed off: see the status below | runs 46 and 47 |

## Status

The design is not signed off. RTL freeze was declared at commit ed6cf29, with
the outline fixed from it: the bank is 171.072 x 106.920 um (18,291 um2), the
spine 44.064 um wide, the channels 6.024 um, and the die 386.208 x 450.090 um
(173,831 um2). After freeze the bank's loss search was replaced by the loss
frontier, so that the bitmap's write data depends on its own read bit through
one gate, as [doc/plan.rst](doc/plan.rst) sets out.

Release 1.0 was built by `make signoff` from an empty build folder at
commit cddf4a2 on 2026-12-24, and its sign-off was completed by `make
signoff` of commit 493406a in the same build folder, which changes only the
order of the sign-off runs and the recorded figures (`runs/release.rst`).
Its bank (run 46) was routed with no router violation and streamed to GDS,
and its sign-off is `SIGNOFF OPEN` with only setup open. Its top (run 47) was built on it, and its
sign-off is `SIGNOFF OPEN` with slack, clocks, electrical rules, IR and
levels open, and DRC and LVS passed. `signoff run --release` fails at both
levels on those items, and at the top also on the recorded figures, which
were renewed after it. Both levels repeat the figures of runs 44 and
45, the last rebuild of the same flow, to the digit.

Closed in this state:

- the specification, the interface and both reviews of the plan;
- the bench (12 runs passing, coverage met, the mutant bars met at both
  levels, with the surviving mutants argued in `runs/bench.rst`);
- at the bank's sign-off (run 46): placement, grid, routing, DRC, LVS,
  equivalence, the RTL comparison, gate-level simulation, crossings,
  electrical rules, clocks (port-register skew 20.2 ps), static drop (0.46%),
  power, constraints and mutants;
- at the top's sign-off (run 47): placement, grid, routing, DRC, LVS, the
  macro views, equivalence, the RTL comparison, gate-level simulation,
  crossings, power, corners, mutants, constraints, and hold at SS, TT and FF
  in both modes;
- the ECO stage and the routing-rule repair at both levels, on the routed
  database with its extracted parasitics (`runs/eco.rst`,
  `runs/top_eco.rst`, `runs/routing_repair.rst`);
- the own checks of the release run: four-state, bench from every start,
  the received-range proof, scan shift through all 16 top chains and both
  bank chains, SLVT share, the floorplan check, the hand-off views (17
  views, with their bad cases), and flat timing in both modes with every
  register clocked and the insertion limit met at every flop and memory,
  missing only the bank's setup.

Open, each listed in `signoff/pending` with its figure, its cause and the
three or more attempts made on it:

- the bank's setup at SS, -82.1 ps in runs 38, 45 and 46 (-68.3 ps in run
  33). Three path families lie within 7 ps of each other: the loss
  frontier forwarded from the encoder's base and row registers into the
  next update's chunk start, and the window memory's own read-modify-write;
- the top's setup at SS, -11.0 ps in runs 43 and 47 (-32.5 ps in run 39),
  on the first two stages of decoder 0, whose field extraction fills the
  cycle;
- the top's port-register skew, 55.0 ps at SS for one register
  (`u_decoder0.skid_valid`) in runs 43 and 47, down from 78.8 ps and 12
  registers in run 39, its clock arriving at 432.7 ps against a mean of
  377.7 ps;
- 2 slew pins at the top, worst 347.7 ps (runs 43 and 47; 21 pins in run
  39), at the drivers `_42826_` and `_43075_`, which the ECO stage's
  buffering of long nets left over the limit;
- the flat IR analysis of both levels, 3.290% on VDD at the window memory of bank 5 (single-node memory model, an estimate) against 3%, with every standard cell within 3% (run 47 with run 46), and the top's IR
  figure at the banks' single nodes (5.47% on VDD and 5.52% on VSS in run
  47), a fault of the sign-off's solver;
- the bank's utilisation in its frozen outline (55.76% placed), because the
  loss frontier added 6,835 cells after freeze;
- the top's `levels` check, which follows the bank's sign-off.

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

`make signoff` runs the bank's sign-off beside the top's flow, then the
top's sign-off, which reads the bank's, beside the own checks that need no
sign-off result, and the two IR checks after both. From an empty build folder the release run took 58 minutes for the bank,
1 hour 53 minutes for the top's flow, and about 1 hour 30 minutes for the
top's sign-off, the own checks and the IR checks, on 15 cores
(`runs/release.rst`).

The bench cases in `tests/cases/` are generated by `python3 model/generate.py`
from the reference model in `model/`, for the `RANGES` that `rtl/ack_pkg.sv`
holds.
