# Bornholm-ACK

Bornholm-ACK is the QUIC acknowledgment tracker of a SmartNIC, one of four
instances that together serve 2,048 offloaded connections. This instance
tracks 512 connections in eight mirrored `ack_bank` partitions of 64
connections each, around a spine that holds two ACK frame decoders, a 3x8
update crossbar, the notice port, the event outputs and the AXI4-Lite
registers. It is built in ASAP7 at 1.06 GHz, from SystemVerilog RTL to GDS,
with the team's own Yosys and OpenROAD flow.

The bank is signed off and the top is not. The current layout is bank run 93
and top run 98 (`runs/capture_leaves.rst`), both built by `make signoff` of
this tree from an empty build folder: the bank with the inputs of commit
8ed58b4 and the top with those of commit 0404aec. Bank run 93 gives bank run
82's figures and reads `SIGNOFF PASS ack_bank`, with setup +5.0 ps at SS,
hold +8.0 ps at FF and a static drop of 0.358%. The top's tree stage moves
each leaf of flops that misses setup later by a tree buffer beside its leaf
buffer, where the paths that its flops launch and hold into them allow it.
The top's ECO stage gives the decoder inputs a delay cell wherever they lie
within 20 ps of hold and buffers the slew nets that its slew step leaves, but
in run 98 its result was refused, since setup at SS read -61.4 ps against
-55.1 ps before it, and the routed database went on unchanged.

