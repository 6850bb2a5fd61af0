# =============================================================================
# eco_image.tcl   Picture of the patch nets around a spare cluster
# =============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(DEMOD_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEMOD_DEF)

# Fill cells, the grid and the held nets hide the patch, so only the cells
# and the highlighted patch nets show.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Reset" visible false

set listing [open $::env(DEMOD_NETS)]
foreach net_name [split [string trim [read $listing]] \n] {
    select -type Net -name $net_name -highlight 0
}
close $listing

save_image -area $::env(DEMOD_IMAGE_AREA) -width $::env(DEMOD_IMAGE_WIDTH) $::env(DEMOD_IMAGE)
