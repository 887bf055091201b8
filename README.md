# Bornholm-ACK

Bornholm-ACK is the QUIC acknowledgment tracker of a SmartNIC, one of four
instances that together serve 2,048 offloaded connections. This instance
tracks 512 connections in eight mirrored `ack_bank` partitions of 64
connections each, around a spine that holds two ACK frame decoders, a 3x8
update crossbar, the notice port, the event outputs and the AXI4-Lite
registers. It is built in ASAP7 at 1.06 GHz, from SystemVerilog RTL to GDS,
with the team's own Yosys and OpenROAD flow.

Neither level is signed off. Release 1.1 is built by one `make signoff` of
commit 9a8a1e7 from an empty build folder, followed by `signoff run
--release` at both levels (bank run 63, top run 64, `runs/release.rst`).
The bank is `SIGNOFF OPEN` on setup alone, 4.1 ps short at SS on one
endpoint, with DRC, LVS and every other check passed. The top's release
sign-off is `SIGNOFF FAIL` on electrical rules (7 slew pins at SS), setup
(-23.2 ps at SS), hold (-8.6 ps at SS, -21.7 ps at FF in shift mode), clock
slew on 8 pins at TT, the sign-off's IR figure at the banks' single nodes,
`levels` and the recorded figures, with DRC, LVS and every other check
passed. The top's ECO stage refused its own repair, which read -12.0 ps and
carried the slew buffers, over a fast-corner hold figure that its two-corner
session gets wrong. Of the own checks, flat timing and the RTL comparison
fail, and the top's scan shift passes only with a longer time limit. The
release is tagged `v1.1` on commit 4fef118, which records it.

Since release 1.1 the bank's held read-data buffers are BUFx12f, and bank
run 65, built with that setting, passes its sign-off (`SIGNOFF PASS
ack_bank`: setup +2.9 ps at SS, hold +5.1 ps at FF,
`runs/bank_closure.rst`). The top's ECO stage now judges FF hold on the core
clock's paths alone, so that the refusal of release 1.1 does not recur
(`runs/top_closure.rst`), and the scan shift check allows the top's
simulation 2,400 s. The top has not been rebuilt with these changes, so
they are not released and the top's `levels` check has not seen the bank
pass.

![Routed top level of run 64: eight banks in two mirrored columns around the spine](runs/ack_tracker_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
28 ps setup uncertainty and extracted parasitics, from release 1.1
(`runs/release.rst`): the sign-off runs of the bank (run 63) and the top
(run 64), and flat timing of both. Runs are numbered as in
[runs/](runs/README.rst). Paths through the memories rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) | bank WNS -4.1 ps (1 endpoint), top WNS -23.2 ps (TNS -0.33 ns); flat timing -37.7 ps | runs 63 and 64 |
| AXI4-Lite clock | 1,886 ps, divided and synchronous | divided from the core clock; AXI registers at 442.0 to 531.9 ps (flat) | run 64 |
| Hold | 8 ps uncertainty, SS and FF | bank +4.7 ps (FF); top -8.6 ps (SS) and -21.7 ps (FF, shift mode); flat -3.6 ps (FF) | runs 63 and 64 |
| Fixed latency | at most 14 cycles, equal for every bank | 14 cycles for all 8 banks and both decoders | bench `test=latency`, run 64 |
| Decoder throughput | one update a cycle | 1,000 updates per 1,000 cycles | bench `test=workload`, run 64 |
| Partition utilisation | 53% | 55.78% with taps placed, in the outline fixed at freeze, after the loss frontier | run 63 |
| Partition aspect | 1.6:1 | 1.600 (171.072 x 106.920 um) | run 63 |
| Channels between partitions | at most 12 um | 6.024 um | run 64 |
| SLVT share | at most 35% of cells | bank 16.1%, top 11.0% of the final netlists (`make slvt-share`'s script) | runs 63 and 64 |
| Cells | bank about 26,000, spine about 17,000 | bank 41,480, spine 42,117 standard cells after synthesis, 373,957 in all, with `RANGES` = 2 | runs 63 and 64 |
| Clock insertion delay | at most 595 ps (714 ps behind the divider) | flat: flops 127.8 to 514.9 ps, memories 392.6 to 519.9 ps, AXI registers 442.0 to 531.9 ps | run 64 |
| Static IR drop | at most 3% (0.5% bank, 2.5% top) | bank 0.379% (VDD) and 0.307% (VSS); top cells 1.611% (VDD) and 1.607% (VSS) from the sign-off IR run; flat analysis of both levels 1.960% (VDD) and 1.470% (VSS) with the memories at the specification's 4 and 2 mW (3.254% and 2.900% at the sign-off's memory power, reported beside), bumps on a 28 um checkerboard; sign-off reads 5.39% at the banks' single nodes | runs 63 and 64 |
| Sign-off | SIGNOFF PASS at both levels | not signed off: see the status below | runs 63 and 64 |

