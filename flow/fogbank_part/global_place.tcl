# =============================================================================
# global_place.tcl
# Partition steps after the first global placement
# =============================================================================

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. control_trees.tcl]
