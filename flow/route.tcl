source flow/config/common.tcl
source [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config/$::env(LEVEL).tcl"}]
set out $::env(OUT)
set_thread_count $threads

# views at both corners, the memories typical only
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [corner_libs $corner] $sram_libs] {
    read_liberty -corner $corner $lib
  }
}

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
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

# global route, the clock kept on M4 and M5 as the tree was estimated, M1 left to pins and rails
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# A quarter of each layer held back (the platform's setting) left 549 overflows beside the bitmap's pin edge,
# so the guides use every track and the router works off what they hide.
file delete -force $out/route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt -allow_congestion -verbose
set overflow 0
set gcells 0
if {[file exists $out/route_congestion.rpt]} {
  set handle [open $out/route_congestion.rpt]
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
slack_figures "global route"

# repair on global-route parasitics, rerouting only what changed
global_route -start_incremental
repair_timing -setup -setup_margin 5 -verbose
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

# detailed route
set_thread_count $threads
# The last passes are capped so that a stalled route still leaves a database and its markers.
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 3 -verbose 1

# router violations
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match violation* [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts "route: $markers router violations"
check_antennas

write_db $out/route.odb
