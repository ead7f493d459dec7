# =============================================================================
# ir_drop.tcl
# Static IR drop of one level at scaled peak power
# =============================================================================

set level   $::env(DESIGN_NAME)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set block [ord::get_db_block]
set nets  {VDD VSS}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

set faults {}

foreach net_name $nets {
  if { [catch {check_power_grid -net $net_name -error_file $out_dir/${level}_$net_name.grid.rpt} message] } {
    lappend faults "$net_name grid: $message"
  }
}

# The deck wants 33 nm between V5 cuts and 45 nm between V6 and between V7
# cuts, and the merged GDS needs a V8 pitch of at least 0.114 um
set cut_rules {V5 {spacing 33} V6 {spacing 45} V7 {spacing 45} V8 {pitch 114}}
foreach via [$block getVias] {
  if { ![$via hasParams] } {
    continue
  }
  set params [$via getViaParams]
  set layer  [[$params getCutLayer] getName]
  if { ![dict exists $cut_rules $layer] } {
    continue
  }
  lassign [dict get $cut_rules $layer] kind bound
  set checks {}
  if { [$params getNumCutCols] > 1 } {
    lappend checks [expr { [$params getXCutSpacing] + ($kind eq "pitch" ? [$params getXCutSize] : 0) }]
  }
  if { [$params getNumCutRows] > 1 } {
    lappend checks [expr { [$params getYCutSpacing] + ($kind eq "pitch" ? [$params getYCutSize] : 0) }]
  }
  foreach value $checks {
    if { [ord::dbu_to_microns $value] * 1000.0 < $bound - 0.5 } {
      lappend faults "via [$via getName]: cut $kind [expr { [ord::dbu_to_microns $value] * 1000.0 }] nm under $bound nm"
    }
  }
}

if { [llength $faults] > 0 } {
  foreach fault $faults {
    puts "IR-FAIL $fault"
  }
  error "the power grid of $level has [llength $faults] faults"
}
puts "grid: VDD and VSS connected, every V5 to V8 via array within its cut rule"

if { [info exists ::env(IR_GRID_ONLY)] && $::env(IR_GRID_ONLY) } {
  exit
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# The input driving cells name the slow library, which is not loaded here, so
# a copy of the constraints without them is read
set source [open $::env(IR_SDC)]
set copy   [open $out_dir/${level}_power.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $out_dir/${level}_power.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(IR_SPEF) ne "" } {
  read_spef $::env(IR_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Workload activity
# -----------------------------------------------------------------------------

# The sustained window of the testbench's workload run, as it prints it
set log [open $::env(IR_SIM_LOG)]
set text [read $log]
close $log
if { ![regexp -line {^FIGURE window_start_ns ([0-9.]+)} $text -> window_start]
     || ![regexp -line {^FIGURE window_end_ns ([0-9.]+)} $text -> window_end] } {
  error "$::env(IR_SIM_LOG) gives no sustained window"
}

# Net counts of a SAIF file as path -> {T1 TC}, and its duration
proc read_saif_counts { path } {
  set stream [open $path]
  set scope {}
  set counts [dict create]
  set duration 0
  set scale 1.0
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^\(TIMESCALE\s+([0-9.]+)\s*(\w+)\)} $line -> value unit] } {
      set scale [expr { $value * [dict get {fs 1e-3 ps 1.0 ns 1e3 us 1e6} $unit] }]
    } elseif { [regexp {^\(DURATION\s+([0-9]+)\)} $line -> value] } {
      set duration $value
    } elseif { [regexp {^\(INSTANCE\s+(\S+)} $line -> name] } {
      lappend scope [string map {\\ {}} $name]
    } elseif { $line eq "(NET" } {
      lappend scope {}
    } elseif { $line eq ")" } {
      set scope [lrange $scope 0 end-1]
    } elseif { [regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles] } {
      set path [join [concat [lsearch -all -inline -not -exact $scope {}] [list [string map {\\ {}} $name]]] /]
      dict set counts $path [list $high $toggles]
    }
  }
  close $stream
  if { $duration == 0 || [dict size $counts] == 0 } {
    error "$path holds no activity"
  }
  return [list $counts [expr { $duration * $scale }] $scale]
}

