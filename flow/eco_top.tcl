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

# slew nets that the slew step left
# The slew step leaves nets whose midpoint lies inside a bank, and in run 92 one of them stayed over the limit
# (428.1 ps at place18579/A). Each such net gets the slew buffer at the point nearest its midpoint, towards its
# driver, that lies in the core and outside every bank. Nets held since placement (the south pins' nets, whose
# buffers stand at the spine's edge) are left.
set core [$block getCoreArea]
set left_nets 0
set left_skipped {}
foreach name $skipped {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  if {[$net isDoNotTouch]} {
    lappend left_skipped $name
    continue
  }
  set driver [$net getFirstOutput]
  set bterms [$net getBTerms]
  if {$driver ne "NULL" && [llength $bterms] == 0} {
    lassign [centre [$driver getBBox]] driver_x driver_y
  } elseif {$driver eq "NULL" && [llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
    lassign [[lindex $bterms 0] getFirstPinLocation] found driver_x driver_y
  } else {
    lappend left_skipped $name
    continue
  }
  set loads {}
  set load_x 0.0
  set load_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    lassign [centre [$iterm getBBox]] x y
    set load_x [expr {$load_x + $x}]
    set load_y [expr {$load_y + $y}]
  }
  if {[llength $loads] == 0} continue
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  set place ""
  for {set step 0} {$step < 50} {incr step} {
    set fraction [expr {0.5 * (1.0 - $step / 50.0)}]
    set x [expr {round($driver_x + $fraction * ($load_x - $driver_x))}]
    set y [expr {round($driver_y + $fraction * ($load_y - $driver_y))}]
    set inside [expr {$x < [$core xMin] + 2 * $dbu || $x > [$core xMax] - 2 * $dbu
      || $y < [$core yMin] + 2 * $dbu || $y > [$core yMax] - 2 * $dbu}]
    foreach box $blocks {
      if {$x > [$box xMin] - 2 * $dbu && $x < [$box xMax] + 2 * $dbu && $y > [$box yMin] - 2 * $dbu && $y < [$box yMax] + 2 * $dbu} {
        set inside 1
      }
    }
    if {!$inside} {
      set place [list $x $y]
      break
    }
  }
  if {$place eq ""} {
    lappend left_skipped $name
    continue
  }
  set buffer [odb::dbInst_create $block $slew_master eco_slew_left_$left_nets]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_slew_left_net_$left_nets]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  incr left_nets
}
puts "eco: $left_nets buffers on nets that the slew step left, [llength $left_skipped] still left: $left_skipped"
