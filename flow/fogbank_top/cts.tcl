# =============================================================================
# cts.tcl
# Top scan order by clock leaf, then repair
# =============================================================================

# The port budgets count from the mean clock arrival, which the constraints
# take from the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Scan order by leaf
# -----------------------------------------------------------------------------

# The top's own chains, on the ports that the stitch gave them
source [file join [file dirname [info script]] .. scan_reorder.tcl]
reorder_chains {0 1 2 3 20 21 22} $::env(REPORTS_DIR)/scan_reorder.rpt

# -----------------------------------------------------------------------------
# Clock targets
# -----------------------------------------------------------------------------

# The 1.2 GHz grade's layout settings name the script and its targets
if { [info exists ::env(CLOCK_TARGETS_TCL)] } {
  source $::env(CLOCK_TARGETS_TCL)
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing_helper -setup

# The kit's delay cells are barred with the other weak cells of the
# platform, which serves synthesis and setup repair. For hold they give the
# most delay for their area, where chains of fast buffers would otherwise
# build it at the fast corner, so they are freed for hold repair alone.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
