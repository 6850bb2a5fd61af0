# =============================================================================
# tapcell.tcl   Rows cut clear of the macros
# =============================================================================

# IHP needs no tap cells. The rows are cut a halo clear of every macro,
# because filler cells in a row that starts 2 um above a memory's edge put
# their n-well within 1.8 um of the memory's own (rule NW.b1).
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
