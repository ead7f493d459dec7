# =============================================================================
# eco_xtalk.tcl
# Crosstalk repair on a routed top
# =============================================================================

proc fail {message} {
  puts "ECO FAIL  $message"
  exit 1
}

foreach name {ECO_INPUT ECO_OUTPUT ECO_REPORT ECO_FILLERS XTALK_SDC XTALK_SETUP_MARGIN_PS XTALK_SETUP_REPAIR
              XTALK_HOLD_MARGIN_PS XTALK_HOLD_REPAIR XTALK_DELAY_CELL XTALK_DELAY_PS XTALK_SETUP_GUARD_PS
              XTALK_SCAN_EN_MIN_UM} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not given"
  }
}
foreach path [list $::env(ECO_INPUT) $::env(XTALK_SDC) $::env(RCX_RULES)] {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "$path is missing or empty"
  }
}
file delete -force $::env(ECO_OUTPUT) $::env(ECO_REPORT) $::env(ECO_FILLERS)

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

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Parasitics at the bounding factors
# -----------------------------------------------------------------------------

# Setup is read at the slow corner with every coupling capacitor doubled
# (aggressors switching against the victim) and hold at the fast corner with
# none (switching with it), as the crosstalk check reads them
define_process_corner -ext_model_index 0 X
set factor [dict create slow 2 fast 0]

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUTPUT)]_$name.spef
  write_spef $spef
  return $spef
}

proc read_wires {spef scale} {
  foreach corner $::env(CORNERS) {
    if { $scale } {
      read_spef -corner $corner -coupling_reduction_factor [dict get $::factor $corner] $spef
    } else {
      read_spef -corner $corner $spef
    }
  }
}

set spef [extract before]
read_wires $spef 1
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]
if { [llength [all_clocks]] == 0 } {
  fail "the constraints define no clock"
}
read_wires $spef 1

proc figures {} {
  set result [dict create]
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set wns [worst_slack -$delay -corner $corner]
      if { ![string is double -strict $wns] || abs($wns) > 1e6 } {
        fail "no constrained $check path at corner $corner (worst slack $wns)"
      }
      dict set result ${check}_$corner $wns
      dict set result ${check}_tns_$corner [total_negative_slack -$delay -corner $corner]
    }
  }
  dict set result slew        [sta::max_slew_violation_count]
  dict set result capacitance [sta::max_capacitance_violation_count]
  dict set result fanout      [sta::max_fanout_violation_count]
  dict set result antennas    [check_antennas]
  return $result
}

set paths_report [file rootname $::env(ECO_REPORT)]_paths.rpt
file delete -force $paths_report

proc worst_paths {title} {
  set handle [open $::paths_report a]
  puts $handle "\n$title\n"
  close $handle
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $::paths_report
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $::paths_report
}

worst_paths "Before the repair, coupling at the bounding factors"
set before [figures]

proc wire_snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set data {}
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set count [$wire length]
      for {set index 0} {$index < $count} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set nets [$net getName] $data
  }
  return $nets
}

set before_wires [wire_snapshot]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Victims of setup: wider spacing
# -----------------------------------------------------------------------------

# Every data net on a path that misses the setup margin at factor 2 is routed
# again at twice the minimum spacing, which about halves its coupling. Clock
# nets keep the tree's own rule.
set clock_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_nets [$net getName] 1
  }
}
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 1 } {
    dict set clock_nets [get_full_name $net] 1
  }
}

set setup_margin [expr { double($::env(XTALK_SETUP_MARGIN_PS)) }]
set victims [dict create]
set setup_victims [dict create]
set setup_paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
if { !$::env(XTALK_SETUP_REPAIR) } {
  set setup_paths {}
}
foreach name {XTALK_SETUP_SKIP_PORTS XTALK_SETUP_ROUND} {
  if { ![info exists ::env($name)] } {
    fail "$name is not given"
  }
}
# Paths that begin or end at a port matching a skipped pattern are not
# spaced: near the pin rows, a detour costs them more setup than the
# coupling that spacing removes
set skipped_paths 0
foreach path $setup_paths {
  set skip 0
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    if { [get_property $end is_port] } {
      foreach pattern $::env(XTALK_SETUP_SKIP_PORTS) {
        if { [string match $pattern [get_full_name $end]] } {
          set skip 1
        }
      }
    }
  }
  if { $skip } {
    incr skipped_paths
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" && ![get_property $pin is_port] } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
      continue
    }
    set name [get_full_name $net]
    if { ![dict exists $clock_nets $name] } {
      dict set victims $name 1
      dict set setup_victims $name 1
    }
  }
}

