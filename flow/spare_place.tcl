# =============================================================================
# spare_place.tcl   Spare cell clusters held and spread on a grid
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spare_clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_spare\w*\.cluster\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
        dict lappend spare_clusters $index $inst
    }
}
if {[dict size $spare_clusters] == 0} {
    error "spare_place: no spare cells found"
}

# -----------------------------------------------------------------------------
# Hold through the floorplan
# -----------------------------------------------------------------------------

# Before the floorplan (no rows yet) the cells are only held: nothing reads
# a spare cell, so the floorplan's dead-logic removal would take them all.
# Gates and ties stay dont_touch for good, so that repair leaves them alone.
# A dont_touch flop could not be rebuilt as a scan flop (ODB-0362) nor join
# the clock tree (ODB-0370), so the flops carry the keep property instead,
# which the removal honours and the rebuild drops.
if {[llength [$block getRows]] == 0} {
    set held 0
    foreach inst [concat {*}[dict values $spare_clusters]] {
        if {[$inst findITerm CLK] ne "NULL"} {
            odb::dbBoolProperty_create $inst keep 1
        } else {
            $inst setDoNotTouch 1
        }
        incr held
    }
    puts "spare_place: $held cells of [dict size $spare_clusters] spare clusters held through the floorplan"
    return
}

# -----------------------------------------------------------------------------
# Cluster footprint
# -----------------------------------------------------------------------------

# Two rows: the flop and the tie below, the gates above.
set lower_width 0
set upper_width 0
foreach inst [dict get $spare_clusters [lindex [dict keys $spare_clusters] 0]] {
    set width [[$inst getMaster] getWidth]
    if {[$inst findITerm CLK] ne "NULL" || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr lower_width $width
    } else {
        incr upper_width $width
    }
}
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width    [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_width   [expr {max($lower_width, $upper_width)}]
set spare_height  [expr {2 * $row_height}]

# -----------------------------------------------------------------------------
# Room for clusters
# -----------------------------------------------------------------------------

# Clusters keep a macro channel clear of every macro, so they take no room
# from the capture registers at the macro pins nor from the channels, and
# they stay out of every placement blockage.
set margin [expr {round($::env(DEMOD_MACRO_CHANNEL) * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row segments by their y, as the rows are cut around the macros
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc spare_row_at {segments x y width} {
    if {![dict exists $segments $y]} {
        return ""
    }
    foreach segment [dict get $segments $y] {
        lassign $segment x_min x_max orient
        if {$x >= $x_min && $x + $width <= $x_max} {
            return $orient
        }
    }
    return ""
}

proc spare_fits {obstacles segments x y width height row_height} {
    foreach box $obstacles {
        lassign $box x_min y_min x_max y_max
        if {$x < $x_max && $x + $width > $x_min && $y < $y_max && $y + $height > $y_min} {
            return 0
        }
    }
    expr {[spare_row_at $segments $x $y $width] ne "" &&
          [spare_row_at $segments $x [expr {$y + $row_height}] $width] ne ""}
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# The pitch starts from an even share of the whole core and shrinks until
# the points clear of the macros hold every cluster.
set core        [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set count       [dict size $spare_clusters]
set pitch       [expr {sqrt(double($core_width) * $core_height / $count)}]

while {1} {
    set columns [expr {max(1, int($core_width / $pitch))}]
    set lines   [expr {max(1, int($core_height / $pitch))}]
    set step_x  [expr {double($core_width) / $columns}]
    set step_y  [expr {double($core_height) / $lines}]
    set points  {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round((($column + 0.5) * $step_x - $spare_width / 2.0) / $site_width) * $site_width}]
            set y [expr {[$core yMin] + round((($line + 0.5) * $step_y - $row_height) / $row_height) * $row_height}]
            if {[spare_fits $obstacles $segments $x $y $spare_width $spare_height $row_height]} {
                lappend points [list $x $y]
            }
        }
    }
    if {[llength $points] >= $count} {
        break
    }
    set pitch [expr {0.97 * $pitch}]
    if {$pitch < 2 * $spare_height} {
        error "spare_place: the rows clear of the macros hold only [llength $points] of $count spare clusters"
    }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Where the grid has more points than clusters, every cluster takes an
# evenly spaced point. The cells are fixed there for the rest of the flow.
# The flops stay free of dont_touch, since the tree builder has to reach them.
set report [open $::env(REPORTS_DIR)/3_spare_cells.rpt w]
puts $report [format "%-8s %5s %10s %10s" cluster cells x_um y_um]

set order 0
foreach index [lsort -integer [dict keys $spare_clusters]] {
    lassign [lindex $points [expr {$order * [llength $points] / $count}]] x y
    incr order

    set lower_x $x
    set upper_x $x
    set named [lmap inst [dict get $spare_clusters $index] {list [$inst getName] $inst}]
    foreach inst [lmap pair [lsort -index 0 $named] {lindex $pair 1}] {
        if {[$inst findITerm CLK] ne "NULL" || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set cell_y $y
            set cell_x $lower_x
            incr lower_x [[$inst getMaster] getWidth]
        } else {
            set cell_y [expr {$y + $row_height}]
            set cell_x $upper_x
            incr upper_x [[$inst getMaster] getWidth]
        }
        $inst setOrient [spare_row_at $segments $cell_x $cell_y [[$inst getMaster] getWidth]]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        if {[$inst findITerm CLK] ne "NULL"} {
            $inst setDoNotTouch 0
        }
    }
    puts $report [format "%-8d %5d %10.2f %10.2f" $index [llength [dict get $spare_clusters $index]] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

puts [format "spare_place: %d clusters on a grid of %d x %d points, pitch %.1f x %.1f um" \
    $count $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
