===========================================
Capture leaves, and both levels built again
===========================================

Top run 92 missed setup by 67.5 ps at SS inside both decoders, from the head
registers into D1 leaves clocked up to 99 ps before the head leaves, and flat
timing read -7.4 ps of hold at SS on two decoder inputs. This record covers
the tree stage's new step for such leaves, the ECO stage's input hold margin
and slew buffers, and both levels built again by ``make`` from an empty build
folder: bank run 93, the tree-stage trials of runs 94 to 97, and top run 98.

Bank run 93
===========

Bank run 93 is the bank of commit 8ed58b4, built by ``make`` from an empty
build folder. Its inputs are those of bank run 82, and the hooks added to the
tree and ECO scripts name scripts that only the top's configuration sets.
Every stage gave run 82's figures: -16.9 ps of setup after the global route's
repair, and +5.0 ps of setup at SS and +8.0 ps of hold at FF after the ECO
stage. Its sign-off reads::

    SIGNOFF PASS ack_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stage times on 8 threads were 104 s for synthesis, 380 s for placement, 99 s
for the tree, 464 s for global routing, 1,159 s for detailed routing, 1,322 s
for the ECO stage and 409 s for the routing-rule repair.

Capture leaves
==============

The top's placement from bank run 93 is run 88's placement, cell for cell
(the same -8.3 ps of setup at placement, and the same balance of the spine
against the banks at the tree stage). The tree builder spreads the leaves
below each clock gate, and the step that moves gated groups balances only each
group's mean. A D1 leaf of decoder 0 stood at 356 ps against 406 ps for the
head leaf that launches into it::

    u_decoder0.head_first$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)       406.0 ^
    u_decoder0.d1_starts[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   1257.6 ^
    slack (VIOLATED)                                              -32.1

The top's tree stage now runs a step of its own (``flow/cts_top.tcl``) after
the tree's other edits. It repairs setup first, since slack before repair
reads logic that is not yet sized (-397.1 ps in run 94). Each leaf of flops
with setup under 25 ps at SS is then moved later by its miss, bounded by half
its gap to the paths that its flops launch, by hold into its flops less 10 ps
and by the latest leaf. Port registers are left to the port step. The search
repeats for up to six rounds, so that a D2 leaf moved later lets the D1 leaf
before it follow.

The first version fed a moved leaf from the net of its own tree whose
estimated arrival came nearest the wanted time, through a tree buffer of its
own beside that net's driver. On the trial placement (runs 94 and 95) it took
setup after the tree's repair from -32.1 to -16.1 ps, and on run 88's
placement (run 96) from -47.3 to -12.5 ps. But global routing of run 96
clocked ``u_decoder0.count_carry[0]``, whose leaf had been fed from a far net
and then delayed again, at 557.4 ps, where the placement estimate of the same
database gives 455.6 ps, and setup after the global route's repair read -96.7
ps (TNS -8.56 ns, run 88: -72.9 ps and -1.32 ns). Run 96 was stopped at
detailed routing.

A leaf that wants a whole stage (20 ps) or more now gets one tree buffer
ahead of its leaf buffer, beside it, and the new wire is a few microns long.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Step
     - Setup after the tree's repair (ps)
   * - 94
     - trial
     - none
     - -32.1 (TNS -0.56 ns)
   * - 95
     - trial
     - far feeds, three rounds
     - -16.1 (TNS -0.15 ns)
   * - 97
     - trial
     - a buffer beside the leaf, six rounds
     - -25.6 (TNS -0.27 ns)
   * - 88
     - run 88
     - none
     - -47.3
   * - 96
     - run 88
     - far feeds, three rounds
     - -12.5 (TNS -0.04 ns), -96.7 after global routing
   * - 98
     - run 88
     - a buffer beside the leaf, six rounds
     - -21.4 (TNS -0.10 ns)

The trial placement (runs 94, 95 and 97) was made in a build folder of its
own, from bank views written from bank run 93's tree stage, since the bank was
still being routed. A first trial there took its bank views from the placed
bank, whose clock tree path of about 1 ns put 40 stages ahead of the spine, and
was stopped.

Decoder inputs and slew in the ECO stage
========================================

Flat timing times the decoder and notice inputs against the mean arrival of
every flop, the banks' included, and read hold 7.4 ps worse at SS than the top
alone (run 92). The top's ECO steps (``flow/eco_top.tcl``) put a delay cell in
front of every endpoint that such an input reaches within 20 ps of hold, with
150 ps of setup room, ahead of the hold repair.

The ECO stage's slew step leaves every net whose midpoint lies inside a bank,
and in run 92 one of them kept ``place18579/A`` at 428.1 ps. Such a net now
gets the slew buffer at the nearest point towards its driver that lies in the
core and outside every bank. The south pins' nets, held since placement, are
left. ``input273/A``, the input buffer of ``rx0_data[5]`` (379.4 ps in run
92), lies on such a net: the pin stands under bank 0 and its buffer at the
spine's edge, 74 um east, with no free row between them.

Top run 98
==========

Run 98 is the top of 0404aec on bank run 93, built by ``make signoff``. Its
figures at each stage, with run 88 on the same placement:

.. list-table::
   :header-rows: 1

   * - Setup at SS (ps), flow's report
     - Run 88
     - Run 98
   * - placement
     - -8.3
     - -8.3
   * - after the tree's repair
     - -47.3
     - -21.4 (TNS -0.10 ns)
   * - global route, after repair
     - -72.9 (TNS -1.32 ns)
     - -63.0 (TNS -1.38 ns)
   * - routed, before the ECO stage
     - -75.5
     - -55.1 (TNS -2.01 ns)
   * - after the ECO stage
     - -67.5, refused
     - -61.4 (TNS -1.08 ns), refused

Global routing led with ``rx0_valid`` into the enable of decoder 0's skid
gate (-63.0 ps), whose clock pin stands 220 ps before the port budgets'
reference register. After routing the head-to-D1 paths led again::

    u_decoder0.head_first$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)       482.2 ^
    u_decoder0.d1_starts[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   1354.8 ^
    slack (VIOLATED)                                              -55.1

The tree stage's estimate put these two flops 4.6 ps apart (444.3 and 439.7
ps), and decoder 1's ``head_first`` and ``count_sum[4]`` 39.1 ps apart (454.0
and 414.9 ps). Once routed they stand 70.4 and 103.8 ps apart. Both head
leaves and decoder 0's D1 leaf are fed through buffers that the late-leaf step
put beside the driver of another net of their tree (``clkbuf_leaf_feed_36``
and ``clkbuf_leaf_feed_39``), so the routed clock moved a head leaf 38 ps
later and a D1 leaf 28 ps earlier than the estimate that the step balanced.
This, and not the tree builder's spread alone, is what the head-to-D1 misses
of runs 88, 92 and 98 share.

