# =============================================================================
# scan_reorder.tcl
# Scan chains regrouped by clock leaf after the tree
# =============================================================================

# -----------------------------------------------------------------------------
# Chain walk
# -----------------------------------------------------------------------------

# Repair may have split a scan net with a buffer or a pair of inverters
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs of flops that a net reaches, through buffers and inverters only
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } {
      lappend found $iterm
    } elseif { [is_buffer $inst] && ![$inst isDoNotTouch] } {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    } elseif { [is_buffer $inst] } {
      lappend found $iterm
    }
  }
  return $found
}

# Flops of one chain, from its scan input port to the buffer at its output
proc chain_flops {block port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [$bterm getNet]
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 930 "scan chain $port: [llength $loads] scan loads after [llength $flops] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if { [$inst isDoNotTouch] } {
      return $flops
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Takes a scan input off its net, and removes the buffers that are left
# driving nothing
proc release_scan_input {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if { ![is_buffer $inst] || [$inst isDoNotTouch] } {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      break
    }
  }
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { $previous ne "" && $leaf ne $previous } {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# -----------------------------------------------------------------------------
# Order by leaf
# -----------------------------------------------------------------------------

# A scan input that follows a flop on another branch of the tree sees the
# branches' skew and the derate on all of the clock path below their common
# point, and before this step about 1,600 hold buffer chains ended at the top's
# scan inputs in release 1.1. Each chain's flops are therefore regrouped by the leaf net of the
# tree that clocks them, the groups in the order of their mean place along
# the chain, so that the chain still runs along its band. The first and the
# last flop stay, so that no chain comes to end on a synchronizer.
proc reorder_chains {ports report_path} {
  set block [ord::get_db_block]
  set report [open $report_path w]
  puts $report [format "%-6s %6s %14s %14s" chain flops "leaf changes" "after"]
  foreach port $ports {
    set flops [chain_flops $block $port]
    set before [leaf_changes $flops]

    set middle [lrange $flops 1 end-1]
    set position 0
    set groups [dict create]
    foreach inst $middle {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
      incr position
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend keyed [list [expr { double($sum) / [llength $members] }] $members]
    }
    set order [list [lindex $flops 0]]
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 1]
      }
    }
    lappend order [lindex $flops end]

    # Each scan input takes the net of the flop before it
    for { set index 1 } { $index < [llength $order] } { incr index } {
      set previous [lindex $order [expr { $index - 1 }]]
      set iterm [[lindex $order $index] findITerm SI]
      set source [[$previous findITerm QN] getNet]
      if { [$iterm getNet] ne $source } {
        release_scan_input $iterm
        $iterm connect $source
      }
    }
    set check [chain_flops $block $port]
    if { $check ne $order } {
      utl::error FLW 931 "scan chain $port: the chain read back differs from its new order"
    }
    puts $report [format "%-6s %6d %14d %14d" $port [llength $order] $before [leaf_changes $order]]
  }
  close $report
}
