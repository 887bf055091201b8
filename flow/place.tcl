source flow/load.tcl
read_db $out/pdn.odb
read_constraints constraints/$top.sdc
source flow/wire_rc.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

# first pass gives the flop locations for the chains
global_placement -density $place_density -overflow 0.3
source flow/scan_stitch.tcl

# port buffers
buffer_ports -buffer_cell [lindex $buffer_cell 0]

# timing- and routability-driven placement, against the capacity that global routing will see
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_placement -timing_driven -routability_driven -density $place_density

# other uses of the window memory's read data behind a buffer at its pins
if {[info exists window_read_buffer]} {
  source flow/window_read.tcl
}
estimate_parasitics -placement

# electrical repair
repair_design
estimate_parasitics -placement

# legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# setup repair on the legal placement, then legalise the resized and new cells
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# constraints must reach every endpoint
sta::redirect_string_begin
check_setup -verbose
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
  puts $setup_problems
  error "place: check_setup reports problems"
}

# new buffers join the supplies
global_connect
check_supplies

write_db $out/place.odb
source flow/report_place.tcl
