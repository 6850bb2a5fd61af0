# =============================================================================
# write_def.tcl   DEF view of one stage's database
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(DEMOD_STAGE).odb
write_def $::env(DEMOD_DEF)
