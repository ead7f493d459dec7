# =============================================================================
# handoff_timing.tcl
# Port slacks of a netlist or of its Liberty view
# =============================================================================

foreach input [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_VERILOG) $::env(HANDOFF_SPEF) $::env(HANDOFF_CONSTRAINTS)] {
  if { ![file isfile $input] || [file size $input] == 0 } {
    error "$input is missing or empty"
  }
}

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_VERILOG)
link_design $::env(HANDOFF_TOP)

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The SPEF is read again after the constraints, since a load that they set
# later is otherwise timed wrongly
set spef $::env(HANDOFF_SPEF)
if { $spef ne "" } {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
if { $spef ne "" } {
  read_spef $spef
}

set out [open $::env(HANDOFF_RESULT) w]

# Drivers in the list that have loads. The supply ports and outputs that
# drive nothing have no parasitics and need none.
proc loaded_drivers {names} {
  set count 0
  foreach name $names {
    set port [get_ports -quiet $name]
    if { $port ne "" && [get_property $port direction] ni {input output} } {
      continue
    }
    set pin [expr { $port ne "" ? $port : [get_pins -quiet $name] }]
    if { $pin eq "" } {
      error "unannotated driver $name is neither a port nor a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { $loads > 0 } {
      incr count
    }
  }
  return $count
}

# Every loaded net of a netlist must have its parasitics
if { $spef ne "" } {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially unannotated drivers\.(.*)$} \
           $report -> bare partial] } {
    error "cannot read report_parasitic_annotation: $report"
  }
  puts $out [join [list annotation [loaded_drivers $bare] [loaded_drivers $partial]] \t]
}

# -----------------------------------------------------------------------------
# Reference registers of the port budgets
# -----------------------------------------------------------------------------

# Each budget counts from the clock arrival at a register that the resolved
# constraints name. A session that resolves them gives the early and late
# arrival of each such register at its corner, and no slacks, since this
# timer reads a reference pin on an output otherwise than sign-off's does.
if { $::env(HANDOFF_RESOLVED) ne "" } {
  write_sdc -digits 6 $::env(HANDOFF_RESOLVED)
  set resolved [open $::env(HANDOFF_RESOLVED)]
  set text [read $resolved]
  close $resolved
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
  foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set pin [get_pins $name]
    puts $out [join [list reference $name [get_property $pin arrival_min_rise] \
                       [get_property $pin arrival_max_rise]] \t]
  }
  puts $out end
  close $out
  exit
}

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $name in $clock_ports || $direction ni {input output} } {
    continue
  }
  set ends [expr { $direction eq "input" ? "-from" : "-to" }]
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths $ends $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    puts $out [join [list slack $name $direction $side [expr { $worst eq "" ? "none" : $worst }]] \t]
  }
}
puts $out end
close $out
