source flow/load.tcl
set stage $::env(STAGE)
set out [file normalize $out]
read_db $out/$stage.odb

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]

# The display controls take effect only inside a running viewer, so the pictures are drawn from there.
proc draw_pictures {} {
  global out stage width
  gui::fit

  # cells and signal wiring, without supplies, taps and fill
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {max(0.05, $width / 1600.0)}] $out/${stage}_layout.png
  save_image -resolution [expr {max(0.05, $width / 480.0)}] $out/${stage}_layout_small.png

  # cells alone, with the placement density
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution [expr {max(0.05, $width / 800.0)}] $out/${stage}_density.png
}
gui::show draw_pictures false