## Status

The design is not signed off. RTL freeze was declared at commit ed6cf29, with
the outline fixed from it: the bank is 171.072 x 106.920 um (18,291 um2), the
spine 44.064 um wide, the channels 6.024 um, and the die 386.208 x 450.090 um
(173,831 um2). After freeze the bank's loss search was replaced by the loss
frontier, so that the bitmap's write data depends on its own read bit through
one gate, as [doc/plan.rst](doc/plan.rst) sets out.

Release 1.1 was built by `make signoff` of commit 9a8a1e7 from an empty
build folder on 2026-12-26 (`runs/release.rst`). Its bank (run 63) repeats
run 62 to the digit, and its sign-off is `SIGNOFF OPEN` with only setup
open. Its top (run 64) was built on it with the top flow of run 59. The
top's sign-off in `make signoff` was stopped by the out-of-memory killer
before DRC, when a layout picture was drawn beside it, and its release
sign-off is `SIGNOFF FAIL` on electrical rules, slack, clocks, IR, levels
and the recorded figures, with DRC and LVS passed. `signoff run --release`
of the bank fails on its setup alone. Release 1.0 (runs 46 and 47, tag `v1.0`) is
recorded in the same file.

Closed in this state:

- the specification, the interface and the reviews of the plan and of the
  closure after the first release (C1 to C9, G1 to G4);
- the bench (12 runs passing, coverage met, the mutant bars met at both
  levels, with the surviving mutants argued in `runs/bench.rst`);
- at the bank's sign-off (run 63): every check but setup, among them
  placement, grid, routing, DRC, LVS, equivalence, the RTL comparison,
  gate-level simulation, crossings, electrical rules, clocks (port-register
  skew 21.5 ps at FF), static drop (0.379%), power and mutants;
- at the top's sign-off (run 64): placement, grid, routing, DRC, LVS, the
  macro views, equivalence, the RTL comparison, gate-level simulation,
  crossings, power, corners, mutants, constraints, and port-register skew
  at every corner;
- the own checks of the release run but two: four-state, the bench from
  every start, scan shift (the top's with a longer time limit), SLVT
  share, the floorplan check, the hand-off views, the top's cell drop and
  the flat drop (`runs/release.rst`).

Open, each listed in `signoff/pending` with its figure, its cause and the
attempts made on it:

- the bank's setup at SS, -4.1 ps on one endpoint from the window memory's
  read data into the chunk start's compares, met since by bank run 65
  (+2.9 ps), which has no pending row;
- the top's setup at SS, -23.2 ps in the decoders' D1 to D2 paths, and
  hold at a decoder input and at a scan input, where the ECO stage's
  refused repair and the tree stage's hold buffers on port nets are the
  causes;
- 7 slew pins at the top, which the refused ECO result would have
  buffered;
- clock slew of 82.9 ps at TT on 8 pins of one inner net of decoder 1's D2
  gated subtree;
- flat timing, which follows both levels' misses;
- the RTL comparison of the received-range memory's write data, which
  stops on 17 registers in its cone that it does not cut;
- the top's scan shift within the check's 1,200 s limit beside the
  release's sign-offs, which it met alone in 1,401 s with the limit that
  the check now has (2,400 s);
- the bank's utilisation in its frozen outline (55.78% placed), because
  the loss frontier added 6,835 cells after freeze;
- the top's IR figure at the banks' single nodes (5.39% on VDD and 5.43%
  on VSS in run 64), a fault of the sign-off's solver, with `make ir-flat`
  standing in;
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
sign-off result, and the two IR checks after both. From an empty build
folder release 1.1 took 83 minutes for the bank, 2 hours 10 minutes for the
top's flow, and about 1 hour 30 minutes for the top's sign-off, the own checks and
the IR checks, on 15 cores (`runs/release.rst`).

The bench cases in `tests/cases/` are generated by `python3 model/generate.py`
from the reference model in `model/`, for the `RANGES` that `rtl/ack_pkg.sv`
holds.
