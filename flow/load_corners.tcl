source flow/config/common.tcl
source [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config/$::env(LEVEL).tcl"}]
set out $::env(OUT)
set_thread_count $threads

# views at both corners, the memories typical only
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach view [expr {[info exists block_views] ? $block_views : {}}] {
  read_lef [dict get $view lef]
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [corner_libs $corner] $sram_libs] {
    read_liberty -corner $corner $lib
  }
  foreach view [expr {[info exists block_views] ? $block_views : {}}] {
    read_liberty -corner $corner [dict get $view $corner]
  }
}
