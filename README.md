# Bornholm-ACK

Bornholm-ACK is the QUIC acknowledgment tracker of a SmartNIC, one of four
instances that together serve 2,048 offloaded connections. This instance
tracks 512 connections in eight mirrored `ack_bank` partitions of 64
connections each, around a spine that holds two ACK frame decoders, a 3x8
update crossbar, the notice port, the event outputs and the AXI4-Lite
registers. It is built in ASAP7 at 1.06 GHz, from SystemVerilog RTL to GDS,
with the team's own Yosys and OpenROAD flow.

The bank is signed off and the top is not. The current layout is bank run 82
and top run 87 (`runs/spine_balance.rst`). Bank run 82 was built by `make`
with the inputs of commit 5075886, which places a tie cell beside each
constant input, and reads `SIGNOFF PASS ack_bank`, with setup +5.0 ps at SS, hold
+8.0 ps at FF and a static drop of 0.358%. Top run 87 was built by `make` with
the inputs of commit 55b88ba on bank run 82, with the spine's clock balanced
against the banks' and delay cells in front of the input hold endpoints. Its
sign-off reads `SIGNOFF FAIL`: setup (-10.2 ps at SS inside decoder 0), hold
(-1.3 ps at SS, one input into a decoder's skid register), one M6 spacing
marker between two wide clock nets in the spine, and the sign-off's IR figure
at the banks' single nodes are open, and it asked that five pending rows that
no longer fail (clock slew, the top's slew pin and the M7 markers) be removed,
since done. Port-register skew, clock slew, every slew limit, DRC, LVS,
crossings, equivalence and gate-level simulation pass. Flat timing of both
levels reads -10.2 ps of setup at SS, the top's own worst path, against
-75.8 ps in run 80, and misses hold (-47.9 ps at SS, -8.6 ps at FF) on the
decoders' inputs, because the spine's clock now arrives 77 ps after the
banks' at SS. Every other own
check passes.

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

![Routed top level of run 87: eight banks in two mirrored columns around the spine](runs/ack_tracker_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
28 ps setup uncertainty and extracted parasitics, from the sign-off runs of
the bank (run 82) and the top (run 87), and flat timing of both
(`runs/spine_balance.rst`). Runs are numbered as in
[runs/](runs/README.rst). Paths through the memories rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) | bank WNS +5.0 ps, top WNS -10.2 ps (TNS -36.0 ps); flat timing -10.2 ps | runs 82 and 87 |
| AXI4-Lite clock | 1,886 ps, divided and synchronous | divided from the core clock; AXI registers at 379.0 to 487.5 ps (flat) | run 87 |
| Hold | 8 ps uncertainty, SS and FF | bank +8.0 ps (FF); top -1.3 ps (SS, one input), +1.0 ps (FF); flat -47.9 ps (SS) and -8.6 ps (FF) on the decoders' inputs | runs 82 and 87 |
| Fixed latency | at most 14 cycles, equal for every bank | 14 cycles for all 8 banks and both decoders | bench `test=latency`, run 87 |
| Decoder throughput | one update a cycle | 1,000 updates per 1,000 cycles | bench `test=workload`, run 87 |
| Partition utilisation | 53% | 55.75% with taps placed, in the outline fixed at freeze, after the loss frontier | run 82 |
| Partition aspect | 1.6:1 | 1.600 (171.072 x 106.920 um) | run 82 |
| Channels between partitions | at most 12 um | 6.024 um | run 87 |
| SLVT share | at most 35% of cells | bank 16.3%, top 11.7% of the final netlists (`make slvt-share`'s script) | runs 82 and 87 |
| Cells | bank about 26,000, spine about 17,000 | bank 41,477, spine 42,195 standard cells after synthesis, 374,011 in all, with `RANGES` = 2 | runs 82 and 87 |
| Clock insertion delay | at most 595 ps (714 ps behind the divider) | flat: flops 165.3 to 552.2 ps, memories 390.8 to 478.6 ps, AXI registers 379.0 to 487.5 ps | run 87 |
| Static IR drop | at most 3% (0.5% bank, 2.5% top) | bank 0.358% (VDD) and 0.356% (VSS); top cells 1.989% (VDD) and 1.712% (VSS) from the sign-off IR run; flat analysis of both levels 1.990% (VDD) and 1.691% (VSS) with the memories at the specification's 4 and 2 mW (3.280% and 2.913% at the sign-off's memory power); sign-off reads 5.39% at the banks' single nodes | runs 82 and 87 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS; top SIGNOFF FAIL: see the status below | runs 82 and 87 |

## Status

The design is not signed off. RTL freeze was declared at commit ed6cf29, with
the outline fixed from it: the bank is 171.072 x 106.920 um (18,291 um2), the
spine 44.064 um wide, the channels 6.024 um, and the die 386.208 x 450.090 um
(173,831 um2). After freeze the bank's loss search was replaced by the loss
frontier, so that the bitmap's write data depends on its own read bit through
one gate, as [doc/plan.rst](doc/plan.rst) sets out.

The current layout was built by `make` in a build folder that held the
earlier runs' stages: the bank with the inputs of 5075886 (run 82), and the
top with the inputs of 55b88ba (run 87), whose flow and RTL the later commits
leave as they are. It is not a release, because the top does not pass its
sign-off. Release 1.1 was built by `make signoff` of commit 9a8a1e7 from an
empty build folder (`runs/release.rst`).

Closed in this state:

- the specification, the interface and the reviews of the plan, of the
  closure after the first release (C1 to C9, G1 to G4) and of the reset
  change at the ports (H1 to H10, with H2 and H9 mended again);
- the bench (12 runs passing, with the reset cases read by the
  `core_reset` and `axi_reset` runs, coverage met, the mutant bars met at
  both levels, with the surviving mutants listed in `runs/bench.rst`);
- the bank's sign-off (run 82), every check;
- at the top's sign-off (run 87): placement, grid, DRC, LVS, the macro
  views, equivalence, the RTL comparison, gate-level simulation, crossings,
  power, corners, mutants, constraints, hold at FF and TT, port-register skew
  at every corner (43.3 ps at SS), clock slew (52.3 ps at TT) and every
  slew, capacitance and fanout limit;
- of the own checks: four-state, the bench from every start, scan shift
  through every chain, SLVT share, the floorplan check, the hand-off views,
  the top cells' static drop (1.989% on VDD), the flat static drop of both
  levels (1.990% on VDD at the specification's memory power) and the RTL comparison of the
  received-range memory's write data.

Open, each listed in `signoff/pending` with its figure, its cause and the
attempts made on it:

- the top's setup at SS, -10.2 ps on 12 endpoints inside decoder 0, from a
  head register into D1;
- the top's hold at SS, -1.3 ps at one input into a decoder's skid
  register;
- one spacing marker on M6 between two nets of the wide clock rule in the
  spine, after the routing-rule repair stage routed one of them again;
- flat timing, -10.2 ps of setup at SS (the top's own path), and hold on
  the decoders' inputs at -47.9 ps at SS and -8.6 ps at FF, because the
  spine's clock arrives 77 ps after the banks' at SS;
- the bank's utilisation in its frozen outline (55.75% placed), because
  the loss frontier added 6,835 cells after freeze;
- the top's IR figure at the banks' single nodes (5.39% on VDD and 5.43%
  on VSS in run 87), a fault of the sign-off's solver, with `make ir-flat`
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
`axi_reset_ports.txt`, `axi_reset_responses.txt` and
`axi_reset_late_fall.txt`, are written by hand and
read by the `core_reset` and `axi_reset` runs after their own case files.
