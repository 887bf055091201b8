source flow/load_corners.tcl

read_db $out/place.odb
read_sdc constraints/$top.sdc
source flow/wire_rc.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 and M5, so it is estimated as M5.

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

# The banks' clock pins are fed by a trunk of their own, built after the register tree, because the tree
# builder balanced them against the spine with delay chains that took flops past a nanosecond.
set block_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $sram_masters} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend block_clocks $pin
  $pin disconnect
}
puts "cts: [llength $block_clocks] bank clock pins held off the tree"

# The clock mux's test bypass input was balanced as a sink, with a chain of 20 delay buffers that also
# became the AXI clock's latency. It is taken off the tree and joins the divider's clock after.
set clock_mux_pattern u_clock_mux.u_mux
set bypass_pins {}
set clock_port_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![string match $clock_mux_pattern [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_port_net} {
      lappend bypass_pins $iterm
      $iterm disconnect
    }
  }
  if {[llength $bypass_pins] != 1} {
    error "cts: [llength $bypass_pins] inputs of [$inst getName] on the clock"
  }
}

# register tree
# SLVT buffers, since the LVT tree's stages and the spread they gave took flops past the insertion limit.
set tree_buffer BUFx12_ASAP7_75t_SL
set cluster_options {}
if {[info exists sink_cluster_diameter]} {
  set cluster_options [list -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter]
}
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable {*}$cluster_options -repair_clock_nets -apply_ndr none

# late and wide leaves
# The tree builder scales x and y by the sinks' own width and height, so in the spine's tall, narrow
# regions a last branch fed leaves up to 180 um below it, through wire repeaters, 50 to 70 ps after the
# tree's median, and the diameter check let a leaf of ten sinks span up to 119 um. A late leaf buffer is
# fed instead from the net of its own tree whose arrival brings it nearest the median, and the sinks of a
# wide leaf move to the nearest leaves of that tree with room. Buffers left without loads are removed.
if {[info exists leaf_late]} {
  set leaf_reach 30.0
  set leaf_loads 14
  set branch_loads 12
  set_propagated_clock [all_clocks]

  proc tree_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
  }

  proc pin_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $key 1] eq "slow"} {
        return [sta::time_sta_ui $time]
      }
    }
    error "no arrival at [sta::get_full_name $pin]"
  }

  proc find_leaves {} {
    global block dbu tree_buffer
    estimate_parasitics -placement
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tree_buffer} continue
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set sinks {}
          break
        }
        lappend sinks $iterm
      }
      if {[llength $sinks] == 0} continue
      set inst [$driver getInst]
      if {[catch {pin_arrival [sta::find_pin "[$inst getName]/Y"]} arrival]} continue
      set xs {}
      set ys {}
      foreach iterm $sinks {
        lassign [centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      set parent [[$inst findITerm A] getNet]
      dict set found $net [dict create root [tree_root $parent] parent $parent arrival $arrival span $span \
        loads [llength $sinks] place [centre [$inst getBBox]] buffer $inst]
    }
    set medians {}
    dict for {net leaf} $found {
      dict lappend medians [dict get $leaf root] [dict get $leaf arrival]
    }
    dict for {root times} $medians {
      set times [lsort -real $times]
      dict set medians $root [lindex $times [expr {[llength $times] / 2}]]
    }
    dict for {net leaf} $found {
      dict set found $net late [expr {[dict get $leaf arrival] - [dict get $medians [dict get $leaf root]]}]
    }
    return $found
  }

  proc remove_unloaded {net} {
    set removed 0
    while {[llength [$net getITerms]] == 1 && [$net getBTerms] eq ""} {
      set inst [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
    return $removed
  }

  proc leaf_summary {leaves label} {
    set late 0
    set wide 0
    set worst 0.0
    set earliest 0.0
    dict for {net leaf} $leaves {
      if {[dict get $leaf late] > $::leaf_late} {
        incr late
      }
      if {[dict get $leaf span] > $::leaf_span} {
        incr wide
      }
      set worst [expr {max($worst, [dict get $leaf late])}]
      set earliest [expr {min($earliest, [dict get $leaf late])}]
    }
    puts [format "cts: %s: %d leaves, %d over %.0f ps after their tree's median (%+.1f to %+.1f ps), %d wider than %.0f um" \
      $label [dict size $leaves] $late $::leaf_late $earliest $worst $wide $::leaf_span]
  }

  set leaves [find_leaves]
  leaf_summary $leaves "leaves as built"
  # Each tree net is a candidate feed: a branch near the leaf directly, or any net of the tree through a
  # buffer of its own beside that net's driver. Wires are taken at 0.4 ps a micron and the buffer at 20 ps.
  set feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $leaves $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    if {[catch {pin_arrival [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]} time]} continue
    dict set feeds $net [list [tree_root $net] $time {*}[centre [$inst getBBox]]]
  }
  set tree_master [[ord::get_db] findMaster $tree_buffer]
  set refed 0
  set buffered 0
  set removed 0
  set index 0
  dict for {net leaf} $leaves {
    if {[dict get $leaf late] <= $leaf_late} continue
    set buffer [dict get $leaf buffer]
    set input [$buffer findITerm A]
    set own [expr {[dict get $leaf arrival] - [pin_arrival [sta::find_pin "[$buffer getName]/A"]]}]
    set wanted [expr {[dict get $leaf arrival] - [dict get $leaf late]}]
    lassign [dict get $leaf place] x y
    set best ""
    set best_error [dict get $leaf late]
    set best_direct 0
    dict for {feed place} $feeds {
      lassign $place root time feed_x feed_y
      if {$root ne [dict get $leaf root] || $feed eq [dict get $leaf parent]} continue
      set distance [expr {double(abs($feed_x - $x) + abs($feed_y - $y)) / $dbu}]
      set direct [expr {$distance < $leaf_reach && [llength [$feed getITerms]] <= $branch_loads}]
      set estimate [expr {$time + 0.4 * $distance + $own + ($direct ? 0.0 : 20.0)}]
      if {abs($estimate - $wanted) < abs($best_error) - 5.0} {
        set best $feed
        set best_error [expr {$estimate - $wanted}]
        set best_direct $direct
      }
    }
    if {$best eq ""} continue
    set parent [$input getNet]
    $input disconnect
    if {$best_direct} {
      $input connect $best
      incr refed
    } else {
      lassign [dict get $feeds $best] root time feed_x feed_y
      set feed_buffer [odb::dbInst_create $block $tree_master clkbuf_leaf_feed_$index]
      $feed_buffer setLocation $feed_x $feed_y
      $feed_buffer setPlacementStatus PLACED
      set feed_net [odb::dbNet_create $block clknet_leaf_feed_$index]
      $feed_net setSigType CLOCK
      [$feed_buffer findITerm A] connect $best
      [$feed_buffer findITerm Y] connect $feed_net
      $input connect $feed_net
      incr buffered
      incr index
    }
    incr removed [remove_unloaded $parent]
  }
  set leaves [find_leaves]
  leaf_summary $leaves [format "%d late leaves fed from a nearer branch, %d through a buffer of their own, %d buffers removed" $refed $buffered $removed]

  set moved 0
  set kept 0
  set removed 0
  dict for {net leaf} $leaves {
    if {[dict get $leaf span] <= $leaf_span} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [centre [[$iterm getInst] getBBox]] x y
      set best ""
      set nearest [expr {$leaf_reach * $dbu}]
      dict for {other candidate} $leaves {
        if {[dict get $candidate root] ne [dict get $leaf root] || [dict get $candidate span] > $leaf_span
            || [dict get $candidate late] > $leaf_late || [dict get $candidate loads] >= $leaf_loads} continue
        lassign [dict get $candidate place] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $other
        }
      }
      if {$best eq ""} {
        incr kept
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict set leaves $best loads [expr {[dict get $leaves $best loads] + 1}]
      incr moved
    }
    incr removed [remove_unloaded $net]
  }
  set leaves [find_leaves]
  leaf_summary $leaves [format "%d sinks of wide leaves moved, %d kept, %d buffers removed" $moved $kept $removed]
}

