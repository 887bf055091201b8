source flow/load_corners.tcl

read_db $out/drc.odb
set ::clock_tree_built 1

# fill every row, without decaps, since these come after routing and would meet its wires
set fill_masters {}
foreach vt $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_masters $out/final.v

# timing on extracted parasitics, at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
# after the parasitics, as in the ECO stage, so that the port budgets follow the propagated tree
read_sdc constraints/$top.sdc

proc clock_latency {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        set corner [lindex $key 1]
        set time [sta::time_sta_ui $time]
        if {[dict exists $found $corner $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
        }
        dict set found $corner $side $time
      }
    }
  }
  return $found
}

set macros [::clock_arrival::macros]
set flops {}
set memories {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} {
    lappend memories $pin
  } else {
    lappend flops $pin
  }
}
set handle [open $out/final_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $handle [format "setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $handle [format "hold_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $handle [format "hold_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach {kind pins} [list flop $flops memory $memories] {
  dict for {corner range} [clock_latency $pins] {
    puts $handle [format "latency_%s_%s_ps %.1f %.1f (%d pins)" $kind $corner [dict get $range min] [dict get $range max] [llength $pins]]
  }
}
close $handle
puts [string trim [read [set handle [open $out/final_timing.txt]]]]
close $handle
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/final_hold.rpt
