source flow/config/common.tcl
source flow/config/ack_tracker.tcl
set out $::env(OUT)
set net_name $::env(NET)
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "flat"}]
set_thread_count 4

# top and bank databases
read_db $::env(TOP_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $::env(BANK_DB)
set bank_block [[$bank_db getChip] getBlock]
if {[$bank_block getName] ne "ack_bank"} {
  error "ir_flat: $::env(BANK_DB) holds [$bank_block getName], not ack_bank"
}
foreach master $sram_masters lef $sram_lefs {
  if {[$db findMaster $master] eq "NULL"} {
    read_lef $lef
  }
}

# workload of the sign-off IR runs
proc read_run {path} {
  namespace eval ::so {}
  set values {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set ::so::(watts|ohms|volts) } $line -> name]} {
      eval $line
      dict set values $name [set ::so::$name]
    }
  }
  close $handle
  foreach name {watts ohms volts} {
    if {![dict exists $values $name]} {
      error "ir_flat: $path sets no ::so::$name"
    }
  }
  return $values
}
set top_run [read_run $::env(TOP_RUN)]
set bank_run [read_run $::env(BANK_RUN)]
foreach name {ohms volts} {
  if {[dict get $top_run $name] ne [dict get $bank_run $name]} {
    error "ir_flat: the two runs set different $name"
  }
}
set top_watts [dict get $top_run watts]
set bank_watts [dict get $bank_run watts]
set bank_total 0.0
dict for {name watts} $bank_watts {
  set bank_total [expr {$bank_total + $watts}]
}
set run_total 0.0
dict for {name watts} $top_watts {
  set run_total [expr {$run_total + $watts}]
}