# port registers
# A register whose data input depends on a port, or that drives one, belongs to that port's interface (the
# prefix of its name). Extraction moves a register from the mean much further than the placement estimate
# does when its clock runs over a long wire below the branch: u_decoder0.skid_valid, 28 um from a leaf that
# was fed over 149 um, read +6 ps at this stage and +55 ps at sign-off (run 47). A port register whose wire
# below the branch is longer than port_wire, or whose leaf lies more than port_band from its interface's
# median in its tree, moves to the nearest leaf of its tree within port_reach that is neither, its
# interface's own leaves first, and else to a leaf buffer of its own beside such a leaf and on its branch.
if {[info exists port_reach]} {
  set port_registers {}
  foreach port [get_ports *] {
    set name [get_property $port name]
    set direction [get_property $port direction]
    set bterm [$block findBTerm $name]
    if {$direction ni {input output} || $name in $test_ports || $bterm eq "NULL"
        || ([$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK")} continue
    regsub {_.*} $name {} interface
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
          || [dict exists $port_registers [$inst getName]]} continue
      dict set port_registers [$inst getName] $interface
    }
  }

  proc feed_length {leaf} {
    global dbu
    set driver [[dict get $leaf parent] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0.0
    }
    lassign [centre [[$driver getInst] getBBox]] x y
    lassign [dict get $leaf place] leaf_x leaf_y
    return [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
  }

  proc port_leaves {leaves} {
    global block port_registers
    set found {}
    dict for {name interface} $port_registers {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      if {$net eq "NULL" || ![dict exists $leaves $net]} continue
      dict lappend found $interface $net
    }
    return $found
  }

  proc interface_medians {leaves by_interface} {
    set medians {}
    dict for {interface nets} $by_interface {
      set times {}
      foreach net $nets {
        dict lappend times [dict get $leaves $net root] [dict get $leaves $net arrival]
      }
      dict for {root list} $times {
        set list [lsort -real $list]
        dict set medians $interface $root [lindex $list [expr {[llength $list] / 2}]]
      }
    }
    return $medians
  }

  proc port_summary {leaves label} {
    global port_registers
    set by_interface [port_leaves $leaves]
    set medians [interface_medians $leaves $by_interface]
    set text {}
    dict for {interface nets} $by_interface {
      set offsets {}
      foreach net $nets {
        lappend offsets [expr {[dict get $leaves $net arrival] - [dict get $medians $interface [dict get $leaves $net root]]}]
      }
      set offsets [lsort -real $offsets]
      lappend text [format "%s %d %+.1f to %+.1f" $interface [llength $nets] [lindex $offsets 0] [lindex $offsets end]]
    }
    puts "cts: port registers $label, leaf arrival from their interface's median in their tree: [join $text {, }]"
  }

  set leaves [find_leaves]
  port_summary $leaves "as built"
  set by_interface [port_leaves $leaves]
  set medians [interface_medians $leaves $by_interface]
  set own {}
  dict for {interface nets} $by_interface {
    foreach net $nets {
      dict set own $interface $net 1
    }
  }
  set fit {}
  dict for {net leaf} $leaves {
    dict set fit $net [expr {[feed_length $leaf] + $port_reach <= $port_wire}]
  }
  set moves {}
  dict for {name interface} $port_registers {
    set inst [$block findInst $name]
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || ![dict exists $leaves $net]} continue
    set leaf [dict get $leaves $net]
    set median [dict get $medians $interface [dict get $leaf root]]
    lassign [centre [$inst getBBox]] x y
    lassign [dict get $leaf place] leaf_x leaf_y
    set distance [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
    if {$distance + [feed_length $leaf] <= $port_wire && abs([dict get $leaf arrival] - $median) <= $port_band} continue
    lappend moves [list $inst $interface $distance [feed_length $leaf] [expr {[dict get $leaf arrival] - $median}]]
  }
  set moved 0
  set buffered 0
  set removed 0
  set index 0
  set emptied {}
  set port_buffers {}
  set tree_master [[ord::get_db] findMaster $tree_buffer]
  foreach move $moves {
    lassign $move inst interface distance feed offset
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set root [dict get $leaves $net root]
    set median [dict get $medians $interface $root]
    lassign [centre [$inst getBBox]] x y
    set best ""
    set sibling ""
    set nearest inf
    set nearest_sibling inf
    dict for {candidate leaf} $leaves {
      if {$candidate eq $net || [dict get $leaf root] ne $root || ![dict get $fit $candidate]
          || abs([dict get $leaf arrival] - $median) > $port_band} continue
      lassign [dict get $leaf place] leaf_x leaf_y
      set reach [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
      # leaves that already carry the interface's registers come first
      set rank [expr {$reach - ([dict exists $own $interface $candidate] ? $port_reach : 0.0)}]
      if {$reach <= $port_reach && [dict get $leaf loads] < $leaf_loads && $rank < $nearest} {
        set nearest $rank
        set best $candidate
      }
      set spare [expr {$port_wire - [feed_length $leaf] - $reach}]
      if {$spare >= 0.0 && $reach < $nearest_sibling} {
        set nearest_sibling $reach
        set sibling $candidate
      }
    }
    if {$best ne ""} {
      $pin disconnect
      $pin connect $best
      dict set leaves $best loads [expr {[dict get $leaves $best loads] + 1}]
      incr moved
      set target [$best getName]
    } elseif {$sibling ne ""} {
      # A leaf buffer of its own beside the sibling, on the sibling's branch, shared by the later registers
      # within port_reach of its first one. With a buffer for each register, 51 registers of one late leaf
      # hung 51 buffers on its branch, which put them 76 ps after their median and stacked the buffers in
      # one spot (run 71).
      lassign [dict get $leaves $sibling place] sibling_x sibling_y
      set leaf_net ""
      if {[dict exists $port_buffers $sibling]} {
        foreach {candidate anchor_x anchor_y} [dict get $port_buffers $sibling] {
          set loads [expr {[llength [$candidate getITerms]] - 1}]
          set reach [expr {double(abs($x - $anchor_x) + abs($y - $anchor_y)) / $dbu}]
          if {$loads < $leaf_loads && $reach <= $port_reach} {
            set leaf_net $candidate
            break
          }
        }
      }
      if {$leaf_net eq ""} {
        set best_branch [dict get $leaves $sibling parent]
        set buffer [odb::dbInst_create $block $tree_master clkbuf_port_$index]
        $buffer setLocation [expr {round($sibling_x)}] [expr {round($sibling_y) + [[$inst getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block clknet_port_$index]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $best_branch
        [$buffer findITerm Y] connect $leaf_net
        dict lappend port_buffers $sibling $leaf_net $x $y
        incr index
      }
      $pin disconnect
      $pin connect $leaf_net
      incr buffered
      set target [format "%s beside %s, %.1f um from it" [$leaf_net getName] [$sibling getName] \
        [expr {double(abs($x - $sibling_x) + abs($y - $sibling_y)) / $dbu}]]
    } else {
      puts [format "cts: %s (%s) %.1f um from its leaf, fed over %.1f um, %+.1f ps from its interface, left, since no leaf of its tree is near and on time" \
        [$inst getName] $interface $distance $feed $offset]
      continue
    }
    puts [format "cts: %s (%s) %.1f um from its leaf, fed over %.1f um, %+.1f ps from its interface, now on %s" \
      [$inst getName] $interface $distance $feed $offset $target]
    lappend emptied $net
  }
  foreach net [lsort -unique $emptied] {
    incr removed [remove_unloaded $net]
  }
  set leaves [find_leaves]
  port_summary $leaves [format "with %d moved to a nearer leaf and %d to %d leaves of their own, %d buffers removed" $moved $buffered $index $removed]
}

# bank trunk
# A binary tree of equal branches up the middle of the spine: a buffer at the clock pin, a repeater halfway to
# the middle, one buffer for the lower and one for the upper two pairs, and a tap at each pair's height that
# drives the pins of its two banks, which face each other across the spine at the same height.
# Its buffers are the strongest SLVT buffer, since at SS each LVT BUFx12 stage with its wire took 80 ps
# and the banks' pins were reached at 403 to 412 ps, against about 270 ps that the insertion limit leaves.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
if {$trunk_master eq "NULL"} {
  error "cts: no master $trunk_buffer"
}
proc trunk_buffer {name x y input} {
  global block dbu trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

if {[llength $block_clocks] > 0} {
  set port_net [[$block findBTerm clk] getNet]
  set pairs {}
  set pin_x 0.0
  foreach pin $block_clocks {
    lassign [centre [$pin getBBox]] x y
    set pin_x [expr {$pin_x + double($x) / $dbu}]
    dict lappend pairs [expr {round(double($y) / $dbu)}] $pin
  }
  if {[dict size $pairs] != 4} {
    error "cts: bank clock pins stand at [dict size $pairs] heights, not at four pairs"
  }
  set spine_x [expr {$pin_x / [llength $block_clocks]}]
  set heights [lsort -real [dict keys $pairs]]
  set middle [expr {([lindex $heights 0] + [lindex $heights 1] + [lindex $heights 2] + [lindex $heights 3]) / 4.0}]
  lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y

  # The buffers above the taps stand 4 um beside the taps' column. In one column, the middle branch ran past
  # the lower and upper taps, and the routes into those taps left an M7 spacing error and an M6 notch
  # against it (run 80).
  set branch_x [expr {$spine_x - 4.0}]
  set root [trunk_buffer trunk_root [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 2.0}] $port_net]
  set repeat [trunk_buffer trunk_repeat $branch_x [expr {$middle / 2.0}] $root]
  set centre_net [trunk_buffer trunk_middle $branch_x $middle $repeat]
  set lower [trunk_buffer trunk_lower $branch_x [expr {([lindex $heights 0] + [lindex $heights 1]) / 2.0}] $centre_net]
  set upper [trunk_buffer trunk_upper $branch_x [expr {([lindex $heights 2] + [lindex $heights 3]) / 2.0}] $centre_net]
  set index 0
  foreach height $heights {
    set tap [trunk_buffer trunk_tap_$index $spine_x $height [expr {$index < 2 ? $lower : $upper}]]
    foreach pin [dict get $pairs $height] {
      $pin connect $tap
    }
    incr index
  }
  puts [format "cts: bank trunk up the spine at x %.2f um, taps at %s um" $spine_x $heights]

  # The trunk's wires are routed 0.16 um wide, the first wide width of the M6 and M7 width table, with the
  # spacing that the layers ask of a wide wire. At minimum width its long runs took 57 to 64 ps a segment.
  create_ndr -name trunk_wide -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
  foreach net [$block getNets] {
    if {[string match clknet_trunk_* [$net getName]]} {
      assign_ndr -ndr trunk_wide -net [$net getName]
    }
  }
}

# memories on the register tree
# Each memory gets a buffer of its own, placed beside the driver of the net that feeds the nearest leaf buffer,
# so that the feed net gains only a short stub and the buffer drives the wire to the memory. Memories that the
# level's configuration lists as early are fed from the nearest buffer two levels below the root instead.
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

# a clock net reached from the clock port through buffers alone, with no clock gate or mux on the way
proc ungated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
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

# inner tree buffers apart
# The tree builder puts its upper levels' buffers at the branch points, so in bank run 58 three BUFx12 stood
# in three neighbouring rows at x 113.3 um, sharing their rails, and the sign-off read 0.63% of static drop
# there against the bank's 0.5%. An inner buffer within tree_spread of another one (in x, and in y within
# two rows) moves sideways by that distance until it is clear of them.
if {[info exists tree_spread]} {
  set spread [expr {round($tree_spread * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set inner {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tree_buffer} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $tree_buffer} {
        lappend inner $inst
        break
      }
    }
  }
  set placed {}
  set moved 0
  foreach inst $inner {
    lassign [$inst getLocation] x y
    foreach step {0 1 -1 2 -2 3 -3} {
      set candidate_x [expr {$x + $step * $spread}]
      if {$candidate_x < [$core xMin] || $candidate_x > [$core xMax] - [[$inst getMaster] getWidth]} continue
      set clear 1
      foreach other $placed {
        lassign $other other_x other_y
        if {abs($candidate_x - $other_x) < $spread && abs($y - $other_y) <= 2 * $row_height} {
          set clear 0
          break
        }
      }
      if {$clear} break
    }
    if {$candidate_x != $x} {
      $inst setLocation $candidate_x $y
      incr moved
    }
    lappend placed [list $candidate_x $y]
  }
  puts "cts: $moved of [llength $inner] inner tree buffers moved apart"
}

# legal placement of the tree
detailed_placement
estimate_parasitics -placement

# Port budgets move to the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
estimate_parasitics -placement

# spine delayed to the banks
# Bank and spine flops must be clocked together, so the spine's tree is moved behind a chain of buffers until
# its mean arrival at the slow corner meets the banks' pins plus the mean of the banks' own tree, as their
# slow view gives it.
proc mean_arrival {pins corner {clock clk}} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $key 0] eq $clock && [lindex $key 1] eq $corner} {
        set total [expr {$total + [sta::time_sta_ui $time]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "cts: no clock arrival at the slow corner"
  }
  return [expr {$total / $count}]
}

if {[llength $block_clocks] > 0} {
  set handle [open [dict get [lindex $block_views 0] slow]]
  set view [read $handle]
  close $handle
  set inside {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"" $view -> time]} {
      error "cts: the bank's slow view has no $kind clock tree path"
    }
    lappend inside $time
  }
  set bank_inside [expr {([lindex $inside 0] + [lindex $inside 1]) / 2.0}]

  set bank_pins {}
  set spine_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
      lappend bank_pins $pin
    } else {
      lappend spine_pins $pin
    }
  }
  if {[llength $bank_pins] != [llength $block_clocks]} {
    error "cts: [llength $bank_pins] bank clock pins timed, [llength $block_clocks] on the trunk"
  }
  set correlation [expr {[info exists spine_correlation] ? $spine_correlation : 0.0}]
  set target [expr {[mean_arrival $bank_pins slow] + $bank_inside - $correlation}]
  set port_net [[$block findBTerm clk] getNet]
  set spine_roots {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "trunk_root"} {
      lappend spine_roots $iterm
    }
  }
  lassign [centre [[[lindex $spine_roots 0] getInst] getBBox]] root_x root_y
  set stages 0
  set spine [mean_arrival $spine_pins slow]
  set spine_unchained $spine
  puts [format "cts: banks' flops at %.1f ps on average (pins %.1f, inside %.1f), spine %.1f ps, its target %.1f ps" \
    [expr {$target + $correlation}] [expr {$target + $correlation - $bank_inside}] $bank_inside $spine $target]
  # The chain is built of the tree's own buffer, so that it scales between corners as the banks' trees do. A
  # chain of the level's LVT BUFx2 took 144 ps at SS and 71 ps at FF in run 87, which left the spine 77 ps past
  # the banks at SS and 19 ps at FF.
  set delay_master [[ord::get_db] findMaster $tree_buffer]
  while {$spine < $target - 10.0 && $stages < 40} {
    set inst [odb::dbInst_create $block $delay_master spine_delay_$stages]
    $inst setLocation $root_x [expr {$root_y + ($stages + 1) * round($row_height * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_spine_delay_$stages]
    $net setSigType CLOCK
    foreach iterm $spine_roots {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
    set spine_roots [list [$inst findITerm A]]
    estimate_parasitics -placement
    set spine [mean_arrival $spine_pins slow]
    incr stages
  }
  puts [format "cts: %d buffers ahead of the spine's tree, spine at %.1f ps against %.1f" $stages $spine $target]
  set stage_delay [expr {$stages > 0 ? ($spine - $spine_unchained) / $stages : 0.0}]

  # The AXI clock's tree hangs behind the divider flop, so that flop is moved to the tree net whose arrival
  # brings the AXI registers to the spine's mean, or they would be clocked as late again as its tree is deep.
  # The mux stands by the AXI registers, away from the divider, and the inverter that synthesis puts between
  # them was sized for one load: an INVx1 drove the 48 um wire with 93 ps and a 184 ps slew in run 68, and the
  # mux then took 81 ps. Every inverter on that wire becomes a strong one.
  set strong_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
  set net [[[$block findInst u_clock_mux.u_mux] findITerm B1] getNet]
  set divider [[$net getFirstOutput] getInst]
  while {![[$divider getMaster] isSequential]} {
    if {[string match INV* [[$divider getMaster] getName]]} {
      $divider swapMaster $strong_inverter
    }
    set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
  }

  # The divider flop and the mux take their SLVT twins. With the spine's chain built of tree buffers, the
  # earliest tree net could not bring the AXI registers to the spine's mean: in run 88 they stood 62 ps after
  # it, with 81 ps in the divider's clock-to-output and 81 ps in the mux, and the AXI4-Lite registers' paths
  # into the core read -60.8 ps after the tree's repair.
  foreach inst [list $divider [$block findInst u_clock_mux.u_mux]] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin
    if {$twin ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set divider_clock [$divider findITerm CLK]
  set divider_pin [sta::find_pin "[$divider getName]/CLK"]
  set axi_pins {}
  foreach pin $spine_pins {
    if {[dict exists [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] [list clk_axi slow rise]]} {
      lappend axi_pins $pin
    }
  }
  puts "cts: divider [$divider getName], [llength $axi_pins] AXI registers"
  set axi_depth [expr {[mean_arrival $axi_pins slow clk_axi] - [mean_arrival [list $divider_pin] slow]}]
  # The divider is fed from the tree net chosen by its arrival, by the wire from there to the divider,
  # taken at 0.4 ps a micron, and by its two buffers, taken at 40 ps. The bank trunk's nets are left out here
  # and for the bypass below, since a load on one tap would clock its pair's banks apart from the others.
  set wanted [expr {$spine - $axi_depth - 40.0}]
  lassign [centre [$divider getBBox]] divider_x divider_y
  set best ""
  set best_time -inf
  set best_score inf
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK" || [$candidate getFirstOutput] eq "NULL"
        || [string match clknet_trunk_* [$candidate getName]]} continue
    set driver [[$candidate getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni [list $tree_buffer $trunk_buffer [lindex $buffer_cell 0]]} continue
    if {[catch {mean_arrival [list [sta::find_pin "[$driver getName]/Y"]] slow} time]} continue
    lassign [centre [$driver getBBox]] x y
    set wire [expr {0.4 * (abs($x - $divider_x) + abs($y - $divider_y)) / double($dbu)}]
    set score [expr {abs($wanted - $time - $wire)}]
    if {$score < $best_score} {
      set best $candidate
      set best_time $time
      set best_score $score
    }
  }
  if {$best ne ""} {
    # One buffer beside the feed net's driver drives the wire, and one beside the divider drives its clock
    # pin and the bypass input, which a single buffer at the feed left with a 218 ps slew at TT.
    set feed_driver [[$best getFirstOutput] getInst]
    lassign [centre [$feed_driver getBBox]] driver_x driver_y
    set repeater [odb::dbInst_create $block $trunk_master clkbuf_divider_feed]
    $repeater setLocation $driver_x [expr {$driver_y + [[$feed_driver getMaster] getHeight]}]
    $repeater setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block clknet_divider_feed]
    $feed_net setSigType CLOCK
    [$repeater findITerm A] connect $best
    [$repeater findITerm Y] connect $feed_net
    assign_ndr -ndr trunk_wide -net [$feed_net getName]
    set buffer [odb::dbInst_create $block $trunk_master clkbuf_divider]
    $buffer setLocation [expr {round($divider_x)}] [expr {round($divider_y) + [[$divider getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_divider]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    $divider_clock disconnect
    $divider_clock connect $net
    foreach pin $bypass_pins {
      $pin connect $net
    }
    estimate_parasitics -placement
    puts [format "cts: divider at %.1f, %.1f um, fed from %.1f, %.1f um" [expr {double($divider_x) / $dbu}] \
      [expr {double($divider_y) / $dbu}] [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
  }
  foreach pin $bypass_pins {
    if {[$pin getNet] eq "NULL"} {
      $pin connect [$divider_clock getNet]
    }
  }
  puts [format "cts: divider on %s (%.1f ps wanted %.1f), AXI registers at %.1f ps, spine at %.1f ps" \
    [expr {$best eq "" ? "its leaf" : [$best getName]}] $best_time $wanted [mean_arrival $axi_pins slow clk_axi] \
    [mean_arrival $spine_pins slow]]
  detailed_placement
  estimate_parasitics -placement

  # In shift mode the AXI registers are clocked through the mux's bypass input, which then had the divider's own
  # clock and reached them 210 ps before the divided clock does, without the divider's clock-to-output and wire.
  # The bypass gets a buffer of its own beside the mux, fed from the tree net that brings both modes together.
  # Only ungated nets qualify: run 55 fed it from a decoder's gated clock, whose enable would stop the AXI
  # registers in capture, and whose arrival left shift-mode hold at -243.9 ps at FF.
  set functional [mean_arrival $axi_pins slow clk_axi]
  set_case_analysis 1 [get_ports test_mode]
  set shift [mean_arrival $axi_pins slow clk_axi]
  set bypass_net [[lindex $bypass_pins 0] getNet]
  set bypass_driver [[$bypass_net getFirstOutput] getInst]
  set bypass_time [mean_arrival [list [sta::find_pin "[$bypass_driver getName]/Y"]] slow]
  set mux [[lindex $bypass_pins 0] getInst]
  lassign [centre [$mux getBBox]] mux_x mux_y
  # the bypass buffer and its wire are taken at 20 ps
  set wanted [expr {$bypass_time + $functional - $shift - 20.0}]
  set best ""
  set best_score inf
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK" || [$candidate getFirstOutput] eq "NULL"
        || [string match clknet_trunk_* [$candidate getName]]} continue
    set driver [[$candidate getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni [list $tree_buffer $trunk_buffer [lindex $buffer_cell 0]]} continue
    if {![ungated $candidate]} continue
    if {[catch {mean_arrival [list [sta::find_pin "[$driver getName]/Y"]] slow} time]} continue
    lassign [centre [$driver getBBox]] x y
    set wire [expr {0.4 * (abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
    set score [expr {abs($wanted - $time - $wire)}]
    if {$score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_bypass]
  $buffer setLocation [expr {round($mux_x)}] [expr {round($mux_y) + [[$mux getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_bypass]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach pin $bypass_pins {
    $pin disconnect
    $pin connect $net
  }
  detailed_placement
  estimate_parasitics -placement
  set shift_after [mean_arrival $axi_pins slow clk_axi]
  unset_case_analysis [get_ports test_mode]
  puts [format "cts: AXI registers at %.1f ps in functional mode, %.1f ps in shift mode through the bypass on %s (%.1f before)" \
    [mean_arrival $axi_pins slow clk_axi] $shift_after [$best getName] $shift]
}

foreach pin $bypass_pins {
  if {[$pin getNet] eq "NULL"} {
    error "cts: the clock mux input [[$pin getInst] getName]/[[$pin getMTerm] getName] was left without its clock"
  }
}

# gated groups
# The tree builder clocks a gate's registers well before the free ones (80 ps at the head gate) and reaches
# the gate's own clock pin up to four stages above them. Each gate's clock pin is moved to the tree net whose
# arrival brings its registers to the mean of the others, so the balancing delay stands above the gate and an
# enable launched from another group keeps its cycle.
proc gated_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[[$inst getMaster] isSequential]} {
      lappend found [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[gated_pins [$output getNet]]
    }
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] > 0} {
  estimate_parasitics -placement
  set free_pins {}
  set gated {}
  foreach gate $gates {
    dict set gated [$gate getName] [gated_pins [[$gate findITerm GCLK] getNet]]
  }
  set all_gated {}
  foreach pin [concat {*}[dict values $gated]] {
    dict set all_gated $pin 1
  }
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni [::clock_arrival::macros] && ![dict exists $all_gated $pin]} {
      lappend free_pins $pin
    }
  }
  set free_mean [mean_arrival $free_pins slow]
  set moved {}
  # sources: nets of the ungated clock reached from the port through buffers alone, the bank trunk aside
  set sources {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || [dict exists $sources $next] || [string match clknet_trunk_* [$next getName]]} continue
      if {[catch {mean_arrival [list [sta::find_pin "[$inst getName]/Y"]] slow} time]} continue
      dict set sources $next [list $time {*}[centre [$inst getBBox]]]
      lappend queue $next
    }
  }
  foreach gate $gates {
    set pins [dict get $gated [$gate getName]]
    set clock_pin [$gate findITerm CLK]
    set before [mean_arrival [list [sta::find_pin "[$gate getName]/CLK"]] slow]
    set shift [expr {$free_mean - [mean_arrival $pins slow]}]
    # the tree nets stand 20 to 30 ps apart, so a smaller offset is left as it is
    if {abs($shift) < 10.0} {
      continue
    }
    lassign [centre [$gate getBBox]] gate_x gate_y
    set wanted [expr {$before + $shift}]
    set best ""
    set best_score inf
    dict for {candidate place} $sources {
      lassign $place time x y
      set wire [expr {0.4 * (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set score [expr {abs($wanted - $time - $wire)}]
      if {$score < $best_score} {
        set best $candidate
        set best_score $score
      }
    }
    if {$best ne "" && $best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
    }
    dict set moved [$gate getName] [list $before [expr {-$shift}]]
  }
  estimate_parasitics -placement
  dict for {name figures} $moved {
    lassign $figures before offset
    puts [format "cts: %s clock %.1f ps, now %.1f ps on %s, its registers %.1f ps from the free ones' mean, now %.1f" $name \
      $before [mean_arrival [list [sta::find_pin "$name/CLK"]] slow] [[[[$block findInst $name] findITerm CLK] getNet] getName] \
      $offset [expr {[mean_arrival [dict get $gated $name] slow] - $free_mean}]]
  }
}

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

# clock gate enables
# The tree builder places each clock gate and each of its copies among the gate's registers, which can stand
# far from the logic that drives the enable. In run 73 decoder 0's skid gate stood 92 um below its enable's
# AND gate, which stays with the port's ready register beside the crossbar, so rx0_valid ran 227 um north
# and back. The first gate ahead of such an enable, past any buffers, gets a copy beside the clock gate.
if {[info exists enable_reach]} {
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm ENA]
    set driver [[$enable getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[[$source getMaster] isSequential] || [[$source getMaster] getType] ne "CORE"} continue
    lassign [centre [$inst getBBox]] gate_x gate_y
    lassign [centre [$source getBBox]] source_x source_y
    if {abs($gate_x - $source_x) + abs($gate_y - $source_y) < $enable_reach * $dbu} continue
    set copy [odb::dbInst_create $block [$source getMaster] enable_copy_$copies]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block enable_copy_net_$copies]
    [$copy findITerm [[$driver getMTerm] getName]] connect $net
    $enable disconnect
    $enable connect $net
    $copy setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    $copy setPlacementStatus PLACED
    puts [format "cts: %s enable from %s %.1f um away, now from enable_copy_%d beside it" [$inst getName] [$source getName] \
      [expr {(abs($gate_x - $source_x) + abs($gate_y - $source_y)) / double($dbu)}] $copies]
    incr copies
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# far clock sinks
# A clock buffer can stand far from some of its sinks: in run 80 a wire repeater of the tree builder drove a
# bank feed register 146 um away at 171 ps of slew at TT, and u_decoder0.skid_valid was fed over 91 um at
# 94 ps, against 60. The sinks of a net that stand further than clock_reach from its driver, within 30 um of
# each other, get a tree buffer among them. Clock gates are left where the step above put them, since their
# clock pins bear no slew limit and a buffer ahead of one would clock its registers late.
if {[info exists clock_reach]} {
  set added 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![string match clknet_trunk_* [$net getName]]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
    set far {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} continue
      lassign [centre [[$iterm getInst] getBBox]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_reach * $dbu} {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $far] == 0} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 30.0} {
      puts [format "cts: %s has %d sinks past %.0f um over %.1f um, left" [$net getName] [llength $far] $clock_reach $span]
      continue
    }
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $tree_buffer -net [$net getName] -load_pins $far -location [list $x $y] \
      -buffer_name clkbuf_far_$added -net_name clknet_far_$added
    set slash [string last / [lindex $far 0]]
    set sink [[$block findInst [string range [lindex $far 0] 0 [expr {$slash - 1}]]] findITerm [string range [lindex $far 0] [expr {$slash + 1}] end]]
    set far_net [$sink getNet]
    $far_net setSigType CLOCK
    puts [format "cts: %s: %d sinks %.1f um from its driver, now on %s" [$net getName] [llength $far] \
      [expr {(abs($x * $dbu - $driver_x) + abs($y * $dbu - $driver_y)) / double($dbu)}] [$far_net getName]]
    incr added
  }
  puts "cts: $added buffers beside far clock sinks"
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # The port budgets count from a register that stood at the mean arrival when the constraints were read, and
  # the steps since have moved registers against it: in run 83 the buffer beside it took it 30 ps past the mean.
  read_sdc constraints/$top.sdc
}

# the level's own steps on its tree, where its configuration names a script of them
if {[info exists tree_steps]} {
  source $tree_steps
}

# spine balanced again
# The steps since the chain was built move the spine's registers: the gated groups, which the tree builder
# clocks early, are brought to the mean of the others, and in run 87 that put the spine 33 ps past its target.
# Stages are taken from or added to the chain's port end until the spine is within half a stage of the target.
if {[llength $block_clocks] > 0} {
  estimate_parasitics -placement
  set spine [mean_arrival $spine_pins slow]
  set spine_before $spine
  set port_net [[$block findBTerm clk] getNet]
  set removed 0
  set added 0
  while {$removed + $added < 40} {
    set head ""
    foreach iterm [$port_net getITerms] {
      if {[string match spine_delay_* [[$iterm getInst] getName]]} {
        set head [$iterm getInst]
      }
    }
    if {$head ne "" && $added == 0 && $spine > $target + $stage_delay / 2.0} {
      set head_net [[$head findITerm Y] getNet]
      set loads {}
      foreach iterm [$head_net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
      }
      odb::dbInst_destroy $head
      odb::dbNet_destroy $head_net
      incr removed
    } elseif {$removed == 0 && $spine < $target - max($stage_delay / 2.0, 5.0)} {
      set inst [odb::dbInst_create $block $delay_master spine_delay_$stages]
      $inst setLocation $root_x [expr {$root_y + ($stages + 1) * round($row_height * $dbu)}]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_spine_delay_$stages]
      $net setSigType CLOCK
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "trunk_root"} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm A] connect $port_net
      [$inst findITerm Y] connect $net
      incr stages
      incr added
    } else {
      break
    }
    estimate_parasitics -placement
    set previous $spine
    set spine [mean_arrival $spine_pins slow]
    set stage_delay [expr {abs($previous - $spine)}]
  }
  detailed_placement
  estimate_parasitics -placement
  set spine [mean_arrival $spine_pins slow]
  puts [format "cts: spine at %.1f ps after the tree's edits, %d stages taken from the chain and %d added, now %.1f ps against %.1f" \
    $spine_before $removed $added $spine $target]
  read_sdc constraints/$top.sdc
}

# timing repair at both corners
# Hold keeps a margin because a bank's hold reads a few ps worse in flat timing than alone. Its buffers may
# reach 40% of the instances, since the top's reached the default 20% (RSZ-0060, run 80) with the south
# pins' nets held from the repairs.
repair_timing -setup -setup_margin 5 -verbose

# input hold ahead of the repair
# The repair puts its hold buffers where a port's net leaves its buffer, ahead of every load: in run 85 three
# of them (137 ps at SS) stood on rx1_data[79]'s net ahead of both u_decoder1.skid[79], which takes the pin
# directly, and the head logic, whose setup they took to -19.7 ps. Every endpoint that an input reaches short
# of the hold margin, with setup slack to spare, first gets a delay cell in front of its own pin.
if {[info exists hold_delay_cell]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set candidates {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 10] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend candidates [get_full_name $pin]
    }
  }
  set input_pins {}
  foreach name [lsort -unique $candidates] {
    set setup [find_timing_paths -path_delay max -to [get_pins $name]]
    if {[llength $setup] > 0 && [get_property [lindex $setup 0] slack] >= $hold_delay_room} {
      lappend input_pins $name
    }
  }
  set index 0
  foreach name $input_pins {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name input_hold_$index -net_name input_hold_net_$index
    incr index
  }
  puts "cts: $index delay cells before input hold endpoints"
  estimate_parasitics -placement
}

repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose

# hold misses left by the repair
# The repair gave up on the scan input of an AXI register that a chain's first port reaches (RSZ-0064,
# s_axi_bresp[1], -141.0 ps at SS after routing in run 56), since in shift mode the bypass clocks the AXI
# registers 140 ps after the core's mean. Where the level names a delay cell, each endpoint still short of
# the margin, with setup slack to spare, gets one in front of its pin a round.
if {[info exists hold_delay_cell]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  set patched {}
  set short {}
  for {set round 0} {$round < 12} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 10] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        lappend candidates [get_full_name $pin]
      }
    }
    set pins {}
    foreach name [lsort -unique $candidates] {
      set setup [find_timing_paths -path_delay max -to [get_pins $name]]
      if {[llength $setup] > 0 && [get_property [lindex $setup 0] slack] < $hold_delay_room} {
        dict set short $name 1
      } else {
        lappend pins $name
      }
    }
    if {[llength $pins] == 0} break
    foreach name $pins {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
      insert_buffer -buffer_cell $hold_delay_cell -load_pins $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_delay_$added -net_name hold_delay_net_$added
      dict set patched $name 1
      incr added
    }
    estimate_parasitics -placement
  }
  puts "cts: $added delay cells before [dict size $patched] pins: [dict keys $patched]"
  puts "cts: [dict size $short] pins short of the hold margin without setup room: [dict keys $short]"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/cts.odb
timing_figures cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/cts_hold.rpt

# wide port registers
# A port register with a wide fanout drives its loads through buffers from its place among the port registers,
# so its paths carry their delay, and they are reported here.
if {[info exists port_reach]} {
  proc buffered_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        incr count [buffered_loads [$output getNet]]
      } else {
        incr count
      }
    }
    return $count
  }
  file delete -force $out/cts_port_fanout.rpt
  dict for {name interface} $port_registers {
    set inst [$block findInst $name]
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [buffered_loads [$iterm getNet]]
      }
    }
    if {$loads <= $port_fanout} continue
    set clock_pin [sta::find_pin "[$inst getName]/CLK"]
    puts [format "cts: %s (%s) drives %d loads, clock at %.1f ps, worst slack from it %.1f ps" [$inst getName] $interface $loads \
      [pin_arrival $clock_pin] [sta::time_sta_ui [[lindex [find_timing_paths -from $clock_pin -path_delay max] 0] slack]]]
    report_checks -from $clock_pin -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out/cts_port_fanout.rpt
  }
}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  report_checks -path_delay max -path_group $name -group_path_count 2 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/cts_setup_$name.rpt
}
