source flow/load.tcl

# Routing-rule repair on the database of the ECO stage. The detailed router judges each rule inside its
# own work regions, and after the top's full reroute in the ECO stage (run 43) it reported no violation
# while a check of the whole routed design found an M3 corner spacing between two nets. The router's
# checker, run on the whole design, also reports false markers along the edges of its own work regions
# (302 on bank run 38, whose routing passed sign-off), and these move with the region grid. So the design
# is checked under two region grids and a marker seen under both is taken as real: the nets in it lose
# their wires and are routed again from their guides, and the check is repeated. A design without such
# markers goes on byte for byte.
read_db $out/eco.odb
set block [ord::get_db_block]

# markers of a report: their count, and for each its type, nets and box
proc read_markers {block category report} {
  set markers {}
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach item [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set type [string trim [lindex [split $item \n] 0]]
    if {![regexp {srcs:([^\n]*)} $item -> sources] || ![regexp {bbox = ([^\n]*)} $item -> box]} {
      error "drc_repair: unparsed marker in $report: $item"
    }
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      }
    }
    lappend markers [list $type [lsort -unique $nets] $box]
  }
  set recorded [[$block findMarkerCategory $category] getMarkerCount]
  if {$recorded != [llength $markers]} {
    error "drc_repair: $report lists [llength $markers] violations, the database $recorded"
  }
  return $markers
}

# the region grid as it is, to set it back after the checks
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc set_grid {grid xs ys x_step y_step} {
  $grid resetGrid
  $grid addGridPatternX [lindex $xs 0] [llength $xs] $x_step
  $grid addGridPatternY [lindex $ys 0] [llength $ys] $y_step
}
set x_step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set y_step [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

# markers seen under the router's grid and under one with regions 1.5 times as large
proc check_routing {block name} {
  global out grid grid_x grid_y x_step y_step
  set found {}
  foreach scale {1.0 1.5} {
    set xs [expr {int($x_step * $scale)}]
    set ys [expr {int($y_step * $scale)}]
    set_grid $grid [lrange $grid_x 0 [expr {int([llength $grid_x] / $scale)}]] \
      [lrange $grid_y 0 [expr {int([llength $grid_y] / $scale)}]] $xs $ys
    set report $out/drc_${name}_$scale.rpt
    file delete -force $report
    drt::check_drc -output_file $report -marker_name ${name}_$scale
    lappend found [read_markers $block ${name}_$scale $report]
    odb::dbMarkerCategory_destroy [$block findMarkerCategory ${name}_$scale]
  }
  set_grid $grid $grid_x $grid_y $x_step $y_step
  lassign $found first second
  set real {}
  foreach marker $first {
    if {$marker in $second} {
      lappend real $marker
    }
  }
  puts "drc_repair: $name: [llength $first] and [llength $second] markers under the two grids, [llength $real] under both"
  return [list [llength $first] [llength $second] $real]
}

lassign [check_routing $block before] first second markers
set before [llength $markers]
set nets [lsort -unique [concat {*}[lmap marker $markers { lindex $marker 1 }]]]
set handle [open $out/drc_repair.txt w]
puts $handle "markers_before $first $second $before"
foreach marker $markers {
  puts $handle "  $marker"
}
puts "drc_repair: $before markers on [llength $nets] nets"

if {$before == 0} {
  close $handle
  file copy -force $out/eco.odb $out/drc.odb
  file mtime $out/drc.odb [clock seconds]
  exit
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Power and ground stay as drawn; a marker on them alone is left to sign-off.
set rerouted {}
foreach name $nets {
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    error "drc_repair: marker net $name is not in the design"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    error "drc_repair: net $name has no global-route guides to route from"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts $handle "nets_rerouted [llength $rerouted] [lsort $rerouted]"
puts "drc_repair: routing [llength $rerouted] nets again"

set_thread_count $threads

# The router can stop on a pin of a net it was not given, which it finds without an access point
# (DRT-1231, a flop's scan enable in bank run 51). That net loses its wires too and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/drc_route.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempt > 3 || [llength $pins] == 0} {
    error "drc_repair: detailed routing stopped: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "drc_repair: no net at $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $handle "nets_rerouted_for_access [$net getName] at $pin"
    puts "drc_repair: [$net getName] routed again, since $pin had no access point"
  }
}

lassign [check_routing $block after] first second left
puts $handle "markers_after $first $second [llength $left]"
foreach marker $left {
  puts $handle "  $marker"
}
close $handle
puts "drc_repair: $before markers before, [llength $left] after"
write_db $out/drc.odb