# same vias in the top, matched on name and shape or copied
proc shapes_of {via} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc top_via {bank_via} {
  global block tech top_vias
  if {[dict exists $top_vias $bank_via]} {
    return [dict get $top_vias $bank_via]
  }
  set name [$bank_via getName]
  set via [$block findVia $name]
  if {$via eq "NULL" || [shapes_of $via] ne [shapes_of $bank_via]} {
    set via [odb::dbVia_create $block bank_$name]
    if {[$bank_via hasParams]} {
      set params [$bank_via getViaParams]
      $params setBottomLayer [$tech findLayer [[$params getBottomLayer] getName]]
      $params setCutLayer [$tech findLayer [[$params getCutLayer] getName]]
      $params setTopLayer [$tech findLayer [[$params getTopLayer] getName]]
      $via setViaParams $params
    } else {
      foreach box [$bank_via getBoxes] {
        odb::dbBox_create $via [$tech findLayer [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    if {[shapes_of $via] ne [shapes_of $bank_via]} {
      error "ir_flat: via $name could not be copied"
    }
  }
  # A mirrored bank would need each via mirrored too, so only vias that are symmetric about their origin are taken.
  set shapes [shapes_of $via]
  set mirrored [lsort [lmap shape $shapes {
    lassign $shape layer x_low y_low x_high y_high
    list $layer [expr {-$x_high}] $y_low [expr {-$x_low}] $y_high
  }]]
  if {$mirrored ne $shapes} {
    error "ir_flat: via $name is not symmetric about its origin"
  }
  dict set top_vias $bank_via $via
  return $via
}
set top_vias {}

# power of the top's own cells
set applied_watts 0.0
set top_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] ne "ack_bank" && [dict exists $top_watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $top_watts $name]
    set applied_watts [expr {$applied_watts + [dict get $top_watts $name]}]
    incr top_cells
  }
}

# orientation of a bank cell under the bank's own
set under_orient {
  R0 {R0 R0 MX MX MY MY R180 R180}
  MY {R0 MY MX R180 MY R0 R180 MX}
}

# flatten every bank
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ack_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "ir_flat: [llength $banks] ack_bank instances in the top, expected 8"
}
set bank_power_names {}
set memory_copies {}
set copied_cells 0
set left_fillers 0
set memories [open $out/memories.txt w]
foreach bank $banks {
  set bank_name [$bank getName]
  set orient [$bank getOrient]
  if {![dict exists $under_orient $orient]} {
    error "ir_flat: $bank_name is placed $orient, only R0 and MY are flattened"
  }
  lassign [$bank getOrigin] origin_x origin_y
  set mirror [expr {$orient eq "MY" ? -1 : 1}]
  set key [string map {\\ {}} $bank_name]
  if {![dict exists $top_watts $key]} {
    error "ir_flat: the top run gives $key no power"
  }
  lappend bank_power_names $key
  # The abstract model is the sign-off's own, kept to read the grid around each bank's single node.
  if {$levels eq "abstract"} {
    psm::set_inst_power $bank [sta::cmd_scene] [dict get $top_watts $key]
    set applied_watts [expr {$applied_watts + [dict get $top_watts $key]}]
    continue
  }

  # cells and memories
  foreach cell [$bank_block getInsts] {
    set master [$cell getMaster]
    # Fillers draw no current and only repeat the rail under them, so they are left out to keep the grid small.
    if {[$master getType] eq "CORE_SPACER"} {
      incr left_fillers
      continue
    }
    set top_master [$db findMaster [$master getName]]
    if {$top_master eq "NULL"} {
      error "ir_flat: no master [$master getName] in the top"
    }
    set copy [odb::dbInst_create $block $top_master "$bank_name/[$cell getName]"]
    set box [$cell getBBox]
    set x [expr {$mirror > 0 ? $origin_x + [$box xMin] : $origin_x - [$box xMax]}]
    set turns [dict get $under_orient $orient]
    if {![dict exists $turns [$cell getOrient]]} {
      error "ir_flat: [$cell getName] is placed [$cell getOrient] in the bank"
    }
    $copy setOrient [dict get $turns [$cell getOrient]]
    $copy setLocation $x [expr {$origin_y + [$box yMin]}]
    set placed [$copy getBBox]
    if {[$placed xMin] != $x || [$placed xMax] != $x + [$box getDX] || [$placed yMin] != $origin_y + [$box yMin]} {
      error "ir_flat: [$copy getName] placed at [$placed xMin] [$placed yMin], expected $x"
    }
    $copy setPlacementStatus FIRM
    incr copied_cells
    set cell_key [string map {\\ {}} [$cell getName]]
    if {[$master getType] eq "BLOCK"} {
      puts $memories [$copy getName]
      if {![dict exists $bank_watts $cell_key]} {
        error "ir_flat: the bank run gives the memory $cell_key no power"
      }
      lappend memory_copies $copy [dict get $bank_watts $cell_key]
    }
    if {[dict exists $bank_watts $cell_key]} {
      psm::set_inst_power $copy [sta::cmd_scene] [dict get $bank_watts $cell_key]
      set applied_watts [expr {$applied_watts + [dict get $bank_watts $cell_key]}]
    }
  }

  # supply wiring
  foreach supply {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $supply] ROUTED]
    foreach bank_wire [[$bank_block findNet $supply] getSWires] {
      foreach box [$bank_wire getWires] {
        set shape [$box getWireShapeType]
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set x [expr {$origin_x + $mirror * $x}]
          set y [expr {$origin_y + $y}]
          if {[$box getTechVia] ne "NULL"} {
            odb::dbSBox_create $wire [$tech findVia [[$box getTechVia] getName]] $x $y $shape
          } else {
            odb::dbSBox_create $wire [top_via [$box getBlockVia]] $x $y $shape
          }
        } else {
          set x_low [expr {$mirror > 0 ? $origin_x + [$box xMin] : $origin_x - [$box xMax]}]
          set x_high [expr {$x_low + [$box xMax] - [$box xMin]}]
          odb::dbSBox_create $wire [$tech findLayer [[$box getTechLayer] getName]] \
            $x_low [expr {$origin_y + [$box yMin]}] $x_high [expr {$origin_y + [$box yMax]}] $shape
        }
      }
    }
  }
  odb::dbInst_destroy $bank
}
close $memories
puts "ir_flat: $levels, $copied_cells bank cells and memories copied, $left_fillers fillers left out"

# supplies of the copies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "ir_flat: $loose supply pins are not on a supply net"
}

set top_total [expr {$run_total - [llength $bank_power_names] * [dict get $top_watts [lindex $bank_power_names 0]]}]
puts [format "ir_flat: power top cells %.6e W, bank run %.6e W, bank in the top run %.6e W, applied %.6e W, top run %.6e W" \
  $top_total $bank_total [dict get $top_watts [lindex $bank_power_names 0]] $applied_watts $run_total]