# Default width and twice the minimum spacing on every routing layer, as the
# tree's own rule has them. create_ndr left the spacing at 0 when given per
# layer, so the rule is made in the database.
set rule [$block findNonDefaultRule XTALK_SPACING]
if { $rule eq "NULL" } {
  set rule [odb::dbTechNonDefaultRule_create $block XTALK_SPACING]
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr { 2 * max([$layer getSpacing], [$layer getWidth]) }]
  }
}
foreach layer_rule [$rule getLayerRules] {
  if { [$layer_rule getSpacing] == 0 } {
    fail "the spacing rule has no spacing on [[$layer_rule getLayer] getName]"
  }
  puts [format "ECO  spacing rule %-4s width %4d spacing %4d" [[$layer_rule getLayer] getName] \
          [$layer_rule getWidth] [$layer_rule getSpacing]]
}

# Reset nets take the rule too: from the reset ports and the reset flops'
# outputs through buffers and inverters to the asynchronous pins, where a
# glitch clears state. The glitch bound of these nets came nearest the
# receivers' noise margin. Of the scan enable tree, whose glitch shifts
# state, only the long nets take it, since spacing its hundreds of leaf nets
# rerouted a fifth of the top and cost setup elsewhere.
proc buffer_tree {net} {
  set nets [list $net]
  set tree {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net eq "NULL" || [lsearch -exact $tree [$net getName]] >= 0 } {
      continue
    }
    lappend tree [$net getName]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}