# The simulator counts from a given time to the end of the run, so the window
# is the run from its start less the run from its end
lassign $::env(IR_ACTIVITY) from_start from_end
lassign [read_saif_counts $from_start] counts_start duration_start scale_start
lassign [read_saif_counts $from_end] counts_end duration_end scale_end
set window_ps [expr { $duration_start - $duration_end }]
if { abs($window_ps - ($window_end - $window_start) * 1000.0) > 1000.0 } {
  error "the activity files span [expr { $window_ps / 1000.0 }] ns, the window [expr { $window_end - $window_start }] ns"
}

# ASAP7 constraints are in ps. The activity is counted per cycle of the
# layout's clock, so the workload must have run at that clock's period.
set clock  [get_clocks clk]
set period [get_property $clock period]
if { ![regexp -line {^fogbank_tb: run \S+, clk ([0-9.]+) ns} $text -> run_period_ns] } {
  error "$::env(IR_SIM_LOG) gives no clock period"
}
if { abs($run_period_ns * 1000.0 - $period) > 0.5 } {
  error "the workload ran at $run_period_ns ns, but the layout's clk has a period of [format %g $period] ps"
}
set cycles [expr { $window_ps / $period }]

set clock_ports {}
foreach each_clock [all_clocks] {
  foreach source [get_property $each_clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Activity per clock period and duty of one net over the window
proc window_activity { path } {
  global counts_start counts_end scale_start scale_end window_ps cycles
  if { ![dict exists $counts_start $path] || ![dict exists $counts_end $path] } {
    return {}
  }
  lassign [dict get $counts_start $path] high_start toggles_start
  lassign [dict get $counts_end $path] high_end toggles_end
  set toggles [expr { $toggles_start - $toggles_end }]
  set high    [expr { $high_start * $scale_start - $high_end * $scale_end }]
  return [list [expr { $toggles / $cycles }] [expr { max(0.0, min(1.0, $high / $window_ps)) }]]
}

# Nets that the workload can annotate, at their drivers
set driven 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getFirstOutput] ne "NULL" } {
    incr driven
  }
}

