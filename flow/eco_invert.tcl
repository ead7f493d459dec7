# =============================================================================
# eco_invert.tcl
# Range-invert functional ECO on a routed database
# =============================================================================

proc fail {message} {
  puts "ECO FAIL  $message"
  exit 1
}

foreach name {ECO_INPUT ECO_SDC ECO_OUTPUT ECO_REPORT ECO_FILLERS ECO_LEVEL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not given"
  }
}
foreach path [list $::env(ECO_INPUT) $::env(ECO_SDC) $::env(RCX_RULES)] {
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
# Parasitics, constraints and figures
# -----------------------------------------------------------------------------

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

# The port budgets count from the clock arrival on the built tree, so the
# wires are read again once the constraints are in
set spef [extract before]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if { [llength [all_clocks]] == 0 } {
  fail "the constraints define no clock"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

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
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 >> $::paths_report
    }
  }
}

worst_paths "Before the ECO"
set before [figures]

# Wires of every signal net, to name the nets that the router changed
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
# Netlist edits
# -----------------------------------------------------------------------------

set counter     0
set new_cells   {}
set new_fillers {}
set touched     [dict create]
set origin      [dict create]
set inst_names  [lmap inst [$block getInsts] { $inst getName }]

global_route -start_incremental

proc new_name {kind} {
  incr ::counter
  return "eco_invert_${kind}_$::counter"
}

proc new_net {} {
  return [odb::dbNet_create $::block [new_name net]]
}

proc new_inst {master_name name near} {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if { $inst eq "NULL" } {
    fail "could not create $name"
  }
  lappend ::new_cells $inst
  dict set ::origin $name $near
  return $inst
}

proc find_inst {pattern} {
  set names [lsearch -all -inline -glob $::inst_names $pattern]
  if { [llength $names] != 1 } {
    fail "$pattern matches [llength $names] cells"
  }
  return [$::block findInst [lindex $names 0]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    fail "[[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Registers, clock gates and macros end a cone
proc boundary {inst} {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master findMTerm CLK] ne "NULL" }]
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc output_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# A gate depends on the mapped nets when one of its inputs is mapped or
# comes from a gate that depends on them
proc depends {inst} {
  set name [$inst getName]
  if { [dict exists $::depend $name] } {
    return [dict get $::depend $name]
  }
  dict set ::depend $name 0
  set result 0
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    if { [dict exists $::image [$net getName]] } {
      set result 1
      break
    }
    set source [driver $net]
    if { $source ne "NULL" && ![boundary $source] && [depends $source] } {
      set result 1
      break
    }
  }
  dict set ::depend $name $result
  return $result
}

proc clone_gate {inst} {
  set copy [new_inst [[$inst getMaster] getName] [new_name cell] [$inst getName]]
  foreach iterm [output_iterms $inst] {
    set net [new_net]
    connect $copy [[$iterm getMTerm] getName] $net
    dict set ::image [[$iterm getNet] getName] $net
  }
  foreach iterm [input_iterms $inst] {
    connect $copy [[$iterm getMTerm] getName] [image [$iterm getNet]]
  }
}

# The net that stands for a net once the mapped nets are replaced. Gates
# between a mapped net and the net are copied, and the originals stay for
# their other loads.
proc image {net} {
  set name [$net getName]
  if { [dict exists $::image $name] } {
    return [dict get $::image $name]
  }
  set source [driver $net]
  if { $source eq "NULL" || [boundary $source] || ![depends $source] } {
    return $net
  }
  clone_gate $source
  return [dict get $::image $name]
}

proc start_map {pairs} {
  set ::image  [dict create]
  set ::depend [dict create]
  foreach {from to} $pairs {
    dict set ::image [$from getName] $to
  }
}

# Gates between a register's input and its clock-side boundary
proc input_cone {inst} {
  set cone [dict create]
  set nets [list [pin_net $inst D]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    set source [driver $net]
    if { $source eq "NULL" || [boundary $source] || [dict exists $cone [$source getName]] } {
      continue
    }
    dict set cone [$source getName] $source
    foreach iterm [input_iterms $source] {
      lappend nets [$iterm getNet]
    }
  }
  return $cone
}

