# =============================================================================
# views_sdc.tcl   One mode's constraints as read on the final layout
# =============================================================================

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from the mean clock arrival of the built tree, so the
# written file names the register that each budget refers to.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_SDC_OUT)
