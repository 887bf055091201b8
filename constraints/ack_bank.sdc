source [file join [file dirname [info script]] ack_bank.core.sdc]

# Scan enable switches only in shift mode, whose clock is 10 ns, so here its paths are given about 7.5 ns.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold -end 7 -from [get_ports scan_en]
