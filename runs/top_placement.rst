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
take a beat a cycle, so it is moved a stage earlier as registered flags
(run pending).

The top power grid places via stacks on every bank M5 strap, including those
in the inner 16 um of each column, and the placed design leaves 213 of 251 M7
tracks free there on the left column and 212 of 250 on the right, which is
room for the spine's overflow.