set resets {}
foreach port {rst_n trst_n} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    fail "no port $port"
  }
  lappend resets {*}[buffer_tree [$bterm getNet]]
}
set scan_en_bterm [$block findBTerm scan_en]
if { $scan_en_bterm eq "NULL" } {
  fail "no port scan_en"
}
set scan_en_min [expr { double($::env(XTALK_SCAN_EN_MIN_UM)) }]
set scan_en_nets [buffer_tree [$scan_en_bterm getNet]]
set scan_en_long {}
foreach name $scan_en_nets {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" && [$wire getLength] >= $scan_en_min * [$block getDbUnitsPerMicron] } {
    lappend scan_en_long $name
  }
}
puts "ECO  [llength $scan_en_long] of [llength $scan_en_nets] scan enable nets are $scan_en_min um or longer"
if { [llength $scan_en_nets] < 4 } {
  fail "only [llength $scan_en_nets] scan enable nets found"
}
lappend resets {*}$scan_en_long
foreach inst [$block getInsts] {
  if { [regexp {^(u_reset_sync\.|rst\$|part_rst_n\[)} [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend resets {*}[buffer_tree [$iterm getNet]]
      }
    }
  }
}
if { [llength $resets] < 4 } {
  fail "only [llength $resets] reset nets found"
}
foreach name $resets {
  if { ![dict exists $clock_nets $name] } {
    dict set victims $name 1
  }
}

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

# Where the grade routes the setup victims in a round of their own, every
# other wire is held as the first round left it: each held net is then a
# special net whose wire shapes are fixed, and its own wire is attached
# again afterwards. A free router tears up neighbours of the nets that it
# routes, and a page-input wire that moves can cost its weak input cell
# tens of ps of setup at factor 2.
proc hold_wires {names} {
  set ::held_wires [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach name $names {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      fail "no net $name to hold"
    }
    set wire [$net getWire]
    if { $wire eq "NULL" || [$net isSpecial] } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set ::held_wires $name [list $wire $swire]
  }
}

proc release_wires {} {
  dict for {name pair} $::held_wires {
    lassign $pair wire swire
    set net [$::block findNet $name]
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# Where the grade asks for it, the setup victims that are no glitch victims
# are routed in a second round, after the glitch victims and delay cells
set reset_names [dict create]
foreach name $resets {
  dict set reset_names $name 1
}
set deferred {}
set touched [dict create]
global_route -start_incremental
dict for {name value} $victims {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    fail "no net $name in the database"
  }
  if { $::env(XTALK_SETUP_ROUND) && [dict exists $setup_victims $name] && ![dict exists $reset_names $name] } {
    lappend deferred $name
    continue
  }
  $net setNonDefaultRule $rule
  dict set touched $name 1
}
puts "ECO  [llength [dict keys $victims]] nets on [llength $setup_paths] setup paths and [llength $resets] reset and scan enable nets take the spacing rule"

# -----------------------------------------------------------------------------
# Victims of hold: delay cells
# -----------------------------------------------------------------------------

# A register input that misses the hold margin at factor 0 gets delay cells
# in front of it, enough for the miss at the cell's own fast delay
set hold_margin [expr { double($::env(XTALK_HOLD_MARGIN_PS)) }]
set delay_ps    [expr { double($::env(XTALK_DELAY_PS)) }]
set delay_master [[ord::get_db] findMaster $::env(XTALK_DELAY_CELL)]
if { $delay_master eq "NULL" } {
  fail "no cell $::env(XTALK_DELAY_CELL)"
}

set counter   0
set new_cells {}
set new_fillers {}
set origin    [dict create]

proc new_name {kind} {
  incr ::counter
  return "eco_xtalk_${kind}_$::counter"
}

set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack]
# An input whose setup at factor 2 cannot take a delay cell is listed, not
# delayed, as is every one where the grade repairs no hold. The guard is
# counted once for each delay cell.
set setup_guard [expr { double($::env(XTALK_SETUP_GUARD_PS)) }]
set hold_ends {}
set unresolved {}
foreach path $hold_paths {
  set pin [get_property [get_property $path endpoint] full_name]
  set slack [get_property $path slack]
  if { [string first "/" $pin] < 0 } {
    fail "hold endpoint $pin is a port, which this repair does not delay"
  }
  set count [expr { int(ceil(($hold_margin - $slack) / $delay_ps)) }]
  set setup [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow -group_path_count 1]
  set setup_slack [expr { [llength $setup] ? [get_property [lindex $setup 0] slack] : 1e6 }]
  if { !$::env(XTALK_HOLD_REPAIR) || $setup_slack < $count * $setup_guard } {
    lappend unresolved [list $pin $slack $setup_slack]
    continue
  }
  lappend hold_ends [list $pin $slack $setup_slack $count]
  set inst_name [file dirname $pin]
  set pin_name  [file tail $pin]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    fail "no cell $inst_name for endpoint $pin"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "endpoint $pin is not connected in the database"
  }
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set target [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  dict set touched [$net getName] 1
  $iterm disconnect
  set source $net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $delay_master [new_name delay]]
    set output [odb::dbNet_create $block [new_name net]]
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $output
    lappend new_cells $cell
    dict set origin [$cell getName] $target
    dict set touched [$output getName] 1
    set source $output
  }
  $iterm connect $source
}
puts "ECO  [llength $hold_ends] hold endpoints take [llength $new_cells] delay cells"

# -----------------------------------------------------------------------------
# Placement in filler sites
# -----------------------------------------------------------------------------

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_of [dict create]
foreach row $rows {
  dict set row_of [lindex [$row getOrigin] 1] $row
}
set spacers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lassign [$inst getLocation] x y
    dict lappend spacers $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
  }
}
foreach y [dict keys $spacers] {
  dict set spacers $y [lsort -integer -index 0 [dict get $spacers $y]]
}

set removed_fillers {}

set filler_masters {}
set widths {}
foreach name $::env(FILL_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if { $master ne "NULL" && [$master getWidth] ni $widths } {
    lappend widths [$master getWidth]
    lappend filler_masters [list [$master getWidth] $name]
  }
}
set filler_masters [lsort -integer -decreasing -index 0 $filler_masters]
if { [lindex $filler_masters end 0] != $site_width } {
  fail "no fill cell of one site among $::env(FILL_CELLS)"
}

