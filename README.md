# Bornholm-ACK

Bornholm-ACK is the QUIC acknowledgment tracker of a SmartNIC, one of four
instances that together serve 2,048 offloaded connections. This instance
tracks 512 connections in eight mirrored `ack_bank` partitions of 64
connections each, around a spine that holds two ACK frame decoders, a 3x8
update crossbar, the notice port, the event outputs and the AXI4-Lite
registers. It is built in ASAP7 at 1.06 GHz, from SystemVerilog RTL to GDS,
with the team's own Yosys and OpenROAD flow.

![Routed top level: eight banks in two mirrored columns around the spine](runs/ack_tracker_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
28 ps setup uncertainty and extracted parasitics, from the bank's sign-off
run (run 17) and the flow's own report on the routed top (run 18). Runs are
numbered as in [runs/](runs/README.rst). Paths through the memories rest on
their typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) | bank WNS -120.6 ps, top WNS -93.3 ps (sign-off), -151.7 ps in flat timing | runs 17 and 18 |
| AXI4-Lite clock | 1,886 ps, divided and synchronous | AXI registers about 107 ps after the spine's mean at the tree | run 18 |
| Hold | 8 ps uncertainty, SS and FF | bank +3.1 ps (FF); top -10.2 ps (SS) and -25.8 ps (FF) at sign-off, -31.5 ps (FF) in flat timing | runs 17 and 18 |
| Fixed latency | at most 14 cycles, equal for every bank | 14 cycles for all 8 banks and both decoders | bench `test=latency` |
| Decoder throughput | one update a cycle | 1,000 updates per 1,000 cycles | bench `test=workload` |
| Partition utilisation | 53% | 52.8% with taps, routed | run 17 |
| Partition aspect | 1.6:1 | 1.600 (171.07 x 106.92 um) | run 17 |
| Channels between partitions | at most 12 um | 6.02 um | run 18 |
| SLVT share | at most 35% of cells | bank 16.9%, top 12.5% of the final netlists | runs 17 and 18 |
| Cells | bank about 26,000, spine about 17,000 | bank 34,389 after synthesis | run 17 |
| Clock insertion delay | at most 595 ps (714 ps behind the divider) | bank flops 214 to 323 ps alone; at the top, bank pins 358 to 412 ps, so bank flops reach about 690 ps | runs 17 and 18 |
| Static IR drop | at most 3% (0.5% bank, 2.5% top) | bank 0.584%, top 5.56% with bumps at a 50 um pitch | runs 17 and 18 |
| Sign-off | SIGNOFF PASS at both levels | bank: slack, slew, IR, gate-level and RTL comparison open; top: slack, slew, clocks, IR, gate-level, structure and comparisons open, placement, grid, routing, LVS and power pass | runs 17 and 18 |

## Status

The design is not signed off. Both levels are routed with no router violation
and streamed to GDS (runs 17 and 18). Closed so far:

- the specification, the interface and the review of the plan;
- the full-size RTL at `RANGES` = 2 and its self-checking bench (12 runs, all
  passing; coverage 100% of lines and of branches at the bank's sign-off; the
  mutant bars met at both levels);
- at the bank's sign-off: placement, grid, routing, DRC, LVS, equivalence,
  crossings, clocks, constraints and mutants pass;
- at the top's sign-off: placement, grid, macros, routing, LVS, power,
  crossings, corners, constraints and mutants pass;
- the own checks: the four-state reset check, the hand-off pin order and
  budgets, the floorplan check and the scan shift through every chain of
  both levels pass.

Open, each listed in `signoff/pending` with its figure:

- setup at SS in the bank (-120.6 ps after three changes to the bitmap read
  path, `runs/bank_read_paths.rst`) and at the top, and hold at the top;
- the top's clock tree (`runs/top_clock_tree.rst`): the banks' flops exceed
  the 595 ps insertion limit, and the AXI registers arrive late;
- the clock divider is cleared only when it sees the first cycle of a core
  reset, so from some power-up states `axi_phase` comes up in the wrong core
  cycle; gate-level runs from such starts fail `test=axi_reset`;
- slew at both levels, the IR shares (the top's bump pitch is not yet
  derived), the top's port-register skew, and M6 width markers in the top's via
  stacks from M5 to M8;
- RTL freeze, which waits for the divider fix, after which the bank outline
  joins the limits.

## Building and testing

Tools that the project needs, all installed on the build machine:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout, Python 3;
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
  read in place.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench and the mutants at both levels, takes the bank through
placement and holds it to the floorplan and scan targets, and checks the
constraints of both levels against their limits with `signoff run --early`.

Other targets: `make synth`, `make floorplan`, `make place` (both levels),
`make bank-place`, `make bank-abstract`, `make top-place` for one level, the
back end of each level (`make bank-cts`, `bank-groute`, `bank-route`,
`bank-final` and the same for `top-`), `make all` to the top's GDS,
`make signoff` for both sign-off runs and the own checks, the supply bump
sites `make bump-sites`, and the own checks `make four-state`,
`make handoff`, `make check-floorplan`, `make scan-shift` and
`make flat-timing`. A stage
reruns when the content of its inputs changes. `build/` holds every result.

The bench cases in `tests/cases/` are generated by `python3 model/generate.py`
from the reference model in `model/`, for the `RANGES` that `rtl/ack_pkg.sv`
holds.
