# =============================================================================
# path_classes.tcl
# Setup endpoints of one stage by class of path
# =============================================================================

proc fail {message} {
  puts "PATH CLASSES FAIL  $message"
  exit 1
}

foreach name {STAGE CLASS_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not given"
  }
}
set database $::env(RESULTS_DIR)/$::env(STAGE).odb
set constraints $::env(RESULTS_DIR)/1_2_yosys.sdc
foreach path [list $database $constraints] {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "$path is missing or empty"
  }
}

# Ends within this many ps of failing are counted as near
set near_ps 25
if { [info exists ::env(CLASS_NEAR_PS)] } {
  set near_ps $::env(CLASS_NEAR_PS)
}

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires are extracted and read back for each corner. The constraints'
# loads need the wires read once more after them.
proc wires {} {
  if { $::routed } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::spef
    }
  } else {
    estimate_parasitics -placement
  }
}
set routed [regexp {^[56]_} $::env(STAGE)]
set built [regexp {^[456]_} $::env(STAGE)]
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(CLASS_REPORT)].spef
  write_spef $spef
}
wires

# After the tree, the port budgets count from the built tree
if { $built } {
  set ::clock_tree_built 1
}
read_sdc $constraints
if { $built } {
  set_propagated_clock [all_clocks]
}
wires

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

proc module_of {name} {
  return [lindex [split $name "./"] 0]
}

proc master_of {pin} {
  if { [get_property $pin is_port] } {
    return ""
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# First match wins, in the order of the plan's list of path classes
proc classify {start_pin end_pin} {
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_port [get_property $start_pin is_port]
  set end_port [get_property $end_pin is_port]
  set start_master [master_of $start_pin]
  set end_master [master_of $end_pin]

  if { [regexp {u_running_total\.total\[} $start] && [regexp {u_running_total\.total\[} $end] } {
    return running_total_loop
  }
  if { [regexp {^u_sequencer} $start] && [regexp {^u_run_eval} $end] } {
    return sequencer_to_run_eval
  }
  if { [regexp {^u_running_total} $start] && [regexp {^u_range} $end] } {
    return running_total_to_range
  }
  if { [string match fakeram* $start_master] } {
    return sram_read
  }
  if { [string match fakeram* $end_master] } {
    return sram_input
  }
  if { [string match ICG* $end_master] } {
    return clock_gate_enable
  }
  if { ($start_port && [regexp {^(blk_|bm_ready)} $start]) || ($end_port && [regexp {^(bm_|blk_ready)} $end]) } {
    return link_return_ports
  }
  if { $start_master eq "fogbank_part" || $end_master eq "fogbank_part" } {
    return link_return_wires
  }
  if { $start_port || $end_port } {
    return ports
  }
  return "other [module_of $start] > [module_of $end]"
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max [expr { $near_ps * 1.0 }] -sort_by_slack]

set classes [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set class [classify $start_pin $end_pin]
  if { ![dict exists $classes $class] } {
    dict set classes $class [dict create failing 0 near 0 worst $slack \
      example "[get_full_name $start_pin] > [get_full_name $end_pin]"]
  }
  if { $slack < 0 } {
    dict with classes $class { incr failing }
  } else {
    dict with classes $class { incr near }
  }
}

set report [open $::env(CLASS_REPORT) w]
set heading [format "%-40s %8s %8s %10s  %s" class failing near "worst ps" "worst path"]
puts $report "setup ends of $::env(DESIGN_NAME) at $::env(STAGE), [expr { $routed ? {extracted} : {estimated} }] wires, near = within $near_ps ps"
puts $report $heading
puts $heading
set rows {}
dict for {class figures} $classes {
  lappend rows [list $class {*}[dict values $figures]]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row class failing near worst example
  set line [format "%-40s %8d %8d %10.1f  %s" $class $failing $near $worst $example]
  puts $report $line
  puts $line
}
if { [llength $rows] == 0 } {
  puts $report "no setup end within $near_ps ps"
  puts "no setup end within $near_ps ps"
}
close $report