# Every net of one simulation scope of the netlist, set at its driver
proc annotate { scope } {
  global block clock clock_ports counts_start
  set prefix $scope/
  set length [string length $prefix]
  set found 0
  foreach path [dict keys $counts_start] {
    if { [string compare -length $length $prefix $path] != 0 } {
      continue
    }
    set name [string range $path $length end]
    if { [string first / $name] >= 0 } {
      continue
    }
    set value [window_activity $path]
    set net [$block findNet $name]
    if { $value eq "" || $net eq "NULL" } {
      continue
    }
    lassign $value activity duty
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      set_power_activity -pins [get_pins [$driver getName]] -activity $activity -duty $duty \
        -clock [get_full_name $clock]
      incr found
    } elseif { [lsearch -exact $clock_ports $name] < 0 && [llength [get_ports -quiet $name]] == 1 } {
      set_power_activity -input_ports [get_ports $name] -activity $activity -duty $duty \
        -clock [get_full_name $clock]
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------

# Fixed charges per macro, and at the top each partition's own total
set scale    $::env(IR_SCALE)
set charges  [expr { [info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : "" }]
if { [llength $charges] == 0 || [llength $charges] % 2 != 0 } {
  error "no macro charges as pairs of master and mW: '$charges'"
}
foreach {master value} $charges {
  if { ![string is double -strict $value] || $value <= 0 } {
    error "macro charge of $master is '$value', not a power in mW"
  }
}
set macro_mw [dict create {*}$charges]
set part_mw  [dict create]
if { $::env(IR_PART_POWER) ne "" } {
  set table [open $::env(IR_PART_POWER)]
  while { [gets $table line] >= 0 } {
    if { [regexp {^(\S+)\s+([0-9.eE+-]+)$} $line -> name value] } {
      dict set part_mw $name $value
    }
  }
  close $table
}

# Power of every instance at the workload, in mW, by group
proc level_power {} {
  global macro_mw part_mw block
  set scene  [sta::cmd_scene]
  set powers [dict create]
  set groups [dict create cells 0.0 macros 0.0 charge 0.0 partitions 0.0]
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $part_mw $name] } {
      set power [dict get $part_mw $name]
      dict set groups partitions [expr { [dict get $groups partitions] + $power }]
    } else {
      set block_master [[$inst getMaster] isBlock]
      if { $block_master && ![dict exists $macro_mw $master] } {
        error "instance $name of $master has no power of its own"
      }
      set cell [sta::find_instance $name]
      if { $cell eq "NULL" || $cell eq "" || [$cell liberty_cell] eq "NULL" } {
        continue
      }
      set power [expr { [lindex [sta::instance_power $cell $scene] 3] * 1e3 }]
      if { $block_master } {
        dict set groups macros [expr { [dict get $groups macros] + $power }]
        if { [dict exists $macro_mw $master] } {
          set power [expr { $power + [dict get $macro_mw $master] }]
          dict set groups charge [expr { [dict get $groups charge] + [dict get $macro_mw $master] }]
        }
      } else {
        dict set groups cells [expr { [dict get $groups cells] + $power }]
      }
    }
    dict set powers $name $power
  }
  return [list $powers $groups]
}

proc total_of { groups } {
  return [expr { [dict get $groups cells] + [dict get $groups macros] + [dict get $groups charge] + [dict get $groups partitions] }]
}

# A partition is analysed at the busiest of its four copies in the workload
set scopes  $::env(IR_SCOPES)
set summary {}
set busiest ""
foreach scope $scopes {
  set found [annotate $scope]
  if { $found < 0.95 * $driven } {
    error "$scope: activity for $found of the $driven driven nets"
  }
  lassign [level_power] powers groups
  set total [total_of $groups]
  lappend summary [list $scope $found $total $groups]
  if { $busiest eq "" || $total > [lindex $busiest 2] } {
    set busiest [list $scope $found $total $groups $powers]
  }
}
lassign $busiest scope found total groups powers
if { $scope ne [lindex $scopes end] } {
  annotate $scope
}

foreach {name power} $powers {
  set_pdnsim_inst_power -inst $name -power [expr { $power * $scale * 1e-3 }]
}

set power_table [open $out_dir/${level}_power.txt w]
foreach entry $summary {
  lassign $entry each_scope each_found each_total
  puts $power_table "[file tail $each_scope] [format %.3f $each_total]"
}
close $power_table

# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------

# The platform's values hold up to M7 and V8. M8 and M9 have none, which stops
# the solver, so they take sign-off's 0.4 ohm a square at their 40 nm width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set volts $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Worst drop of a net as {drop_mv x y instance}, and the drop at every pin,
# from its voltage file
proc worst_drop { path nominal } {
  set stream [open $path]
  gets $stream header
  set columns [split [string map {" " ""} $header] ,]
  set at_x [lsearch $columns Xlocation]
  set at_y [lsearch $columns Ylocation]
  set at_v [lsearch $columns Voltage]
  set at_i [lsearch $columns Instance]
  set worst {}
  set points {}
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    set drop [expr { abs([lindex $fields $at_v] - $nominal) * 1e3 }]
    lappend points [list [lindex $fields $at_x] [lindex $fields $at_y] $drop [string trim [lindex $fields $at_i]]]
    if { $worst eq "" || $drop > [lindex $worst 0] } {
      set worst [list $drop [lindex $fields $at_x] [lindex $fields $at_y] [string trim [lindex $fields $at_i]]]
    }
  }
  close $stream
  if { [llength $points] == 0 } {
    error "$path holds no voltages"
  }
  return [list $worst $points]
}

