# =============================================================================
# named_paths.tcl
# Slack of the paths that the run records follow
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/named_paths.rpt w]

# Worst path into a set of endpoints, as one line
proc path_line {name endpoints} {
  set paths [find_timing_paths -to $endpoints -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path ends at the $name endpoints"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%-20s slack_ps %7.1f  from %s  to %s" $name [get_property $path slack] $start $end]
}

# Running-total loop, the total register back into itself
set totals [get_cells -quiet -regexp {u_running_total\.total\[[0-9]+\].*}]
if {[llength $totals] > 0} {
  puts $report [format "%-20s %d registers" running_total_bits [llength $totals]]
  puts $report [path_line running_total_loop [get_pins -of_objects $totals -filter "direction == input && name == D"]]
}

# Links, both directions, at the partitions' pins
set partitions [get_cells -quiet {u_part*}]
if {[llength $partitions] > 0} {
  puts $report [path_line block_link [get_pins -of_objects $partitions -filter "direction == input && name =~ blk_*"]]
  set returns [get_nets -quiet -of_objects [get_pins -of_objects $partitions -filter "direction == output && name =~ bm_*"]]
  puts $report [path_line bitmap_return [get_pins -of_objects $returns -filter "direction == input"]]
}
close $report