# Nearest run of adjoining fillers at least as wide as the cell, where a site
# of filler left over counts as far as a site of distance
proc place_in_fillers {inst x_target y_target} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 0
  dict for {y list} $::spacers {
    set row_cost [expr { abs($y + $::row_height / 2 - $y_target) }]
    if { $best ne "" && $row_cost >= $best_cost } {
      continue
    }
    set count [llength $list]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $list $first] x
      set end $x
      set last $first
      while { $last < $count } {
        lassign [lindex $list $last] next_x next_width
        if { $next_x != $end } {
          break
        }
        set end [expr { $next_x + $next_width }]
        if { $end - $x >= $width } {
          break
        }
        incr last
      }
      if { $end - $x < $width } {
        continue
      }
      set cost [expr { $row_cost + abs($x + $width / 2 - $x_target) + ($end - $x - $width) }]
      if { $best eq "" || $cost < $best_cost } {
        set best [list $y $first $last $x $end]
        set best_cost $cost
      }
    }
  }
  if { $best eq "" } {
    fail "no filler run holds [$inst getName]"
  }
  lassign $best y first last x end
  set list [dict get $::spacers $y]
  foreach entry [lrange $list $first $last] {
    set name [lindex $entry 2]
    if { [dict exists $::start_cells $name] } {
      lappend ::removed_fillers $name
    }
    odb::dbInst_destroy [$::block findInst $name]
  }
  set list [lreplace $list $first $last]
  set row [dict get $::row_of $y]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # The rest of the last filler, in the widest fill cells that fit
  set position [expr { $x + $width }]
  set insert $first
  while { $position < $end } {
    set master ""
    foreach entry $::filler_masters {
      if { [lindex $entry 0] <= $end - $position } {
        set master [lindex $entry 1]
        break
      }
    }
    if { $master eq "" } {
      fail "a filler gap of [expr { $end - $position }] units is not a whole site"
    }
    set filler [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [new_name fill]]
    lappend ::new_fillers [$filler getName]
    $filler setOrient [$row getOrient]
    $filler setLocation $position $y
    $filler setPlacementStatus PLACED
    set list [linsert $list $insert [list $position [[$filler getMaster] getWidth] [$filler getName]]]
    incr insert
    incr position [[$filler getMaster] getWidth]
  }
  dict set ::spacers $y $list
}

# Each delay cell goes beside the pin that it delays
foreach inst $new_cells {
  place_in_fillers $inst {*}[dict get $origin [$inst getName]]
}
global_connect

set handle [open $::env(ECO_FILLERS) w]
puts $handle [join [lsort $removed_fillers] "\n"]
close $handle

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

set drc_report [file rootname $::env(ECO_REPORT)]_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 \
                  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) ne "" } {
  lappend route_args -or_seed $::env(OR_SEED)
}

dict for {name value} $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$route_args

proc repair_antenna_rounds {} {
  set rounds 0
  while { [check_antennas] > 0 && $rounds < 3 } {
    repair_antennas
    detailed_route {*}$::route_args
    incr rounds
  }
}
repair_antenna_rounds

# Second round: the deferred setup victims take the spacing rule and are
# routed again while the held nets keep their wires
proc net_wire_data {name} {
  set data {}
  set wire [[$::block findNet $name] getWire]
  if { $wire ne "NULL" } {
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
  }
  return $data
}
set held [dict create]
set held_before [dict create]
set changed_held {}
if { [llength $deferred] > 0 } {
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getWire] ne "NULL" && ![$net isSpecial] && $name ni $deferred } {
      dict set held $name 1
      dict set held_before $name [net_wire_data $name]
    }
  }
  global_route -start_incremental
  foreach name $deferred {
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    dict set touched $name 1
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  hold_wires [dict keys $held]
  detailed_route {*}$route_args
  repair_antenna_rounds
  release_wires
  dict for {name data} $held_before {
    if { [net_wire_data $name] ne $data } {
      lappend changed_held $name
    }
  }
}
if { [llength $changed_held] > 0 } {
  fail "[llength $changed_held] held nets were rerouted: [lrange $changed_held 0 4]"
}
puts "ECO  [llength $deferred] setup victims routed in a second round, [dict size $held_before] nets held"
check_placement -verbose
if { ![design_is_routed] } {
  fail "nets are left unrouted"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set spef [extract after]
read_wires $spef 1
set after [figures]
worst_paths "After the repair, coupling at the bounding factors"
read_wires $spef 0
set plain [figures]
worst_paths "After the repair, coupling counted once"

set rerouted {}
set after_wires [wire_snapshot]
dict for {name data} $after_wires {
  if { ![dict exists $before_wires $name] || [dict get $before_wires $name] ne $data } {
    lappend rerouted $name
  }
}
set moved {}
set removed {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend removed $name
  } elseif { [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state } {
    lappend moved $name
  }
}
set unlisted {}
foreach name $removed {
  if { $name ni $removed_fillers } {
    lappend unlisted $name
  }
}
set foreign {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] && ![string match eco_xtalk_* $name] } {
    lappend foreign $name
  }
}
if { [llength $unlisted] > 0 || [llength $moved] > 0 || [llength $foreign] > 0 } {
  fail "start cells changed: [llength $unlisted] removed ([lrange $unlisted 0 4]),\
    [llength $moved] moved or resized ([lrange $moved 0 4]), [llength $foreign] others added ([lrange $foreign 0 4])"
}

