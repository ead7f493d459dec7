# =============================================================================
# check_supply_def.tcl
# Supply connection check on a DEF outside the flow
# =============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

source [file join [file dirname [info script]] check_supply.tcl]
