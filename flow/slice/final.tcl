# -----------------------------------------------------------------------------
# final.tcl
# Filler, supply hook-up, final database and parasitics
# -----------------------------------------------------------------------------

source flow/common/procs.tcl
source flow/slice/backend.tcl
set ::clock_tree_built 1
load_corners 6_route.odb

# -----------------------------------------------------------------------------
# filler and supplies
# -----------------------------------------------------------------------------

# Every row is filled, as the ASAP7 layout checks expect. Decap is left
# out, because cells added after routing can break spacing to the wires.
filler_placement $filler_cells
check_placement -verbose

# Cells added by the tree, repair and filler get their supply pins here,
# by the rules that the power grid stage stored in the database.
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "final: $floating supply pins are on no net"
}

# -----------------------------------------------------------------------------
# final views
# -----------------------------------------------------------------------------

# Database and DEF go out before extraction, which drops the router's
# patches.
write_stage 7_final.odb
write_def $::build_dir/7_final.def
write_verilog $::build_dir/7_final.v

extract_corners $::build_dir/7_final.spef
report_stage 7_final
report_corners 7_final
report_clock_tree 7_final
