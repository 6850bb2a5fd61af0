# =============================================================================
# place_padding.tcl   Placement padding of the scheduler
# =============================================================================

# The scheduler's per-user ready queues pack into a few hundred um2 with more
# nets than the rows above them can carry. One free site on each side of
# every scheduler cell spreads them in global placement.
set_placement_padding -instances [get_cells u_datapath.u_scheduler.*] -left 1 -right 1