# New twin register beside an existing one: same cell, clock net and scan
# enable, so it loads in exactly the cycles that its neighbour loads
set rename {signed_compare invert_flag signed_flag invert_flag item_signed item_invert
            out_signed out_invert config_signed config_invert predicate_signed predicate_invert}
set twins {}

proc twin {pattern} {
  set signed [find_inst $pattern]
  set name [string map $::rename [$signed getName]]
  if { $name eq [$signed getName] } {
    fail "no twin name for [$signed getName]"
  }
  set flop [new_inst [[$signed getMaster] getName] $name [$signed getName]]
  connect $flop CLK [pin_net $signed CLK]
  connect $flop SE [pin_net $signed SE]
  connect $flop QN [new_net]
  lappend ::twins [list $signed $flop]
  return $flop
}

# Each twin's input is a copy of its neighbour's input cone, with the
# neighbours' outputs and the given sources replaced
proc connect_twins {sources} {
  set pairs {}
  foreach pair $::twins {
    lassign $pair signed flop
    lappend pairs [pin_net $signed QN] [pin_net $flop QN]
  }
  foreach {from to} $sources {
    lappend pairs $from $to
  }
  start_map $pairs
  foreach pair $::twins {
    lassign $pair signed flop
    connect $flop D [image [pin_net $signed D]]
  }
}

# Each twin is stitched into the scan chain just ahead of its neighbour
proc stitch_twins {} {
  foreach pair $::twins {
    stitch {*}[lreverse $pair]
  }
}

# Replaces net from by net to in the input cones of the given registers.
# Gates that serve only those cones are rewired in place and shared ones
# are copied.
proc substitute {from to registers} {
  start_map [list $from $to]
  set gates [dict create]
  foreach register $registers {
    dict for {name gate} [input_cone $register] {
      if { [depends $gate] } {
        dict set gates $name $gate
      }
    }
  }
  set ends [dict create]
  foreach register $registers {
    dict set ends [$register getName] 1
  }
  set own $gates
  set changed 1
  while { $changed } {
    set changed 0
    dict for {name gate} $own {
      foreach output [output_iterms $gate] {
        foreach load [[$output getNet] getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set user [[$load getInst] getName]
          set pin [[$load getMTerm] getName]
          if { !([dict exists $own $user] || ([dict exists $ends $user] && $pin eq "D")) } {
            dict unset own $name
            set changed 1
            break
          }
        }
        if { ![dict exists $own $name] } {
          break
        }
      }
    }
  }
  dict for {name gate} $own {
    foreach output [output_iterms $gate] {
      dict set ::image [[$output getNet] getName] [$output getNet]
    }
  }
  dict for {name gate} $own {
    foreach iterm [input_iterms $gate] {
      set net [$iterm getNet]
      set copy [image $net]
      if { $copy ne $net } {
        connect $gate [[$iterm getMTerm] getName] $copy
      }
    }
  }
  foreach register $registers {
    set net [pin_net $register D]
    set copy [image $net]
    if { $copy ne $net } {
      connect $register D $copy
    }
  }
  return [list [dict size $own] [expr { [dict size $gates] - [dict size $own] }]]
}

# A register ahead of another in the latter's scan chain
proc stitch {flop neighbour} {
  connect $flop SI [pin_net $neighbour SI]
  connect $neighbour SI [pin_net $flop QN]
}

