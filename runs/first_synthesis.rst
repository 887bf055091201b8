=====================================
First synthesis and the RANGES choice
=====================================

The first full-size synthesis (``make synth``, ASAP7 SS Liberty, LVT first,
RVT and SLVT allowed) gave the cell counts below. Counts include the buffers
that ABC and ``insbuf`` add, and exclude the macros. The spine is the top level
with the eight banks as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - ``RANGES``
     - Cells
     - Flops
     - SLVT share
     - Planned
   * - ``ack_bank``
     - 31865db
     - 4
     - 32,308
     - 2,091
     - 27.1%
     - about 26,000
   * - spine (``ack_tracker``)
     - 581d5cf
     - 4
     - 52,989
     - 9,705
     - 19.4%
     - about 17,000

The bank came within a quarter of its plan. The spine came out three times
larger, and almost all of the excess is in the two frame decoders. Each holds
about 2,000 flops and 13,800 cells in a trial of its own, most of them in the
field extraction, which must move a field from any of 32 byte positions into
any of ``2 x RANGES`` slots, and in the per-block start tables and prefix
counts that keep D1 and D2 within a cycle. The crossbar, the X5 and T6 record
registers and the counters account for the other 5,600 flops.

Run 3 synthesised both levels at three settings of ``RANGES`` on commit
2ce996e (bank datapath restructured, decoder reworked), each from a scratch
copy with only the package changed:

.. list-table::
   :header-rows: 1

   * - ``RANGES``
     - Bank cells
     - Bank flops
     - Spine cells
     - Spine flops
   * - 2
     - 29,721
     - 2,333
     - 41,506
     - 7,891
   * - 4
     - 33,537
     - 2,497
     - 54,534
     - 9,751
   * - 6
     - 37,008
     - 2,661
     - 69,282
     - 11,607

``RANGES`` is set to 2. It brings the bank nearest its 26,000 cells (14% over)
and the spine nearest its 17,000 (still 2.4 times over), and every step up adds
about 1,800 cells to a bank and 6,500 to the spine. Decoder throughput stays at
one update a cycle, and an update now carries two ranges, as the requirements
allow for this setting. The update record shrinks from 348 to 218 bits, which
also takes 390 wires out of the three records that X5 broadcasts up the spine.

The spine's remaining excess over its plan is recorded as a miss of the
estimate, not of a limit: the locked ``cells`` figure of the top allows 51,000
logic cells after buffers are set aside.

At ``RANGES`` = 2 the sign-off size check counts, with buffers and ties set
aside, 26,835 logic cells in the bank (planned about 26,000) and 37,764 in the
spine (planned about 17,000; the locked limit allows 51,000).
