# -----------------------------------------------------------------------------
# write_placed_views.tcl
# Netlist and estimated SPEF of a placed database
# -----------------------------------------------------------------------------

# A placed database has no extraction yet. Its wires are estimated from
# placement with the kit's layer RC, so the SPEF written here stands in for
# the extracted one until the final databases exist.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(RC_SCRIPT)

write_verilog $::env(VIEW_NETLIST)
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
