# chains follow a serpentine over horizontal bands, so neighbours in a chain are neighbours on the die
set band_height 10.0

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops} {
  global band_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [flop_location $inst] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc net_of {terminal name} {
  set net [$terminal getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $terminal connect $net
  }
  return $net
}

# move an output port from its constant driver to a chain end, and drop the constant once it drives nothing
proc drop_if_unloaded {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        drop_if_unloaded $input
      }
    } else {
      error "scan stitch: [$net getName] is driven by [$inst getName] ($master), not by a constant"
    }
  }
  odb::dbNet_destroy $net
}

proc drive_port {bterm source} {
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    drop_if_unloaded $old
  }
  $bterm connect $source
}

# chain through the flops from one net to a new net at the end; returns the last flop's output net
proc stitch {flops first_net name} {
  set block [ord::get_db_block]
  set net $first_net
  set index 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [net_of [$inst findITerm QN] ${name}_$index]
    incr index
  }
  return $net
}

proc scan_flops {filter} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [{*}$filter $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc any_inst {inst} {
  return 1
}

# the flop whose data pin a flop reaches through at most three single-input cells
proc follower {from} {
  set nets [list [[$from findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
          return $inst
        }
        set inputs [lsearch -all [lmap pin [$inst getITerms] {$pin isInputSignal}] 1]
        if {[$iterm isInputSignal] && [llength $inputs] == 1} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set block [ord::get_db_block]
set report [open $out/scan_chains.txt w]

if {$top eq "ack_bank"} {
  set ordered [serpentine [scan_flops any_inst]]
  set count [llength $ordered]

  # the serpentine is cut into equal chains, chain 0 in the south
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set first [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in_$chain"]
    set last [stitch $members $first scan_chain${chain}]
    drive_port [$block findBTerm "scan_out\[$chain\]"] $last
    puts $report "chain $chain [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  }
}

if {$top eq "ack_tracker"} {
  # synchroniser stages stay together and in order, so a first stage feeds only its second
  set stages {}
  foreach pattern $sync_first_stages {
    set firsts [scan_flops [list apply {{pattern inst} {string match $pattern [$inst getName]}} $pattern]]
    if {[llength $firsts] != 1} {
      error "scan stitch: [llength $firsts] flops match the first stage $pattern"
    }
    set first [lindex $firsts 0]
    set second [follower $first]
    if {$second eq ""} {
      error "scan stitch: no second stage after [$first getName]"
    }
    lappend stages $first $second
  }

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ack_bank" && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  if {[dict size $banks] != 8} {
    error "scan stitch: [dict size $banks] banks found"
  }

  set spine {}
  foreach inst [scan_flops any_inst] {
    if {$inst ni $stages} {
      lappend spine $inst
    }
  }

  # four pair bands by count from the south, each split into a left and a right half for the pair's two banks
  set dbu [$block getDbUnitsPerMicron]
  set by_height [lmap item [lsort -real -index 0 [lmap inst $spine {list [lindex [flop_location $inst] 1] $inst}]] {lindex $item 1}]
  set count [llength $by_height]
  for {set pair 0} {$pair < 4} {incr pair} {
    set band [lrange $by_height [expr {$pair * $count / 4}] [expr {($pair + 1) * $count / 4 - 1}]]
    set by_x [lmap item [lsort -real -index 0 [lmap inst $band {list [lindex [flop_location $inst] 0] $inst}]] {lindex $item 1}]
    set half [expr {[llength $by_x] / 2}]
    foreach side {0 1} members [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      set ordered [serpentine $members]
      set length [llength $ordered]
      foreach part {0 1} {
        set chain [expr {4 * $pair + 2 * $side + $part}]
        set segment [lrange $ordered [expr {$part * $length / 2}] [expr {($part + 1) * $length / 2 - 1}]]
        if {$chain == 0} {
          set segment [concat $stages $segment]
        }
        set bank [dict get $banks [expr {$chain / 2}]]
        set bank_in [$bank findITerm "scan_in\[[expr {$chain % 2}]\]"]
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        $bank_in disconnect
        set last [stitch $segment $port_net scan_chain$chain]
        $bank_in connect $last
        puts $report "chain $chain [llength $segment] spine flops then [$bank getName] chain [expr {$chain % 2}]"
      }
    }
  }
}
close $report
