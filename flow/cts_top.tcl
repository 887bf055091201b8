# capture leaves moved later
# The tree builder spreads the leaves of a gated group, and balancing each group's mean leaves that spread: in
# run 88 both decoders' head leaves launched into D1 leaves clocked 87 to 99 ps before them, and setup missed by
# 75.5 ps. A leaf of flops that misses setup at the slow corner wants to move later by the miss, or by half its
# gap to the paths that its flops launch if that is less, where hold into its flops keeps the margin. Where that
# is a whole stage or more, a tree buffer goes in ahead of its leaf buffer, beside it, and the search repeats.
# Fed instead from a far net of the tree, a D1 leaf was estimated on time here and came out of global routing
# 100 ps late (run 96).
# Slack before repair reads logic that is not yet sized (-397 ps in run 94), so setup is repaired first.
repair_timing -setup -setup_margin 5 -verbose

set capture_target 25.0
set capture_hold_margin 10.0
set capture_stage 20.0

proc leaf_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return {}
    }
    lappend flops [$inst getName]
  }
  return $flops
}

proc worst_slack {paths} {
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set latest 0.0
dict for {net leaf} [find_leaves] {
  set latest [expr {max($latest, [dict get $leaf arrival])}]
}
set capture_moved 0
set capture_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set leaves [find_leaves]
  set missed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $capture_target] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[dict exists $leaves $net] && ![dict exists $missed $net]} {
      dict set missed $net 1
    }
  }

  set moved 0
  dict for {net dummy} $missed {
    set leaf [dict get $leaves $net]
    set flops [leaf_flops $net]
    if {[llength $flops] == 0} continue
    set port 0
    foreach name $flops {
      if {[info exists port_registers] && [dict exists $port_registers $name]} {
        set port 1
      }
    }
    if {$port} continue
    set data_pins {}
    set clock_pins {}
    foreach name $flops {
      lappend data_pins [sta::find_pin "$name/D"]
      lappend clock_pins [sta::find_pin "$name/CLK"]
    }
    set capture [worst_slack [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]]
    set launch [worst_slack [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1]]
    set hold [worst_slack [find_timing_paths -to $data_pins -path_delay min -group_path_count 1]]
    set delay [expr {min($capture_target - $capture, ($launch - $capture) / 2.0, $hold - $capture_hold_margin,
      $latest - [dict get $leaf arrival])}]
    if {$delay < $capture_stage} continue

    set buffer [dict get $leaf buffer]
    set input [$buffer findITerm A]
    lassign [dict get $leaf place] x y
    set delay_buffer [odb::dbInst_create $block $tree_master clkbuf_capture_delay_$capture_buffers]
    $delay_buffer setLocation $x $y
    $delay_buffer setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block clknet_capture_delay_$capture_buffers]
    $delay_net setSigType CLOCK
    set parent [$input getNet]
    $input disconnect
    [$delay_buffer findITerm A] connect $parent
    [$delay_buffer findITerm Y] connect $delay_net
    $input connect $delay_net
    incr capture_buffers
    puts [format "cts: leaf %s (%d flops) at %.1f ps, setup %.1f, launch %.1f, hold %.1f, %.1f ps wanted, one stage added" [$net getName] \
      [llength $flops] [dict get $leaf arrival] $capture $launch $hold $delay]
    incr moved
  }
  incr capture_moved $moved
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: capture leaves, round %d: %d of %d leaves with setup under %.0f ps moved" $round $moved [dict size $missed] $capture_target]
  if {$moved == 0} break
}
puts "cts: $capture_moved capture leaves moved, $capture_buffers tree buffers added"
