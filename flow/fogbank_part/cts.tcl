# =============================================================================
# cts.tcl
# Partition scan order by clock leaf, then repair
# =============================================================================

# The port budgets count from the mean clock arrival, which the constraints
# take from the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Scan order by leaf
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan_reorder.tcl]
reorder_chains {0 1 2 3} $::env(REPORTS_DIR)/scan_reorder.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing_helper -setup

# The kit's delay cells serve hold repair alone, as at the top
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
