==============================
Bornholm-ACK integration notes
==============================

Bornholm-ACK is delivered as the top level ``ack_tracker``, which contains the
spine logic and eight instances of one hardened partition, ``ack_bank``. The
bank is built first, and the top is placed, timed and routed against the
bank's abstract and timing views. These notes give what an integrator needs
to place, clock, test and power the banks at the top. The function and the
ports are specified in the Bornholm-ACK specification and the Bornholm-ACK
interface specification, and these notes refer to them rather than repeat
them.

Outline and pins
================

The block is a rectangle of 386.208 x 450.090 um (173,831 um2) with its
origin at the lower left. It is placed unrotated. Every signal pin is on the
die edge, and the pin groups are:

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``rx0_*`` (275)
     - south
     - M7
     - 96.8 to 167.0
   * - ``ntc_*`` (98)
     - south
     - M7
     - 167.2 to 192.1
   * - ``clk``, ``rst_n``
     - south
     - M7
     - 193.1 and 194.1
   * - ``rx1_*`` (275)
     - south
     - M7
     - 195.2 to 265.3
   * - ``evt0_*`` (129)
     - north
     - M7
     - 160.1 to 192.8
   * - ``evt1_*`` (129)
     - north
     - M7
     - 193.1 to 225.9
   * - ``s_axi_*`` (107), ``axi_phase``
     - west
     - M6
     - 206.9 to 234.3
   * - ``scan_*`` (33), ``test_mode``
     - west
     - M6
     - 234.5 to 243.0

The positions are those of run 64 (release 1.1), the same as in run 47,
and are written by the top's floorplan script. Signals use M1 to M7 and the supply mesh M8 and M9, so chip wiring
must go around the block. The receive pipelines
should sit next to the south edge, the loss engine next to the north edge,
and the AXI4-Lite master and the scan controller to the west.

Port budgets at the top
=======================

Every top port is timed against the mean clock arrival of the registers
that the tracker connects to it, and the budget is the delay the outside
may take. The tracker's insertion delay of at most 595 ps matches the
receive pipelines' and the loss engine's trees, so the same edge reaches
both sides of each port within that budget.

.. list-table::
   :header-rows: 1
   :widths: 34 12 22 32

   * - Ports
     - Direction
     - Budget outside the tracker
     - What the other side must meet
   * - ``rx0_*``, ``rx1_*`` inputs
     - in
     - 377 ps of 943
     - the receive pipeline launches within 377 ps
   * - ``rx0_ready``, ``rx1_ready``
     - out
     - 377 ps
     - the receive pipeline captures with 377 ps of wire and logic
   * - ``ntc_valid``, ``ntc_data``
     - in
     - 472 ps
     - the notice source launches within 472 ps
   * - ``ntc_ready``
     - out
     - 472 ps
     - the notice source captures with 472 ps
   * - ``evt0_*``, ``evt1_*``
     - out
     - 424 ps
     - the loss engine captures with 424 ps, directly from the E14 registers
   * - ``s_axi_*``
     - in and out
     - 943 ps of the 1,886 ps ``clk_axi``
     - the master runs on the same divided clock, phased by ``axi_phase``
   * - ``axi_phase``
     - out
     - 472 ps
     - high in the core cycle that ends at a rising edge of ``clk_axi``
   * - ``scan_*``, ``test_mode``
     - in and out
     - 2.5 ns of the 10 ns shift clock
     - held constant in ``func``

Hold is budgeted with a minimum outside delay of 0, so the outside may
change a signal right after the edge. In run 64 the decoder input
``rx0_data[14]`` misses that budget by 8.6 ps at SS and the scan input
``scan_in[9]`` by 21.7 ps at FF in shift mode (run 47: met by 0.4 ps at FF
from ``rx0_data[46]``). Until the block meets it, a receive pipeline must
hold its outputs at least 8.6 ps after the edge and the scan source 21.7 ps.
A receive pipeline whose clock reaches its output registers before the mean
arrival at the tracker's port registers must add that difference as delay
on its side as well. The top's sign-off of run 64 times every port against
these budgets at SS, TT and FF in both modes.

