# -----------------------------------------------------------------------------
# image.tcl
# Instance and blockage outlines of the placed top
# -----------------------------------------------------------------------------

read_db $::env(BUILD_DIR)/$::env(IMAGE_DB)

set block [ord::get_db_block]
set file [open $::env(BUILD_DIR)/4_place_outlines.txt w]
set die [$block getDieArea]
puts $file "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file "[[$inst getMaster] getName] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "blockage - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
