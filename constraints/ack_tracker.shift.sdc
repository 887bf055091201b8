set period 10000

# Shift mode holds scan enable and test mode high, so the bypass feeds clk to the AXI registers and clk_axi is not defined.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# tester budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set timed_inputs [get_ports {rx?_valid rx?_data* rx?_first rx?_last rx?_bytes* rx?_conn* rx?_space ntc_valid ntc_data* s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 2500 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Both resets are asynchronous and enter two-flop synchronisers, so only their wire is bounded and hold is not checked.
# The zero input delay gives them a launching clock, which the bound then replaces.
set_input_delay {*}$outside 0 [get_ports {rst_n s_axi_aresetn}]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
