source flow/load.tcl
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]

# The views carry no driver on clk, because write_timing_model would add it to every arc.
set timing_views 1
if {$source eq "final"} {
  read_db $out/final.odb
  set ::clock_tree_built 1
  read_constraints constraints/$top.sdc
  read_spef $out/final.spef
} else {
  read_db $out/place.odb
  read_constraints constraints/$top.sdc
  source flow/wire_rc.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
