source flow/load_corners.tcl

read_db $out/place.odb
read_sdc constraints/$top.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 and M5, so it is estimated as M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder would give the memories a macro tree of their own, clocked well apart from the flops.
# Their clock pins are taken off the clock net here and joined to the nearest leaf of the register tree after.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend memory_clocks $pin
  $pin disconnect
}
puts "cts: [llength $memory_clocks] memory clock pins held off the tree"

# register tree
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# memories on the register tree
# Each memory gets a buffer of its own, placed beside the driver of the net that feeds the nearest leaf buffer,
# so that the feed net gains only a short stub and the buffer drives the wire to the memory. The bitmap and
# window reads start the bank's longest paths (into the r10 and r9 registers), while their writes are timed
# against the same clock pin, so these two are fed from the nearest buffer two levels below the root instead,
# to launch near the flops' mean arrival rather than at the late end of their spread.
set early_memories {*bitmap* *window*}
set early_depth 2
proc tree_depth {inst} {
  set depth 1
  set net [[$inst findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set input [[[$net getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL"} break
    incr depth
    set net [$input getNet]
  }
  return $depth
}

set leaves {}
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tree_buffer && [tree_depth $inst] == $early_depth} {
    dict set branches [[$inst findITerm Y] getNet] [centre [$inst getBBox]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tree_buffer} {
    dict set leaves [$net getName] [list [[[$driver getInst] findITerm A] getNet] [centre [[$driver getInst] getBBox]]]
  }
}
set index 0
foreach pin $memory_clocks {
  set memory [$pin getInst]
  lassign [centre [$pin getBBox]] x y
  set feed ""
  set nearest inf
  dict for {name leaf} $leaves {
    lassign [lindex $leaf 1] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set feed [lindex $leaf 0]
    }
  }
  set early 0
  foreach pattern $early_memories {
    if {[string match $pattern [$memory getName]]} {
      set early 1
    }
  }
  if {$early} {
    set nearest inf
    dict for {net place} $branches {
      lassign $place branch_x branch_y
      set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set feed $net
      }
    }
  }
  set feed_driver [[$feed getFirstOutput] getInst]
  lassign [centre [$feed_driver getBBox]] driver_x driver_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkbuf_memory_$index]
  $buffer setLocation $driver_x [expr {$driver_y + [[$feed_driver getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s clock by %s from %s, %.1f um from its pin" [$memory getName] [$buffer getName] [$feed getName] \
    [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]]
  incr index
}

# legal placement of the tree
detailed_placement
estimate_parasitics -placement

# Port budgets move to the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
estimate_parasitics -placement

# figures before repair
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

proc timing_figures {label} {
  global out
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
  set handle [open $out/${label}_timing.txt w]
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
  puts "$label figures:"
  puts [string trim [read [set handle [open $out/${label}_timing.txt]]]]
  close $handle
  report_clock_skew -setup
  report_clock_skew -hold
}
timing_figures cts_tree

# timing repair at both corners
# Hold keeps a margin because a bank's hold reads a few ps worse in flat timing than alone.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/cts.odb
timing_figures cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/cts_hold.rpt
