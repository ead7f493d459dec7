# =============================================================================
# timing_model.tcl
# Liberty view of a level at one corner
# =============================================================================

# One corner per session. With several corners loaded, every view would get
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# -----------------------------------------------------------------------------
# Constraints without drivers
# -----------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# view, so the view is written from a copy of the constraints without them
set ::clock_tree_built [expr { $::env(STAGE) ne "3_5_place_dp" }]
set source [open $::env(RESULTS_DIR)/1_2_yosys.sdc]
set copy   [open $::env(ABSTRACT_DIR)/${design}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $::env(ABSTRACT_DIR)/${design}_$corner.sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
if { $::clock_tree_built } {
  read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$corner.lib

# -----------------------------------------------------------------------------
# Mean register insertion
# -----------------------------------------------------------------------------

# The view gives the top's tree builder only the earliest and the latest
# register, and the builder balances the latest against the top's flops. The
# mean late arrival at the flops is written beside the view, so that the top
# can bring the partition's registers to its own mean.
if { $::clock_tree_built } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $master] || [string match fakeram* $master] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "no register clock pin found for the mean insertion"
  }
  set figure [open $::env(ABSTRACT_DIR)/${design}_${corner}_insertion.txt w]
  puts $figure [format "mean_register_insertion_ps %.2f" [expr { $sum / $count }]]
  puts $figure "registers $count"
  close $figure
}
