# =============================================================================
# crosstalk_timing.tcl
# Setup and hold with coupling at a bounding factor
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
# Session
# -----------------------------------------------------------------------------

set report [open $::env(XTALK_REPORT) w]
set paths  [open [file rootname $::env(XTALK_REPORT)]_paths.rpt w]

set level   $::env(XTALK_LEVEL)
set mode    $::env(XTALK_MODE)
set corner  $::env(XTALK_CORNER)
set factor  $::env(XTALK_FACTOR)
set sdc     [input_file XTALK_SDC]
set pending [input_file XTALK_PENDING]

# Setup is bounded at the slow corner with aggressors switching against the
# victim, hold at the fast corner with them switching alongside
switch -- $corner {
  slow    { set check setup; set delay max; set bar $::env(XTALK_SETUP_BAR_PS) }
  fast    { set check hold;  set delay min; set bar $::env(XTALK_HOLD_BAR_PS) }
  default { fail "corner $corner is neither slow nor fast" }
}
if { ![string is double -strict $factor] || ![string is double -strict $bar] } {
  fail "factor '$factor' or bar '$bar' is not a number"
}

set lane_partitions {u_part0 u_part1 u_part2 u_part3}
set prefix crosstalk_${level}_${mode}_$check

say "crosstalk timing  level $level  mode $mode  corner $corner  $check  factor $factor"

# -----------------------------------------------------------------------------
# Coupling in the SPEF files
# -----------------------------------------------------------------------------

# Every net lists its own coupling capacitors, so each one is counted from
# both sides, as each victim sees it
proc coupling_share {spef} {
  set handle [open $spef]
  set section ""
  set coupling 0.0
  set ground 0.0
  set count 0
  while { [gets $handle line] >= 0 } {
    if { [string index $line 0] eq "*" } {
      set section [lindex $line 0]
      continue
    }
    if { $section ne "*CAP" } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] == 4 } {
      set coupling [expr { $coupling + [lindex $fields 3] }]
      incr count
    } elseif { [llength $fields] == 3 } {
      set ground [expr { $ground + [lindex $fields 2] }]
    }
  }
  close $handle
  if { $coupling + $ground <= 0 } {
    fail "$spef holds no capacitance"
  }
  say [format "%-30s %8d coupling capacitors, %.1f%% of %.1f pF" "coupling in [file tail $spef]" \
         $count [expr { 100.0 * $coupling / ($coupling + $ground) }] [expr { $coupling + $ground }]]
  if { $count == 0 } {
    fail "coupling: $spef holds no coupling capacitor, so no factor would change a figure"
  }
}

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------

foreach library [input_file XTALK_LIBS] {
  read_liberty $library
}

switch -- $level {
  fogbank_part {
    set spefs [input_file XTALK_PART_SPEF]
    read_verilog [input_file XTALK_PART_NETLIST]
    link_design fogbank_part
    proc read_parasitics {factor} {
      read_spef -coupling_reduction_factor $factor $::env(XTALK_PART_SPEF)
    }
  }
  fogbank_top {
    set spefs [input_file XTALK_TOP_SPEF]
    read_liberty [input_file XTALK_PART_LIB]
    read_verilog [input_file XTALK_TOP_NETLIST]
    link_design fogbank_top
    proc read_parasitics {factor} {
      read_spef -coupling_reduction_factor $factor $::env(XTALK_TOP_SPEF)
    }
  }
  flat {
    set spefs [concat [input_file XTALK_TOP_SPEF] [input_file XTALK_PART_SPEF]]
    read_verilog [input_file XTALK_PART_NETLIST]
    read_verilog [input_file XTALK_TOP_NETLIST]
    link_design fogbank_top
    proc read_parasitics {factor} {
      read_spef -coupling_reduction_factor $factor $::env(XTALK_TOP_SPEF)
      foreach partition $::lane_partitions {
        read_spef -coupling_reduction_factor $factor -path $partition $::env(XTALK_PART_SPEF)
      }
    }
  }
  default {
    fail "level $level is none of fogbank_part, fogbank_top and flat"
  }
}

