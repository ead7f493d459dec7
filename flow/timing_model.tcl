# =============================================================================
# timing_model.tcl
# Liberty view of the placed partition
# =============================================================================

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# -----------------------------------------------------------------------------
# Constraints without drivers
# -----------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# view, so the view is written from a copy of the constraints without them
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set copy   [open $::env(ABSTRACT_DIR)/fogbank_part.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $::env(ABSTRACT_DIR)/fogbank_part.sdc

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fogbank_part -cell_name fogbank_part $::env(ABSTRACT_DIR)/fogbank_part.lib