Hand-off views
==============

``make handoff`` writes the views of both levels to ``build/handoff`` from the
final results of the flow. The target depends on the final files of both
levels, so a changed source rebuilds the levels before their views are
written. The files are copied again on every run, and a level's constraints
are written again whenever its final files or its constraints change. None
of the views is committed, and no abstract or timing view of the top is
written.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - File
     - View
     - Made by
   * - ``ack_bank.gds``
     - bank layout
     - KLayout from the routed DEF (``flow/stream.py``). The memories have no
       layout in the kit, so they are empty cells.
   * - ``ack_bank.lef``
     - bank abstract
     - ``write_abstract_lef`` in the slow-corner session of
       ``flow/abstract.tcl``, with the occupied layers bloated.
   * - ``ack_bank_slow.lib``, ``ack_bank_typical.lib``, ``ack_bank_fast.lib``
     - bank timing at SS, TT and FF
     - ``write_timing_model`` in ``flow/abstract.tcl``, one OpenROAD session a
       corner.
   * - ``ack_bank.v``
     - bank netlist
     - ``write_verilog`` in ``flow/finish.tcl`` after filling, with the fill
       cells left out.
   * - ``ack_bank.spef``
     - bank parasitics
     - ``extract_parasitics`` in ``flow/finish.tcl`` with the kit's rule file.
   * - ``ack_bank_func.sdc``, ``ack_bank_shift.sdc``
     - bank constraints of each mode
     - ``write_sdc`` in ``flow/views.tcl``.
   * - ``ack_tracker.gds``
     - top layout
     - KLayout from the routed DEF, with the bank cell read from the bank's
       GDS.
   * - ``ack_tracker.v``
     - top netlist
     - ``write_verilog`` in ``flow/finish.tcl``, fill cells left out.
   * - ``ack_tracker.spef``
     - top parasitics
     - ``extract_parasitics`` in ``flow/finish.tcl``. The banks are instances
       in it, and their own wires are in ``ack_bank.spef``.
   * - ``ack_tracker_func.sdc``, ``ack_tracker_shift.sdc``
     - top constraints of each mode
     - ``write_sdc`` in ``flow/views.tcl``.
   * - ``ack_bank_pins.csv``, ``ack_bank_budgets.csv``,
       ``ack_bank_handoff.rst``
     - bank pin order and budgets
     - ``scripts/handoff.py``, as described under Pin order and budgets.
   * - ``views.txt``
     - list of the views
     - ``scripts/handoff.py --views``.

The bank's abstract and timing views are the ones the top was built against
(``make bank-abstract``) and are not written a second time. They come from the
routed bank with its extracted parasitics and the implementation constraints
(``constraints/ack_bank.sdc``), which add a multicycle path on ``scan_en`` to
the functional constraints, as described under Scan. The timing views carry
no driving cell on ``clk``, because ``write_timing_model`` would add it to
every arc. With ``BANK_VIEWS=place``, as continuous integration runs, the
abstract and timing views are written from the placed bank with estimated
parasitics and ideal clocks instead. Such views have zero clock-tree arcs,
and every figure taken from them is an estimate.

The kit has one extraction rule file, and it holds a single process model.
Each level therefore has one SPEF, and the same file serves SS, TT and FF.
The corners differ in the cell views only, never in the wires. The list of
views says so for both SPEF files, and ``scripts/handoff.py`` stops when the
rule file holds more than one model.

The mode constraints in ``constraints/`` source the core constraints and the
sign-off command's SDC library, so that library must be installed where they
are read. The library places every port budget at the mean clock arrival of
the level's registers. ``flow/views.tcl`` reads the final database with its
extracted parasitics at SS and FF, reads the mode's constraints and writes
them out again with ``write_sdc``. In the written file every object is named,
and the mean arrival has become a ``-reference_pin`` on the clock pin of one
register of that netlist, so the file stands alone but belongs to that
netlist only. A second session then reads the written file in place of the
source, and the target fails unless it gives the same worst setup and hold
slack at SS and FF to 0.1 ps. The target also reads back a copy of the bank's
``func`` constraints without its propagated clock, which must fail.

