==============================================
Decoder stages D1 and D2 and the skid select
==============================================

The release's top (run 47, sign-off at SS after the ECO stage) misses setup by
11.0 ps inside decoder 0, on a path that starts at the carried entry of D1 and
ends at a gap register of D2::

    Startpoint: u_decoder0.d1_entry[0]$_DFF_P_
    Endpoint: u_decoder0.d2_gap[21]$_DFF_P_
    ...
                                        1.2696   data arrival time
                                        1.2586   data required time
                                       -0.0110   slack (VIOLATED)

The D2 cycle held the carry-save sum of three pair counts, the block-key
compare against the pass targets, the one-hot match of every start, the
33-way AND-OR of codes, saturation flags and tail bytes, the varint decode,
and the carried field's OR into its slot ahead of that decode. The D1 cycle
had room at its early pair counts: in a placement of this branch's first
version the paths into ``d1_third_pair`` kept 87 to 112 ps, while the start
flags and the last pair count were near zero.

The second open item is ``u_decoder0.skid_valid``, which selected all 289
bits of the arriving beat. At placement of run 47 its net was a chain of
seven buffers (fanouts 17 to 31, about 600 ps), and its worst path reached
``head_data[197]`` with 77.0 ps. Once the register is held on the port
registers' subtree beside its pins, that chain also gets the long wire.

Changes
=======

* D1 registers the start count of the first three pairs (``d1_three_pairs``,
  5 bits) in place of the third pair's count. The keys of blocks 6 to 8 and
  the beat's start count then have two addends in D2, so the carry-save stage
  leaves both the field select and the pass decision.
* The carried field is decoded on its own from the carry registers and the
  beat's first bytes, and selected after the slot decode. Its slot has no
  start in the beat, so it has no code or saturation of its own, and its slot
  tail is contained in the carried tail; the OR into the slot before the decode
  is no longer needed.
* ``skid_valid`` has eight copies (``skid_select[7:0]``), each selecting 32 bits
  of the beat, which is one table block. ``skid_valid`` keeps the 33 sideband
  bits and the stall control. Every copy takes ``skid_valid``'s next state, so
  every copy is a port register. Synthesis merges equal registers, and the
  flow has no list of registers to keep, so each copy and ``skid_valid`` are
  written in a process of their own with the ``keep`` attribute. A vector
  register under one attribute was merged back to one flop in a trial. The
  netlist of this run holds all nine per decoder (``skid_valid$_DFF_P_`` and
  ``skid_select[0]$_DFF_P_`` to ``skid_select[7]$_DFF_P_``).

The latency stays 14 edges and no edge is added. Note that the netlist names
the flops of ``d1_three_pairs`` and ``d1_last_pair`` after the D2 wires they
drive (``count_sum`` and ``count_carry``), as it named ``d1_first_half[4]``
``count_sum[4]`` before.

A first version formed, per table block and rank, the code, saturation and
tail of the block's l-th start, so that each slot was one AND-OR of block key
and block field. It was proved equal to the release's field select and met at
placement, but it added 2,609 cells to the top (45,089), and the D1 data fanout
became the new limit (-2.6 ps at placement). It was dropped.

Checks
======

The bench passed unchanged on the RTL (``signoff run
signoff/ack_tracker.toml --only lock,design,bench``: design 14 of 14, bench
15 of 15, ``FIGURE latency_max_cycles`` and ``latency_min_cycles`` 14,
1,000 updates per 1,000 cycles). The lock item was not applicable in the
branch's checkout.

The field select was compared with the release's in Yosys (``equiv_simple``
on the two ``decoder_fields`` modules, fed from the same pair counts). Every
output and internal signal was proved equal except 20 block-key bits, whose
addends differ between the versions. The key compare was proved apart with a
SAT miter, for first-half counts up to 16 and third-pair counts up to 8. Both
proofs failed on a planted fault.

Results
=======