foreach spef $spefs {
  coupling_share $spef
}

# The top alone times each partition by its view, and flat timing by its
# netlist. A view loaded in the flat session would be taken silently.
set views [llength [get_lib_cells -quiet */fogbank_part]]
if { $level eq "fogbank_top" } {
  foreach partition $lane_partitions {
    set instance [get_cells -quiet $partition]
    if { [llength $instance] != 1 || [get_property $instance ref_name] ne "fogbank_part"
         || [get_property $instance is_hierarchical] } {
      fail "$partition is not an instance of the partition's view"
    }
  }
} elseif { $level eq "flat" } {
  if { $views > 0 } {
    fail "a Liberty view of fogbank_part is loaded, so the partitions are not timed flat"
  }
  foreach partition $lane_partitions {
    set instance [get_cells -quiet $partition]
    if { [llength $instance] != 1 || ![get_property $instance is_hierarchical] } {
      fail "$partition is not a linked partition netlist"
    }
  }
}

# The port budgets count from the clock arrival of the built tree, so the
# SDC is read over today's parasitics, as flat timing and sign-off read it,
# and the factor changes the design's wires alone
read_parasitics 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics 1

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# A driver with no load, or a tie cell, changes no slack
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "report_parasitic_annotation gave no counts"
}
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
say [format "%-30s %d unannotated, %d in part, %d of them loaded" "parasitic annotation" \
       $unannotated $partial [llength $loaded]]
if { [llength $loaded] > 0 || $partial > 0 } {
  fail "annotation: [llength $loaded] loaded drivers unannotated and $partial in part,\
    first [join [lrange $loaded 0 4] {, }]"
}

# -----------------------------------------------------------------------------
# Slack and clock arrival at each factor
# -----------------------------------------------------------------------------

proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { [string is double -strict $early] && [string is double -strict $late] } {
      dict set arrivals [get_full_name $pin] [expr { ($early + $late) / 2.0 }]
    }
  }
  return $arrivals
}

