# Bornholm-ACK

Bornholm-ACK is the QUIC acknowledgment tracker of a SmartNIC, one of four
instances that together serve 2,048 offloaded connections. This instance
tracks 512 connections in eight mirrored `ack_bank` partitions of 64
connections each, around a spine that holds two ACK frame decoders, a 3x8
update crossbar, the notice port, the event outputs and the AXI4-Lite
registers. It is built in ASAP7 at 1.06 GHz, from SystemVerilog RTL to GDS,
with the team's own Yosys and OpenROAD flow.

Neither level is signed off. The current layout is bank run 70 and top run
73, built by `make signoff` from an empty build folder with the inputs of
commit d7e0faa (`runs/port_leaves.rst`). Bank run 70 repeats run 65, and its
sign-off passes (`SIGNOFF PASS ack_bank`: setup +2.9 ps at SS, hold +5.1 ps
at FF, static drop 0.353%). The top's sign-off is `SIGNOFF FAIL` on the clocks
check (port-register skew of 50.2 ps at FF at one decoder register, and
clock slew of 84.6 ps at TT on 17 AXI register pins), with setup (-83.4 ps
at SS, from `rx0_valid` into the enable of decoder 0's skid clock gate), two
slew pins and the sign-off's IR figure at the banks' single nodes open. Hold passes in every mode and corner, and DRC, LVS, crossings,
equivalence, gate-level simulation and `levels` pass. Of the own checks,
flat timing (-102.9 ps) fails, and every other passes, among them the
top cells' static drop (1.692%) and the flat drop of both levels (1.960%).

The layout holds the reset changes at the ports: every ready output closes from
the first edge after the reset pin is sampled low, the AXI4-Lite clock's
divider keeps every edge that `axi_phase` marks, configuration writes take
effect only while the ports are open, and the event path stays in reset one
cycle past the spine's reset. The ECO stage judges FF hold on the core
clock's paths, runs its setup repair without cloning, and kept its repair.
These changes need no ECO script or metal patch of an earlier layout,
because both levels were built again.

Release 1.1 (runs 63 and 64, tag `v1.1` on commit 4fef118) is recorded in
`runs/release.rst`, and release 1.0 (runs 46 and 47, tag `v1.0`) in the same
file.

![Routed top level of run 73: eight banks in two mirrored columns around the spine](runs/ack_tracker_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
28 ps setup uncertainty and extracted parasitics, from the sign-off runs of
the bank (run 70) and the top (run 73), and flat timing of both
(`runs/port_leaves.rst`). Runs are numbered as in
[runs/](runs/README.rst). Paths through the memories rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) | bank WNS +2.9 ps, top WNS -83.4 ps (TNS -0.91 ns); flat timing -102.9 ps | runs 70 and 73 |
| AXI4-Lite clock | 1,886 ps, divided and synchronous | divided from the core clock; AXI registers at 356.8 to 442.8 ps (flat) | run 73 |
| Hold | 8 ps uncertainty, SS and FF | bank +5.1 ps (FF); top +2.2 ps (FF); flat +4.2 ps (FF) | runs 70 and 73 |
| Fixed latency | at most 14 cycles, equal for every bank | 14 cycles for all 8 banks and both decoders | bench `test=latency`, run 73 |
| Decoder throughput | one update a cycle | 1,000 updates per 1,000 cycles | bench `test=workload`, run 73 |
| Partition utilisation | 53% | 55.82% with taps placed, in the outline fixed at freeze, after the loss frontier | runs 65 and 70 |
| Partition aspect | 1.6:1 | 1.600 (171.072 x 106.920 um) | run 70 |
| Channels between partitions | at most 12 um | 6.024 um | run 73 |
| SLVT share | at most 35% of cells | bank 15.9%, top 11.1% of the final netlists (`make slvt-share`'s script) | runs 70 and 73 |
| Cells | bank about 26,000, spine about 17,000 | bank 41,480, spine 42,436 standard cells after synthesis, 374,276 in all, with `RANGES` = 2 | runs 70 and 73 |
| Clock insertion delay | at most 595 ps (714 ps behind the divider) | flat: flops 135.0 to 470.8 ps, memories 394.7 to 503.8 ps, AXI registers 356.8 to 442.8 ps | run 73 |
| Static IR drop | at most 3% (0.5% bank, 2.5% top) | bank 0.351% (VDD) and 0.353% (VSS); top cells 1.692% (VDD) and 1.471% (VSS) from the sign-off IR run; flat analysis of both levels 1.960% (VDD) and 1.330% (VSS) with the memories at the specification's 4 and 2 mW (3.252% and 2.900% at the sign-off's memory power); sign-off reads 5.39% at the banks' single nodes | runs 70 and 73 |
| Sign-off | SIGNOFF PASS at both levels | bank passes, top not signed off: see the status below | runs 70 and 73 |

## Status

The design is not signed off. RTL freeze was declared at commit ed6cf29, with
the outline fixed from it: the bank is 171.072 x 106.920 um (18,291 um2), the
spine 44.064 um wide, the channels 6.024 um, and the die 386.208 x 450.090 um
(173,831 um2). After freeze the bank's loss search was replaced by the loss
frontier, so that the bitmap's write data depends on its own read bit through
one gate, as [doc/plan.rst](doc/plan.rst) sets out.

The current layout was built from an empty build folder by `make signoff`,
which stopped in the top's ECO stage at commit 7555562 and was run again at
d7e0faa, whose only change to the flow is that stage's (runs 70 to 73,
`runs/port_leaves.rst`). Every stage of both levels therefore has the inputs
of d7e0faa. It is not a release, because the top does not pass its
sign-off. Release 1.1 was built by `make signoff` of commit 9a8a1e7 from an
empty build folder (`runs/release.rst`).

