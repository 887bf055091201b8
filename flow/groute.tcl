source flow/load_corners.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
source flow/wire_rc.tcl
set_dont_use $dont_use

proc slack_figures {label} {
  puts "$label:"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# global route, M1 left to pins and rails, the clock's inner nets on their own layers
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
file delete -force $out/groute_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $out/groute_congestion.rpt -allow_congestion -verbose
set overflow 0
set gcells 0
if {[file exists $out/groute_congestion.rpt]} {
  set handle [open $out/groute_congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {overflow:([0-9]+)} $line -> amount]} {
      incr overflow $amount
      incr gcells
    }
  }
  close $handle
}
puts "global route: overflow $overflow in $gcells gcells"
estimate_parasitics -global_routing
# after the parasitics, so that the port budgets' reference register is picked from the routed tree
read_sdc constraints/$top.sdc
slack_figures "global route"

# repair on global-route parasitics, rerouting only what changed
global_route -start_incremental
set setup_options {}
if {[info exists groute_keep_buffers] && $groute_keep_buffers} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -setup_margin 5 {*}$setup_options -verbose
# Setup repair removes buffers where that helps its path, which left nets of 20 loads with 0.8 ns
# slews at sign-off, so slew and capacitance are repaired after it, 30% inside the limits, since
# extraction gave up to 40% more slew than the global route's estimate (run 21, top). Hold comes last, because the
# slew repair's buffers and sizes moved hold at FF by up to 12 ps.
set slew_margin 30
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# The rerouted nets behind the memories' read data came out up to 25% over the slew limit, and
# extraction adds more, so the repair runs once more on the new routes, with the same margin.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
slack_figures "global route after repair"
report_clock_skew -setup
report_clock_skew -hold

# antennas
repair_antennas -iterations 3

set handle [open $out/groute.txt w]
puts $handle "overflow $overflow"
puts $handle "overflow_gcells $gcells"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $handle [format "setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $handle [format "hold_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/groute_setup.rpt
report_check_types -max_slew -max_capacitance -violators > $out/groute_electrical.rpt

# Detailed routing starts only from a global route without overflow.
if {$overflow > 0} {
  write_db $out/groute_overflow.odb
  error "global route: $overflow overflow in $gcells gcells, see $out/groute_congestion.rpt"
}
write_db $out/groute.odb
