source flow/load.tcl
read_db $out/floorplan.odb
read_constraints constraints/$top.sdc

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, the straps being the bank's supply pins
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset

# straps at rows cut by a memory
# A row that stops at a memory's keep-out is fed by its rails from one side only, and the tree's buffers
# beside the keep-out read the bank's worst static drop (0.631% at x 113.3 um in run 58, 0.582% in run 60,
# against 0.5%). Each row end or start at a memory that has no strap pair within 1 um inside it gets a pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pair_width [expr {2 * 0.12 + 0.072}]
set cut_edges {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < [$core xMax]} {
    dict set cut_edges [expr {double([$box xMax]) / $dbu - 0.5 - $pair_width}] 1
  }
  if {[$box xMin] > [$core xMin]} {
    dict set cut_edges [expr {double([$box xMin]) / $dbu + 0.5}] 1
  }
}
set core_x [expr {double([$core xMin]) / $dbu}]
set added {}
foreach x [lsort -real [dict keys $cut_edges]] {
  set offset [expr {$x - $core_x}]
  set nearest [expr {$strap_offset + round(($offset - $strap_offset) / $strap_pitch) * $strap_pitch}]
  if {abs($nearest - $offset) <= 1.0} continue
  add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset -number_of_straps 1
  lappend added [format %.3f $x]
}
puts "pdn: strap pairs added at the rows cut by memories, x [join $added {, }] um"
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# memories, whose M4 supply bars the straps cross
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies
write_db $out/pdn.odb
