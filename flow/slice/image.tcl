# -----------------------------------------------------------------------------
# image.tcl
# Placement or layout picture of the slice
# -----------------------------------------------------------------------------

# IMAGE_DB names the stage; the routed picture shows the signal layers.
read_db $::env(BUILD_DIR)/$::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
if {$::env(IMAGE_LAYERS) ne ""} {
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
}
gui::fit
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
exit
