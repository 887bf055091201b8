source flow/load.tcl
read_verilog $out/synth.v
link_design $top
read_constraints constraints/$top.sdc
source flow/wire_rc.tcl

source flow/scan_swap.tcl

# areas from the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline at the target utilisation and aspect
# Taps are estimated at 5.5 a row, the end caps beside the memories included, as counted on a placed bank.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
if {[llength $bank_outline]} {
  lassign $bank_outline width height
} else {
  set planned [expr {$cell_area * (1.0 + $repair_allowance) + $macro_area}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set core [expr {$planned / $target_utilisation}]
    set m $core_margin
    set a $aspect_ratio
    set height [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a + 1) * ($a + 1) - 4 * $a * (4 * $m * $m - $core))) / (2 * $a)}]
    set width [expr {$aspect_ratio * $height}]
    set rows [expr {int(($height - 2 * $m) / $row_height)}]
    set taps [expr {5.5 * $rows}]
    set planned [expr {$cell_area * (1.0 + $repair_allowance) + $macro_area + $taps * $tap_area}]
  }
  set width [expr {ceil($width / 0.432) * 0.432}]
  set height [expr {round($height / $row_height) * $row_height}]
}
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$width - $core_margin}]
set y1 [expr {$height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $x0 $y0 $x1 $y1] -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, aspect %.3f, cells %.1f um2, macros %.1f um2" $width $height [expr {$width / $height}] $cell_area $macro_area]

# memories by role
proc find_sram {role} {
  global sram_roles
  lassign [dict get $sram_roles $role] master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] $master instances match $pattern for the $role memory"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc put_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [snap $y 0.048]] -orientation $orient
  $inst setPlacementStatus FIRM
}

set bitmap [find_sram bitmap]
set send_times [find_sram send_times]
set received [find_sram received]
set window [find_sram window]
set wide_w [expr {double([[$bitmap getMaster] getWidth]) / $dbu}]
set wide_h [expr {double([[$bitmap getMaster] getHeight]) / $dbu}]
set narrow_h [expr {double([[$window getMaster] getHeight]) / $dbu}]
set core_h [expr {$y1 - $y0}]

# Bitmap and send times stand at the far edge, mirrored so their pins face the merge logic.
# Received ranges and window face the same logic from the pin side, leaving a channel for the port registers.
# The bitmap is the upper one, so its read and write data pins, which sit in the lower half of a memory's
# pin edge, lie near the middle of the bank. At the bottom edge the logic around them had half the room,
# and global routing overflowed there once the loss frontier was added (run 25). The window memory stands
# above the received ranges, at the same height as the bitmap's data pins, because the frontier forwarded
# from the encoder beside the bitmap reaches the window stage's chunk start in one cycle, and across the
# bank's height that path missed by 157 ps after the tree (run 27). The window memory is mirrored, so its
# pins face the port channel: its read-modify-write cone compares the read data with the update's packet
# number from the registers there, and facing the middle it was placed across the memory from its own pins,
# 133 ps of wire from the read data to its first gate at global route (run 48).
set east_x [expr {$x1 - $pin_channel - $wide_w}]
if {2 * $wide_h + $macro_channel <= $core_h} {
  set stack [expr {$y0 + ($core_h - 2 * $wide_h - $macro_channel) / 2}]
  put_sram $send_times $x0 $stack MY
  put_sram $bitmap $x0 [expr {$stack + $wide_h + $macro_channel}] MY
  set stack [expr {$y0 + ($core_h - $narrow_h - $wide_h - $macro_channel) / 2}]
  put_sram $received $east_x $stack R0
  put_sram $window $east_x [expr {$stack + $wide_h + $macro_channel}] MY
} else {
  # a short outline takes the three wide memories side by side
  set stack [expr {$y0 + ($core_h - $wide_h) / 2}]
  set gap [expr {3 * $macro_channel}]
  put_sram $send_times $x0 $stack MY
  put_sram $bitmap [expr {$x0 + $wide_w + $gap}] $stack MY
  put_sram $received [expr {$x0 + 2 * ($wide_w + $gap)}] $stack MY
  put_sram $window [expr {max($east_x, $x0 + 3 * ($wide_w + $gap))}] [expr {$y0 + ($core_h - $narrow_h) / 2}] R0
}

# pins on the spine edge, south to north: test inputs, update, clock, events, status, scan outputs
set order {}
foreach group {{scan_in* scan_en test_mode} {rst up_valid up_data*} {clk} {ev_valid ev_slot ev_data*} {st_ready st_overflow st_mismatch} {scan_out*}} {
  foreach pattern $group {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $order $name] < 0} {
        lappend names $name
      }
    }
    foreach name [lsort -dictionary $names] {
      lappend order $name
    }
  }
}
if {[llength $order] != [llength [$block getBTerms]]} {
  error "floorplan: [expr {[llength [$block getBTerms]] - [llength $order]}] ports have no place in the pin order"
}

set first [expr {$y0 + 1.0}]
set pitch [expr {floor(($y1 - 1.0 - $first) / [llength $order] / 0.048) * 0.048}]
if {$pitch < 0.096} {
  error "floorplan: [llength $order] pins need [expr {[llength $order] * 0.096}] um of edge"
}
set y [expr {[snap $first 0.048] + 0.012}]
foreach name $order {
  place_pin -pin_name $name -layer $pin_layer -location [list $width $y] -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts [format "pins: %d on %s at %.3f um pitch" [llength $order] $pin_layer $pitch]

# rows and taps, clear of the memories' pin sides by the keep-out
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $pin_keepout -halo_width_y $macro_halo

# report
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set handle [open $out/floorplan.txt w]
puts $handle [format "die %.3f %.3f" $width $height]
puts $handle [format "core %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
puts $handle [format "cell_area %.1f" $cell_area]
puts $handle [format "macro_area %.1f" $macro_area]
puts $handle [format "utilisation_pct %.2f" [expr {100.0 * $used / $core_area}]]
close $handle
write_db $out/floorplan.odb
