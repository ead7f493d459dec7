# =============================================================================
# place_report.tcl
# Timing and area after detailed placement
# =============================================================================

set report $::env(REPORTS_DIR)/3_place_timing.rpt

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set summary [open $report w]
puts $summary [format "worst setup slack ps  %.1f" [worst_slack -max]]
puts $summary [format "total negative ps     %.1f" [total_negative_slack -max]]
puts $summary [format "worst hold slack ps   %.1f" [worst_slack -min]]
close $summary

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_supply.tcl]