The top's views name the bank views they were built against. The first lines
of ``ack_tracker.v`` give the file names and SHA-256 of ``ack_bank.v``,
``ack_bank.lef`` and ``ack_bank.gds`` and the names of the three Liberty
views. In ``ack_tracker.gds`` each of the eight bank instances carries GDS
property 2 with the name and SHA-256 of ``ack_bank.gds``, next to property 1,
the instance name. Apart from these properties the file has the content of
the top's ``final.gds``. Note that in the top's layout every standard cell
that the bank uses holds each of its shapes twice, because the top's stream
reads the kit's cell layouts and then the bank's GDS into one layout, and
cells of the same name are merged. The copies coincide exactly, so the
geometry is unchanged.

``scripts/handoff.py --views`` checks the inputs before it writes anything.
It stops when a file is missing or empty, when a netlist, SPEF, SDC, LEF or
Liberty view names another design, when a written SDC still sources another
file, when the top netlist does not hold eight banks, or when the bank cell
inside the top's layout differs from the bank's own GDS, exact duplicate
shapes aside. The inputs that must stop it are listed in
``tests/cases/handoff/cases.txt`` with those of the pin order and budgets.
``views.txt`` then lists every file with its size and SHA-256, together with
the commit of the checkout and whether the checkout was clean, with each
changed path. When make is told not to rebuild the final files
(``make -o``), the views can be older than that commit, and the list can't
show it.

Bank placement
==============

Bank ``b`` is instance ``g_bank[b].u_bank``. It is placed in row ``b / 2``,
counted from the south, with even banks in the left column unflipped (R0)
and odd banks in the right column mirrored about the vertical axis (MY).
Every bank's pins therefore face the spine, and the pin order along y is the
same in both columns. The row pitch is rounded up to the 48 nm M4 pitch so
that the bank pins land on the top's M4 tracks. The channels between rows
carry soft placement blockages and no logic.

The bank routes on M1 to M5 and has its signal pins on M4. The top routes on
M1 to M7, crosses the banks on M6 and M7, and keeps M8 and M9 for power. The
bank outline is fixed at RTL freeze, and its figures and derivation are in the
Floorplan section of the Bornholm-ACK specification.

Pin order and budgets
=====================

``make handoff`` runs ``scripts/handoff.py`` on the bank's abstract, its
three timing views, the mode constraints, the sign-off configuration and the
bank RTL. It writes three files to ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``ack_bank_pins.csv``
     - Every signal pin in order along the edge from south to north, with its
       direction, layer, y, and x and side in the R0 and MY placements
       (x in MY is the bank width less x in R0).
   * - ``ack_bank_budgets.csv``
     - Per port, mode and corner, the input or output delay, what the bank
       leaves of the period, the bank's setup and hold arcs or clock-to-output
       delay, its clock latency, and the setup and hold margins that follow.
       Buses whose bits share a budget are one row with the minimum and
       maximum over the bits and the worst bit named.
   * - ``ack_bank_handoff.rst``
     - A summary of both, with the hash of every input.

The script stops, and writes nothing, when an input is missing or can't be
parsed, when a pin lies off the spine-facing edge or off M4, when two pins
overlap, when the pins and the RTL ports differ in name or direction, when a
connected port has no arc in a timing view, or when a budget in the
constraints differs from the sign-off configuration. The inputs that must stop
it are listed in ``tests/cases/handoff/cases.txt`` and are run by the same
target.

