# =============================================================================
# check_layout.tcl   Macro and supply checks, then the placed views
# =============================================================================

set database $::env(RESULTS_DIR)/$::env(DEMOD_CHECK_STAGE).odb
set out_dir  $::env(DEMOD_CHECK_DIR)
file mkdir $out_dir

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "macro $name has orientation [$inst getOrient], not R0 or MX"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
}

foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

# Every supply pin of every instance is on VDD or VSS.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
    }
}

# Every supply pin of a macro has a Metal4 to Metal5 via on one of its shapes.
proc via_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

set vias [dict create VDD [via_boxes [$block findNet VDD]] VSS [via_boxes [$block findNet VSS]]]
foreach inst $macros {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set flip   [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set joined 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set x1 [expr {[$box xMin] + [$shape xMin]}]
                set x2 [expr {[$box xMin] + [$shape xMax]}]
                if {$flip} {
                    set y1 [expr {[$box yMax] - [$shape yMax]}]
                    set y2 [expr {[$box yMax] - [$shape yMin]}]
                } else {
                    set y1 [expr {[$box yMin] + [$shape yMin]}]
                    set y2 [expr {[$box yMin] + [$shape yMax]}]
                }
                foreach via [dict get $vias [[$iterm getNet] getName]] {
                    lassign $via vx1 vy1 vx2 vy2
                    if {$vx1 < $x2 && $x1 < $vx2 && $vy1 < $y2 && $y1 < $vy2} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    break
                }
            }
            if {$joined} {
                break
            }
        }
        if {!$joined} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
        }
    }
}

# Cells are not on their rows until detailed placement, so the grid is checked
# with the memories alone.
foreach net {VDD VSS} {
    file delete $out_dir/$net.grid.rpt
    if {[catch {check_power_grid -net $net -floorplanning -error_file $out_dir/$net.grid.rpt} message]} {
        lappend faults "check_power_grid -net $net: $message"
    }
    if {[file exists $out_dir/$net.grid.rpt] && [file size $out_dir/$net.grid.rpt] > 0} {
        lappend faults "check_power_grid -net $net: see $out_dir/$net.grid.rpt"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set report [open $out_dir/layout.rpt w]
foreach fault $faults {
    puts $report $fault
}
close $report

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "FAULT: $fault"
    }
    error "[llength $faults] faults, listed in $out_dir/layout.rpt"
}
puts "Macros and supplies pass on $database"

# -----------------------------------------------------------------------------
# Placed views
# -----------------------------------------------------------------------------

write_def $out_dir/demod.def

# The scan outputs are no function of the RTL, so the netlist for the
# equivalence check goes without them.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $out_dir/demod_equivalence.v
