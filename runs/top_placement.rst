===========================
Top placement: the decoders
===========================

Run 2 placed the top level with the bank's placed abstract (an estimate) on
the planned floorplan: eight banks in two columns, R0 on the left and MY on
the right, a 44 um spine and 6 um channels, on a 386 x 450 um die. Run 5
repeated it with the restructured bank and the reworked decoder. In both, every
failing path lies inside a frame decoder::

    path slack -293.2 stages 28 from u_decoder1.d1_block_counts[4] to u_decoder1.skid_valid
    path slack -284.1 stages 29 from u_decoder1.pass_first to u_decoder1.d2_gap[8]

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Spine cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - 2
     - 581d5cf
     - 52,989
     - -318.2
     - -105.0
     - +14.1
   * - 5
     - 2ce996e
     - 54,534
     - -293.2
     - -112.4
     - +14.2

The first path is the pass decision: D1 registers a start count per block, and
D2 adds them in a prefix sum, compares the sum with the ranges left in the
frame and drives the skid and head control, all in one cycle. The second is
the field-key compare, which waits for the pass number before the one-hot
extraction. The decision has to close within the cycle so that the decoder can
take a beat a cycle, so it was moved a stage earlier: D1 registers start
counts per block pair, D2 takes the decision from carry-save sums against
registered targets, and the pass setup (slot origin, key targets) is loaded a
cycle early behind its own clock gate (commit 6c7ade8).

Run 7, at ``RANGES`` = 2 with that decoder and setup repair after placement,
failed only on the scan outputs and on the D1 start chain::

    path slack -153.4 stages 6 from g_bank[7].u_bank/scan_out[0] to scan_out[14]
    path slack -62.1 stages 25 from u_decoder0.carry_distance[2] to u_decoder0.d1_straddle

The scan outputs carry the last flop of each chain across the die to the west
edge. Nothing reads them in functional mode, so the functional constraints
(and the flow's) now declare them false, with that reason; the shift mode
times them at 2.5 ns. Run 8 then failed only on the D1 start chain (-74.5 ps
after repair), 24 stages from the carry-in offset through the four block pairs
to the straddle flag. The exit distance at the end of the beat is now taken
from a small table over the last two pairs, selected by the state entering
the third pair, so the carry-in goes through three selection steps rather than
four; the module was proved equal to the previous one. Run 9 meets the stage
gate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Spine cells
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - 7
     - 6c7ade8, ``RANGES`` = 2
     - 42,257
     - -153.4
     - -0.7
     - bank scan output to ``scan_out[14]``
   * - 8
     - as 7, scan outputs false
     - 42,257
     - -74.5
     - -0.2
     - ``carry_distance`` to ``d1_straddle``, 24 stages
   * - 9
     - f0c6c83
     - 42,662
     - -3.6
     - -0.03
     - ``d1_third_pair`` to ``d2_length``, 23 stages

Run 9 leaves 29 ps of TNS over eight endpoints in the decoders, all within
4 ps, and 9.8% of the spine's cells are SLVT after repair.

The top power grid places via stacks on every bank M5 strap, including those
in the inner 16 um of each column, and the placed design leaves 213 of 251 M7
tracks free there on the left column and 212 of 250 on the right, which is
room for the spine's overflow.
