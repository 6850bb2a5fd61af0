# =============================================================================
# pdn.tcl   Power grid: rails, straps, trunks and memory straps
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Three VDD and three VSS trunks alternate across the width, centred on the odd
# twelfths of it. Each runs out to the die's north and south edges, where the
# chip's TopMetal2 lands on it, so every trunk is fed at both ends and no bar
# on TopMetal1 has to cross a strap of the other net.
set trunk_width 30.0
set trunk_step  [expr {$core_width / 6}]
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width \
    -spacing [expr {$trunk_step - $trunk_width}] -pitch [expr {2 * $trunk_step}] \
    -offset [expr {$trunk_step / 2}] -number_of_straps 3 -extend_to_boundary

# A narrower VDD and VSS pair midway between each two trunks feeds the rails
# every 200 um or so.
set strap_width 6.0
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_width \
    -pitch $trunk_step -offset [expr {$trunk_step - $strap_width}] -number_of_straps 5

# The Metal1 rails run across the rows and the TopMetal1 trunks and straps
# run up the core, so each rail joins them through a via stack where they
# cross.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# The macros' supply pins are upright Metal4 stripes (VDD!, VDDARRAY! and
# VSS!). Horizontal Metal5 straps cross each macro, a VDD and VSS pair every
# 30 um, so both nets cross the 38.8 um VDD! band and the array band, and the
# TopMetal1 straps above take them up. Over the logic Metal5 is left to the
# signal wiring.
define_pdn_grid -name memories -voltage_domains CORE -macro -starts_with POWER \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -halo 0.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 13.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