# Every bump source must be the square of one of the net's own bump pins
proc check_sources { path net_name } {
  global block
  if { [catch {open $path} stream] } {
    error "no bump source file $path"
  }
  set squares {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    set box [$pin getBBox]
    lappend squares [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] [ord::dbu_to_microns [$box dy]]]
  }
  set count 0
  while { [gets $stream line] >= 0 } {
    if { [string trim $line] eq "" } {
      continue
    }
    lassign [split $line ,] x y size
    set on 0
    foreach square $squares {
      lassign $square pin_x pin_y pin_size
      if { abs($x - $pin_x) < 0.005 && abs($y - $pin_y) < 0.005 && abs($size - $pin_size) < 0.005 } {
        set on 1
        break
      }
    }
    if { !$on } {
      error "$net_name source at ($line) is no bump square of $net_name"
    }
    incr count
  }
  close $stream
  if { $count == 0 } {
    error "no bump source of $net_name in $path"
  }
  return $count
}

# The top is fed at its bumps. A partition is fed over its M6 pins, which the
# top's M7 straps meet at every crossing.
set results {}
foreach net_name $nets {
  set nominal [expr { $net_name eq "VDD" ? $volts : 0.0 }]
  set options [list -net $net_name -voltage_file $out_dir/${level}_$net_name.voltage.csv]
  if { $::env(IR_VSRC) ne "" } {
    set sources "[check_sources $::env(IR_VSRC)/$net_name.vsrc $net_name] bumps a rail, each a 20 um square on M9"
    lappend options -vsrc $::env(IR_VSRC)/$net_name.vsrc
  } else {
    set sources "all M6 pins"
    lappend options -source_type FULL
  }
  analyze_power_grid {*}$options
  lassign [worst_drop $out_dir/${level}_$net_name.voltage.csv $nominal] worst points
  lappend results [list $net_name $worst $points]
}

# -----------------------------------------------------------------------------
# Maps
# -----------------------------------------------------------------------------

# An RGB image as PNG, rows top first, each a list of {r g b}
proc write_png { path width height rows } {
  set raw ""
  foreach row $rows {
    append raw [binary format c 0]
    foreach pixel $row {
      append raw [binary format c3 $pixel]
    }
  }
  set header [binary format I $width][binary format I $height][binary format c5 {8 2 0 0 0}]
  set stream [open $path wb]
  puts -nonewline $stream [binary format c8 {137 80 78 71 13 10 26 10}]
  foreach {kind data} [list IHDR $header IDAT [zlib compress $raw] IEND ""] {
    puts -nonewline $stream [binary format I [string length $data]]
    puts -nonewline $stream $kind$data
    puts -nonewline $stream [binary format I [zlib crc32 $kind$data]]
  }
  close $stream
}

# Blue at no drop to red at the level's limit, white above it
proc heat { fraction } {
  if { $fraction > 1.0 } {
    return {255 255 255}
  }
  set f [expr { max(0.0, $fraction) }]
  set red   [expr { int(255 * min(1.0, max(0.0, 2.0 * $f - 0.5))) }]
  set green [expr { int(255 * (1.0 - abs(2.0 * $f - 1.0))) }]
  set blue  [expr { int(255 * min(1.0, max(0.0, 1.5 - 2.0 * $f))) }]
  return [list $red $green $blue]
}

set limit_pct $::env(IR_LIMIT_PCT)
set limit_mv  [expr { $limit_pct / 100.0 * $volts * 1e3 }]
set die       [$block getDieArea]
set columns   [expr { int(ceil([ord::dbu_to_microns [$die xMax]])) }]
set lines     [expr { int(ceil([ord::dbu_to_microns [$die yMax]])) }]
set zoom      [expr { max(1, 1200 / $columns) }]

