source flow/config/common.tcl
source [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config/$::env(LEVEL).tcl"}]
set out $::env(OUT)
set_thread_count $threads

# views
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib [concat [corner_libs $corner] $sram_libs] {
  read_liberty $lib
}
foreach view [expr {[info exists block_views] ? $block_views : {}}] {
  read_lef [dict get $view lef]
  read_liberty [dict get $view $corner]
}

# A constraint that names nothing stops the stage, since the timer only warns about it.
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-0366|STA-0367|STA-0368|STA-0369|not found} $messages]} {
    error "constraints: $file names objects that do not exist"
  }
}

# Every supply pin of every instance must sit on a supply net, or the stage stops.
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "supplies: [llength $loose] supply pins are not on a supply net, e.g. [lrange $loose 0 4]"
  }
}
