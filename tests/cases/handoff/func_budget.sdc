create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set data_inputs [get_ports {rst up_valid up_data* scan_en test_mode scan_in*}]
set_load 4 [all_outputs]
set_input_delay -clock clk -max 500 $data_inputs
set_input_delay -clock clk -min 0 $data_inputs
set_output_delay -clock clk -max 472 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
set_input_delay -clock clk -max 472 [get_ports up_ready]