Closed in this state:

- the specification, the interface and the reviews of the plan, of the
  closure after the first release (C1 to C9, G1 to G4) and of the reset
  change at the ports (H1 to H10);
- the bench (12 runs passing, with the reset cases at the ports read by the
  `core_reset` and `axi_reset` runs, coverage met, the mutant bars met at
  both levels, with the surviving mutants argued in `runs/bench.rst`);
- at the bank's sign-off (run 70): every check (`SIGNOFF PASS ack_bank`);
- at the top's sign-off (run 73): placement, grid, routing, DRC, LVS, the
  macro views, equivalence, the RTL comparison, gate-level simulation,
  crossings, power, corners, mutants, constraints, `levels`, hold in every
  mode and corner, and port-register skew at SS and TT;
- of the own checks: four-state, the bench from every start, scan shift
  through every chain (the top's in 780 s), SLVT share, the floorplan
  check, the hand-off views, the top cells' static drop (1.692% on VDD),
  the flat static drop of both levels (1.960% on VDD at the specification's
  memory power) and the RTL comparison of the received-range memory's
  write data (256 of 256 bits of bank run 70's netlist, with every
  register that its logic reads cut on both sides).

Open, each listed in `signoff/pending` with its figure, its cause and the
attempts made on it:

- the top's setup at SS, -83.4 ps on 46 endpoints in decoder 0's input
  paths from the south pins, the worst into the enable of its skid clock
  gate, which is clocked about 210 ps before the port budget's reference
  register;
- the top's port-register skew at FF, 50.2 ps at `u_decoder1.skid_select[3]`,
  which the tree stage left on its leaf, fed over 213 um below its branch;
- clock slew of 84.6 ps at TT on 17 pins of the AXI registers, whose leaf
  spreads over 62 um of the channel between two banks;
- two slew pins at the top (395.3 ps and 322.9 ps at SS), not traced;
- flat timing, -102.9 ps at SS, which follows the top's setup miss;
- the bank's utilisation in its frozen outline (55.82% placed), because
  the loss frontier added 6,835 cells after freeze;
- the top's IR figure at the banks' single nodes (5.39% on VDD and 5.42%
  on VSS in run 73), a fault of the sign-off's solver, with `make ir-flat`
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
holds. The reset cases at the ports, `core_reset_ports.txt` and
`axi_reset_ports.txt`, are written by hand and read by the `core_reset` and
`axi_reset` runs after their own case files.
