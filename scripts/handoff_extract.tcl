# -----------------------------------------------------------------------------
# handoff_extract.tcl
# Parasitics of one final database at one corner
# -----------------------------------------------------------------------------

read_db $::env(EXTRACT_DB)

# The kit's rules hold one model, used for every corner.
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
