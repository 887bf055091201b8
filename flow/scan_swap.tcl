# every flop becomes its scan twin, with the scan input left for the stitch after placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net in $top"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} continue
  if {![dict exists $flop_map $base]} {
    error "scan swap: no scan twin for $master ([$inst getName])"
  }
  set twin [$db findMaster [dict get $flop_map $base]_ASAP7_75t_$vt]

  # swapMaster needs equal pin lists, so the flop is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan swap: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"