set temporary $::env(ECO_REPORT).part
set handle [open $temporary w]
puts $handle "Crosstalk repair of $::env(DESIGN_NAME) on [file tail $::env(ECO_INPUT)]\n"
puts $handle [format "%-44s %10.1f" "setup margin at factor 2 (ps)" $setup_margin]
puts $handle [format "%-44s %10.1f" "hold margin at factor 0 (ps)" $hold_margin]
puts $handle [format "%-44s %10d" "setup paths under the margin" [llength $setup_paths]]
puts $handle [format "%-44s %10d" "of them to or from skipped ports, not spaced" $skipped_paths]
puts $handle [format "%-44s %10d" "nets given the spacing rule" [llength [dict keys $victims]]]
puts $handle [format "%-44s %10d" "nets held as routed" [dict size $held]]
puts $handle [format "%-44s %10d" "hold endpoints under the margin" [expr { [llength $hold_ends] + [llength $unresolved] }]]
puts $handle [format "%-44s %10d" "hold endpoints left for want of setup" [llength $unresolved]]
puts $handle ""
puts $handle [format "%-44s %10s %10s %10s" Figure Before After "After, x1"]
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    puts $handle [format "%-44s %10.1f %10.1f %10.1f" "$check WNS, $corner (ps)" \
                    [dict get $before ${check}_$corner] [dict get $after ${check}_$corner] [dict get $plain ${check}_$corner]]
    puts $handle [format "%-44s %10.1f %10.1f %10.1f" "$check TNS, $corner (ps)" \
                    [dict get $before ${check}_tns_$corner] [dict get $after ${check}_tns_$corner] \
                    [dict get $plain ${check}_tns_$corner]]
  }
}
foreach {label key} {"slew violations" slew "capacitance violations" capacitance
                     "fanout violations" fanout "antenna violations" antennas} {
  puts $handle [format "%-44s %10d %10d %10d" $label [dict get $before $key] [dict get $after $key] [dict get $plain $key]]
}
puts $handle [format "%-44s %10d" "cells added" [llength $new_cells]]
puts $handle [format "%-44s %10d" "start fillers removed" [llength $removed_fillers]]
puts $handle [format "%-44s %10d" "start cells moved or resized" [llength $moved]]
puts $handle [format "%-44s %10d" "nets rerouted" [llength $rerouted]]
puts $handle "\nHold endpoints, slack at factor 0 and setup slack at factor 2 (ps), and delay cells\n"
foreach entry $hold_ends {
  lassign $entry pin slack setup_slack count
  puts $handle [format "  %-60s %8.1f %8.1f %4d" $pin $slack $setup_slack $count]
}
puts $handle "\nHold endpoints left without delay, slack at factor 0 and setup slack at factor 2 (ps)\n"
foreach entry $unresolved {
  lassign $entry pin slack setup_slack
  puts $handle [format "  %-60s %8.1f %8.1f" $pin $slack $setup_slack]
}
puts $handle "\nNets given the spacing rule\n"
foreach name [lsort [dict keys $victims]] {
  puts $handle "  $name"
}
puts $handle "\nCells added\n"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $handle [format "  %-40s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                  [expr { double($x) / $unit }] [expr { double($y) / $unit }]]
}
puts $handle "\nNets rerouted\n"
foreach name [lsort $rerouted] {
  puts $handle "  $name"
}
close $handle

write_db $::env(ECO_OUTPUT)
file rename -force $temporary $::env(ECO_REPORT)
puts "ECO  done: [llength $new_cells] cells added, [llength $rerouted] nets rerouted"
