# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold across both levels, one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/flat_load.tcl

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_tns -digits 1

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "FLAT setup %.1f %d hold %.1f %d" [expr {$setup * 1e12}] [sta::endpoint_violation_count max] \
  [expr {$hold * 1e12}] [sta::endpoint_violation_count min]]
