source flow/load_corners.tcl

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

proc slack_figures {label} {
  global out
  set handle [open $out/eco_$label.txt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $handle [format "setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $handle [format "setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $handle [format "hold_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $handle [format "hold_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $handle
  puts "eco $label:"
  puts [string trim [read [set handle [open $out/eco_$label.txt]]]]
  close $handle
}

# timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/route.spef
}
slack_figures before

# cells as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair, with the global route kept for the nets that change
global_route -start_incremental
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Only new and resized cells may move in legalisation: the rest are locked around it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [lindex [dict get $routed $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $rerouted] nets routed again"
global_route -end_incremental -allow_congestion

# detailed route of the open nets
file delete -force $out/eco_drc.rpt
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
set markers 0
if {[file exists $out/eco_drc.rpt]} {
  set handle [open $out/eco_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match violation* [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts "eco: $markers router violations"
check_antennas

write_db $out/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}
slack_figures after
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/eco_setup.rpt
