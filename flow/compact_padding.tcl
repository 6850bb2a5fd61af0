# =============================================================================
# compact_padding.tcl   Placement padding of the derivative
# =============================================================================

source $::env(DEMOD_ROOT)/flow/place_padding.tcl

# The noncoherent transpose and second-level transforms hold the densest
# wiring of the middle band, which overflowed first on the smaller outline.
# One free site on each side of their cells leaves room for their pins.
set_placement_padding -instances [get_cells {u_datapath.u_noncoherent.u_transpose.* \
    u_datapath.u_noncoherent.u_second_i.* u_datapath.u_noncoherent.u_second_q.*}] -left 1 -right 1