The top's sign-off of run 98 in `make signoff` read `SIGNOFF FAIL`, on
port-register skew at TT and FF and one clock slew pin at TT, which had no
pending row. Those misses are now listed, and the same sign-off run again
with `--record` reads `SIGNOFF OPEN`, every miss on the pending list: setup (-55.1 ps at SS, from decoder 0's head registers into a D1 leaf
clocked 70 ps before the head leaf once routed), hold at FF (-12.8 ps on six
scan and data inputs fed from decoder 1's skid registers), ten slew pins at
SS (372.9 ps at worst, the input buffers of south pins under bank 0),
port-register skew at every corner (53.8 ps at SS), one clock pin at 63.3 ps
of slew at TT, and the sign-off's IR figure at the banks' single nodes.
Routing, DRC, LVS, crossings, equivalence and gate-level simulation pass.
Flat timing of both levels reads setup -55.1 ps at SS and hold -0.9 ps at SS
and -12.8 ps at FF, with the spine's flops 20.8 ps after the banks' at SS and
4.2 ps before them at FF. Top run 92 (`runs/late_reset.rst`) read -67.5 ps
of setup, -0.6 ps of hold at FF, four slew pins, 59.3 ps of port-register
skew at SS and -7.4 ps of flat hold at SS, and was made by running the
ECO, routing-rule repair and final stages by hand on run 88's routed
database.

The layout holds the reset changes: every ready output closes from the first
edge after the reset pin is sampled low, the AXI4-Lite clock's divider keeps
every edge that `axi_phase` marks, configuration writes take effect only
while the ports are open, the event path stays in reset one cycle past the
spine's reset, the AXI4-Lite response valids are low from the first
`clk_axi` edge that samples `s_axi_aresetn` low, wherever before it the pin
falls, and the bank's
window-overflow flag takes no SENT at the edge where the bank's reset acts.
These changes need no ECO script or metal patch of an earlier layout,
because the top was built again and the bank's RTL is unchanged since bank
run 82.

Release 1.1 (runs 63 and 64, tag `v1.1` on commit 4fef118) is recorded in
`runs/release.rst`, and release 1.0 (runs 46 and 47, tag `v1.0`) in the same
file.

![Routed top level of run 98: eight banks in two mirrored columns around the spine](runs/ack_tracker_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
28 ps setup uncertainty and extracted parasitics, from the sign-off runs of
the bank (run 93) and the top (run 98), and flat timing of both
(`runs/capture_leaves.rst`). Runs are numbered as in
[runs/](runs/README.rst). Paths through the memories rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) | bank WNS +5.0 ps, top WNS -55.1 ps (TNS -2.05 ns); flat timing -55.1 ps | runs 93 and 98 |
| AXI4-Lite clock | 1,886 ps, divided and synchronous | divided from the core clock; AXI registers at 365.8 to 475.2 ps (flat) | run 98 |
| Hold | 8 ps uncertainty, SS and FF | bank +8.0 ps (FF); top met at SS, -12.8 ps at FF (six inputs fed from decoder 1's skid registers); flat -0.9 ps at SS (one input) and -12.8 ps at FF | runs 93 and 98 |
| Fixed latency | at most 14 cycles, equal for every bank | 14 cycles for all 8 banks and both decoders | bench `test=latency`, run 98 |
| Decoder throughput | one update a cycle | 1,000 updates per 1,000 cycles | bench `test=workload`, run 98 |
| Partition utilisation | 53% | 55.75% with taps placed, in the outline fixed at freeze, after the loss frontier | run 93 |
| Partition aspect | 1.6:1 | 1.600 (171.072 x 106.920 um) | run 93 |
| Channels between partitions | at most 12 um | 6.024 um | run 98 |
| SLVT share | at most 35% of cells | bank 16.3%, top 13.2% of the final netlists (`make slvt-share`'s script) | runs 93 and 98 |
| Cells | bank about 26,000, spine about 17,000 | bank 41,477, spine 42,467 standard cells after synthesis, 374,283 in all, with `RANGES` = 2 | runs 93 and 98 |
| Clock insertion delay | at most 595 ps (714 ps behind the divider) | flat: flops 150.9 to 524.9 ps, memories 402.0 to 483.9 ps, AXI registers 365.8 to 475.2 ps | run 98 |
| Static IR drop | at most 3% (0.5% bank, 2.5% top) | bank 0.358% (VDD) and 0.356% (VSS); top cells 1.446% (VDD) and 1.286% (VSS) from the sign-off IR run; flat analysis of both levels 1.973% (VDD) and 1.320% (VSS) with the memories at the specification's 4 and 2 mW (3.280% and 2.913% at the sign-off's memory power); sign-off reads 5.39% at the banks' single nodes | runs 93 and 98 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS; top SIGNOFF OPEN: see the status below | runs 93 and 98 |

## Status

The design is not signed off. RTL freeze was declared at commit ed6cf29, with
the outline fixed from it: the bank is 171.072 x 106.920 um (18,291 um2), the
spine 44.064 um wide, the channels 6.024 um, and the die 386.208 x 450.090 um
(173,831 um2). After freeze the bank's loss search was replaced by the loss
frontier, so that the bitmap's write data depends on its own read bit through
one gate, as [doc/plan.rst](doc/plan.rst) sets out.

The current layout was built by `make signoff` from an empty build folder:
the bank with the inputs of 8ed58b4 (run 93, the inputs of run 82 with hooks
that only the top's configuration uses) and the top with those of 0404aec
(run 98). Later commits change only documents, records and the pending list.
It is not a release, because the top does not pass its sign-off. Release
1.1 was built by `make signoff` of commit 9a8a1e7 from an empty build folder
(`runs/release.rst`).

Closed in this state:

- the specification, the interface and the reviews of the plan, of the
  closure after the first release (C1 to C9, G1 to G4) and of the reset
  change at the ports (H1 to H10, with H2 and H9 mended again);
- the bench (12 runs passing, with the reset cases read by the
  `core_reset` and `axi_reset` runs, coverage met, the mutant bars met at
  both levels, with the surviving mutants listed in `runs/bench.rst`);
- the bank's sign-off (run 93), every check;
- at the top's sign-off (run 98): placement, grid, routing, DRC, LVS, the
  macro views, equivalence, the RTL comparison, gate-level simulation,
  crossings (the response valids' sample is listed under scheme `other`,
  which the check prints as not verified), power, corners, mutants,
  constraints, and hold at SS and TT;
- of the own checks on runs 93 and 98: four-state, the bench from every start,
  scan shift through all 16 chains, the RTL comparison (256 of 256 bits), the
  SLVT share, the floorplan check, the hand-off views (`make handoff`) and
  the top cells' static drop (1.446% on VDD, 1.286% on VSS) and the flat
  static drop of both levels (1.973% on VDD, 1.320% on VSS at the
  specification's memory power).

Open, each listed in `signoff/pending` with its figure, its cause and the
attempts made on it:

- the top's setup at SS, -55.1 ps on 149 endpoints inside the decoders,
  from their head registers into D1 leaves that routing clocks 70 to 104 ps
  earlier, where the tree stage's estimate put them within 40 ps (run 87:
  -10.2 ps);
- the top's hold at FF, -12.8 ps on six inputs fed from decoder 1's skid
  registers, which the ECO stage's refused result had met;
- ten slew pins at SS (372.9 ps at worst, the input buffers of south pins
  under bank 0), port-register skew at every corner (53.8 ps at SS) and one
  clock pin at 63.3 ps of slew at TT;
- flat timing, with the top's setup and FF hold and -0.9 ps of hold at SS
  on one decoder input;
- the bank's utilisation in its frozen outline (55.75% placed), because
  the loss frontier added 6,835 cells after freeze;
- the top's IR figure at the banks' single nodes (5.39% on VDD and 5.43%
  on VSS in run 98), a fault of the sign-off's solver, with `make ir-flat`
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
