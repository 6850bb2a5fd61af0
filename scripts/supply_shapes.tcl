# =============================================================================
# supply_shapes.tcl   Supply wires, via cuts and macro pins as a table
# =============================================================================

set out [open $::env(SHAPES_FILE) w]
if {[file extension $::env(SHAPES_LAYOUT)] eq ".def"} {
    foreach lef $::env(SHAPES_LEFS) {
        read_lef $lef
    }
    read_def $::env(SHAPES_LAYOUT)
} else {
    read_db $::env(SHAPES_LAYOUT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

# -----------------------------------------------------------------------------
# Grid wires and vias
# -----------------------------------------------------------------------------

# A via row gives its cut layer, its number of cuts, the box of its cuts and
# the boxes of its enclosures below and above. The enclosures are listed as
# wires too, since the solver models them as short wire pieces.
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    lappend nets $name
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[microns $box]] \t]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set below [[$via getBottomLayer] getName]
            set above [[$via getTopLayer] getName]
            set parts [dict create]
            foreach shape [$box getViaBoxes] {
                set layer [[$shape getTechLayer] getName]
                dict lappend parts $layer $shape
                if {$layer in [list $below $above]} {
                    puts $out [join [list wire $name $layer {*}[microns $shape]] \t]
                } else {
                    set cut_layer $layer
                }
            }
            if {[dict size $parts] != 3 || ![dict exists $parts $below] || ![dict exists $parts $above]} {
                error "via of $name at [microns $box] is not one cut layer between $below and $above"
            }
            set row [list via $name $cut_layer [llength [dict get $parts $cut_layer]]]
            foreach layer [list $cut_layer $below $above] {
                set shapes [dict get $parts $layer]
                set bound [odb::Rect]
                $bound init [tcl::mathfunc::min {*}[lmap shape $shapes {$shape xMin}]] \
                    [tcl::mathfunc::min {*}[lmap shape $shapes {$shape yMin}]] \
                    [tcl::mathfunc::max {*}[lmap shape $shapes {$shape xMax}]] \
                    [tcl::mathfunc::max {*}[lmap shape $shapes {$shape yMax}]]
                lappend row {*}[microns $bound]
            }
            puts $out [join $row \t]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[microns $box]] \t]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Supply pins of macros and cells
# -----------------------------------------------------------------------------

# The solver also models the macros' own supply stripes, which the grid's
# vias land on, and the cells' supply pins, which belong to the cells and
# not to the grid.
foreach inst [$block getInsts] {
    set kind [expr {[[$inst getMaster] isBlock] ? "wire" : "cellpin"}]
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [$shape getBox]
                $transform apply $rect
                puts $out [join [list $kind [$net getName] [[$shape getTechLayer] getName] {*}[microns $rect]] \t]
            }
        }
    }
}

close $out
puts "Supply shapes of [join $nets {, }] written to $::env(SHAPES_FILE)"
