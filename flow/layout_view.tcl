# Cells and macros without wires; at coarser scales the viewer leaves the cells out
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false

# The routed picture adds the signal and clock wires, and leaves the supply grid out
if {[info exists ::env(KBMR_IMAGE_WIRES)] && $::env(KBMR_IMAGE_WIRES)} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Misc/Instances/Pins" visible true

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 700.0}] $::env(KBMR_IMAGE)
