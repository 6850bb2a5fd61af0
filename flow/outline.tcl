# =============================================================================
# outline.tcl   Frozen die and core outline
# =============================================================================

source $::env(DEMOD_ROOT)/flow/scan_cells.tcl

# The memories' scan observation cells have no load until the chains are
# stitched after global placement, so the flow's dead-logic removal would
# take them. They are held through it (scan_insert.tcl releases them).
set observe_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string first .u_observe_ [$inst getName]] >= 0} {
        $inst setDoNotTouch 1
        incr observe_cells
    }
}
if {$observe_cells == 0} {
    error "outline: no scan observation cells of the memories found"
}
puts "outline: $observe_cells scan observation cells held until stitching"

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set site       [[$db findLib sg13g2_stdcell] findSite CoreSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# -----------------------------------------------------------------------------
# Area after scan insertion
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $::scan_twin $name]} {
        set master [$db findMaster [dict get $::scan_twin $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------

# The core was sized at RTL freeze from the area above at the planned
# utilization and aspect ratio, and stays fixed from then on. The report
# gives the utilization that the netlist of the day reaches in it.
set bank_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set row_need    [expr {3 * $bank_width + 2 * $::env(DEMOD_MACRO_CHANNEL)}]

set width  $::env(DEMOD_CORE_WIDTH)
set height $::env(DEMOD_CORE_HEIGHT)
if {abs($width / $site_width - round($width / $site_width)) > 1e-6 ||
    abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    error "The core of $width x $height um is not a whole number of sites and rows."
}
if {$width < $row_need} {
    error "The core width of $width um is below the $row_need um of a bank row."
}

# The die margin holds the pins and the ends of the supply trunks. It is a
# whole number of sites across and of rows high, and a row is nine Metal3
# tracks, so rows and tracks share one grid.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $width}]
set core_ury [expr {$margin_y + $height}]
set die_urx  [expr {$core_urx + $margin_x}]
set die_ury  [expr {$core_ury + $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_urx $die_ury]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {label value} [list \
    cell_area_um2       [format %.1f $cell_area] \
    macro_area_um2      [format %.1f $macro_area] \
    core_width_um       [format %.3f $width] \
    core_height_um      [format %.3f $height] \
    bank_row_need_um    [format %.3f $row_need] \
    aspect_ratio        [format %.3f [expr {$width / $height}]] \
    utilization         [format %.4f [expr {($cell_area + $macro_area) / ($width * $height)}]] \
    die_area            $::env(DIE_AREA) \
    core_area           $::env(CORE_AREA)] {
    puts $report [format "%-20s %s" $label $value]
}
close $report
puts "Outline: core [format %.2f $width] x [format %.2f $height] um, die $::env(DIE_AREA)"
