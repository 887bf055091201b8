source flow/load.tcl
read_verilog $out/synth.v
link_design $top
read_constraints constraints/$top.sdc
source flow/wire_rc.tcl

source flow/scan_swap.tcl

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# banks by index, pair p in row p with the even bank on the left
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ack_bank"} {
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      error "floorplan: no bank index in [$inst getName]"
    }
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 8} {
  error "floorplan: [dict size $banks] banks found"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_w [expr {double([$bank_master getWidth]) / $dbu}]
set bank_h [expr {double([$bank_master getHeight]) / $dbu}]

# die from the bank outline: two columns about the spine, four rows
# The row pitch is kept on the 48 nm M4 grid, so that the bank pins land on the top's tracks.
# A margin of 2.16 um clears the south and north rails from the die edge, where their vias would be cut.
set margin 2.16
set right_x [snap [expr {$bank_w + $spine_width}] 0.432]
set width [expr {$right_x + $bank_w}]
set row_pitch [expr {ceil(($bank_h + $bank_channel) / 0.048 - 1e-6) * 0.048}]
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_y [expr {$margin + $row * $row_pitch}]
}
set core_top [expr {$margin + ceil(([lindex $row_y 3] + $bank_h - $margin) / $row_height - 1e-6) * $row_height}]
set height [expr {$core_top + $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $margin $width $core_top] -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "die: %.3f x %.3f um, bank %.3f x %.3f um, spine %.3f um" $width $height $bank_w $bank_h [expr {$right_x - $bank_w}]]

dict for {index inst} $banks {
  set row [expr {$index / 2}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list 0 [lindex $row_y $row]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $right_x [lindex $row_y $row]] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# channels between banks take no logic, to leave their routing to the bank pins' neighbours
for {set row 1} {$row < 4} {incr row} {
  set low [expr {[lindex $row_y [expr {$row - 1}]] + $bank_h}]
  set high [lindex $row_y $row]
  create_blockage -region [list 0 $low $bank_w $high] -soft
  create_blockage -region [list $right_x $low $width $high] -soft
}

# pins
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [lsearch -exact $found [$bterm getName]] < 0} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

proc place_row {names layer edge start pitch} {
  global width height
  set position $start
  foreach name $names {
    switch $edge {
      south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.032 0.320} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $position $height] -pin_size {0.032 0.320} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.320 0.032} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

set pitch 0.256
set centre [snap [expr {$width / 2}] 0.064]

# south: decoder 0 and the notice port west of the clock, reset beside it, decoder 1 east
set rx_fields {valid ready data* first last bytes* conn* space}
set west_names [concat [ports [lmap field $rx_fields {string cat rx0_ $field}]] [ports {ntc_valid ntc_ready ntc_data*}]]
place_pin -pin_name clk -layer $pin_layer_south -location [list $centre 0] -pin_size {0.032 0.320} -force_to_die_boundary
place_row rst_n $pin_layer_south south [expr {$centre + 4 * $pitch}] $pitch
place_row [lreverse $west_names] $pin_layer_south south [expr {$centre - 4 * $pitch}] -$pitch
place_row [ports [lmap field $rx_fields {string cat rx1_ $field}]] $pin_layer_south south [expr {$centre + 8 * $pitch}] $pitch

# north: events over the spine
set events [ports {evt0_valid evt0_data* evt1_valid evt1_data*}]
place_row $events $pin_layer_north north [expr {$centre - [llength $events] * $pitch / 2}] $pitch

# west: AXI and scan at mid-height
set west [ports {s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* axi_phase scan_en test_mode scan_in* scan_out*}]
place_row $west $pin_layer_west west [snap [expr {$height / 2 - [llength $west] * $pitch / 2}] 0.064] $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no place [lrange $unplaced 0 9]"
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.0 -halo_width_y 1.0

set handle [open $out/floorplan.txt w]
puts $handle [format "die %.3f %.3f" $width $height]
puts $handle [format "bank %.3f %.3f" $bank_w $bank_h]
puts $handle [format "spine %.3f" [expr {$right_x - $bank_w}]]
puts $handle "rows [lmap y $row_y {format %.3f $y}]"
close $handle
write_db $out/floorplan.odb