The budgets the bank is built to are the same for every bank port in a mode:

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Bank ports
     - Direction
     - ``func`` (943 ps)
     - ``shift`` (10 ns)
   * - ``rst``, ``up_valid``, ``up_data``, ``scan_in``
     - in
     - 472 ps max, 0 min
     - 2.5 ns max, 0 min
   * - ``ev_valid``, ``ev_slot``, ``ev_data``, ``st_ready``,
       ``st_overflow``, ``st_mismatch``, ``scan_out``
     - out
     - 472 ps max, 0 min
     - 2.5 ns max, 0 min
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0
     - held at 1

Each budget is the delay outside the bank, measured from the mean clock
arrival of the bank's registers. It covers the spine side of the path from a
T6 register to the bank's B7 input register, and from the bank's B12 output
register to a T13 register, and the Port budgets section of the Bornholm-ACK
specification derives it. The minimum of 0 means that a path arriving with
no delay at all after the shared clock edge must still meet the bank's hold
arc. The hold margins in the budget file are read against that case. The
bank does not use the first flag of the update record (``up_data[3]``) or
``test_mode``, so they load nothing and have no arc in the views.

Clocks
======

The bank has one clock pin, ``clk``, which is the core clock of 943 ps. The
core clock enters the top at the south centre. ``clk_axi`` is made in the
spine by a divide-by-two of ``clk`` behind the test bypass mux, and is
defined on the mux output. It reaches only the AXI4-Lite slave and never a
bank. In ``shift`` the bypass takes ``clk`` through and ``clk_axi`` is not
defined.

Insertion delay is at most 595 ps at every flop and memory clock pin, and at
most 714 ps at flops behind the divider, counted flat from the ``clk`` port.
The bank's tree is built first. Its latency is carried in the timing views as
the minimum and maximum clock-tree arcs of ``clk``, and the hand-off summary
lists them per corner. The top tree is then balanced so that it reaches each
bank clock pin early by that internal latency, and bank and spine registers
see the edge together. Hold between spine and banks is closed with data delay
on the spine side, never with extra clock delay, as the Clock tree section of
the Bornholm-ACK specification sets out.

Flat timing of release 1.1 (top run 64 with bank run 63), on the top's final
database, measures these arrivals in ``func``:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - flops on ``clk``
     - 34,726
     - 127.8
     - 514.9
     - 87.0
     - 378.3
   * - memory clock pins
     - 32
     - 392.6
     - 519.9
     - 276.7
     - 384.7
   * - flops behind the divider
     - 89
     - 442.0
     - 531.9
     - 246.5
     - 303.7

The tree step balances the spine against the banks' flops as its estimate
gives them, less a correlation measured in flat timing, and measures the spine
again after its other edits of the tree. At the end of run 87's tree step the
estimate put the banks' flops 32.3 ps late and the spine's 4.0 ps early, so
the correlation is 36.3 ps (``runs/late_reset.rst``). Run 92 clocks the
spine's flops 11.4 ps after the banks' at SS and 13.3 ps before them at FF,
within the 30 ps that the plan allows.

Resets
======

Every register resets synchronously. At the top, ``rst_n`` and
``s_axi_aresetn`` each pass through their own two-flop synchroniser, and each
port's ready outputs have one more of their own. The bank
input ``rst`` is active high and comes from the core synchroniser. The bank
registers it once more before use, and it is timed like the bank's other
inputs. After a core reset each bank writes every memory row with its initial
value and then raises ``st_ready``. The top holds its ready outputs low until
every bank has done so. What each reset does at the top ports is given in the
Clocks and resets section of the Bornholm-ACK interface specification.

Scan
====

Every flop is a scan flop. A bank has two chains, from ``scan_in[k]`` to
``scan_out[k]``. The RTL ties the bank's scan outputs low, and the flow
stitches the chains after synthesis. The top has sixteen chains, and top chain
``i`` runs through a spine segment and then through chain ``i mod 2`` of bank
``i / 2``. The top scan pins sit on the west edge.

