# ============================================================================
# layout_view.tcl  Display settings of the layout picture
# ============================================================================

# Cells, macros, pins and the upper grid, without the signal layers below M4
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/M3" visible false
if {[info exists ::env(PICTURE_HIDE_LAYERS)]} {
  foreach layer $::env(PICTURE_HIDE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The offscreen window has no size of its own, so the area is given: the
# die, or PICTURE_AREA in um.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