# A buffer or inverter whose loads, through further such cells, are scan
# inputs alone, as the hold buffers of the chains are
proc scan_only {inst} {
  if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach output [output_iterms $inst] {
    foreach load [[$output getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      if { [[$load getMTerm] getName] ne "SI" && ![scan_only [$load getInst]] } {
        return 0
      }
    }
  }
  return 1
}

# Loads of a register's QN, but for its own hold path and the scan chain,
# move to a new gate of QN and the flag. A gate of the hold path that reads
# QN and also serves other logic is copied for that logic, on the new gate's
# output. A deeper gate of the hold path that serves other logic stops the
# ECO.
proc xor_loads {flop master flag} {
  set held [pin_net $flop QN]
  set hold_cone [input_cone $flop]
  set loads {}
  set shared {}
  foreach load [$held getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set user [$load getInst]
    set pin [[$load getMTerm] getName]
    if { $user eq $flop || $pin eq "SI" || [scan_only $user] } {
      continue
    }
    if { ![dict exists $hold_cone [$user getName]] } {
      lappend loads [list $user $pin]
      continue
    }
    set others {}
    foreach output [output_iterms $user] {
      foreach next [[$output getNet] getITerms] {
        if { [$next isInputSignal] && ![dict exists $hold_cone [[$next getInst] getName]]
             && !([$next getInst] eq $flop && [[$next getMTerm] getName] eq "D") } {
          lappend others $next
        }
      }
    }
    if { [llength $others] > 0 } {
      lappend shared [list $user $pin $others]
    }
  }

  # Gates of the hold path further from QN
  set direct [lmap load [$held getITerms] { [$load getInst] getName }]
  set nets [list $held]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach next [$net getITerms] {
      set gate [$next getInst]
      set name [$gate getName]
      if { ![$next isInputSignal] || ![dict exists $hold_cone $name] || [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      foreach output [output_iterms $gate] {
        lappend nets [$output getNet]
        if { $name in $direct } {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if { [$load isInputSignal] && ![dict exists $hold_cone [[$load getInst] getName]]
               && !([$load getInst] eq $flop && [[$load getMTerm] getName] eq "D") } {
            fail "$name, deep in the hold path of [$flop getName], also serves other logic"
          }
        }
      }
    }
  }
  if { [llength $loads] + [llength $shared] == 0 } {
    fail "no load of [$flop getName] found"
  }
  set output [new_gate $master [list A $held B $flag] [$flop getName]]
  foreach load $loads {
    connect {*}$load $output
  }
  foreach entry $shared {
    lassign $entry gate pin others
    set copy [new_inst [[$gate getMaster] getName] [new_name cell] [$gate getName]]
    foreach iterm [input_iterms $gate] {
      set name [[$iterm getMTerm] getName]
      connect $copy $name [expr { $name eq $pin ? $output : [$iterm getNet] }]
    }
    set copy_output [new_net]
    connect $copy [[[lindex [output_iterms $gate] 0] getMTerm] getName] $copy_output
    foreach next $others {
      connect [$next getInst] [[$next getMTerm] getName] $copy_output
    }
  }
  return [expr { [llength $loads] + [llength $shared] }]
}

proc new_gate {master inputs near} {
  set gate [new_inst $master [new_name cell] $near]
  foreach {pin net} $inputs {
    connect $gate $pin $net
  }
  set output [new_net]
  connect $gate Y $output
  return $output
}

# -----------------------------------------------------------------------------
# The edit of each level
# -----------------------------------------------------------------------------

set results {}

if { $::env(ECO_LEVEL) eq "fogbank_part" } {

  # Flag registers of the descriptor queue and the pipeline
  foreach entry {0 1 2 3} {
    twin "u_descriptors.g_entry\\\[$entry\\\].signed_compare*"
  }
  set item_invert [twin "u_sequencer.item_signed*"]
  twin "u_prefix.out_signed*"
  set total_invert [twin "u_running_total.out_signed*"]

  # The queue entries take bit 62 of the block header where signed takes 63
  set bit63 [find_inst "u_block_rx.in_data\\\[63\\\]*"]
  set bit62 [find_inst "u_block_rx.in_data\\\[62\\\]*"]
  connect_twins [list [pin_net $bit63 QN] [pin_net $bit62 QN]]
  stitch_twins
  lappend results "[llength $twins] flag registers with their input cones"

  # Result stage: a flag register beside the lane results, whose complement
  # XNORs each result's complement on its way to the bitmap sender
  set lane_results {}
  foreach lane {0 1 2 3 4 5 6 7 8 9} {
    lappend lane_results [find_inst "u_predicate.out_results\\\[$lane\\\]*"]
  }
  set first_result [lindex $lane_results 0]
  set lane_names [lmap result $lane_results { $result getName }]
  set stage_invert [new_inst SDFHx4_ASAP7_75t_R "u_predicate.out_invert\$_DFF_P_" $lane_names]
  connect $stage_invert CLK [pin_net $first_result CLK]
  connect $stage_invert SE [pin_net $first_result SE]
  connect $stage_invert QN [new_net]
  connect $stage_invert D [new_gate INVx1_ASAP7_75t_R [list A [pin_net $total_invert QN]] [$first_result getName]]
  stitch $stage_invert $first_result
  set stage_invert_n [pin_net $stage_invert QN]
  set moved 0
  foreach result $lane_results {
    incr moved [xor_loads $result XNOR2x2_ASAP7_75t_R $stage_invert_n]
  }
  lappend results "result stage flag register and 10 XNORs with $moved loads"

  # Run evaluator: the held bit's complement is XORed with the head flag on
  # its way to the spans. The flag is the twin's input, the head entry's flag.
  set bit [find_inst "u_run_eval.current_bit*"]
  set moved [xor_loads $bit XOR2x1_ASAP7_75t_R [pin_net $item_invert D]]
  lappend results "run evaluator XOR with $moved loads"

} elseif { $::env(ECO_LEVEL) eq "fogbank_top" } {

  # Configuration table, its source register and the page latches
  set config_invert [twin "u_distributor.config_signed*"]
  for {set column 0} {$column < 16} {incr column} {
    twin "u_config.g_entry\\\[$column\\\].signed_flag*"
  }
  set latch0 [twin "u_distributor.predicate_signed\\\[0\\\]*"]
  set latch1 [twin "u_distributor.predicate_signed\\\[1\\\]*"]

  # The walk word's bit 6 comes from the same page buffer outputs as bit 4
  set sources {}
  foreach buffer {u_page_buffer0.u_macro u_page_buffer1.u_macro} {
    set macro [find_inst $buffer]
    lappend sources [pin_net $macro {rd_out[4]}] [pin_net $macro {rd_out[6]}]
  }
  connect_twins $sources
  stitch_twins
  lappend results "[llength $twins] flag registers with their input cones"

  # Link word 1 bit 62: the page latch of the buffer being dealt, in the
  # complement that the block header bit's QN had
  set record [find_inst "u_distributor.record_buffer*"]
  set record_n [pin_net $record QN]
  set record_p [new_gate INVx1_ASAP7_75t_R [list A $record_n] [$record getName]]
  set flag_n [new_gate AO22x1_ASAP7_75t_R \
    [list A1 [pin_net $latch0 QN] A2 $record_n B1 [pin_net $latch1 QN] B2 $record_p] [$record getName]]
  set slots {}
  foreach link {0 1 2 3} {
    lappend slots [find_inst "u_distributor.g_link\\\[$link\\\].u_link.slot_header\\\[62\\\]*"]
  }
  set header62 [find_inst "u_distributor.deal_block\\\[62\\\]*"]
  lassign [substitute [pin_net $header62 QN] $flag_n $slots] rewired copied
  lappend results "link bit 62: $rewired gates rewired, $copied copied"

  # Descriptor bit 6 leaves the reserved-bit check: its register's QN, which
  # is 1 for a clear bit, is replaced by a tie-high in the check's cones
  set checks {}
  foreach name {descriptors_ok config_ok} {
    foreach index {0 1} {
      lappend checks [find_inst "u_page_rx.$name\\\[$index\\\]*"]
    }
  }
  set bit6 [find_inst "u_page_rx.input_data\\\[6\\\]*"]
  set tie [new_inst TIEHIx1_ASAP7_75t_R [new_name cell] [$bit6 getName]]
  set high [new_net]
  connect $tie H $high
  lassign [substitute [pin_net $bit6 QN] $high $checks] rewired copied
  lappend results "reserved-bit check: $rewired gates rewired, $copied copied"

} else {
  fail "no edit for level $::env(ECO_LEVEL)"
}

puts "ECO  [join $results {; }]"

# -----------------------------------------------------------------------------
# Placement in filler sites
# -----------------------------------------------------------------------------

# Every filler of the start database, by row, in order of x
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

# The flow's fill cells, widest first, one of each width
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
# of filler left over counts as far as a site of distance. The fillers under
# it are removed and the rest of the last one is filled again.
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
    set filler [$::block findInst $name]
    if { [dict exists $::start_cells $name] } {
      lappend ::removed_fillers $name
    }
    odb::dbInst_destroy $filler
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

# Target: the middle of the cells that a new cell is placed beside
proc target {inst} {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach name [dict get $::origin [$inst getName]] {
    set near [$::block findInst $name]
    if { $near eq "NULL" || [$near getPlacementStatus] eq "NONE" } {
      fail "[$inst getName] has no placed cell $name beside it"
    }
    lassign [$near getLocation] x y
    incr x_sum [expr { $x + [[$near getMaster] getWidth] / 2 }]
    incr y_sum [expr { $y + $::row_height / 2 }]
    incr count
  }
  return [list [expr { $x_sum / $count }] [expr { $y_sum / $count }]]
}

# Registers first, since they are the largest
set registers {}
set gates {}
foreach inst $new_cells {
  if { [boundary $inst] } {
    lappend registers $inst
  } else {
    lappend gates $inst
  }
}
foreach inst [concat $registers $gates] {
  place_in_fillers $inst {*}[target $inst]
}
global_connect

set handle [open $::env(ECO_FILLERS) w]
puts $handle [join [lsort $removed_fillers] "\n"]
close $handle
puts "ECO  [llength $new_cells] cells placed, [llength $removed_fillers] start fillers removed"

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

set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_placement -verbose
if { ![design_is_routed] } {
  fail "nets are left unrouted"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

extract after
set after [figures]
worst_paths "After the ECO"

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
if { [llength $unlisted] > 0 || [llength $moved] > 0 } {
  fail "start cells changed: [llength $unlisted] removed ([lrange $unlisted 0 4]), [llength $moved] moved or resized ([lrange $moved 0 4])"
}

set temporary $::env(ECO_REPORT).part
set handle [open $temporary w]
puts $handle "Range-invert ECO of $::env(DESIGN_NAME) on [file tail $::env(ECO_INPUT)]\n"
foreach line $results {
  puts $handle "EDIT  $line"
}
puts $handle ""
puts $handle [format "%-34s %12s %12s" Figure Before After]
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    puts $handle [format "%-34s %12.1f %12.1f" "$check WNS, $corner (ps)" \
                    [dict get $before ${check}_$corner] [dict get $after ${check}_$corner]]
    puts $handle [format "%-34s %12.1f %12.1f" "$check TNS, $corner (ps)" \
                    [dict get $before ${check}_tns_$corner] [dict get $after ${check}_tns_$corner]]
  }
}
foreach {label key} {"slew violations" slew "capacitance violations" capacitance
                     "fanout violations" fanout "antenna violations" antennas} {
  puts $handle [format "%-34s %12d %12d" $label [dict get $before $key] [dict get $after $key]]
}
puts $handle [format "%-34s %12d" "cells added" [llength $new_cells]]
set added_fillers {}
foreach name $new_fillers {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    lappend added_fillers "$name [[$inst getMaster] getName]"
  }
}
puts $handle [format "%-34s %12d" "fillers added" [llength $added_fillers]]
puts $handle [format "%-34s %12d" "start fillers removed" [llength $removed_fillers]]
puts $handle [format "%-34s %12d" "start cells moved or resized" [llength $moved]]
puts $handle [format "%-34s %12d" "nets rerouted" [llength $rerouted]]
puts $handle "\nCells added\n"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $handle [format "  %-60s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                  [expr { double($x) / $unit }] [expr { double($y) / $unit }]]
}
puts $handle "\nFillers added\n"
foreach line $added_fillers {
  puts $handle "  $line"
}
puts $handle "\nStart fillers removed\n"
foreach name [lsort $removed_fillers] {
  puts $handle "  $name"
}
puts $handle "\nNets rerouted\n"
foreach name [lsort $rerouted] {
  puts $handle "  $name"
}
close $handle

write_db $::env(ECO_OUTPUT)
file rename -force $temporary $::env(ECO_REPORT)
puts "ECO  done: [llength $new_cells] cells added, [llength $rerouted] nets rerouted"
