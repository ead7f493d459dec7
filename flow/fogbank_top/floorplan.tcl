# =============================================================================
# floorplan.tcl
# Top steps after the floorplan
# =============================================================================

source [file join [file dirname [info script]] .. scan_swap.tcl]

# The router's own settings are kept in the database from here on
source $::env(LAYOUT_TOOL_TOP_TCL)