The ECO stage put 121 delay cells in front of decoder input endpoints within
20 ps of hold (14 more had no setup room) and buffered one net that the slew
step left. Its result raised TNS from -2.01 to -1.08 ns and FF hold from
-12.8 to -0.4 ps, but setup at SS from -55.1 to -61.4 ps, so its acceptance
refused it and the routed database went on unchanged, without those cells.

Sign-off of run 98
==================

The top's sign-off of run 98 reads::

    SIGNOFF FAIL ack_tracker (not signed off): 26 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The clocks item failed on misses that had no pending row, and rows were
added for them. The same sign-off run again with ``--record``, which wrote
``runs/signoff.csv``, reads::

    SIGNOFF OPEN ack_tracker (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against run 92:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 92
     - Run 98
   * - setup at SS
     - -67.5 ps (73 endpoints)
     - -55.1 ps (149 endpoints, TNS -2.05 ns), decoder 0's head into D1
   * - hold at SS
     - met
     - met
   * - hold at FF
     - -0.6 ps (1 endpoint)
     - -12.8 ps (6 endpoints), scan and data inputs fed from decoder 1's skid
       registers
   * - port-register skew
     - 59.3 ps at SS
     - 53.8 ps at SS (``u_decoder1.head_conn[2]``), 49.7 ps at TT and 48.5 ps
       at FF (``u_decoder1.skid_select[4]``)
   * - slew limits
     - 4 pins at SS, worst 428.1 ps
     - 10 pins at SS, worst 372.9 ps at ``input321/A``
   * - clock slew
     - met
     - 63.3 ps at TT at one bank feed register (at most 60)
   * - routing markers
     - none
     - none
   * - drop at the banks' single nodes
     - 5.39% and 5.43%
     - 5.39% and 5.43% (the solver's fault, retried)

The slew pins are the input buffers of south pins under bank 0, on nets held
since placement, which both slew steps leave. Routing, DRC, LVS, crossings,
equivalence, the RTL comparison and gate-level simulation pass. The bank's
sign-off, run beside the top's flow, reads ``SIGNOFF PASS ack_bank``.

Flat timing of runs 98 and 93 reads setup -55.1 ps at SS (133 endpoints, TNS
-1.58 ns), hold -0.9 ps at SS on one decoder input (``rx0_data[159]`` into
``u_decoder0.skid[159]``) and -12.8 ps at FF on the top's own FF misses. The
mean late clock arrival of the spine's flops is 467.8 ps at SS against 447.0
ps for the banks' (20.8 ps after) and 304.6 against 308.8 ps at FF, read from
the flat run's lists of clock pins. Every flop lies within 595 ps (150.9 to
524.9 ps at SS), the memories at 402.0 to 483.9 ps and the AXI registers at
365.8 to 475.2 ps.

Scan shift through all 16 chains, four-state, the bench from every start (0
of 60 runs failed), the RTL comparison (256 of 256 bits), the SLVT share (bank
16.3%, top 13.2%), the floorplan check, the hand-off views, the top cells'
static drop (1.446% on VDD, 1.286% on VSS) and the flat static drop of both
levels (1.973% on VDD, 1.320% on VSS at the specification's memory power)
pass on runs 93 and 98. ``make signoff`` ended with::

    signoff: failed: flat-timing ack_tracker

What failed or went unchecked
=============================

- The top's setup is not met, and the head-to-D1 skew now has a found cause
  that was not mended: the late-leaf step's far feeds, whose routed delay the
  placement estimate misses by 30 to 40 ps.
- The ECO stage's result of run 98 was refused, so its input delay cells and
  slew buffers are not in the layout, and FF hold is worse than in run 92.
- Port-register skew at TT and FF and the clock slew pin at TT were not
  traced.
- The trial placement of runs 94, 95 and 97 rests on bank views from the
  tree stage, not the routed bank.
