# =============================================================================
# flat_timing.tcl
# Flat setup and hold across top and partitions
# =============================================================================

proc fail {message} {
  puts "FAIL  $message"
  if { [info exists ::report] } {
    puts $::report "FAIL  $message"
    close $::report
  }
  exit 1
}

proc say {line} {
  puts $line
  puts $::report $line
}

proc input_file {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not given"
  }
  foreach path $::env($name) {
    if { ![file readable $path] || [file size $path] == 0 } {
      fail "$name: $path is missing or empty"
    }
  }
  return $::env($name)
}

# -----------------------------------------------------------------------------
# Estimated parasitics of one placed level
# -----------------------------------------------------------------------------

# Before routing there is no SPEF, so this session writes one level's wires
# as estimated from its placement, for the flat session to read
if { [info exists ::env(FLAT_ESTIMATE_DEF)] } {
  foreach lef [input_file FLAT_LEFS] {
    read_lef $lef
  }
  foreach library [input_file FLAT_LIBS] {
    read_liberty $library
  }
  read_def [input_file FLAT_ESTIMATE_DEF]
  source [input_file FLAT_RC]
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  exit 0
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

set report [open $::env(FLAT_REPORT) w]
set paths  [open [file rootname $::env(FLAT_REPORT)]_paths.rpt w]

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set estimate  [expr { [info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) }]
set prefix    flat_timing_${mode}_$corner
set sdc       [input_file FLAT_SDC]
set top_spef  [input_file FLAT_TOP_SPEF]
set part_spef [input_file FLAT_PART_SPEF]
set pending   [input_file FLAT_PENDING]

# The SDC sets variables of its own in this scope (partitions, period), so
# names here keep clear of them
set lane_partitions {u_part0 u_part1 u_part2 u_part3}

if { $estimate } {
  say "ESTIMATE  parasitics estimated from placement, not extracted; no figure below is a sign-off figure"
}
say "flat timing  mode $mode  corner $corner"

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

foreach library [input_file FLAT_LIBS] {
  read_liberty $library
}
read_verilog [input_file FLAT_PART_NETLIST]
read_verilog [input_file FLAT_TOP_NETLIST]
link_design fogbank_top

# Partitions as logic. A Liberty view of the same name would be taken
# silently, and the paths inside it would go untimed.
if { [llength [get_lib_cells -quiet */fogbank_part]] > 0 } {
  fail "a Liberty view of fogbank_part is loaded, so the partitions are not timed flat"
}
foreach partition $lane_partitions {
  set instance [get_cells -quiet $partition]
  if { [llength $instance] != 1 || ![get_property $instance is_hierarchical] } {
    fail "$partition is not a linked partition netlist"
  }
}
set leaves [llength [get_cells -quiet u_part0/*]]
say [format "%-28s %d" "cells in u_part0" $leaves]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

proc read_parasitics {} {
  read_spef $::top_spef
  foreach partition $::lane_partitions {
    read_spef -path $partition $::part_spef
  }
}
read_parasitics

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival once the tree is built,
# so the SDC is read after the parasitics, and these are read once more for
# its loads. Note that this mean takes in the partitions' flops, which
# sign-off of the top does not see, so chip port paths can differ from its
# figures by a few ps.
set ::clock_tree_built [expr { $::env(FLAT_CLOCKS) eq "propagated" }]
read_sdc $sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]

  # Without a tree the clock port drives the registers itself, and propagated
  # latencies would describe one long wire
  foreach clock [all_clocks] {
    set sinks [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports -quiet [get_name $clock]]]]
    if { [llength $sinks] > 4 } {
      fail "clock [get_name $clock]: its port drives [llength $sinks] pins, so no tree is built"
    }
  }
} else {
  say "ESTIMATE  ideal clocks, since the placed data has no clock tree"
}
read_parasitics

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

set misses {}

# Driver counts
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "report_parasitic_annotation gave no counts"
}

# A driver with no load, or a tie cell, changes no slack, so it may go
# without parasitics. Every other driver must be annotated.
set loaded {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^\s+(\S+/\S+)\s*$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]
    if { [llength $pins] < 2 || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
  }
  lappend loaded $name
}
say [format "%-28s %d unannotated, %d in part, %d of them loaded" "parasitic annotation" \
       $unannotated $partial [llength $loaded]]
if { [llength $loaded] > 0 || $partial > 0 } {
  lappend misses annotation "[llength $loaded] loaded drivers unannotated and $partial in part,\
    first [join [lrange $loaded 0 4] {, }]"
}

# -----------------------------------------------------------------------------
# Constrained paths
# -----------------------------------------------------------------------------

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks -no_input_delay -no_output_delay
}
set warnings [lsearch -all -inline -regexp [split $setup_text "\n"] {^Warning:}]
say [format "%-28s %d warnings" "check_setup" [llength $warnings]]
if { [llength $warnings] > 0 } {
  puts $paths $setup_text
  lappend misses constrained [join $warnings " "]
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set boundary [get_pins -of_objects [get_cells $lane_partitions]]

foreach {check delay} {setup max hold min} {

  # Summary
  set wns   [worst_slack -$delay]
  set tns   [total_negative_slack -$delay]
  set count [sta::endpoint_violation_count $delay]
  say [format "%-28s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $check $wns $tns $count]


  # Crossing paths
  set crossing [find_timing_paths -through $boundary -path_delay $delay -group_path_count 5 \
                  -endpoint_path_count 1 -sort_by_slack]
  foreach path $crossing {
    say [format "  crossing %-5s slack %8.1f  %s -> %s" $check [get_property $path slack] \
           [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if { [llength $crossing] == 0 } {
    lappend misses ${check}_boundary "no $check path crosses a partition boundary"
  }
  if { $wns < 0 } {
    lappend misses $check [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns $count]
  }

  # An ECO may be held to a floor above zero
  set floor_name FLAT_[string toupper $check]_FLOOR_PS
  if { $wns >= 0 && [info exists ::env($floor_name)] && $::env($floor_name) ne "" && $wns < $::env($floor_name) } {
    lappend misses ${check}_floor [format "WNS %.1f ps, under the floor of %.1f ps" $wns $::env($floor_name)]
  }

  # Full paths
  with_output_to_variable text {
    report_checks -through $boundary -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1
  }
  puts $paths "\nWorst $check paths across a partition boundary\n\n$text"
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -digits 1
  }
  puts $paths "\nWorst $check paths\n\n$text"
}

# -----------------------------------------------------------------------------
# Boundary pins
# -----------------------------------------------------------------------------

# Worst setup and hold path through each partition pin, one row each, for
# comparison with the top's timing on the partition views
set table [open [file rootname $::env(FLAT_REPORT)]_boundary.tsv w]
puts $table "pin\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach pin $boundary {
  foreach {check delay} {setup max hold min} {
    set found [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 \
                 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $found] == 0 } {
      continue
    }
    set path [lindex $found 0]
    puts $table [format "%s\t%s\t%.1f\t%s\t%s" [get_full_name $pin] $check [get_property $path slack] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $table

# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

# Own pending rows
set rows {}
set handle [open $pending]
foreach line [split [read $handle] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if { $key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0 } {
    dict set rows $key [string trim $line]
  }
}
close $handle

# A pending row under which nothing fails is stale, and fails too. Estimates
# are no sign-off figures, so they leave stale rows alone.
# Both grades share the pending list, and the 1.2 GHz grade's keys end in
# _1200, so that neither grade's rows stand for the other's misses
set suffix ""
if { [info exists ::env(FLAT_GRADE)] && $::env(FLAT_GRADE) ne "1060" } {
  set suffix _$::env(FLAT_GRADE)
}
proc own_grade_key {key} {
  if { $::suffix eq "" } {
    return [expr { ![regexp {_[0-9]{4}$} $key] }]
  }
  return [string match *$::suffix $key]
}

set failed 0
set missed {}
foreach {kind text} $misses {
  set key ${prefix}_$kind$suffix
  lappend missed $key
  if { [dict exists $rows $key] } {
    say "pend  $key: $text"
    say "      pending row: [dict get $rows $key]"
  } else {
    say "FAIL  $key: $text"
    set failed 1
  }
}
foreach key [dict keys $rows ${prefix}_*] {
  if { [own_grade_key $key] && $key ni $missed && !$estimate } {
    say "FAIL  nothing fails under the pending row $key"
    set failed 1
  }
}
if { !$failed && [llength $missed] > 0 } {
  say "pass  $prefix, with [llength $missed] pending"
} elseif { !$failed } {
  say "pass  $prefix"
}
close $paths
close $report
exit $failed
