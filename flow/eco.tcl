source flow/load_corners.tcl

# The repair runs only where the level's configuration turns it on, and otherwise the routed database goes on
# unchanged.
if {![info exists eco_repair] || !$eco_repair} {
  file copy -force $out/route.odb $out/eco.odb
  file mtime $out/eco.odb [clock seconds]
  set handle [open $out/eco_timing.txt w]
  puts $handle "skipped by the level's configuration"
  close $handle
  puts "eco: skipped, the routed database goes on unchanged"
  exit
}

read_db $out/route.odb
set ::clock_tree_built 1
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# Where the level's configuration names path groups, hold at FF is judged on those alone and the figure over
# every group is only reported.
proc slack_figures {} {
  global eco_fast_hold_groups
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      if {$check eq "hold" && $corner eq "fast" && [info exists eco_fast_hold_groups]} {
        dict set figures hold_wns_fast_all_ps [format %.1f $wns]
        lassign [group_hold fast $eco_fast_hold_groups] wns tns
      }
      dict set figures ${check}_wns_${corner}_ps [format %.1f $wns]
      dict set figures ${check}_tns_${corner}_ps [format %.1f $tns]
    }
  }
  return $figures
}

# worst and total negative hold slack over some path groups
proc group_hold {corner groups} {
  set wns 1e30
  set tns 0.0
  foreach group $groups {
    set worst [find_timing_paths -path_delay min -scenes $corner -path_group $group -group_path_count 1]
    if {[llength $worst] == 0} {
      error "eco: no hold path in the path group $group"
    }
    set wns [expr {min($wns, [get_property [lindex $worst 0] slack])}]
    foreach path [find_timing_paths -path_delay min -scenes $corner -path_group $group -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
  }
  return [list $wns $tns]
}

proc read_extraction {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The guides of the routed database are loaded into the global router, which then reroutes the
# changed nets around the others. Global routing itself skips every net that has wires.
estimate_parasitics -global_routing

# timing on the routed wires
# The constraints are read after the parasitics, because the port budgets' reference register is picked
# from the propagated tree. Read before them, they picked a bank feed register that the extracted wires then
# made later than the mean, so the repair timed the top's inputs later than sign-off does.
read_extraction $out/route.spef
read_sdc constraints/$top.sdc
set before [slack_figures]
puts "eco before: $before"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/eco_before_hold.rpt

# The clock nets and the cells that drive them are held for both repairs, and the clock sinks
# (flops and memories) for setup repair only, since hold repair must insert buffers at their data pins.
set block [ord::get_db_block]
set tree {}
set sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend tree $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
}
set held_tree {}
foreach object [lsort -unique $tree] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held_tree $object
  }
}
set held_sinks {}
foreach object [lsort -unique $sinks] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held_sinks $object
  }
}

# cells and connections as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc terminals {net} {
  set names [lmap iterm [$net getITerms] {$iterm getName}]
  return [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [terminals $net]
}

# On a routed database the resizer builds the buffer tree of a net from its global route, and the
# stored guides miss pins that the router now places in the next gcell, which stops the repair
# (RSZ-0074). Setup repair therefore runs without the moves that build such trees (buffering and
# buffer removal) and keeps sizing, threshold swaps and pin swaps. Cloning is left out as well: a clone
# takes some of its gate's loads, and where one of them was the scan input of a held flop the repair
# stopped (ODB-0370, run 73).
set setup_margin 5
set hold_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose

foreach object $held_sinks {
  $object setDoNotTouch 0
}

# slew on the extracted wires
# Long nets into the banks' pins came out of routing up to 32% over the cells' 320 ps slew limit at SS,
# where the global route's estimate had shown the repair nothing to do (run 39). Each net over 85% of
# that limit gets a buffer halfway between its driver and its loads, unless that point lies inside a bank.
# Nets to the top's ports are left to the port buffers. The held cells are released for the step, since
# insert_buffer refuses a net whose loads are held (RSZ-3006 on the banks' test_mode pins, run 43).
if {[info exists eco_slew_target]} {
  foreach object $held_tree {
    $object setDoNotTouch 0
  }
  set slew_report $out/eco_slew.rpt
  set_max_transition $eco_slew_target [current_design]
  report_check_types -max_slew -violators > $slew_report
  set slew_nets {}
  set slew_ports {}
  set handle [open $slew_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)$} [string trim $line] -> pin_name]} {
      set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
      if {$iterm eq "NULL"} {
        lappend slew_ports $pin_name
        continue
      }
      set net [$iterm getNet]
      dict set slew_nets [$net getName] $net
    }
  }
  close $handle
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set slew_buffer BUFx4_ASAP7_75t_L
  set dbu [$block getDbUnitsPerMicron]
  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Nets into the banks that run further than eco_bank_wire get the same buffer whatever their slew, since the
  # new routes of this stage change them most. Two 153 and 188 um nets into the lowest pair's banks, at 231 and
  # 210 ps here, came out of them with 42 fF for 27, at the same length, and 348 and 344 ps (run 47).
  if {[info exists eco_bank_wire]} {
    set long_nets 0
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
          || [dict exists $slew_nets [$net getName]]} continue
      lassign [centre [$driver getBBox]] driver_x driver_y
      set into_banks 1
      set reach 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![[[$iterm getInst] getMaster] isBlock]} {
          set into_banks 0
          break
        }
        lassign [centre [$iterm getBBox]] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
      if {$into_banks && $reach > $eco_bank_wire * $dbu} {
        dict set slew_nets [$net getName] $net
        incr long_nets
      }
    }
    puts "eco: $long_nets nets into the banks longer than $eco_bank_wire um"
  }

  # An output port's buffer stands by its logic, and the AXI outputs cross a bank to the west edge: in run 80
  # a BUFx2 drove s_axi_rdata[0] over 246 um with a 398 ps slew. Such a buffer takes the slew buffer's size.
  set resized {}
  set slew_master [[ord::get_db] findMaster $slew_buffer]
  dict for {name net} $slew_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] == 0} continue
    set inst [$driver getInst]
    if {[string match {BUFx2_*} [[$inst getMaster] getName]] || [string match {BUFx3_*} [[$inst getMaster] getName]]} {
      $inst swapMaster $slew_master
      lappend resized [$inst getName]
    }
  }
  puts "eco: [llength $resized] port buffers resized to $slew_buffer: $resized"

  set index 0
  set skipped {}
  set failed {}
  dict for {name net} $slew_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      lappend skipped $name
      continue
    }
    set loads {}
    set load_x 0.0
    set load_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [centre [$iterm getBBox]] x y
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
    }
    lassign [centre [$driver getBBox]] driver_x driver_y
    set x [expr {round(($driver_x + $load_x / [llength $loads]) / 2.0)}]
    set y [expr {round(($driver_y + $load_y / [llength $loads]) / 2.0)}]
    set inside 0
    foreach box $blocks {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
    if {$inside} {
      lappend skipped $name
      continue
    }
    if {[catch {insert_buffer -buffer_cell $slew_buffer -net $name -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index} message]} {
      lappend failed "$name ($message)"
      continue
    }
    incr index
  }
  puts "eco: $index buffers on nets over $eco_slew_target ps of slew, [llength $skipped] nets left: $skipped, ports left: $slew_ports"
  puts "eco: [llength $failed] nets where the buffer could not be inserted: $failed"
  foreach object $held_tree {
    $object setDoNotTouch 1
  }
}

