=========================
Bank routing made routable
=========================

Run 10 left 26,783 router markers beside the bitmap memory. Each 64x256
memory has its 256 read and 256 write pins on consecutive M4 tracks, so every
bit must leave on M4 and turn onto M3 or M5 within a few microns of the edge,
while placement at density 0.70 had packed the merge and loss-search cells
against that edge.

Run 11 (commit c3f5070, RTL of run 10) kept rows 5 um off the memories' pin
sides, placed at density 0.60 with routability-driven global placement, and
held back the platform's 25% of every layer in global routing::

    M2  50.32%   M3  45.49%   M4  38.37%   M5  16.38%   overflow 0
    [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 24 minutes on 8 threads with no violation left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
     - Run 12 (RTL f5faa30)
   * - setup WNS at placement (ps)
     - -37.3
     - -64.1
     - -72.6
   * - setup WNS after global-route repair (ps)
     - -51.6
     - -84.0
     - -117.3
   * - global-route overflow
     - 0 (no capacity held back)
     - 0
     - 0
   * - detailed-route violations
     - 26,783 after 4 iterations
     - 0
     - 0

Run 11's worst path was the window read into ``r9_acked_mask``, with 160 ps of
buffering on the qualifier that fans out to every position, and the bitmap
read into the write port through 13 OR levels. Run 12 applies the qualifiers
in B10 and builds the prefix OR as a Sklansky tree. The window path left the
worst list, but the bitmap read into ``r10_lost_group`` is now 117 ps short at
global route, so setup at SS is still missed. Run 12 was not finished or
signed off, and the top has no clock tree or routing yet. A top clock-tree
trial against views of the placed bank balanced to absurd latencies (5 to
9 ns, chains of about 200 delay buffers), because those views carry the
unbuffered clock net's 1.18 pF on the bank's clock pin; the routed bank's
views are needed before the top's tree means anything.
