set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_um {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# timing at the slow corner
set timing [open $out/place_timing.txt w]
puts $timing "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $timing "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $timing "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $timing "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set stages 0
  foreach point [get_property $path_end points] {
    if {[[get_property $point pin] is_driver]} {
      incr stages
    }
  }
  puts $timing [format "path slack %.1f stages %d from %s to %s" [get_property $path_end slack] $stages \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/place_hold.rpt

# placed design against the floorplan targets
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set counts {}
set flops {}
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  set name [$master getName]
  dict incr counts $name
  if {[$master isBlock]} {
    lappend macros "{\"name\": [quote [$inst getName]], \"master\": [quote $name], \"orient\": [quote [$inst getOrient]], \"box\": [box_um [$inst getBBox]], \"halo\": [expr {[$inst getHalo] eq "NULL" ? 0 : 1}]}"
  } else {
    lappend cells [box_um [$inst getBBox]]
    if {[$master isSequential] && ![string match ICG* $name]} {
      lappend flops "{\"name\": [quote [$inst getName]], \"master\": [quote $name]}"
    }
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_um $box]
      set layer [[$box getTechLayer] getName]
    }
  }
  lappend pins "{\"name\": [quote [$bterm getName]], \"direction\": [quote [$bterm getIoType]], \"signal\": [quote [$bterm getSigType]], \"layer\": [quote $layer], \"boxes\": \[[join $boxes {, }]\]}"
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "{\"box\": [box_um [$blockage getBBox]], \"soft\": [$blockage isSoft]}"
}

# chains as stitched, traced from each scan input through scan pins and buffers
proc chain_step {net} {
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] getName] eq "ack_bank" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        return [list bank $inst $index]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName]]} continue
  set members {}
  set end ""
  set net [$bterm getNet]
  while {$net ne "NULL" && [llength $members] < 100000} {
    set step [chain_step $net]
    set net "NULL"
    switch [lindex $step 0] {
      port {
        set end [lindex $step 1]
      }
      flop {
        set inst [lindex $step 1]
        lappend members [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
      bank {
        lassign $step kind inst index
        lappend members "[$inst getName]/chain$index"
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  lappend chains "{\"in\": [quote [$bterm getName]], \"out\": [quote $end], \"members\": \[[join [lmap member $members {quote $member}] {, }]\]}"
}

set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}

set handle [open $out/place_report.json w]
puts $handle "{"
puts $handle "\"level\": [quote $top],"
puts $handle "\"die\": [box_um [$block getDieArea]],"
puts $handle "\"core\": [box_um $core],"
puts $handle "\"utilisation_pct\": [format %.3f [expr {100.0 * $used / $core_area}]],"
puts $handle "\"settings\": {\"min_layer\": [quote $min_layer], \"max_layer\": [quote $max_layer], \"top_supply_layer\": [quote $top_supply_layer], \"scan_chains\": $scan_chains},"
puts $handle "\"supply_pin_layers\": \[[join [lmap layer [dict keys $supply_layers] {quote $layer}] {, }]\],"
puts $handle "\"masters\": {[join [lmap {name count} $counts {string cat [quote $name] ": " $count}] {, }]},"
puts $handle "\"macros\": \[[join $macros ",\n"]\],"
puts $handle "\"pins\": \[[join $pins ",\n"]\],"
puts $handle "\"blockages\": \[[join $blockages ",\n"]\],"
puts $handle "\"flops\": \[[join $flops ",\n"]\],"
puts $handle "\"chains\": \[[join $chains ",\n"]\],"
puts $handle "\"cells\": \[[join $cells ","]\]"
puts $handle "}"
close $handle

# picture
save_image -resolution [expr {max(0.05, [um [[$block getDieArea] dx]] / 1600.0)}] $out/place.png
save_image -resolution [expr {max(0.05, [um [[$block getDieArea] dx]] / 480.0)}] $out/place_small.png
