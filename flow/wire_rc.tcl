source $platform/setRC.tcl

# Clock nets keep the platform's M5 figures, on which the clock trees' latencies were balanced.
set_wire_rc -clock -layer M5

# Signal layers take the capacitance per um that extraction gives in this level's own routed
# database (scripts/fit_wire_rc.py). With the platform's figures, bank nets of 3 to 15 fF came
# out 10 to 12% above their global-route estimate, and the bank lost 37.5 ps from global route
# to the extracted database (run 51).
set wire_scene [sta::cmd_scene]
foreach {name capacitance} $wire_capacitance {
  set layer [[ord::get_db_tech] findLayer $name]
  set resistance [expr {[sta::resistance_sta_ui [est::layer_resistance $layer $wire_scene]] * 1e-6}]
  set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [expr {[sta::resistance_sta_ui [est::wire_signal_resistance $wire_scene]] * 1e-6}] \
  -capacitance $signal_capacitance