if {$top_cells + [llength $bank_power_names] != [dict size $top_watts]} {
  error "ir_flat: [expr {[dict size $top_watts] - $top_cells - [llength $bank_power_names]}] instances of the top run are not in the top"
}
set expected [expr {$levels eq "flat" ? $top_total + [llength $banks] * $bank_total : $run_total}]
if {abs($applied_watts - $expected) > 1e-9} {
  error "ir_flat: power applied differs from the two runs' lists"
}

# The voltage file lists instance pins only, so in the abstract model a probe cell without power is set on
# the M5 landing of every via stack over a bank to read the grid there.
if {$levels eq "abstract"} {
  # The probe is read from LEF, because the timer does not know a master made in the database alone.
  set lef [open $out/ir_probe.lef w]
  puts $lef "VERSION 5.8 ;\nMACRO ir_probe_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [string tolower [[$block findNet $net_name] getSigType]] ;"
  puts $lef "    PORT\n      LAYER M5 ;\n        RECT 0 0 0.12 0.12 ;\n    END\n  END $net_name\nEND ir_probe_$net_name\nEND LIBRARY"
  close $lef
  read_lef -library $out/ir_probe.lef
  set probe [$db findMaster ir_probe_$net_name]
  set m5 [$tech findLayer M5]
  set probes 0
  foreach bank $banks {
    set box [$bank getBBox]
    foreach stack_wire [[$block findNet $net_name] getSWires] {
      foreach via [$stack_wire getWires] {
        if {![$via isVia] || [$via getBlockVia] eq "NULL" || [[$via getBlockVia] getBottomLayer] ne $m5} {
          continue
        }
        lassign [$via getViaXY] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set inst [odb::dbInst_create $block $probe "[$bank getName]/ir_probe_[incr probes]"]
        $inst setLocation [expr {$x - 60}] [expr {$y - 60}]
        $inst setPlacementStatus FIRM
        [$inst findITerm $net_name] connect [$block findNet $net_name]
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
      }
    }
  }
  puts "ir_flat: $probes probes on the via stacks over the banks"
}

# layers and supplies as in the sign-off run
puts "ir_flat: supply [dict get $top_run volts] V"
dict for {layer ohms} [dict get $top_run ohms] {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage [dict get $top_run volts]
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# The solver feeds a net at its pins, so the net's own pins become wires and the bumps become its only pin.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_flat_source]
}
set pin [odb::dbBPin_create $port]

# each source a square of the strap's width beneath it
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach strap [$net getSWires] {
  foreach box [$strap getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq $top_supply_layer} {
      lappend straps $box
    }
  }
}
set sources 0
set handle [open $::env(SOURCES)]
while {[gets $handle line] >= 0} {
  lassign $line source_net layer_name x y
  if {$source_net ne $net_name} {
    continue
  }
  if {$layer_name ne $top_supply_layer} {
    error "ir_flat: the $net_name source at $line is not on $top_supply_layer"
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set half ""
  foreach box $straps {
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      set half [expr {min([$box getDX], [$box getDY]) / 2}]
      break
    }
  }
  if {$half eq ""} {
    error "ir_flat: the $net_name source at $line lies on no $layer_name strap of $net_name"
  }
  odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  incr sources
}
close $handle
if {$sources == 0} {
  error "ir_flat: no source for $net_name in $::env(SOURCES)"
}
$pin setPlacementStatus FIRM
puts "ir_flat: $sources sources on $net_name"

# The sign-off's list gives each memory its Liberty power plus the estimate, and the specification
# takes the estimate as its whole power, so each figure is solved in turn on the same grid.
set list_watts $applied_watts
foreach figure $::env(FIGURES) {
  set figure_watts $list_watts
  foreach {copy watts} $memory_copies {
    if {$figure eq "specification"} {
      set master [[$copy getMaster] getName]
      if {![dict exists $::env(MEMORY_WATTS) $master]} {
        error "ir_flat: the specification gives $master no power"
      }
      set figure_watts [expr {$figure_watts - $watts + [dict get $::env(MEMORY_WATTS) $master]}]
      set watts [dict get $::env(MEMORY_WATTS) $master]
    } elseif {$figure ne "list"} {
      error "ir_flat: no power figure $figure"
    }
    psm::set_inst_power $copy [sta::cmd_scene] $watts
  }
  puts [format "ir_flat: solving %s %s, %d memories, applied %.6e W" $net_name $figure [expr {[llength $memory_copies] / 2}] $figure_watts]
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.$figure.voltage.csv
  puts "ir_flat: solved $net_name $figure"
}
