set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# window memory
lassign [dict get $sram_roles window] master pattern
set memory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
    lappend memory $inst
  }
}
if {[llength $memory] != 1} {
  error "window read: [llength $memory] $master instances match $pattern"
}
set memory [lindex $memory 0]

proc stops_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# fan-in of the write data, back to registers, memories and ports
set fanin [dict create]
set queue {}
foreach iterm [$memory getITerms] {
  if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend queue [$iterm getNet]
  }
}
set visited [dict create]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [stops_cone $inst] || [dict exists $fanin $inst]} continue
    dict set fanin $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
if {[dict size $fanin] == 0} {
  error "window read: no cell drives the write data of [$memory getName]"
}

# pin edge, west when unflipped and east when mirrored
set memory_box [$memory getBBox]
switch [$memory getOrient] {
  R0 { set buffer_x [expr {double([$memory_box xMin]) / $dbu - $pin_keepout - 1.0}] }
  MY { set buffer_x [expr {double([$memory_box xMax]) / $dbu + $pin_keepout + 1.0}] }
  default { error "window read: [$memory getName] is [$memory getOrient]" }
}

# The read data drives the write data's cone and registers itself. Every other load goes behind one
# buffer at the pin, which setup repair would take out again where that shortens its own path, so the
# buffers are held.
set buffers {}
set moved 0
foreach iterm [$memory getITerms] {
  set net [$iterm getNet]
  if {![string match rd_out* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
  set loads {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![dict exists $fanin $inst] && ![stops_cone $inst]} {
      lappend loads "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  if {[llength $loads] == 0} continue
  set pins [get_pins $loads]
  if {[llength $pins] != [llength $loads]} {
    error "window read: [llength $pins] of the [llength $loads] loads of [$net getName] found by name"
  }
  lassign [$iterm getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $window_read_buffer -load_pins $pins -location [list $buffer_x [expr {double($y) / $dbu}]] \
    -buffer_name window_read_[llength $buffers] -net_name window_read_net_[llength $buffers]]
  lappend buffers [sta::sta_to_db_inst $buffer]
  incr moved [llength $loads]
}
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
puts "window read: $moved loads of the read data behind [llength $buffers] buffers, [dict size $fanin] cells in the write data's fan-in"
