source flow/load_corners.tcl

read_db $out/groute.odb
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
source flow/wire_rc.tcl

# detailed route
set_thread_count $threads
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# router violations
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match violation* [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts "route: $markers router violations"
check_antennas

write_db $out/route.odb