In ``shift`` the clock is 10 ns, ``scan_en`` and ``test_mode`` are held high,
``test_mode`` bypasses the divider so that the whole design shifts on
``clk``, and the clock gates are opened by their test enable, which is tied
to ``scan_en``. Both modes hold ``scan_en`` constant. The implementation
constraints of both levels still time its paths on the core clock, with a
multicycle of 8 for setup and 7 for hold, because it switches only while the
clock runs at the shift period. The chain lengths are in the Scan section of
the Bornholm-ACK specification.

Power
=====

The bank grid has M1 and M2 rails and M5 straps, and the M5 straps are the
bank's supply pins ``VDD`` and ``VSS``. They cross the M4 supply pins of the
memories. The top grid has the same M1 and M2 rails and M5 straps in the
spine, and an M8 and M9 mesh of 1.6 um stripes at a 20 um pitch above them.
Via stacks run from the mesh down to every bank M5 strap, including those in
the inner 16 um of each column next to the spine. The top's supply pins are
on M9.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The bank takes 0.5% and the top 2.5%, and the bank's share
stands in its sign-off limits. For IR analysis the memories are taken at the
estimates of 4 mW per 64x256 macro and 2 mW per 128x64 macro, which the bank's
sign-off limits also hold.

The top's sign-off feeds each rail at supply bumps on M9, written into its
configuration by ``make bump-sites`` from the built grid. The bumps stand on
one square grid at a 28 um pitch, centred on the die, with power and ground
alternating along every row and every column, so both rails reach every edge.
That gives 112 bumps per rail, each a 16 um pad over its rail's nearest M9
strap. The flat analysis of both levels together (``make ir-flat``) is the
figure that the 3% limit is judged on, with the memories at the
specification's 4 and 2 mW. With top run 64 and bank run 63 (release 1.1) it
reads 1.960% on VDD, at a bank register, and 1.470% on VSS. With the memory
power of the sign-off's list it reads 3.254% and 2.900%, at the window
memory of bank 5, where each memory draws its whole current at one node, so
that figure is an estimate and is reported, not judged. The top's own cells
read 1.611% and 1.607% in the sign-off's IR run. Centred 40 um grids
with whole columns of one rail left 38 um of the east edge without a power
bump and read 3.674% on VDD (``runs/ir_flat.rst``). The bank's own drop is
0.379% on VDD and 0.307% on VSS (run 63), within its 0.5% share. Its worst
nodes are clock tree buffers away from the memories' rows (x 141.6 and
90.8 um), since a strap pair stands just inside each row end at a memory's
keep-out.

Latency
=======

The latency of a frame is counted in clock edges, from the edge that accepts
its first beat to the edge that raises the valid of its first event. It must
be at most 14 cycles without contention and the same for every bank. The
bench's latency test (``test=latency``) sends frames from both decoders to
every bank, including frames whose first range completes only in a later beat,
and prints the longest latency seen for each bank and decoder, and the
shortest as well where the two differ. No pair printed a shortest figure of
its own, so every entry below is both.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bank
     - Decoder 0 (cycles)
     - Decoder 1 (cycles)
   * - 0
     - 14
     - 14
   * - 1
     - 14
     - 14
   * - 2
     - 14
     - 14
   * - 3
     - 14
     - 14
   * - 4
     - 14
     - 14
   * - 5
     - 14
     - 14
   * - 6
     - 14
     - 14
   * - 7
     - 14
     - 14

The figures were printed by the RTL bench in the sign-off of top run 64
(release 1.1, commit 9a8a1e7), in
``build/signoff/ack_tracker/bench/run.test=latency.log``, which also gives
``latency_max_cycles`` and ``latency_min_cycles`` as 14. The gate-level runs
of run 64's final netlist in the same sign-off printed the same table from
the all-ones start and from three random starts.

Loss engine
===========

