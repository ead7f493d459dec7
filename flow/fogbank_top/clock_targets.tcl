# =============================================================================
# clock_targets.tcl
# Top insertion and partition clock pins brought to targets
# =============================================================================

# The flow sources this inside a procedure, so shared names are global.
#
# Chip integration balances its tree to the top's mean port-register arrival
# of clk, so the grade keeps that of release 1.2. The tree builder's own
# insertion moved by up to 100 ps between runs, so the tree is built below
# the target and padded at the root until the mean late arrival on placement
# estimates meets the figure that release 1.2's tree gave by the same
# measure (CLOCK_INSERTION_TARGET_PS).
#
# The builder also balances each partition's latest register against the
# top's flops, so that the partitions' registers arrive on the mean about 15
# to 25 ps before the top's at the slow corner, which boundary paths pay for
# at 0.833 ns. Each partition's clock pin is therefore delayed by buffers
# until its pin arrival plus the partition's own mean insertion, written
# beside its views, meets the mean of the top's flops. Late arrivals at the
# slow corner are compared throughout.

set insertion_file $::env(PARTITION_INSERTION_FILE)
if { ![file readable $insertion_file] } {
  utl::error FLW 950 "partition insertion figure $insertion_file is missing"
}
set stream [open $insertion_file]
set text [read $stream]
close $stream
if { ![regexp {mean_register_insertion_ps\s+([0-9.]+)} $text -> ::partition_mean] } {
  utl::error FLW 951 "no mean_register_insertion_ps in $insertion_file"
}
set insertion_target $::env(CLOCK_INSERTION_TARGET_PS)

set ::clock_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Measures
# -----------------------------------------------------------------------------

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match ICG* $master] && ![string match fakeram* $master] && $master ne "fogbank_part" } {
      lappend pins $pin
    }
  }
  return $pins
}

# Flops on paths from or to the ports, scan and test_mode aside, as the
# clock report takes them
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { ![string match scan_* [get_name $port]] && [get_name $port] ne "test_mode" } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_* [get_name $port]] } {
      lappend outputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                    [get_fanin -to $outputs -startpoints_only -only_cells]]
  set names [lsort -unique [lmap cell $cells { get_full_name $cell }]]
  set pins {}
  foreach pin [flop_clock_pins] {
    if { [get_full_name [get_cells -of_objects $pin]] in $names } {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [late_arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Adds buffers before the given load pin, or after the port's driver, each
# of the size whose delay leaves the measure nearest its target, while the
# measure stays below the target
proc pad {load measure target most} {
  set cells {}
  set buffers {}
  while { [llength $cells] < $most && [{*}$measure] < $target } {
    set before [{*}$measure]
    if { [string match port:* $load] } {
      set net [get_nets -of_objects [get_ports [string range $load 5 end]]]
      set buffer [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -net $net \
                    -buffer_name clock_root_delay -net_name clock_root_delay]
    } else {
      set buffer [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins [get_pins $load] \
                    -buffer_name clock_pin_delay -net_name clock_pin_delay]
    }
    set best_cell ""
    set best_gap [expr { abs($target - $before) }]
    foreach cell $::clock_buffers {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set gap [expr { abs($target - [{*}$measure]) }]
      if { $gap < $best_gap } {
        set best_cell $cell
        set best_gap $gap
      }
    }
    if { $best_cell eq "" } {
      remove_buffers [list [get_full_name $buffer]]
      estimate_parasitics -placement
      break
    }
    replace_cell $buffer $best_cell
    estimate_parasitics -placement
    lappend cells $best_cell
    lappend buffers $buffer
  }

  # Once no further buffer helps, each one is sized again in turn, since the
  # first were chosen before the last was known
  foreach buffer $buffers {
    set best_cell [get_property [get_cells [get_full_name $buffer]] ref_name]
    set best_gap [expr { abs($target - [{*}$measure]) }]
    foreach cell $::clock_buffers {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set gap [expr { abs($target - [{*}$measure]) }]
      if { $gap < $best_gap } {
        set best_cell $cell
        set best_gap $gap
      }
    }
    replace_cell $buffer $best_cell
    estimate_parasitics -placement
  }
  return [lmap buffer $buffers { get_property [get_cells [get_full_name $buffer]] ref_name }]
}

set report [open $::env(REPORTS_DIR)/clock_targets.rpt w]

# -----------------------------------------------------------------------------
# Insertion at the ports
# -----------------------------------------------------------------------------

set port_pins [port_register_pins]
set before [mean_arrival $port_pins]
set cells [pad port:clk [list mean_arrival $port_pins] $insertion_target 8]
puts $report [format "port registers %d, mean late arrival %.1f ps, target %.1f ps, after %.1f ps, root buffers %s" \
  [llength $port_pins] $before $insertion_target [mean_arrival $port_pins] $cells]

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------

set flops [flop_clock_pins]
set target [mean_arrival $flops]
puts $report [format "top flops mean late arrival %.1f ps, partition mean insertion %.1f ps" $target $::partition_mean]
puts $report [format "%-8s %10s %10s %10s  %s" partition before after buffers cells]

proc register_offset {pin} {
  return [expr { [late_arrival [get_pins $pin]] + $::partition_mean }]
}

foreach partition [lsort [get_cells -quiet u_part*]] {
  set name [get_full_name $partition]
  set before [expr { [register_offset $name/clk] - $target }]
  set cells [pad $name/clk [list register_offset $name/clk] $target 4]
  puts $report [format "%-8s %10.1f %10.1f %10d  %s" $name $before \
    [expr { [register_offset $name/clk] - $target }] [llength $cells] $cells]
}
close $report
