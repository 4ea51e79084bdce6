# -----------------------------------------------------------------------------
# image.tcl
# Placement picture of the slice
# -----------------------------------------------------------------------------

read_db $::env(BUILD_DIR)/4_place.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::fit
save_image -area $area -resolution 0.1 $::env(BUILD_DIR)/place.png
exit
