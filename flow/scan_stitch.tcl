# =============================================================================
# scan_stitch.tcl
# Stitch scan chains by placed location
# =============================================================================

set block [ord::get_db_block]

# The top's fifth to seventh chains take its three highest scan ports, so
# that the partitions keep ports 4 to 19
set own_ports {0 1 2 3}
if { [$block getName] eq "fogbank_top" } {
  set own_ports {0 1 2 3 20 21 22}
}
set chains      [llength $own_ports]
set part_chains 4

set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Net of a port, made if the port has none
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 920 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an instance pin, made if the pin is open
proc pin_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Tie cells left with nothing to drive once a port is taken off their net
proc drop_ties { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Puts an output port on a net in place of its tie
proc drive_port { block name net buffer_master } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 921 "no port $name"
  }
  set old [$bterm getNet]
  if { $old eq $net } {
    return
  }
  regsub {\[(\d+)\]} $name {_\1} plain

  # Synthesis may have named the constant net after the port, and that net
  # can still feed other tied pins
  if { $old ne "NULL" } {
    $bterm disconnect
    if { [$old getName] eq $name } {
      $old rename "${plain}_tie"
    }
    drop_ties $old
  }

  # Every scan output gets a buffer of its own, so that the port never shares
  # a net with functional loads or with another port. Repair would take the
  # buffer out again, so it is kept from being touched.
  # The buffer stands at the port, so that the long wire from a far chain
  # end lies on its input side, where repair can still buffer it
  set pin  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  set buffer [odb::dbInst_create $block $buffer_master "${plain}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "${plain}_net"]
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  $buffer setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Own chains
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                      [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 922 "only $count scan flops for $chains chains"
}

# Each chain takes a band of rows in height order. It runs east along the
# lower half of its band and back west along the upper half, so that both
# ends lie near the scan ports on the west edge.
set flops  [lsort -integer -index 1 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last  [expr { ($chain + 1) * $count / $chains - 1 }]
  set band  [lrange $flops $first $last]
  set half  [expr { [llength $band] / 2 }]
  set out   [lsort -integer -index 0 [lrange $band 0 [expr { $half - 1 }]]]
  set back  [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  set order [concat $out $back]

  set port [lindex $own_ports $chain]
  set net  [port_net $block "scan_in\[$port\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set net [pin_net $block $inst QN]
  }
  drive_port $block "scan_out\[$port\]" $net $scan_buffer

  puts $report [format "chain %2d  flops %5d  first %s  last %s" $port [llength $order] \
    [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
}

# -----------------------------------------------------------------------------
# Partition chains
# -----------------------------------------------------------------------------

# Partitions, west to east, take the scan ports that the level's own chains
# leave, in port order
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fogbank_part" } {
    lappend partitions [$inst getName]
  }
}
set part_ports {}
for { set port 0 } { [$block findBTerm "scan_in\[$port\]"] ne "NULL" } { incr port } {
  if { [lsearch -exact $own_ports $port] < 0 } {
    lappend part_ports $port
  }
}
if { [llength $part_ports] != [llength $partitions] * $part_chains } {
  utl::error FLW 924 "[llength $part_ports] scan ports left for [llength $partitions] partitions of $part_chains chains"
}

set next 0
foreach name [lsort -dictionary $partitions] {
  set inst [$block findInst $name]
  for { set chain 0 } { $chain < $part_chains } { incr chain } {
    set port  [lindex $part_ports $next]
    set iterm [$inst findITerm "scan_in\[$chain\]"]
    set net   [port_net $block "scan_in\[$port\]"]
    set old   [$iterm getNet]
    if { $old ne $net } {
      if { $old ne "NULL" } {
        $iterm disconnect
        drop_ties $old
      }
      $iterm connect $net
    }
    drive_port $block "scan_out\[$port\]" [pin_net $block $inst "scan_out\[$chain\]"] $scan_buffer
    puts $report [format "chain %2d  %s chain %d" $port $name $chain]
    incr next
  }
}
close $report

utl::info FLW 923 "Scan stitch: $count flops in $chains chains on ports [join $own_ports {, }], [llength $partitions] partitions on ports [join $part_ports {, }]"