Events are valid for one cycle and have no ready, so the loss engine must
be able to take an event on each output in every cycle. The first event of
a frame leaves exactly 14 cycles after its first beat when the crossbar has
no contention, and whole cycles later when it has. The lost set of an
event is a 22-bit mask anchored at the chunk start ``S`` (lost first), and
bit ``i`` stands for packet ``base + S + i``. When the pending flag is set,
more packets of the loss zone are still outstanding and a later event of
the same connection will declare them. The chunk start follows the
connection's loss frontier, the lowest packet still outstanding, so a frame
that acknowledges packets just above the frontier narrows its chunk, and the
losses beyond it come with the connection's next ACK. If no further ACK of
the connection arrives, pending packets leave the window on a later send
and are counted as window overflows. The rules are given in full in the
Losses section of the Bornholm-ACK interface specification.

Cells
=====

The counts below are standard cells. The memories and the bank instances are
counted as macros. Each bank places its four memories (three
``fakeram7_64x256`` and one ``fakeram7_128x64``), and the top places the
eight banks, so 32 memories are placed in the design. The spine is the top
level with the banks as black boxes.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 22 16

   * - Level
     - Estimate
     - Synthesised
     - Placed, taps aside
     - Macros
   * - ``ack_bank``, one bank
     - about 26,000
     - 41,480
     - 41,485 (estimate)
     - 4 memories
   * - spine (``ack_tracker``)
     - about 17,000
     - 42,117
     - 46,577 (estimate)
     - 8 banks
   * - whole design, eight banks and the spine
     - about 225,000
     - 373,957
     - 378,457 (estimate)
     - 32 memories

The counts are from the Yosys statistics of release 1.1's bank (run 63)
and top (run 64), at commit 9a8a1e7 (``build/ack_bank/synth_stat.txt`` and
``build/ack_tracker/synth_stat.txt``), with the macros left out. The placed
counts are from the placement reports of the same runs
(``place_report.json`` of each level), with the tap cells and macros left
out. They include the buffers that placement and its timing repair add, and
that repair rests on the memories' typical-only views, so they are
estimates.

``RANGES`` is 2, the lowest setting the plan allows, and at that setting both
levels come nearest their estimates. The bank is 60% over its estimate. At
the first synthesis with ``RANGES`` = 2 it was 29,721 cells. Mapping the
memory read cones on their own, which took the bank from -71.4 to -7.4 ps at
placement (runs 14 and 15), added about 3,700, and the frozen RTL gave
34,268 (run 22). The loss frontier that replaced the loss search after
freeze added 6,835 more, and the timing changes after the first release
another 373 (``runs/bank_closure.rst``). The spine is 2.5 times its
estimate, and nearly all of the excess is in the two frame decoders, whose
field extraction moves a field from any of 32 byte positions into any of
``2 x RANGES`` slots and keeps per-block start tables and prefix counts to
decode within a cycle. The whole design is 66% over its estimate. These are
misses of the estimates, not of a limit.

Open items
==========

Neither level is signed off. The items below are open in release 1.1 (bank
run 63, top run 64, commit 9a8a1e7), each with its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - bank setup at SS
     - -4.1 ps on one endpoint, from the window memory's read data into the
       chunk start's compares. The memories' read paths rest on their
       typical-only views, so the figure is an estimate.
   * - top setup at SS
     - -23.2 ps (TNS -0.33 ns, 47 endpoints) in the decoders' D1 to D2
       paths, on the routed database without the ECO stage's repair, which
       the stage refused.
   * - top hold
     - -8.6 ps at SS at the decoder input ``rx0_data[14]``, -3.6 ps at FF
       and -21.7 ps at FF in shift mode at the scan input ``scan_in[9]``.
   * - slew at the top
     - 7 pins over 320 ps at SS, worst 421.1 ps.
   * - clock slew at the top
     - 82.9 ps at TT against 60 ps on 8 pins of decoder 1's D2 gated subtree.
   * - static IR drop
     - the sign-off's own figure is 5.39% on VDD and 5.43% on VSS at the
       banks' single supply nodes, a fault of its solver. The flat
       analysis of both levels, on which the limit is judged, reads 1.960%
       and 1.470%, within 3%.
   * - bank utilisation
     - 55.78% in the outline fixed at RTL freeze, against 53%.

Insertion delay, latency, port-register skew, DRC and LVS pass at both
levels.
