# input hold with the flat margin
# Flat timing of both levels times the decoder and notice inputs against the mean arrival of every flop, the
# banks' included, and read hold from rx0_data into u_decoder0.skid[70] 7.4 ps worse at SS than the top alone
# (run 92). Every endpoint that such an input reaches within input_hold_margin of hold, with setup room, gets a
# delay cell in front of its own pin, ahead of the repair, which would put its buffers on the shared port net.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_inputs {}
foreach port [all_inputs] {
  if {[regexp {^(rx[01]|ntc)_} [get_name $port]]} {
    lappend core_inputs $port
  }
}
set candidates {}
foreach path [find_timing_paths -from $core_inputs -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $input_hold_margin] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend candidates [get_full_name $pin]
  }
}
set input_pins {}
set short {}
foreach name [lsort -unique $candidates] {
  set setup [find_timing_paths -path_delay max -to [get_pins $name]]
  if {[llength $setup] > 0 && [get_property [lindex $setup 0] slack] >= $hold_delay_room} {
    lappend input_pins $name
  } else {
    lappend short $name
  }
}
set index 0
foreach name $input_pins {
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  insert_buffer -buffer_cell $hold_delay_cell -load_pins $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_input_hold_$index -net_name eco_input_hold_net_$index
  incr index
}
puts "eco: $index delay cells before input endpoints within $input_hold_margin ps of hold"
puts "eco: [llength $short] such endpoints without setup room: $short"
