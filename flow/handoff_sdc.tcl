# =============================================================================
# handoff_sdc.tcl
# One mode's constraints as they resolve on the layout
# =============================================================================

# All three corners in one session, so that each port budget is counted from
# one register that lies near the mean clock arrival at every corner
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE).spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# The resolved file no longer needs the sign-off procedures that the committed
# one sources, and names the reference registers outright
write_sdc -digits 6 $::env(HANDOFF_SDC)

# Library names differ by corner, so derates and drivers name the cells
# alone, and each derate then stands once
set stream [open $::env(HANDOFF_SDC)]
set text [regsub -all {get_lib_cells \{[^/\}]+/} [read $stream] "get_lib_cells \{*/"]
set text [regsub -all -line {^set_driving_cell -library \S+ } $text "set_driving_cell "]
close $stream
set kept {}
set seen {}
foreach line [split $text "\n"] {
  if { [string match "set_timing_derate*get_lib_cells*" $line] } {
    if { $line in $seen } {
      continue
    }
    lappend seen $line
  }
  lappend kept $line
}
set stream [open $::env(HANDOFF_SDC) w]
puts -nonewline $stream [join $kept "\n"]
close $stream
