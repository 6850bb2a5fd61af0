# =============================================================================
# post_cts.tcl   Constraints on the built tree, then timing repair
# =============================================================================

# Port delays count from the mean clock arrival at the registers, which is
# known only once the tree exists, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(DEMOD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(DEMOD_ROOT)/flow/port_buffers.tcl
source $::env(DEMOD_ROOT)/flow/memory_outputs.tcl
set ::demod_observe_routed 0
source $::env(DEMOD_ROOT)/flow/memory_select.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
