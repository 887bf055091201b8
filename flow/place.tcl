source flow/load.tcl
read_db $out/pdn.odb
read_constraints constraints/$top.sdc
source flow/wire_rc.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

# first pass gives the flop locations for the chains
global_placement -density $place_density -overflow 0.3
source flow/scan_stitch.tcl

# port buffers
buffer_ports -buffer_cell [lindex $buffer_cell 0]

# timing- and routability-driven placement, against the capacity that global routing will see
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_placement -timing_driven -routability_driven -density $place_density

# south port buffers at the spine
# A south pin under a bank reaches the spine over the bank on M6 and M7, where no cell can stand. With its
# buffer among its loads, the net crossed the bank on a diagonal, and the repair's buffers on it were
# legalised into the channel above the bank, up to 70 um off the path (run 73: 284 ps from rx0_data[31]
# to its buffer). Each such port's buffer moves to the spine's edge beside the pin, nearest pins lowest.
if {[info exists spine_ports_row]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set spine_left [$die xMin]
  set spine_right [$die xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $centre} {
      set spine_left [expr {max($spine_left, [$box xMax])}]
    } elseif {[$box xMin] >= $centre} {
      set spine_right [expr {min($spine_right, [$box xMin])}]
    }
  }
  set buffers {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > [$die yMin] || [$bterm getNet] eq "NULL"} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= $spine_left && $x <= $spine_right} continue
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match {input*} [[$iterm getInst] getName]] || [string match {output*} [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} continue
    lappend buffers [list [expr {$x < $spine_left ? $spine_left - $x : $x - $spine_right}] [expr {$x < $spine_left}] $buffer]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count {0 0 1 0}
  foreach item [lsort -real -index 0 $buffers] {
    lassign $item distance left buffer
    set rank [dict get $count $left]
    dict set count $left [expr {$rank + 1}]
    set y [expr {[$core yMin] + ($rank % $spine_ports_row) * $row_height}]
    set step [expr {($rank / $spine_ports_row) * [[$buffer getMaster] getWidth] * 2}]
    if {$left} {
      set x [expr {$spine_left + $step}]
    } else {
      set x [expr {$spine_right - $step - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x $y
  }
  puts "place: [llength $buffers] south port buffers moved to the spine's edge"

  # The repairs would still buffer the pin's net over the bank, for its length or for hold, and their
  # buffers would land in the channel above it again (run 79: 316 ps from rx0_data[47] to its buffer).
  foreach item $buffers {
    foreach iterm [[lindex $item 2] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        $net setDoNotTouch 1
      }
    }
  }
}

# one tie cell per load
# Synthesis gives each constant one tie cell, and no repair buffers a tie net: in bank run 76 a single
# TIELOx1 drove 47 inputs with a 386 ps slew. Each load gets its own tie cell beside it.
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# other uses of the window memory's read data behind a buffer at its pins
if {[info exists window_read_buffer]} {
  source flow/window_read.tcl
}
estimate_parasitics -placement

# electrical repair
repair_design
estimate_parasitics -placement

# legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# setup repair on the legal placement, then legalise the resized and new cells
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# constraints must reach every endpoint
sta::redirect_string_begin
check_setup -verbose
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
  puts $setup_problems
  error "place: check_setup reports problems"
}

# new buffers join the supplies
global_connect
check_supplies

write_db $out/place.odb
source flow/report_place.tcl
