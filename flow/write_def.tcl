# =============================================================================
# write_def.tcl
# DEF of one stage's database
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