# Outlines of macros and partitions, which the solver reports as a whole
set outlines [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict set outlines [$inst getName] [list \
      [expr { int([ord::dbu_to_microns [$box xMin]]) }] [expr { int([ord::dbu_to_microns [$box yMin]]) }] \
      [expr { int([ord::dbu_to_microns [$box xMax]]) }] [expr { int([ord::dbu_to_microns [$box yMax]]) }]]
  }
}

# The partition's macro outlines serve the top's combined map
if { $level eq "fogbank_part" } {
  set stream [open $out_dir/${level}_outlines.txt w]
  dict for {name box} $outlines {
    puts $stream "$name $box"
  }
  close $stream
}

# One square of zoom pixels for each um of the die, at the worst pin in it.
# A macro or partition fills its outline.
foreach result $results {
  lassign $result net_name worst points
  set grid [dict create]
  foreach point $points {
    lassign $point x y drop name
    if { [dict exists $outlines $name] } {
      lassign [dict get $outlines $name] x1 y1 x2 y2
      for { set column $x1 } { $column < $x2 } { incr column } {
        for { set line $y1 } { $line < $y2 } { incr line } {
          dict set grid $column,$line $drop
        }
      }
    }
  }
  foreach point $points {
    lassign $point x y drop name
    if { [dict exists $outlines $name] } {
      continue
    }
    set key [expr { int($x) }],[expr { int($y) }]
    if { ![dict exists $grid $key] || [dict get $grid $key] < $drop } {
      dict set grid $key $drop
    }
  }
  set rows {}
  for { set line [expr { $lines - 1 }] } { $line >= 0 } { incr line -1 } {
    set row {}
    for { set column 0 } { $column < $columns } { incr column } {
      if { [dict exists $grid $column,$line] } {
        set pixel [heat [expr { [dict get $grid $column,$line] / $limit_mv }]]
      } else {
        set pixel {40 40 40}
      }
      lappend row {*}[lrepeat $zoom $pixel]
    }
    lappend rows {*}[lrepeat $zoom $row]
  }

  # Scale bar under the map, from no drop to the limit
  set width [expr { $columns * $zoom }]
  set bar {}
  for { set column 0 } { $column < $width } { incr column } {
    lappend bar [heat [expr { double($column) / ($width - 1) }]]
  }
  lappend rows {*}[lrepeat 6 [lrepeat $width {0 0 0}]] {*}[lrepeat 18 $bar]
  write_png $out_dir/${level}_$net_name.png $width [llength $rows] $rows
}

# -----------------------------------------------------------------------------
# Combined map
# -----------------------------------------------------------------------------

