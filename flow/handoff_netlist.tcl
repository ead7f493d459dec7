# =============================================================================
# handoff_netlist.tcl
# Hand-off netlist with supplies and no physical cells
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# Taps, fillers and decaps, found by their LEF class
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}

set removed 0
foreach instance [[ord::get_db_block] getInsts] {
  if { [[$instance getMaster] getName] in $physical } {
    incr removed
  }
}
puts "handoff_netlist: $removed physical cells of [llength $physical] masters left out"

write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST)
