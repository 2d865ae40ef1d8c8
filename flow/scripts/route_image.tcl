# ============================================================================
# route_image.tcl
# Picture of the routed design, signal wires and cells, supplies hidden
# ============================================================================

# Run: openroad -no_init -exit flow/scripts/route_image.tcl with IMAGE_DB
# (the routed database) and IMAGE_OUT (a .png). The GUI starts off screen.
read_db $::env(IMAGE_DB)
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $::env(IMAGE_OUT)
} false