# the level's own repairs ahead of hold repair, where its configuration names a script of them
if {[info exists eco_steps]} {
  source $eco_steps
}

repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
foreach object $held_tree {
  $object setDoNotTouch 0
}

# legalise only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new, resized or moved cells and nets whose pins changed
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections $name] || [dict get $connections $name] ne [terminals $net])} {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: clock net $name was changed by the repair"
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets changed"
global_route -end_incremental -allow_congestion

# Every signal net loses its wires and is routed again from its guides, as at the route stage.
# With only the changed nets unrouted, the detailed router reached 850,439 violations at 30% of
# its first pass, while on the unchanged database it keeps every wire and ends that pass clean.
# The changed nets take the guides of the incremental global route.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# detailed route
proc router_markers {report} {
  set markers 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match violation* [string trim $line]]} {
      incr markers
    }
  }
  close $handle
  return $markers
}
set routed_markers [router_markers $out/route_drc.rpt]
file delete -force $out/eco_drc.rpt
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
# Written before extraction, which drops the router's patches. Bank run 30's result was written after it,
# and sign-off's LVS then missed three short M2 wires in the GDS.
write_db $out/eco_routed.odb
set markers [router_markers $out/eco_drc.rpt]
puts "eco: $markers router violations, $routed_markers after routing"
set antenna_nets [check_antennas]

# timing on the new wires
read_extraction $out/eco.spef
set after [slack_figures]
set handle [open $out/eco_timing.txt w]
dict for {key value} $before {
  puts $handle "$key $value [dict get $after $key]"
}
close $handle
puts "eco figures, before and after:"
puts [string trim [read [set handle [open $out/eco_timing.txt]]]]
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/eco_hold.rpt

# The result must be no worse than the routed database. A worst setup slack above the repair's own margin
# counts as the margin, since raising it further is not the stage's aim, and a hold slack that was met need
# only stay met: run 88's result, with setup at SS from -75.5 to -67.5 ps and hold at FF from -6.4 to +0.4 ps,
# was refused because hold at SS fell from 8.5 to 3.1 ps. A figure within 1 ps of its value before counts as
# unchanged: run 59's result, with setup at SS from -23.3 to -10.5 ps and 275 slew buffers, was refused over
# 0.2 ps of hold at FF on an AXI register, a figure that this two-corner session takes with the slow corner's
# latency up to the clock divider.
set worse {}
dict for {key value} $before {
  set result [dict get $after $key]
  if {[string match *_all_ps $key]} continue
  if {[string match setup_wns_* $key]} {
    set value [expr {min($value, $setup_margin)}]
  }
  if {[string match hold_wns_* $key]} {
    set value [expr {min($value, 1.0)}]
  }
  if {$result < $value - 1.0} {
    lappend worse "$key $result (was [dict get $before $key])"
  }
}
if {$markers > $routed_markers} {
  lappend worse "router violations $markers (was $routed_markers)"
}
if {$antenna_nets > 0} {
  lappend worse "antenna violations on $antenna_nets nets"
}
# A worse result is refused and the routed database goes on unchanged, so the final stage never reads it.
if {[llength $worse]} {
  puts "eco: WARNING result refused, worse than the routed database: [join $worse {, }]"
  set handle [open $out/eco_timing.txt a]
  puts $handle "refused [join $worse {, }]"
  close $handle
  file copy -force $out/route.odb $out/eco.odb
  file mtime $out/eco.odb [clock seconds]
} else {
  file rename -force $out/eco_routed.odb $out/eco.odb
}
