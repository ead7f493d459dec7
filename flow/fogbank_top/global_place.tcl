# =============================================================================
# global_place.tcl
# Top steps after the first global placement
# =============================================================================

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# The region kept the top's own cells in the top region while they were
# placed. Repair buffers join the group of the cell that drives them, and the
# link wires need theirs in the channels, so the region goes now.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] .. control_trees.tcl]
