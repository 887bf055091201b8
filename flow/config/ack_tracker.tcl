set top ack_tracker

# synthesis
set rtl_files [concat rtl/ack_pkg.sv [lsort [glob -nocomplain rtl/lib/*.sv]] [lsort [glob -nocomplain rtl/spine/*.sv]] [lsort [glob -nocomplain rtl/bank/*.sv]] rtl/ack_tracker.sv]
set black_boxes {ack_bank}
set clock_period 943

# floorplan
set spine_width 44.0
set bank_channel 6.0
set inner_keepout 16.0
set pin_layer_south M7
set pin_layer_north M7
set pin_layer_west M6

# hold delay cells after the tree's repair, on endpoints with this much setup slack (ps)
set hold_delay_cell HB4xp67_ASAP7_75t_R
set hold_delay_room 150

# clock tree
set early_memories {}
# Leaf clusters of at most 10 registers and 20 um. With the tree builder's own choice of 50 um, the bank feed
# registers, which stand in a column along each bank's pin edge, hung on leaves up to 107 um long, and the
# lowest pair's reached 643.6 ps at SS before routing, against 594.8 ps with these clusters (run 34).
set sink_cluster_size 10
set sink_cluster_diameter 20
# Leaves more than 20 ps after their tree's median are fed again and leaves wider than 40 um give their
# sinks to nearer leaves, since the tree builder left the port registers up to 76 ps after their mean (run 43).
set leaf_late 20.0
set leaf_span 40.0
# Port registers whose clock runs more than 100 um below its branch, or whose leaf is 20 ps from their
# interface's median, move to a leaf within 20 um. The test controls are held by case analysis in functional
# mode, so the registers they reach are no port registers there. Port registers that reach more than 64
# loads through buffers have their paths reported.
set port_wire 100.0
set port_reach 20.0
set port_band 20.0
set test_ports {scan_en test_mode}
set port_fanout 64
# A clock gate more than 30 um from the gate that drives its enable gets a copy of that gate beside it.
set enable_reach 30.0
# Clock sinks more than 50 um from their buffer get a buffer of their own.
set clock_reach 50.0

# global route
# Setup repair keeps its buffers: with the leaves balanced, a removed buffer that the repair put back
# left the incremental router's edge usage below zero, and it stopped (GRT-0229, usage 65531, run 43).
set groute_keep_buffers 1

# routing
# wire capacitance per um by layer, from scripts/fit_wire_rc.py on the routed top of run 55
set wire_capacitance {M2 0.168 M3 0.170 M4 0.195 M5 0.195 M6 0.131 M7 0.185}
set signal_capacitance 0.179
set min_layer M2
set max_layer M7
# Clock nets that drive no register, the bank trunk among them, run on M6 and M7, which have 40% less
# resistance than M4 and M5 and are free of the banks.
set clock_layers M6-M7
set top_supply_layer M9
set mesh_pitch 20.0

# scan
set scan_chains 16
set sync_first_stages {u_reset_core.meta* u_reset_axi.meta* u_reset_rx0.meta* u_reset_rx1.meta* u_reset_ntc.meta* u_reset_axi_port.meta*}

# placement
set place_density 0.60
# buffers of south ports outside the spine stand in columns of 60 rows at its edges
set spine_ports_row 60

# bank views from its placed database, an estimate until the bank is routed
set block_views [list [dict create lef build/ack_bank/ack_bank.lef slow build/ack_bank/ack_bank_slow.lib typical build/ack_bank/ack_bank_typical.lib fast build/ack_bank/ack_bank_fast.lib]]

# clock tree
# The tree step estimates its wires from placement. At the end of the tree step of run 87, its estimate put
# the banks' flops 32.3 ps late against the flat timing of the extracted run (the trunk, estimated on M5, runs
# on M6 and M7) and the spine's 4.0 ps early. The spine is therefore balanced to 36.3 ps below the banks'
# estimate, so that both are clocked together.
set spine_correlation 36.3
# Leaves of flops that miss setup are moved later where their own paths and hold allow it.
set tree_steps flow/cts_top.tcl

# ECO
set eco_repair 1
# 85% of the cells' 320 ps slew limit at SS
set eco_slew_target 272
# An INVx2 reaches that target at about 120 um of a bank input net routed at the 0.275 fF/um of run 47's ECO.
set eco_bank_wire 100
# The ECO stage's session holds both corners and gives clk_axi the slow corner's latency up to its divider at FF,
# so its FF hold reads about -185 ps at an AXI register, far below what sign-off reads one corner at a time.
# The result of run 64 was refused when that figure moved by 2.1 ps, so FF hold is judged on clk's paths alone.
set eco_fast_hold_groups clk
# Inputs within 20 ps of hold get a delay cell at their endpoint, since flat timing read them 7.4 ps worse.
set eco_steps flow/eco_top.tcl
set input_hold_margin 20
