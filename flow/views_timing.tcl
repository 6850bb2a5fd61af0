# =============================================================================
# views_timing.tcl   Liberty model of the block at one corner and mode
# =============================================================================

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

# The constraints carry no driving cell, since the model would count the
# clock port's driver into every arc, and no clock uncertainty, which the
# model would hold in its checks and the chip would then add again. The
# parasitics are read after the constraints so that set_load is timed.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name demod $::env(VIEWS_MODEL)