# The partition's own map raised by the top's drop at the partition that the
# top feeds worst, against the whole limit
set combined {}
if { $::env(IR_PART_DROP) ne "" } {
  set part_dir  [file dirname $::env(IR_PART_DROP)]
  set total_mv  [expr { $::env(IR_TOTAL_PCT) / 100.0 * $volts * 1e3 }]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fogbank_part" } {
      lappend partitions [$inst getName]
    }
  }
  if { [llength $partitions] == 0 } {
    error "no partition instance in $level"
  }
  foreach result $results {
    lassign $result net_name worst points
    set under ""
    set under_mv -1.0
    foreach point $points {
      lassign $point x y drop name
      if { [lsearch -exact $partitions $name] >= 0 && $drop > $under_mv } {
        set under $name
        set under_mv $drop
      }
    }
    if { $under eq "" } {
      error "$net_name: the solver reports no partition of $level"
    }
    set nominal [expr { $net_name eq "VDD" ? $volts : 0.0 }]
    lassign [worst_drop $part_dir/fogbank_part_$net_name.voltage.csv $nominal] part_worst part_points
    set part_outlines [dict create]
    set stream [open $part_dir/fogbank_part_outlines.txt]
    while { [gets $stream line] >= 0 } {
      dict set part_outlines [lindex $line 0] [lrange $line 1 4]
    }
    close $stream
    set grid [dict create]
    set part_columns 0
    set part_lines 0
    foreach point $part_points {
      lassign $point x y drop name
      if { [dict exists $part_outlines $name] } {
        lassign [dict get $part_outlines $name] x1 y1 x2 y2
        for { set column $x1 } { $column < $x2 } { incr column } {
          for { set line $y1 } { $line < $y2 } { incr line } {
            dict set grid $column,$line $drop
          }
        }
        continue
      }
      set key [expr { int($x) }],[expr { int($y) }]
      set part_columns [expr { max($part_columns, int($x) + 1) }]
      set part_lines [expr { max($part_lines, int($y) + 1) }]
      if { ![dict exists $grid $key] || [dict get $grid $key] < $drop } {
        dict set grid $key $drop
      }
    }
    set part_zoom [expr { max(1, 600 / $part_columns) }]
    set rows {}
    for { set line [expr { $part_lines - 1 }] } { $line >= 0 } { incr line -1 } {
      set row {}
      for { set column 0 } { $column < $part_columns } { incr column } {
        if { [dict exists $grid $column,$line] } {
          set pixel [heat [expr { ([dict get $grid $column,$line] + $under_mv) / $total_mv }]]
        } else {
          set pixel {40 40 40}
        }
        lappend row {*}[lrepeat $part_zoom $pixel]
      }
      lappend rows {*}[lrepeat $part_zoom $row]
    }
    set width [expr { $part_columns * $part_zoom }]
    set bar {}
    for { set column 0 } { $column < $width } { incr column } {
      lappend bar [heat [expr { double($column) / ($width - 1) }]]
    }
    lappend rows {*}[lrepeat 6 [lrepeat $width {0 0 0}]] {*}[lrepeat 18 $bar]
    write_png $out_dir/${level}_combined_$net_name.png $width [llength $rows] $rows
    lappend combined [list $net_name $under $under_mv [lindex $part_worst 0]]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# A miss passes only while its key stands in the pending list
set pending {}
if { [file exists $::env(IR_PENDING)] } {
  set stream [open $::env(IR_PENDING)]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^([A-Za-z0-9_]+)\s} $line -> key] } {
      lappend pending $key
    }
  }
  close $stream
}

set report [open $out_dir/${level}_ir.rpt w]
set key_level [dict get {fogbank_top top fogbank_part part} $level]

# Another grade's keys end in its own name, since both grades share the
# pending list
set key_suffix [expr { [info exists ::env(IR_KEY_SUFFIX)] ? $::env(IR_KEY_SUFFIX) : "" }]
set misses 0
set drops [open $out_dir/${level}_drop.txt w]
set level_drops [dict create]

puts $report "Static IR drop of $level at $scale times the workload's peak power (estimate)"
puts $report ""
puts $report [format "%-10s %10s" "Scope" "Peak mW"]
foreach entry $summary {
  puts $report [format "%-10s %10.3f" [file tail [lindex $entry 0]] [lindex $entry 2]]
}
puts $report ""
puts $report "Analysed at [file tail $scope], window [format %.1f $window_start] to [format %.1f $window_end] ns ([format %.0f $cycles] cycles of [format %.0f $period] ps), $found of $driven driven nets annotated"
puts $report "Charge per macro: [join [lmap {master value} $charges { format "%s %s mW" $master $value }] {, }]"
puts $report [format "%-34s %10s %10s" "Power" "Peak mW" "Scaled mW"]
foreach {group words} {cells "Cells (Liberty)" macros "Macros (Liberty)"
                       charge "Macros (charge per macro)" partitions "Partitions (own analysis)"} {
  set value [dict get $groups $group]
  puts $report [format "%-34s %10.3f %10.3f" $words $value [expr { $value * $scale }]]
}
puts $report [format "%-34s %10.3f %10.3f" Total $total [expr { $total * $scale }]]
puts $report ""
puts $report "Supply $volts V at the typical corner, fed at $sources"
set basis "activity of the simulator's workload run on the netlists, without glitches, SRAM views typical only"
if { $::env(IR_SPEF) eq "" } {
  append basis ", wires estimated from placement and no clock tree yet"
}
puts $report "Estimate: $basis"
puts $report "Maps ${level}_VDD.png and ${level}_VSS.png: blue at no drop to red at [format %.2f $limit_mv] mV, white above"
puts $report ""
puts $report [format "%-5s %-21s %9s %8s %8s  %-8s %s" Net Key "Drop mV" "Drop %" "Limit %" Result "Worst instance"]