proc slack_line {label} {
  set wns   [worst_slack -$::delay]
  set tns   [total_negative_slack -$::delay]
  set count [sta::endpoint_violation_count $::delay]
  say [format "%-30s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $label $wns $tns $count]
  return [list $wns $tns $count]
}

set today [slack_line "$check  factor 1"]
set reference [clock_arrivals]
if { [dict size $reference] == 0 } {
  fail "no register clock pin has an arrival"
}

read_parasitics $factor
set bound [slack_line "$check  factor $factor"]
set arrivals [clock_arrivals]

say [format "%-30s WNS %+8.1f ps  TNS %+10.1f ps  failing endpoints %+d" "$check  change" \
       [expr { [lindex $bound 0] - [lindex $today 0] }] [expr { [lindex $bound 1] - [lindex $today 1] }] \
       [expr { [lindex $bound 2] - [lindex $today 2] }]]

# One factor on every net also moves the clock trees. Each clock's shift is
# given over its registers, and each worst path below its own.
foreach clock [all_clocks] {
  set low inf
  set high -inf
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if { ![dict exists $arrivals $name] || ![dict exists $reference $name] } {
      continue
    }
    set shift [expr { [dict get $arrivals $name] - [dict get $reference $name] }]
    set low [expr { min($low, $shift) }]
    set high [expr { max($high, $shift) }]
    set sum [expr { $sum + $shift }]
    incr count
  }
  if { $count > 0 } {
    say [format "%-30s %5d pins  mean %+6.1f ps  from %+6.1f to %+6.1f ps" \
           "clock arrival shift [get_name $clock]" $count [expr { $sum / $count }] $low $high]
  }
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

# Clock pins that time one path: the launching and capturing registers, or
# the reference pin of a port's external delay. The launch pin is the last
# register clock pin ahead of the data, the capture pin the first after it.
proc path_clock_pins {start end} {
  with_output_to_variable text {
    report_checks -through $start -to $end -path_delay $::delay -format full_clock_expanded -digits 1
  }
  set launch ""
  set capture ""
  set side launch
  foreach line [split $text "\n"] {
    if { [regexp {data arrival time} $line] } {
      set side capture
    } elseif { [regexp {[\^v] (\S+) \(\S+\)\s*$} $line -> pin] && [dict exists $::arrivals $pin] } {
      if { $side eq "launch" } {
        set launch $pin
      } elseif { $capture eq "" } {
        set capture $pin
      }
    }
  }
  return [list $launch $capture]
}

proc shift_of {pin} {
  if { $pin eq "" || ![dict exists $::arrivals $pin] || ![dict exists $::reference $pin] } {
    return ""
  }
  return [expr { [dict get $::arrivals $pin] - [dict get $::reference $pin] }]
}

# A path's clock credit is what its capture arrival moved beyond its launch
# arrival at setup, and the reverse at hold. Without it the path would have
# the slack in the last column.
set worst [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
say [format "  %-5s %8s %8s %8s %9s  %s" $check slack launch capture "no clock" "path"]
foreach path $worst {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lassign [path_clock_pins $start $end] launch capture
  set launch_shift [shift_of $launch]
  set capture_shift [shift_of $capture]
  if { $launch_shift eq "" || $capture_shift eq "" } {
    say [format "  %-5s %8.1f %8s %8s %9s  %s -> %s" $check $slack - - - $start $end]
    continue
  }
  set credit [expr { $capture_shift - $launch_shift }]
  if { $check eq "hold" } {
    set credit [expr { -$credit }]
  }
  say [format "  %-5s %8.1f %+8.1f %+8.1f %9.1f  %s -> %s" $check $slack $launch_shift $capture_shift \
         [expr { $slack - $credit }] $start $end]
}
with_output_to_variable text {
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1
}
puts $paths "Worst $check paths at factor $factor\n\n$text"

# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

set misses {}
if { [lindex $bound 0] < $bar } {
  lappend misses $check [format "WNS %.1f ps at factor %s under the bar of %.1f ps, TNS %.1f ps,\
    %d failing endpoints" [lindex $bound 0] $factor $bar [lindex $bound 1] [lindex $bound 2]]
}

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

# The 1.2 GHz grade's keys end in _1200, so that neither grade's rows stand
# for the other's misses
set suffix ""
if { [info exists ::env(XTALK_GRADE)] && $::env(XTALK_GRADE) ne "1060" } {
  set suffix _$::env(XTALK_GRADE)
}
# A pending row gives the listed miss's worst slack as 'WNS <figure> ps'. A
# miss may be no worse than that figure, to the row's 0.1 ps; a row without
# the figure stands for no miss.
set failed 0
set missed {}
foreach {kind text} $misses {
  set key ${prefix}$suffix
  lappend missed $key
  if { ![dict exists $rows $key] } {
    say "FAIL  $key: $text"
    set failed 1
    continue
  }
  set row [dict get $rows $key]
  if { ![regexp {WNS\s+([-+]?[0-9]+(?:\.[0-9]+)?)\s*ps} $row -> figure] } {
    say "FAIL  $key: $text"
    say "      the pending row gives no 'WNS <figure> ps': $row"
    set failed 1
  } elseif { round(10.0 * [lindex $bound 0]) < round(10.0 * $figure) } {
    say "FAIL  $key: $text, worse than the pending figure of $figure ps"
    say "      pending row: $row"
    set failed 1
  } else {
    say "pend  $key: $text"
    say "      pending row: $row"
  }
}
set key ${prefix}$suffix
if { [dict exists $rows $key] && $key ni $missed } {
  say "FAIL  nothing fails under the pending row $key"
  set failed 1
}
if { !$failed } {
  say "pass  $prefix$suffix"
}
close $paths
close $report
exit $failed
