# Functional mode holds the test controls low, so the divider drives clk_axi and the scan multiplexers are still.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ack_tracker.core.sdc]

# The scan outputs carry the last flop of each chain, which only the tester reads, and only in shift mode.
# Nothing reads them in functional mode, so their path from the chain's last flop is not timed here.
set_false_path -to [get_ports scan_out*]
