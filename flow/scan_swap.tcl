# =============================================================================
# scan_swap.tcl
# Replace core flops by SDFH scan flops
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Flops left off the chains
# -----------------------------------------------------------------------------

# Synchroniser stages must not shift, and the reset synchroniser's last flop
# holds the reset released in test mode anyway. TAP flops run on tck with an
# asynchronous TRST and drop out with the clock filter below.
set keep_out {(^|[./])u_sync_[^./]*[./]  (^|[./])u_(reset|rst)_sync[^./]*[./]}

proc kept_out { name patterns } {
  foreach pattern $patterns {
    if { [regexp $pattern $name] } {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 901 "scan_en drives no net"
}

set swapped  0
set excluded 0
set refused  {}
foreach inst [get_cells [all_registers -clock clk -cells]] {
  set name   [get_full_name $inst]
  set dbinst [$block findInst $name]
  set master [[$dbinst getMaster] getName]

  # SRAMs and clock gates also count as registers
  if { [[$dbinst getMaster] isBlock] || [string match ICG* $master] } {
    continue
  }
  if { [kept_out $name $keep_out] } {
    incr excluded
    continue
  }
  if { ![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix] } {
    lappend refused "$name ($master)"
    continue
  }

  # SDFH has the same D, CLK and QN as DFFHQN, and adds SI and SE
  set scan_master [$db findMaster SDFHx${drive}_${suffix}]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$dbinst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $dbinst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if { [llength $refused] > 0 } {
  foreach entry [lrange $refused 0 19] {
    puts "  no scan twin: $entry"
  }
  utl::error FLW 902 "[llength $refused] clk registers have no scan twin"
}

utl::info FLW 903 "Scan swap: $swapped flops swapped, $excluded synchroniser flops kept out"
