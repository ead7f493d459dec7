# =============================================================================
# control_trees.tcl
# Planned buffer trees for wide control inputs
# =============================================================================

# Repair buffers a wide net for slew alone, with small buffers close to the
# loads and no plan for where the net enters each region. In release 1.1 that
# gave scan_en about 850 buffers for about 5,600 scan flops and the four
# partitions. Each input port that reaches more than a few hundred pins
# through buffers gets a planned tree instead: one trunk buffer for the top
# region and one for each partition, and leaf buffers that each drive one
# cluster of loads.

set block [ord::get_db_block]
set db    [ord::get_db]

set ::wide_net_loads 256
set ::leaf_loads     48
set ::branch_leaves  8
set ::leaf_master    [$db findMaster BUFx4f_ASAP7_75t_R]
set ::trunk_master   [$db findMaster BUFx12f_ASAP7_75t_R]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Loads of a net, through buffers and inverters, and the cells passed.
# Repair builds such trees from pairs of inverters too. A load behind an odd
# count of them uses the inverted signal, so the net is logic, not a control
# net that a plain tree can serve, and is listed apart.
proc tree_loads {net {inverted 0}} {
  set loads {}
  set cells {}
  set odd {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV)} $master] && ![$inst isDoNotTouch] } {
      lappend cells $inst
      set flip [expr { $inverted ^ ![string match BUF* $master] }]
      lassign [tree_loads [[$inst findITerm Y] getNet] $flip] below inner odd_below
      lappend loads {*}$below
      lappend cells {*}$inner
      lappend odd {*}$odd_below
    } elseif { $inverted } {
      lappend odd $iterm
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $cells $odd]
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set shape [$iterm getBBox]
    return [list [expr { ([$shape xMin] + [$shape xMax]) / 2 }] [expr { ([$shape yMin] + [$shape yMax]) / 2 }]]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Splits placed items {x y payload} in halves across their longer side until
# each part holds at most size of them
proc clusters {items size} {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set index [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $index $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clusters [lrange $sorted 0 [expr { $half - 1 }]] $size] \
                 [clusters [lrange $sorted $half end] $size]]
}

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr { $x / [llength $items] }] [expr { $y / [llength $items] }]]
}

# A buffer at a place, legalized later, driving a new net
proc add_buffer {master name place input} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr { min(max([lindex $place 0], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([lindex $place 1], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $output
  return $output
}

# Leaf buffers over clusters of loads, and branch buffers over groups of
# leaves where a trunk would drive too many of them
proc plan_region {name trunk_net loads} {
  set items [lmap iterm $loads { list {*}[pin_place $iterm] $iterm }]
  set leaves {}
  set index 0
  foreach cluster [clusters $items $::leaf_loads] {
    lappend leaves [list {*}[centre $cluster] [list "${name}_leaf$index" $cluster]]
    incr index
  }
  set groups [list $leaves]
  if { [llength $leaves] > $::branch_leaves } {
    set groups [clusters $leaves $::branch_leaves]
  }
  set index 0
  foreach group $groups {
    set source $trunk_net
    if { [llength $groups] > 1 } {
      set source [add_buffer $::trunk_master "${name}_branch$index" [centre $group] $trunk_net]
      incr index
    }
    foreach leaf $group {
      lassign [lindex $leaf 2] leaf_name cluster
      set net [add_buffer $::leaf_master $leaf_name [lrange $leaf 0 1] $source]
      foreach item $cluster {
        [lindex $item 2] connect $net
      }
    }
  }
  return [expr { [llength $leaves] + ([llength $groups] > 1 ? [llength $groups] : 0) }]
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Regions by their west edge: loads west of the first partition belong to
# the top region, others to the partition at or west of them, whose channel
# they stand in. A partition's own layout has the one region, top.
set ::regions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fogbank_part" } {
    lappend ::regions [list [[$inst getBBox] xMin] [$inst getName]]
  }
}
set ::regions [lsort -integer -index 0 $::regions]

proc region_of {iterm} {
  set x [lindex [pin_place $iterm] 0]
  set region top
  foreach entry $::regions {
    if { $x >= [lindex $entry 0] } {
      set region [lindex $entry 1]
    }
  }
  return $region
}

set clocks {clk tck}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || $name in $clocks || [$bterm getNet] eq "NULL" } {
    continue
  }
  set root [$bterm getNet]
  lassign [tree_loads $root] loads buffers odd
  if { [llength $loads] + [llength $odd] <= $::wide_net_loads } {
    continue
  }
  if { [llength $odd] > 0 } {
    utl::info FLW 941 "$name: [llength $odd] loads take it inverted, so it is left to repair"
    continue
  }

  # The old tree goes, and every load hangs on the port for the moment
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
  }

  set by_region [dict create]
  foreach iterm $loads {
    dict lappend by_region [region_of $iterm] $iterm
  }

  set plain [string map {[ _ ] {}} $name]
  set added 0
  dict for {region region_loads} $by_region {
    set items [lmap iterm $region_loads { list {*}[pin_place $iterm] $iterm }]
    set trunk [add_buffer $::trunk_master "${plain}_${region}_trunk" [centre $items] $root]
    incr added [expr { 1 + [plan_region "${plain}_${region}" $trunk $region_loads] }]
  }
  utl::info FLW 940 "$name: [llength $loads] loads, [llength $buffers] buffers taken out, $added placed in [dict size $by_region] regions"
}