Cell counts are from ``synth_stat.txt``. The logic figures are from a timing
session on each synthesized netlist (SS, no wires, ideal clocks), which shows
the depth of each family before placement repair. The placement figures are
from the placed database with the flow's placement estimate, worst path per
family after the flow's repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (run 47)
     - This change
   * - top cells after synthesis
     - 42,480
     - 42,117
   * - flops
     - 8,029
     - 8,047
   * - D1 to D2 fields, netlist, decoder 0 / 1
     - 132.0 / 159.0 ps
     - 179.3 / 180.1 ps
   * - into D1, netlist, decoder 0 / 1
     - 147.4 / 156.9 ps
     - 185.5 / 192.8 ps
   * - pass setup registers, netlist, decoder 0 / 1
     - 144.0 / 123.2 ps
     - 164.7 / 175.2 ps
   * - stall control registers, netlist, decoder 0 / 1
     - 170.3 / 151.7 ps
     - 193.2 / 235.5 ps
   * - stage clock gate enables, netlist, decoder 0 / 1
     - 181.8 / 167.0 ps
     - 225.7 / 243.1 ps
   * - D1 to D2 fields, placement, decoder 0 / 1
     - -2.2 / -0.8 ps
     - +10.2 / -1.5 ps
   * - into D2 fields from any register, placement, decoder 0 / 1
     - -2.2 / -2.2 ps
     - +10.2 / -1.5 ps
   * - from ``skid_valid`` and its copies, placement, decoder 0 / 1
     - 77.0 / 120.9 ps
     - 247.6 / 239.6 ps
   * - into ``skid_valid`` and its copies, placement, decoder 0 / 1
     - 28.4 / 25.7 ps
     - 56.0 / 24.9 ps
   * - top setup at placement (WNS / TNS)
     - -3.8 ps / -22.5 ps
     - -3.3 ps / -14.8 ps

Placement repair brings every family near zero, so the placement figures move
less than the netlist figures. The top's worst path at placement is now an
input path of edge 0 (``rx1_bytes[0]`` to ``u_decoder1.head_tables[4]``,
-3.3 ps), and the next are the header's paths into ``d1_delay`` and
``d1_count_bad``.

Why decoder 1 met in run 47
===========================

The two decoders were alike at placement: their worst paths into the D2
fields read -2.2 ps each. They parted after the clock tree. In the sign-off
timing of run 47 at SS, the same endpoint reads -11.0 ps in decoder 0 and
+69.2 ps in decoder 1 (``d1_entry[2]`` to ``u_decoder1.d2_gap[21]``):

.. list-table::
   :header-rows: 1

   * - Path into ``d2_gap[21]``
     - Decoder 0
     - Decoder 1
   * - launch clock at ``d1_entry``
     - 409.4 ps
     - 395.3 ps
   * - capture clock at ``d2_gap[21]`` (latest)
     - 405.6 ps
     - 407.0 ps
   * - data path
     - 774.8 ps, 21 stages
     - 736.0 ps, 21 stages
   * - library setup
     - 28.7 ps
     - 19.1 ps
   * - slack
     - -11.0 ps
     - +69.2 ps

Decoder 0's ``d1_entry[0]`` hung on a leaf of its D1 gated tree 21 ps after
that tree's mean (388.5 ps), while decoder 1's entry register was at its
tree's mean (396.0 ps). Its data path was also 39 ps slower, through a chain
of 17 AND-OR gates from the entry decode into the slot tail. Wire length does
not separate them: decoder 1's worst D1 to D2 path runs over 244 um against
129 um in decoder 0, and decoder 1's D1 and D2 registers stand further apart
(median y 46.8 and 161.9 um against 120.6 and 188.1 um). Decoder 0 missed
through clock arrival and the sizing of one cone, both found after placement.

Not run
=======

The clock tree, global route, routing and sign-off timing were not run on this
change, so its figures at SS with extracted wires are not known. The copies of
``skid_valid`` must be held on the decoder's port-register subtree by the clock
tree step. The header's paths in D1 and the edge-0 table paths were not
changed.