foreach result $results {
  lassign $result net_name worst
  lassign $worst drop_mv x y instance
  set drop_pct [expr { $drop_mv / ($volts * 1e3) * 100.0 }]
  set key ir_${key_level}_[string tolower $net_name]_pct$key_suffix
  if { $drop_pct <= $limit_pct } {
    set verdict pass
  } elseif { [lsearch -exact $pending $key] >= 0 } {
    set verdict pending
  } else {
    set verdict FAIL
    incr misses
  }
  puts $report [format "%-5s %-21s %9.2f %8.3f %8.3f  %-8s %s at (%.1f, %.1f)" \
    $net_name $key $drop_mv $drop_pct $limit_pct $verdict $instance $x $y]
  puts $drops "$net_name [format %.4f $drop_pct]"
  dict set level_drops $net_name $drop_pct
}
close $drops

# The partition's own drop adds to the top's at its pins
if { $::env(IR_PART_DROP) ne "" } {
  set stream [open $::env(IR_PART_DROP)]
  set part_drops [dict create {*}[read $stream]]
  close $stream
  set total_pct $::env(IR_TOTAL_PCT)
  puts $report ""
  puts $report [format "%-5s %-21s %9s %8s %8s  %-8s %s" Net Key "Top %" "Part %" "Sum %" Result "Limit %"]
  foreach net_name $nets {
    set sum [expr { [dict get $level_drops $net_name] + [dict get $part_drops $net_name] }]
    set key ir_total_[string tolower $net_name]_pct$key_suffix
    if { $sum <= $total_pct } {
      set verdict pass
    } elseif { [lsearch -exact $pending $key] >= 0 } {
      set verdict pending
    } else {
      set verdict FAIL
      incr misses
    }
    puts $report [format "%-5s %-21s %9.3f %8.3f %8.3f  %-8s %.3f" $net_name $key \
      [dict get $level_drops $net_name] [dict get $part_drops $net_name] $sum $verdict $total_pct]
  }
  puts $report ""
  puts $report "Combined maps ${level}_combined_VDD.png and ${level}_combined_VSS.png: the partition's own drop plus the top's at the partition it feeds worst, blue at no drop to red at [format %.2f [expr { $total_pct / 100.0 * $volts * 1e3 }]] mV"
  puts $report [format "%-5s %-10s %9s %9s %9s %8s" Net Partition "Top mV" "Part mV" "Sum mV" "Sum %"]
  foreach entry $combined {
    lassign $entry net_name under under_mv part_mv
    set sum_mv [expr { $under_mv + $part_mv }]
    puts $report [format "%-5s %-10s %9.2f %9.2f %9.2f %8.3f" $net_name $under $under_mv $part_mv $sum_mv \
      [expr { $sum_mv / ($volts * 1e3) * 100.0 }]]
  }
}
close $report

set stream [open $out_dir/${level}_ir.rpt]
puts [read $stream]
close $stream

if { $misses > 0 } {
  error "$level misses $misses of its IR drop limits"
}
