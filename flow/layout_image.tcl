# =============================================================================
# layout_image.tcl   Picture of the final layout
# =============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(DEMOD_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEMOD_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $::env(DEMOD_IMAGE_WIDTH) $::env(DEMOD_IMAGE)
