# =============================================================================
# write_netlist.tcl
# Verilog netlist of one stage's database
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_verilog $::env(RESULTS_DIR)/$::env(STAGE).v
