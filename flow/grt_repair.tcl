# =============================================================================
# grt_repair.tcl
# Repair on the global routes
# =============================================================================

# The flow's own repair at this step is turned off where this hook serves, so
# that the kit's delay cells can serve hold repair alone, as after the clock
# tree. Otherwise these are the flow's steps.

# Electrical repair
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Timing repair
estimate_parasitics -global_routing
repair_timing_helper -setup
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antennas and guides
repair_antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
