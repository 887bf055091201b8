# Bornholm-ACK

Bornholm-ACK is the QUIC acknowledgment tracker of a SmartNIC, one of four
instances that together serve 2,048 offloaded connections. This instance
tracks 512 connections in eight mirrored `ack_bank` partitions of 64
connections each, around a spine that holds two ACK frame decoders, a 3x8
update crossbar, the notice port, the event outputs and the AXI4-Lite
registers. It is built in ASAP7 at 1.06 GHz, from SystemVerilog RTL to GDS,
with the team's own Yosys and OpenROAD flow.

Neither level is signed off. The current layout is bank run 76 and top run
80 (`runs/reset_responses.rst`). Bank run 76 was built by `make` from
synthesis with the RTL of commit bc84cd7, and its sign-off fails only on the
slew of one tie cell's net (eight pins at 386 ps against 320 ps), listed as
open, so it reads `SIGNOFF OPEN ack_bank`, with setup +3.2 ps at SS, hold
+4.3 ps at FF and a static drop of 0.355%. Top run 80 was built by `make`
with the inputs of commit 7f69470 on bank run 76. Its sign-off is `SIGNOFF FAIL` on routing (two spacing markers on M7
between two nets of the bank trunk, now listed as open), and on two things it
asked to be brought up to date, the pending row of port-register skew, which
no longer fails, and the record of the top's figures, both since done. Setup
(-6.0 ps at SS on 8 endpoints inside decoder 0), clock slew (170.6 ps at TT
on 31 pins), one slew pin and the sign-off's IR figure at the banks' single
nodes are open. Port-register skew now passes at every corner, and
hold, DRC, LVS, crossings, equivalence and gate-level simulation pass, while
`levels` follows the bank's open row. Of the own checks, flat timing (-75.8 ps, with the port
budgets' reference register in a bank) fails, and every other passes, among them the top cells' static drop (1.699%) and
the flat drop of both levels (1.974%).

The layout holds the reset changes: every ready output closes from the first
edge after the reset pin is sampled low, the AXI4-Lite clock's divider keeps
every edge that `axi_phase` marks, configuration writes take effect only
while the ports are open, the event path stays in reset one cycle past the
spine's reset, the AXI4-Lite response valids are low from the first
`clk_axi` edge that samples `s_axi_aresetn` low, and the bank's
window-overflow flag takes no SENT at the edge where the bank's reset acts.
These changes need no ECO script or metal patch of an earlier layout,
because both levels were built again.

Release 1.1 (runs 63 and 64, tag `v1.1` on commit 4fef118) is recorded in
`runs/release.rst`, and release 1.0 (runs 46 and 47, tag `v1.0`) in the same
file.

![Routed top level of run 80: eight banks in two mirrored columns around the spine](runs/ack_tracker_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
28 ps setup uncertainty and extracted parasitics, from the sign-off runs of
the bank (run 76) and the top (run 80), and flat timing of both
(`runs/reset_responses.rst`). Runs are numbered as in
[runs/](runs/README.rst). Paths through the memories rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) | bank WNS +3.2 ps, top WNS -6.0 ps (TNS -26.5 ps); flat timing -75.8 ps | runs 76 and 80 |
| AXI4-Lite clock | 1,886 ps, divided and synchronous | divided from the core clock; AXI registers at 346.1 to 433.4 ps (flat) | run 80 |
| Hold | 8 ps uncertainty, SS and FF | bank +4.3 ps (FF); top +2.3 ps (FF); flat +0.5 ps (FF) | runs 76 and 80 |
| Fixed latency | at most 14 cycles, equal for every bank | 14 cycles for all 8 banks and both decoders | bench `test=latency`, run 80 |
| Decoder throughput | one update a cycle | 1,000 updates per 1,000 cycles | bench `test=workload`, run 80 |
| Partition utilisation | 53% | 55.74% with taps placed, in the outline fixed at freeze, after the loss frontier | run 76 |
| Partition aspect | 1.6:1 | 1.600 (171.072 x 106.920 um) | run 76 |
| Channels between partitions | at most 12 um | 6.024 um | run 80 |
| SLVT share | at most 35% of cells | bank 16.5%, top 10.6% of the final netlists (`make slvt-share`'s script) | runs 76 and 80 |
| Cells | bank about 26,000, spine about 17,000 | bank 41,477, spine 42,195 standard cells after synthesis, 374,011 in all, with `RANGES` = 2 | runs 76 and 80 |
| Clock insertion delay | at most 595 ps (714 ps behind the divider) | flat: flops 139.9 to 494.7 ps, memories 396.6 to 494.2 ps, AXI registers 346.1 to 433.4 ps | run 80 |
| Static IR drop | at most 3% (0.5% bank, 2.5% top) | bank 0.355% (VDD) and 0.353% (VSS); top cells 1.699% (VDD) and 1.530% (VSS) from the sign-off IR run; flat analysis of both levels 1.974% (VDD) and 1.320% (VSS) with the memories at the specification's 4 and 2 mW (3.280% and 2.912% at the sign-off's memory power); sign-off reads 5.39% at the banks' single nodes | runs 76 and 80 |
| Sign-off | SIGNOFF PASS at both levels | neither level signed off: see the status below | runs 76 and 80 |

