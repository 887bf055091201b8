set period 943

# core clock
create_clock -name clk -period $period [get_ports clk]

# The AXI clock is the divider's output taken through the test bypass, so it is defined on the bypass gate.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_pins u_clock_mux.u_mux/Y]

set_clock_uncertainty -setup 28 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_axi}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# decoders, whose receive pipelines sit next to the south edge
set rx_inputs [get_ports {rx?_valid rx?_data* rx?_first rx?_last rx?_bytes* rx?_conn* rx?_space}]
set_input_delay {*}$core -max 377 $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs
set_output_delay {*}$core -max 377 [get_ports rx?_ready]
set_output_delay {*}$core -min 0 [get_ports rx?_ready]

# notice port
set_input_delay {*}$core -max 472 [get_ports {ntc_valid ntc_data*}]
set_input_delay {*}$core -min 0 [get_ports {ntc_valid ntc_data*}]
set_output_delay {*}$core -max 472 [get_ports ntc_ready]
set_output_delay {*}$core -min 0 [get_ports ntc_ready]

# events
set_output_delay {*}$core -max 424 [get_ports evt*]
set_output_delay {*}$core -min 0 [get_ports evt*]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 943 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 943 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# AXI phase, half a core period
set_output_delay {*}$core -max 472 [get_ports axi_phase]
set_output_delay {*}$core -min 0 [get_ports axi_phase]

# test controls and chains
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 472 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 472 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Both resets are asynchronous and enter two-flop synchronisers, so only their wire is bounded and hold is not checked.
# The zero input delays give them a launching clock, which the bound then replaces.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$axi 0 [get_ports s_axi_aresetn]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
