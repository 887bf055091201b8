====
Runs
====

Every flow run that decided something is listed here, failed ones too. Timing
is at the slow corner (SS) with 5% derates, 10% on the memories' typical-only
views and 28 ps setup uncertainty. Placed runs give the placement stage's
figures with ideal clocks. Routed runs give the figures of the extracted
database, marked as the flow's report, the sign-off run or flat timing. Runs
that were not routed read "not routed" for overflow and DRC. Area is the die
area.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 12 9 10 8 9 9 15

   * - Run
     - Level, commit
     - Stage reached
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - ``ack_bank``, 31865db
     - placement
     - 32,308
     - -424.6
     - -298.2
     - +10.9
     - not routed
     - not routed
     - 18,198 (170.64 x 106.65)
   * - 2
     - ``ack_tracker``, 581d5cf
     - placement
     - 52,989
     - -318.2
     - -105.0
     - +14.1
     - not routed
     - not routed
     - 173,829 (386.21 x 450.09)
   * - 3
     - both, 2ce996e
     - synthesis
     - see record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 4
     - ``ack_bank``, 2ce996e
     - placement
     - 33,537
     - -187.4
     - -116.8
     - +10.8
     - not routed
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 5
     - ``ack_tracker``, 2ce996e
     - placement
     - 54,534
     - -293.2
     - -112.4
     - +14.2
     - not routed
     - not routed
     - 173,829 (386.21 x 450.09)
   * - 6
     - ``ack_bank``, d74085f with ``RANGES`` = 2 (f0c6c83)
     - placement
     - 29,721
     - -37.3
     - -0.2
     - +11.2
     - not routed
     - not routed
     - 17,379 (166.75 x 104.22)
   * - 7
     - ``ack_tracker``, 6c7ade8
     - placement
     - 42,257
     - -153.4
     - -0.7
     - +15.0
     - not routed
     - not routed
     - 165,964 (377.57 x 439.56)
   * - 8
     - ``ack_tracker``, f0c6c83 less its decoder change
     - placement
     - 42,257
     - -74.5
     - -0.2
     - +14.7
     - not routed
     - not routed
     - 165,964 (377.57 x 439.56)
   * - 9
     - ``ack_tracker``, f0c6c83
     - placement
     - 42,662
     - -3.6
     - -0.03
     - +15.8
     - not routed
     - not routed
     - 165,964 (377.57 x 439.56)
   * - 10
     - ``ack_bank``, this record's commit
     - detailed route (not clean)
     - 29,721
     - -51.6 (global route)
     - -15.4
     - +9.9 (FF)
     - 0
     - 26,783 router markers, 2,311 DRC markers
     - 17,379 (166.75 x 104.22)

   * - 11
     - ``ack_bank``, c3f5070 with the RTL of run 10
     - detailed route (clean)
     - 29,721
     - -84.0 (global route)
     - -33.8
     - +8.8 (FF)
     - 0
     - 0 router violations
     - 17,379 (166.75 x 104.22)
   * - 12
     - ``ack_bank``, f5faa30
     - detailed route
     - 29,348
     - -117.3 (global route)
     - -24.2
     - +8.8 (FF)
     - 0
     - 0 router violations
     - 17,289 (166.32 x 103.95)
   * - 13
     - ``ack_bank``, 708578b rebuilt
     - global route
     - 29,348
     - -117.3 (global route)
     - -24.2
     - +8.8 (FF)
     - 0
     - not routed
     - 17,289 (166.32 x 103.95)
   * - 14
     - ``ack_bank``, 7a198df
     - placement
     - 30,689
     - -71.4
     - -7.8
     - +11.2
     - not routed
     - not routed
     - 17,605 (168.05 x 104.76)
   * - 15
     - ``ack_bank``, 06a840c
     - final (extracted)
     - 34,389
     - -111.2
     - -17.8
     - +5.4 (FF)
     - 0
     - 0 router violations
     - 18,291 (171.07 x 106.92)
   * - 16
     - ``ack_bank``, run 15 with a merge region
     - placement
     - 34,389
     - -227.9
     - -47.5
     - +12.3
     - not routed
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 17
     - ``ack_bank``, 13ee7b9
     - final (extracted)
     - 34,389
     - -120.6
     - -15.2
     - +3.1 (FF)
     - 0
     - 0 router violations
     - 18,291 (171.07 x 106.92)
   * - 18
     - ``ack_tracker``, 0653411
     - final (extracted)
     - see sign-off
     - -91.4 (flow), -151.7 (flat)
     - -6.2 (flow)
     - -70.0 (SS), -52.9 (FF)
     - 0
     - 0 router violations
     - 173,831 (386.21 x 450.09)
   * - 19
     - ``ack_bank``, 126abc2
     - final (extracted)
     - 34,389
     - -66.3 (flow)
     - -9.3 (flow)
     - -8.4 (FF, flow)
     - 0
     - 0 router violations
     - 18,291 (171.07 x 106.92)
   * - 20
     - ``ack_tracker``, 126abc2
     - clock tree, stopped
     - see sign-off
     - -487.9 (flow)
     - -35.2 (flow)
     - -798.9 (FF, flow)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 21
     - ``ack_tracker``, ab7fdb8
     - final (extracted)
     - 42,472
     - -70.2 (sign-off), -112.7 (flat)
     - -3.5 (sign-off)
     - -4.5 (SS), -15.3 (FF)
     - 0
     - 0 router violations, DRC passes
     - 173,831 (386.21 x 450.09)
   * - 22
     - ``ack_bank``, ab7fdb8
     - final (extracted)
     - 34,268
     - -72.2 (flow)
     - -9.6 (flow)
     - +2.8 (FF, flow)
     - 0
     - 0 router violations
     - 18,291 (171.07 x 106.92)
   * - 23
     - ``ack_tracker``, cca7135
     - final (extracted), clock experiment
     - 42,472
     - -97.0 (flow)
     - -3.9 (flow)
     - -47.4 (FF, flow)
     - 0
     - 0 router violations
     - 173,831 (386.21 x 450.09)
   * - 24
     - ``ack_bank``, 64004fd
     - global route, stopped
     - 41,107
     - not read
     - not read
     - not read
     - 1,931 gcells
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 25
     - ``ack_bank``, 10926be
     - global route
     - 41,107
     - -38.9 (after the tree)
     - -0.3
     - +30.2
     - 275 gcells
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 26
     - ``ack_bank``, 10926be with density 0.50
     - global route
     - 41,107
     - -20.4 (after the tree)
     - -0.1
     - n/a
     - 1,184 gcells
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 27
     - ``ack_bank``, bitmap above
     - global route
     - 41,107
     - -157.5 (after the tree)
     - -32.8
     - +30.9
     - 4,198 gcells
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 28
     - ``ack_bank``, as 27 at density 0.70
     - global route, stopped in repair
     - 41,107
     - -655.2 (global route, before repair)
     - -212.8
     - +13.4
     - 0
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 29
     - ``ack_bank``, window above
     - placement, stopped
     - 41,107
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 30
     - ``ack_bank``, 4f66818
     - final (extracted), sign-off
     - 41,107
     - -70.4 (sign-off)
     - -3.0
     - +5.7 (FF)
     - 0
     - 0 router violations
     - 18,291 (171.07 x 106.92)
   * - 31
     - ``ack_bank``, as 28
     - clock tree, stopped
     - 41,107
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 32
     - ``ack_tracker``, 3620c2d
     - final (extracted), sign-off
     - 42,480
     - see record
     - see record
     - see record
     - 0
     - 0 router violations
     - 173,831 (386.21 x 450.09)

   * - 33
     - ``ack_bank``, 736bd10
     - final (extracted), ECO, sign-off
     - 41,107
     - -68.3 (flow's report)
     - -1.0
     - +6.2 (FF)
     - 0
     - 0 router violations
     - 18,291 (171.07 x 106.92)
   * - 34
     - ``ack_tracker``, 736bd10 on bank run 33's placed views
     - clock tree, stopped
     - 42,480
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 35
     - ``ack_tracker``, ed1a479 on bank run 33
     - route, sign-off run
     - 42,480
     - -28.9 (sign-off)
     - -0.72
     - -28.6 (SS)
     - 0
     - 0 router violations, DRC and LVS pass
     - 173,831 (386.21 x 450.09)
   * - 36
     - ``ack_tracker``, 1325226, run 35 through the ECO stage
     - ECO and final, sign-off run
     - 42,480
     - -21.7 (sign-off)
     - -0.25
     - -0.02 (SS)
     - 0
     - 0 router violations
     - 173,831 (386.21 x 450.09)
   * - 37
     - ``ack_tracker``, b0e00e0 from run 35's placement
     - route and final before its ECO stage, flat timing; not signed off
     - 42,480
     - -30.0 (flow's report)
     - -1.12
     - -1.7 (FF)
     - 0
     - 0 router violations
     - 173,831 (386.21 x 450.09)
   * - 38
     - ``ack_bank``, b7adf7c, from an empty build folder
     - final (extracted), ECO refused, sign-off run
     - 41,103
     - -82.1 (sign-off)
     - -4.93
     - +7.8 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 18,291 (171.07 x 106.92)
   * - 39
     - ``ack_tracker``, b7adf7c on bank run 38
     - ECO and final, full sign-off (open: slack, clocks, electrical, IR), flat timing
     - 42,480
     - -32.5 (sign-off)
     - -0.51
     - +0.6 (FF, flat)
     - 0
     - 0 router violations
     - 173,831 (386.21 x 450.09)
   * - 40
     - ``ack_bank``, run 38 with row-end straps and moved tree buffers
     - global route, stopped in detailed routing
     - 41,103
     - -80.9 (flow's report)
     - -6.39
     - +10.0 (FF)
     - 0
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 41
     - ``ack_tracker``, run 39's placement with moved tree buffers
     - clock tree, stopped
     - 42,480
     - -349.6 (tree step, before repair)
     - -25.25
     - n/a
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 42
     - ``ack_bank``, run 38's placement with the base registers early
     - global route, stopped in detailed routing
     - 41,103
     - -153.2 (flow's report)
     - -9.11
     - +10.0 (FF)
     - 0
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 43
     - ``ack_tracker``, run 39's placement with balanced leaves, on bank run 38
     - ECO and final, sign-off of slack, clocks, electrical, IR, LVS, routing and placement, flat timing
     - 42,480
     - -11.0 (sign-off)
     - -0.15
     - +3.8 (FF, flat)
     - 0
     - 0 router violations, 1 sign-off marker
     - 173,831 (386.21 x 450.09)
   * - 44
     - both levels, runs 38 and 43 through the routing-rule repair stage, d1e603e
     - routing-rule repair and final, sign-off of routing (both), LVS and DRC (top)
     - 41,107 and 42,480
     - -82.1 and -11.0 (flow's report)
     - -4.94 and -0.15
     - +20.4 and +3.1 (SS, flow's report)
     - 0
     - 0 router violations, 0 sign-off markers
     - 18,291 and 173,831
   * - 45
     - ``ack_bank``, release run, make signoff of d1e603e from an empty build folder
     - final, full sign-off (SIGNOFF OPEN: slack)
     - 41,103
     - -82.1 (sign-off)
     - -4.94
     - +7.8 (FF)
     - 0
     - 0
     - 18,291 (171.07 x 106.92)
   * - 46
     - ``ack_bank``, release run, make signoff of cddf4a2 from an empty build folder
     - final, full sign-off (SIGNOFF OPEN: slack), ``--release`` (SIGNOFF FAIL: slack)
     - 41,103
     - -82.1 (sign-off)
     - -4.94
     - +7.8 (FF)
     - 0
     - 0
     - 18,291 (171.07 x 106.92)
   * - 47
     - ``ack_tracker``, release run on run 46, cddf4a2, signed off by make signoff of 493406a
     - final, full sign-off and ``--release`` (SIGNOFF OPEN: slack, clocks, electrical, IR, levels; ``--release`` SIGNOFF FAIL), own checks
     - 42,472
     - -11.0 (sign-off)
     - -0.15
     - +0.4 (FF, from ``rx0_data[46]``)
     - 0
     - 0
     - 173,831 (386.21 x 450.09)
   * - 48
     - ``ack_bank``, 8369353, forward and write cycles shortened in the RTL, tree leaves balanced
     - global route
     - 41,312
     - -171.4 (window memory)
     - -8.38
     - +32.0
     - 0
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 49
     - ``ack_bank``, run 46's RTL, the window memory's cone placed at its pins (not kept)
     - global route
     - 41,107
     - -155.7 (zone)
     - -3.63
     - +33.1
     - 0
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 50
     - ``ack_bank``, as run 48 with the window memory mirrored
     - global route
     - 41,312
     - -27.1 (``acked_mask``)
     - -0.42
     - +31.7
     - 0
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 51
     - ``ack_bank``, 331602d, the acknowledged mask cut in B10
     - final, full sign-off (SIGNOFF FAIL: slack open, record before its renewal)
     - 41,315
     - -36.5 (sign-off)
     - -1.69
     - +1.0 (FF)
     - 0
     - 0
     - 18,291 (171.07 x 106.92)
   * - 52
     - ``ack_bank``, run 51 with register copies for the merge stage (not kept)
     - final (flow's report)
     - 41,974
     - -27.6 (flow's report)
     - -0.30
     - +6.8 (FF)
     - 0
     - 0
     - 18,291 (171.07 x 106.92)
   * - 53
     - ``ack_tracker``, f88cd6b, decoder stages rebalanced and ``skid_valid`` copies, on run 46's bank
     - placement
     - 42,117
     - -3.3
     - -0.01
     - n/a
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 54
     - ``ack_tracker``, 3d783f3, port registers kept on their interface's leaves, on run 47's placement
     - global route
     - 42,472
     - -30.3
     - -0.21
     - +8.9 (FF)
     - 0
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 55
     - ``ack_tracker``, 1c4f915 on bank run 51
     - final (routed database, ECO result refused), sign-off of clocks, slack and electrical only (SIGNOFF PARTIAL: all three open)
     - 42,117
     - -32.7 (sign-off)
     - -1.11
     - -133.0 (shift, SS; bypass clock)
     - 0
     - 17 markers of the router's check left (sign-off DRC not run)
     - 173,831 (386.21 x 450.09)
   * - 56
     - ``ack_tracker``, 4ecc0d0 on bank run 51
     - ECO stage, stopped (tree stage rerun with the bypass fix)
     - 42,117
     - -37.0 (flow, routed)
     - -1.72
     - -141.0 (SS, ``s_axi_bresp[1]`` scan input)
     - 0
     - not checked
     - 173,831 (386.21 x 450.09)
   * - 57
     - ``ack_bank``, 8b13aeb
     - global route
     - 41,480
     - +3.7 (flow, after repair)
     - 0.00
     - +32.4
     - 0
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 58
     - ``ack_bank``, e74ea7a
     - final, sign-off (SIGNOFF FAIL: ir, record; slack open)
     - 41,480
     - -22.7 (sign-off)
     - -0.04
     - +5.4 (FF)
     - 0
     - 0 (sign-off)
     - 18,291 (171.07 x 106.92)
   * - 59
     - ``ack_tracker``, e2e64ac on bank run 58
     - final (ECO result kept), sign-off
     - 42,117
     - -10.5 (flow)
     - -0.11
     - -9.8 (SS, ``rx0_data[15]``)
     - 0
     - see ``top_closure.rst``
     - 173,831 (386.21 x 450.09)
   * - 60
     - ``ack_bank``, e72661b
     - final (ECO result refused), sign-off of grid, power and IR
     - 41,480
     - -37.9 (flow)
     - -0.13
     - +4.4 (FF)
     - 0
     - not checked
     - 18,291 (171.07 x 106.92)
   * - 61
     - ``ack_bank``, bf0798e
     - detailed routing, stopped
     - 41,480
     - -20.5 (flow, global route after repair)
     - -0.13
     - +7.8 (FF)
     - 0
     - not routed
     - 18,291 (171.07 x 106.92)
   * - 62
     - ``ack_bank``, 1c87152
     - final, sign-off (SIGNOFF OPEN: slack alone)
     - 41,480
     - -4.1 (sign-off)
     - 0.00
     - +4.7 (FF)
     - 0
     - 0 (sign-off)
     - 18,291 (171.07 x 106.92)
   * - 63
     - ``ack_bank``, 9a8a1e7, release 1.1
     - final, sign-off (SIGNOFF OPEN: slack alone), release sign-off (SIGNOFF FAIL: slack)
     - 41,480
     - -4.1 (sign-off)
     - 0.00
     - +4.7 (FF)
     - 0
     - 0 (sign-off)
     - 18,291 (171.07 x 106.92)
   * - 64
     - ``ack_tracker``, 9a8a1e7 on bank run 63, release 1.1
     - final (ECO result refused), sign-off (SIGNOFF FAIL: electrical), release sign-off (SIGNOFF FAIL)
     - 42,117
     - -23.2 (sign-off)
     - -0.33
     - -21.7 (shift, FF, ``scan_in[9]``)
     - 0
     - 0 (release sign-off)
     - 173,831 (386.21 x 450.09)
   * - 65
     - ``ack_bank``, 9a8a1e7 with the read-data buffers BUFx12f, as committed after release 1.1
     - final, sign-off (SIGNOFF PASS)
     - 41,480
     - +2.9 (sign-off)
     - 0.00
     - +5.1 (FF)
     - 0
     - 0 (sign-off)
     - 18,291 (171.07 x 106.92)
   * - 66
     - ``ack_tracker``, run 64's placement with the tree stage's hold repair kept off the port nets
     - clock tree, trial, not taken
     - 42,117
     - -18.5 (clock tree)
     - -0.02
     - -10.3 (SS)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 67
     - ``ack_tracker``, 03f2174 (the ports' reset synchronisers) on bank run 65
     - global route, stopped for run 68
     - see record
     - -16.0 (clock tree)
     - -0.06
     - -3.9 (SS)
     - not reached
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 68
     - ``ack_tracker``, f62de3a (the event path's reset) on bank run 65
     - clock tree, stopped for run 69
     - see record
     - -51.8 (clock tree)
     - -0.53
     - +6.5 (FF)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 69
     - ``ack_tracker``, 0acb7e9 (the AXI clock's inverter resized) on bank run 65
     - final (ECO result kept), sign-off (SIGNOFF FAIL: slack, clocks)
     - 42,436
     - -35.2 (sign-off)
     - -0.45
     - +0.4 (FF)
     - 0
     - 0 (sign-off)
     - 173,831 (386.21 x 450.09)
   * - 70
     - ``ack_bank``, 7555562 by ``make signoff`` from an empty build folder, the ECO stage again at d7e0faa
     - final, sign-off (SIGNOFF PASS), the same database as run 65
     - 41,480
     - +2.9 (sign-off)
     - 0.00
     - +5.1 (FF)
     - 0
     - 0 (sign-off)
     - 18,291 (171.07 x 106.92)
   * - 71
     - ``ack_tracker``, 54d22cf on bank run 70's placed views
     - clock tree, its port registers' step read, stopped (RSZ-0060)
     - 42,436
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 72
     - ``ack_tracker``, run 71 with the port registers' own leaves shared (7555562)
     - clock tree, its port registers' step read, stopped
     - 42,436
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 73
     - ``ack_tracker``, 7555562 on bank run 70 by ``make signoff``, the ECO stage again at d7e0faa
     - final (ECO result kept), sign-off (SIGNOFF FAIL: clocks, and record against run 69's figures)
     - 42,436
     - -83.4 (sign-off)
     - -0.91
     - +2.2 (FF)
     - 0
     - 0 (sign-off)
     - 173,831 (386.21 x 450.09)
   * - 74
     - ``ack_tracker``, run 73's placement with wide leaves split after the wide leaves' move
     - clock tree, stopped (new leaves up to +63.3 ps late)
     - 42,436
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 75
     - ``ack_tracker``, run 73's placement with wide leaves split before the late leaves are fed again
     - global route, trial, not taken
     - 42,436
     - -105.0 (global route)
     - -1.37
     - +10.6 (SS)
     - 0
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 76
     - ``ack_bank``, bc84cd7 (the overflow flag's reset) by ``make bank-final``, signed off at f57ff3e
     - final, sign-off (SIGNOFF FAIL: electrical, 8 pins on one tie cell's net)
     - 41,477
     - +3.2 (sign-off)
     - 0.00
     - +4.3 (FF)
     - 0
     - 0 (sign-off)
     - 18,291 (171.07 x 106.92)
   * - 77
     - ``ack_tracker``, run 73's placement with copies of the clock gates' enable gates
     - global route, trial
     - 42,436
     - -83.3 (global route)
     - -1.31
     - +10.0 (FF)
     - 0
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 78
     - ``ack_tracker``, run 73's netlist placed again with the south port buffers at the spine's edge, and run 77's copies
     - global route, trial
     - 42,436
     - -64.9 (global route)
     - -0.84
     - +10.0 (FF)
     - 0
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 79
     - ``ack_tracker``, f57ff3e on bank run 76 by ``make signoff``
     - detailed route, stopped (-299.3 ps at global route after its repair)
     - 42,203
     - -299.3 (global route)
     - -4.09
     - -122.6 (FF)
     - 0
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 80
     - ``ack_tracker``, 7f69470 on bank run 76 (south port buffers at the spine's edge, their nets held, enable copies)
     - final, sign-off (SIGNOFF FAIL: routing, and a pending row and the record that it asked to renew)
     - 42,203
     - -6.0 (sign-off)
     - -0.03
     - +2.3 (FF)
     - 0
     - 0 (sign-off), 2 routing markers on M7
     - 173,831 (386.21 x 450.09)
   * - 81
     - ``ack_tracker``, run 80 without the south port buffers' move (enable copies alone), in a build folder of its own
     - ECO stage, stopped for run 80
     - 42,203
     - -10.5 (flow's report after the ECO stage)
     - -0.01
     - +3.5 (FF)
     - 0
     - not checked
     - 173,831 (386.21 x 450.09)
   * - 82
     - ``ack_bank``, 5075886 (a tie cell per load) by ``make bank-final``
     - final, sign-off (SIGNOFF PASS)
     - 41,477
     - +5.0 (sign-off)
     - 0.00
     - +8.0 (FF)
     - 0
     - 0 (sign-off)
     - 18,291 (171.07 x 106.92)
   * - 83
     - ``ack_tracker``, run 80's placement, spine correlation -7.8 ps and buffers at far clock sinks, in a build folder of its own
     - clock tree, trial
     - 42,203
     - -28.5 (tree stage)
     - -0.06
     - -152.6 (FF, the AXI scan input)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 84
     - ``ack_tracker``, as run 83 with the constraints read again after the tree's edits
     - clock tree, trial
     - 42,203
     - -27.7 (tree stage)
     - -0.08
     - -127.0 (FF, the AXI scan input)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 85
     - ``ack_tracker``, as run 84 with the spine 17.2 ps below the banks' estimate
     - clock tree, trial
     - 42,203
     - -19.7 (tree stage)
     - -0.09
     - -129.1 (FF, the AXI scan input)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 86
     - ``ack_tracker``, as run 85 with delay cells in front of input hold endpoints
     - clock tree, trial
     - 42,203
     - +5.1 (tree stage)
     - 0.00
     - -141.7 (FF, the AXI scan input)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 87
     - ``ack_tracker``, 55b88ba on bank run 82 (spine balanced with the banks, delay cells at input hold endpoints) by ``make top-final``
     - final, sign-off (SIGNOFF FAIL: setup, hold at SS, one M6 marker, and five pending rows it asked to remove)
     - 42,195
     - -10.2 (sign-off)
     - -0.04
     - -1.3 (SS), +1.0 (FF)
     - 0
     - 0 (sign-off), 1 routing marker on M6
     - 173,831 (386.21 x 450.09)
   * - 88
     - ``ack_tracker``, d82d4e1 on bank run 82 (response valids gated by a ``clk_axi`` sample, the spine's chain of SLVT tree buffers rebalanced after the tree's edits) by ``make top-final``
     - final, sign-off (SIGNOFF FAIL: setup, hold at FF, slew, port-register skew at SS)
     - 42,467
     - -75.5 (sign-off)
     - -2.48
     - +8.5 (SS), -6.4 (FF)
     - 0
     - 0
     - 173,831 (386.21 x 450.09)
   * - 89
     - ``ack_tracker``, run 88's tree stage with early leaves re-fed like late ones
     - clock tree, trial
     - 42,467
     - -38.0 (tree stage)
     - -0.41
     - +10.5 (SS)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 90
     - ``ack_tracker``, run 88's tree stage with early register leaves delayed by tree buffers
     - clock tree, trial
     - 42,467
     - -48.4 (tree stage)
     - -0.59
     - +10.4 (SS)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 91
     - ``ack_tracker``, as run 90 after the tree's other edits
     - clock tree, trial
     - 42,467
     - -48.4 (tree stage)
     - -0.71
     - +10.4 (SS)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 92
     - ``ack_tracker``, run 88's routed database through the ECO, routing-rule repair and final stages of 31ad038 (a met hold slack need only stay met)
     - final, sign-off (setup, hold at FF, slew, port-register skew at SS)
     - 42,467
     - -67.5 (sign-off)
     - -1.26
     - met (SS), -0.6 (FF)
     - 0
     - see ``late_reset.rst``
     - 173,831 (386.21 x 450.09)
   * - 93
     - ``ack_bank``, 8ed58b4 (the inputs of run 82) by ``make`` from an empty build folder
     - final, sign-off (SIGNOFF PASS)
     - 41,477
     - +5.0 (sign-off)
     - 0.00
     - +8.0 (FF)
     - 0
     - 0
     - 18,291 (171.07 x 106.92)
   * - 94
     - ``ack_tracker``, tree stage of 8ed58b4 without the capture step, on a trial placement from bank run 93's tree-stage views
     - clock tree, trial
     - 42,467
     - -32.1 (tree stage)
     - -0.56
     - +10.6 (SS)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 95
     - ``ack_tracker``, as run 94 with capture leaves fed from far nets of their tree
     - clock tree, trial
     - 42,467
     - -16.1 (tree stage)
     - -0.15
     - +9.6 (SS)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 96
     - ``ack_tracker``, 8ed58b4 on bank run 93 (capture leaves fed from far nets) by ``make``
     - global route, stopped
     - 42,467
     - -96.7 (global route; tree stage -12.5)
     - -8.56
     - +11.9 (SS)
     - 0
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 97
     - ``ack_tracker``, as run 94 with a tree buffer beside each capture leaf
     - clock tree, trial
     - 42,467
     - -25.6 (tree stage)
     - -0.27
     - +10.6 (SS)
     - not routed
     - not routed
     - 173,831 (386.21 x 450.09)
   * - 98
     - ``ack_tracker``, 0404aec on bank run 93 (a tree buffer beside each capture leaf, input hold margin and slew buffers in the ECO stage) by ``make signoff``
     - final, sign-off (SIGNOFF FAIL: clock slew and port-register skew at TT and FF; open: setup, hold at FF, slew, port-register skew at SS, IR)
     - 42,467
     - -55.1 (sign-off)
     - -2.05
     - met (SS), -12.8 (FF)
     - 0
     - 0
     - 173,831 (386.21 x 450.09)

Records:

- ``first_synthesis.rst``: runs 1 to 3, the first cell counts and the choice
  of ``RANGES``.
- ``bank_placement.rst``: runs 1 and 4, the bank's read-modify-write paths.
- ``top_placement.rst``: runs 2, 5, 7, 8 and 9, the decoder paths at the top.
- ``bank_backend.rst``: run 10, the bank's clock tree and first routing.
- ``bank_routing.rst``: runs 11 and 12, the bank made routable.
- ``bank_read_paths.rst``: runs 13 to 17, the bitmap read paths, mapping
  the memory read cones on their own, and the bank as handed to the top.
- ``top_clock_tree.rst``: runs 18, 20 and 21, the top's clock tree, its
  routing and the flat timing of both levels.
- ``slew_and_hold.rst``: runs 19 and 22, the slew repair at global route and
  the hold it moved.
- ``worst_paths.rst``: runs 63 and 64, the worst setup path of each level
  in release 1.1.
- ``reset_ports.rst``: runs 66 to 69, the reset changes at the ports, the
  bench cases that cover them and the top built and signed off with them.
- ``bench.rst``: the testbench, coverage and mutant results, and the open
  survivors.
- ``top_clock_tree.rst``, section on run 23: the wide trunk on M6 and M7.
- ``bank_frontier.rst``: runs 24 to 31, the bank after the loss frontier.
- ``top_signoff.rst``: runs 30 and 32, the sign-off of both levels and flat
  timing.
- ``eco.rst``: the ECO stage on the routed bank.
- ``ir_flat.rst``: the flat IR analysis of both levels and the sign-off's
  single bank node.
- ``bank_rtl_check.rst``: the bank's RTL comparison and its cause.
- ``rebuild.rst``: runs 33 to 35, both levels rebuilt from an empty build
  folder, the ECO stage on the bank, the top's leaf clusters and the sign-off
  of both levels.
- ``top_eco.rst``: runs 35 to 37, the top's sign-off, the port budgets'
  reference register, the ECO stage at the top, and the spine's clock against
  the banks' in flat timing.
- ``second_rebuild.rst``: runs 38 to 42, both levels rebuilt from an empty
  build folder, the AXI inputs' shift hold in the flow, and three changes to
  the bank's and the top's tree and grid tried beside them.
- ``top_leaves.rst``: run 39's full sign-off and run 43, the top's clock
  leaves balanced after the tree builder and buffers on the long nets into
  the banks.
- ``bank_closure.rst``: runs 48, 50, 51, 57, 58, 60 to 62 and 65, the bank's
  setup families after the first release fixed in the RTL and the
  floorplan, the position decoded in B9, the ECO stage on again, and the
  static drop at the rows cut by the memories.
- ``wire_rc.rst``: the loss from global route to the extracted database at
  both levels, and the wire capacitance per layer fitted to each level's
  extraction.
- ``bank_window_cone.rst``: run 49, the window memory's cone placed at its
  pins by a placement step, not kept.
- ``top_decoder.rst``: run 53, the decoder's first two stages rebalanced and
  ``skid_valid``'s select split over copies.
- ``top_closure.rst``: runs 55, 56 and 59, and FF hold in the ECO stage's acceptance, the top built with the changes
  of runs 53 and 54, the clock mux's bypass fed from a gated clock, the
  delay cells after the tree's repair, the ECO stage's acceptance, and their
  sign-offs.
- ``top_port_registers.rst``: run 54, the top's port registers kept on their
  interface's leaves, and the bank input nets behind the two slew pins.
- ``routing_repair.rst``: run 44, the routing-rule repair stage at both
  levels, the bank's ECO repair turned off, and the shorter ``make
  signoff``.
- ``release.rst``: runs 45 to 47, 63 and 64, ``make signoff`` from an
  empty build folder and ``signoff run --release`` for releases 1.0 and 1.1.
- ``port_leaves.rst``: runs 70 to 75, both levels built again from an
  empty build folder, the port registers' own leaves shared, the ECO
  stage's setup repair without cloning, and the trial of splitting wide
  clock leaves.
- ``reset_responses.rst``: runs 76 to 81, the response valids low from a0
  and the overflow flag's reset, the bank built again, and the trials of
  the top's clock gate enables and south port buffers.
- ``spine_balance.rst``: runs 82 to 87, a tie cell per load in the bank, the
  spine's clock balanced with the banks', the trials of the top's tree
  stage, and the top built again.
- ``late_reset.rst``: runs 88 to 92, the response valids gated by a sample
  of the AXI reset pin, the spine's chain rebalanced after the tree's edits,
  the top built again, the trials of early clock leaves and the ECO stage's
  acceptance.
- ``capture_leaves.rst``: runs 93 to 98, both levels built again from an
  empty build folder, capture leaves moved later at the top's tree stage, and
  the ECO stage's input hold margin and slew buffers.

Pictures of the placed levels: ``ack_bank_place.png`` (run 6) and
``ack_tracker_place.png`` (run 9). Pictures of the routed levels:
``ack_bank_final.png`` (run 63, release 1.1, with the window memory mirrored
in each bank) and ``ack_tracker_final.png`` (run 98, on bank run 93).