## Status

The design is not signed off. RTL freeze was declared at commit ed6cf29, with
the outline fixed from it: the bank is 171.072 x 106.920 um (18,291 um2), the
spine 44.064 um wide, the channels 6.024 um, and the die 386.208 x 450.090 um
(173,831 um2). After freeze the bank's loss search was replaced by the loss
frontier, so that the bitmap's write data depends on its own read bit through
one gate, as [doc/plan.rst](doc/plan.rst) sets out.

The current layout was built by `make` in a build folder that held the
earlier runs' stages: the bank from synthesis with the RTL of bc84cd7 (run
76), and the top from synthesis with the inputs of 7f69470 (run 80), whose
flow and RTL the later commits leave as they are. It is not a release,
because neither level passes its sign-off. Release 1.1 was built by `make
signoff` of commit 9a8a1e7 from an empty build folder (`runs/release.rst`).

Closed in this state:

- the specification, the interface and the reviews of the plan, of the
  closure after the first release (C1 to C9, G1 to G4) and of the reset
  change at the ports (H1 to H10, with H2 and H9 mended again);
- the bench (12 runs passing, with the reset cases read by the
  `core_reset` and `axi_reset` runs, coverage met, the mutant bars met at
  both levels, with the surviving mutants listed in `runs/bench.rst`);
- at the bank's sign-off (run 76): every check but the slew of one tie net;
- at the top's sign-off (run 80): placement, grid, DRC, LVS, the macro
  views, equivalence, the RTL comparison, gate-level simulation, crossings,
  power, corners, mutants, constraints, hold in every mode and corner, and
  port-register skew at every corner;
- of the own checks: four-state, the bench from every start, scan shift
  through every chain, SLVT share, the floorplan check, the hand-off views,
  the top cells' static drop (1.699% on VDD), the flat static drop of both
  levels (1.974% on VDD at the specification's memory power) and the RTL comparison of the received-range memory's
  write data (256 of 256 bits of bank run 76's netlist).

Open, each listed in `signoff/pending` with its figure, its cause and the
attempts made on it:

- the top's setup at SS, -6.0 ps on 8 endpoints inside decoder 0, from a
  head register into D1's field total;
- two spacing markers on M7 between the bank trunk's nets
  `clknet_trunk_lower` and `clknet_trunk_middle` in the spine, which the
  routing-rule repair stage's checker did not report;
- clock slew of 170.6 ps at TT on 31 clock pins of the top, the worst a bank
  feed register fed over 146 um from a wire buffer below its branch;
- one slew pin at the top (`output929/Y`, 397.8 ps at SS), not traced;
- the slew of one tie cell's net in the bank (8 pins at 386 ps), which
  synthesis maps to a single TIELO cell for 47 loads;
- flat timing, -75.8 ps at SS in the decoders' input paths, because the
  flat run's port budget reference is a bank register, 132 ps after the
  head registers;
- the bank's utilisation in its frozen outline (55.74% placed), because
  the loss frontier added 6,835 cells after freeze;
- the top's IR figure at the banks' single nodes (5.39% on VDD and 5.43%
  on VSS in run 80), a fault of the sign-off's solver, with `make ir-flat`
  standing in;
- the review's finding H1: each port's reset synchroniser has a first stage
  of its own, so where `rst_n` falls within about 10 ps of a clock edge a
  port can close one edge late (`doc/design_review.rst`).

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
holds. The reset cases, `core_reset_ports.txt`, `core_reset_overflow.txt`,
`axi_reset_ports.txt` and `axi_reset_responses.txt`, are written by hand and
read by the `core_reset` and `axi_reset` runs after their own case files.
