# =============================================================================
# eco.tcl
# Timing, electrical and antenna repair of the routed database
# =============================================================================

proc fail {message} {
  puts "ECO FAIL  $message"
  exit 1
}

foreach name {ECO_INPUT ECO_SDC ECO_OUTPUT ECO_REPORT ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not given"
  }
}
foreach path [list $::env(ECO_INPUT) $::env(ECO_SDC) $::env(RCX_RULES)] {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "$path is missing or empty"
  }
}
file delete -force $::env(ECO_OUTPUT) $::env(ECO_REPORT)

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Snapshots of cells and nets
# -----------------------------------------------------------------------------

# Fillers are taken out and put back around any edit, so they are left out
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE_SPACER" } {
      dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_data {net} {
  set data {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
  }
  return $data
}

# Pins of each signal net, and with wires also its encoded wire
proc net_snapshot {{wires 0}} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set data {}
    if { $wires } {
      set data [wire_data $net]
    }
    dict set nets [$net getName] [list [net_pins $net] $data]
  }
  return $nets
}

proc micron {value} {
  return [format %.3f [expr { double($value) / $::unit }]]
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The rules hold one model. Its SPEF is read once for each corner, since a
# single read left fast-corner hold a few ps off sign-off.
define_process_corner -ext_model_index 0 X

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUTPUT)]_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  return $spef
}

# The port budgets count from the mean clock arrival on the built tree, so the
# constraints are read once the wires are known, and the wires once more for
# the constraints' loads
set spef [extract before]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
if { [llength [all_clocks]] == 0 } {
  fail "the constraints define no clock"
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# A driver with no load, such as an unused adder carry, changes no slack and
# may go without parasitics. Any other would be timed without its wire.
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    fail "report_parasitic_annotation gave no counts"
  }
  set listed 0
  set loaded {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s+(\S+/\S+)\s*$} $line -> name] } {
      continue
    }
    incr listed
    set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]]]
    if { [llength $pins] > 1 } {
      lappend loaded $name
    }
  }
  if { $listed != $unannotated + $partial } {
    fail "report_parasitic_annotation listed $listed drivers for $unannotated and $partial"
  }
  if { [llength $loaded] > 0 || $partial > 0 } {
    fail "[llength $loaded] loaded drivers are unannotated and $partial in part, first [lrange $loaded 0 4]"
  }
}

proc router_violations {file} {
  if { ![file exists $file] } {
    fail "the router wrote no report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  if { $count == 0 && [string trim $text] ne "" } {
    fail "no violation could be read from the non-empty $file"
  }
  return $count
}

proc failing_endpoints {corner delay} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if { [get_property $path slack] < 0 } {
      incr count
    }
  }
  return $count
}

proc figures {} {
  set result [dict create]
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set wns [worst_slack -$delay -corner $corner]
      if { ![string is double -strict $wns] || abs($wns) > 1e6 } {
        fail "no constrained $check path at corner $corner (worst slack $wns)"
      }
      dict set result ${check}_wns_$corner $wns
      dict set result ${check}_tns_$corner [total_negative_slack -$delay -corner $corner]
      dict set result ${check}_fails_$corner [failing_endpoints $corner $delay]
    }
  }
  dict set result slew        [sta::max_slew_violation_count]
  dict set result capacitance [sta::max_capacitance_violation_count]
  dict set result fanout      [sta::max_fanout_violation_count]
  dict set result antennas    [check_antennas]
  check_annotation

  set cells 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE_SPACER" } {
      incr cells
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  dict set result cells $cells
  dict set result area [expr { $area / $::unit / $::unit }]
  return $result
}

# Misses by kind: setup, hold, electrical, antenna
proc misses {figures} {
  set setup 0
  set hold 0
  foreach corner $::env(CORNERS) {
    incr setup [dict get $figures setup_fails_$corner]
    incr hold  [dict get $figures hold_fails_$corner]
  }
  set electrical [expr { [dict get $figures slew] + [dict get $figures capacitance] \
                         + [dict get $figures fanout] }]
  return [list $setup $hold $electrical [dict get $figures antennas]]
}

set paths_report [file rootname $::env(ECO_REPORT)]_paths.rpt

proc worst_paths {title} {
  set handle [open $::paths_report a]
  puts $handle "\n$title\n"
  close $handle
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 >> $::paths_report
    }
  }
}

file delete -force $paths_report
worst_paths "Before the ECO"

set before       [figures]
set before_cells [cell_snapshot]
set before_nets  [net_snapshot 1]
dict set before router_violations [router_violations $::env(REPORTS_DIR)/5_route_drc.rpt]

lassign [misses $before] setup_misses hold_misses electrical_misses antenna_misses
puts [format "ECO  failing before, endpoints over all corners: setup %d, hold %d; violations: electrical %d, antenna %d" \
        $setup_misses $hold_misses $electrical_misses $antenna_misses]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Written under a temporary name and renamed at the end, so that a run that
# stops halfway leaves no report and make runs the stage again
proc write_report {results after changes} {
  set rows {}
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      lappend rows [list "$check WNS, $corner (ps)"            ${check}_wns_$corner   %.1f]
      lappend rows [list "$check TNS, $corner (ps)"            ${check}_tns_$corner   %.1f]
      lappend rows [list "$check failing endpoints, $corner"   ${check}_fails_$corner %d]
    }
  }
  lappend rows {"slew violations"                 slew              %d} \
               {"capacitance violations"          capacitance       %d} \
               {"fanout violations"               fanout            %d} \
               {"antenna violations"              antennas          %d} \
               {"router violations"               router_violations %d} \
               {"cells, fillers aside"            cells             %d} \
               {"cell area, fillers aside (um2)"  area              %.2f}

  set temporary $::env(ECO_REPORT).part
  set handle [open $temporary w]
  puts $handle "ECO of $::env(DESIGN_NAME) on [file tail $::env(ECO_INPUT)]"
  puts $handle "Corners [join $::env(CORNERS) {, }], setup margin $::env(ECO_SETUP_MARGIN) ps,\
    hold margin $::env(ECO_HOLD_MARGIN) ps\n"
  foreach line $results {
    puts $handle "RESULT  $line"
  }
  puts $handle ""
  puts $handle [format "%-36s %12s %12s" Figure Before After]
  foreach row $rows {
    lassign $row label key form
    set first [format $form [dict get $::before $key]]
    set second [expr { $after eq "" ? "--" : [format $form [dict get $after $key]] }]
    puts $handle [format "%-36s %12s %12s" $label $first $second]
  }
  if { [llength $changes] > 0 } {
    puts $handle "\nChanges\n"
    puts $handle [join $changes "\n"]
  }
  close $handle
  file rename -force $temporary $::env(ECO_REPORT)
}

if { $setup_misses + $hold_misses + $electrical_misses + $antenna_misses == 0 } {
  write_report [list "no miss found, so the routed database is left unchanged"] "" {}
  puts "ECO  no miss found, database unchanged"
  exit 0
}

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------

set drc_report [file rootname $::env(ECO_REPORT)]_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) ne "" } {
  lappend route_args -or_seed $::env(OR_SEED)
}

remove_fillers

set round 0
while { $round < $::env(ECO_ROUNDS) } {
  incr round
  set round_cells [cell_snapshot]
  set round_nets  [net_snapshot]

  # Sizing and buffering
  global_route -start_incremental
  if { $electrical_misses > 0 } {
    repair_design
  }
  if { $setup_misses > 0 } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
  }
  if { $hold_misses > 0 } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }

  # Cells that repair left as they were are locked, so that legalization
  # moves only new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $round_cells $name]
         && [dict get $round_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed, and every net of a cell that was added,
  # resized or moved, lose their wires
  set touched_nets [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] && (![dict exists $round_nets $name]
                               || [lindex [dict get $round_nets $name] 0] ne [net_pins $net]) } {
      dict set touched_nets $name $net
    }
  }
  set touched_cells 0
  dict for {name state} [cell_snapshot] {
    if { ![dict exists $round_cells $name] || [dict get $round_cells $name] ne $state } {
      incr touched_cells
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set touched_nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO  round $round: $touched_cells cells placed anew, [dict size $touched_nets] nets to route"
  global_route -end_incremental

  detailed_route {*}$route_args

  # Diodes change the nets that they join, so each round is routed again
  set antenna_rounds 0
  while { [check_antennas] > 0 && $antenna_rounds < 3 } {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }

  set spef [extract round$round]
  set after [figures]
  lassign [misses $after] setup_misses hold_misses electrical_misses antenna_misses
  puts [format "ECO  failing after round %d, endpoints over all corners: setup %d, hold %d; violations: electrical %d, antenna %d" \
          $round $setup_misses $hold_misses $electrical_misses $antenna_misses]
  if { $touched_cells == 0 || $setup_misses + $hold_misses + $electrical_misses + $antenna_misses == 0 } {
    break
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  fail "nets are left unrouted"
}

set violations [router_violations $drc_report]
dict set after router_violations $violations
worst_paths "After the ECO"

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

set changes {}
set counts [dict create added 0 removed 0 resized 0 moved 0 rerouted 0]
set after_cells [cell_snapshot]
set after_nets  [net_snapshot 1]

dict for {name state} $after_cells {
  lassign $state master x y orient
  if { ![dict exists $before_cells $name] } {
    lappend changes [format "added     %-44s %-26s at %s %s" $name $master [micron $x] [micron $y]]
    dict incr counts added
    continue
  }
  lassign [dict get $before_cells $name] old_master old_x old_y old_orient
  if { $master ne $old_master } {
    lappend changes [format "resized   %-44s %s to %s" $name $old_master $master]
    dict incr counts resized
  }
  if { $x != $old_x || $y != $old_y || $orient ne $old_orient } {
    lappend changes [format "moved     %-44s from %s %s %s to %s %s %s" $name \
                       [micron $old_x] [micron $old_y] $old_orient [micron $x] [micron $y] $orient]
    dict incr counts moved
  }
}
dict for {name state} $before_cells {
  if { ![dict exists $after_cells $name] } {
    lappend changes [format "removed   %-44s %s" $name [lindex $state 0]]
    dict incr counts removed
  }
}
dict for {name state} $after_nets {
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne $state } {
    lappend changes "rerouted  $name"
    dict incr counts rerouted
  }
}
foreach name [dict keys $before_nets] {
  if { ![dict exists $after_nets $name] } {
    lappend changes "deleted   $name"
  }
}

set summary [format "%d cells added, %d removed, %d resized, %d moved, %d nets rerouted, in %d of %d rounds" \
               [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
               [dict get $counts moved] [dict get $counts rerouted] $round $::env(ECO_ROUNDS)]
set left [format "left failing, endpoints over all corners: setup %d, hold %d; violations: electrical %d, antenna %d, router %d" \
            $setup_misses $hold_misses $electrical_misses $antenna_misses $violations]
puts "ECO  $summary"
puts "ECO  $left"

if { [llength $changes] == 0 } {
  write_report [list "misses found, but repair changed nothing, so the routed database is left unchanged" \
                  $left] $after {}
  exit 0
}

# A layout that the router could not close is not handed on
if { $violations > 0 } {
  fail "$violations router violations are left; see $drc_report"
}

write_db $::env(ECO_OUTPUT)
write_report [list "$summary, written to [file tail $::env(ECO_OUTPUT)]" $left] $after $changes
