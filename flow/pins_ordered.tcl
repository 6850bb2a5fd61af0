# =============================================================================
# pins_ordered.tcl   Pins in a given order along each edge (release 2.0)
# =============================================================================

# The derivative keeps release 1.2's pin order along each edge, so that the
# chip's bus wiring still fits. DEMOD_PIN_ORDER lists each edge's pins in that
# order (scripts/pin_order.py). Each interface keeps the region of
# flow/pins.tcl, beside the macros of this outline. Its pins keep their order
# and their spacing where the region holds it, squeezed to the minimum pitch
# of two tracks where it does not, and are centred on the same fraction of the
# edge as in release 1.2. The pins are fixed here, so the pin placer that runs
# after this hook has nothing left to place.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel $::env(DEMOD_MACRO_CHANNEL)

set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc boxes_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] [$inst getBBox]]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap pair [lsort -dictionary -index 0 $found] {
        set box [lindex $pair 1]
        list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
             [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
}

set banks [boxes_of RM_IHPSG13_1P_512x64_c2_bm_bist]
lassign [lindex $banks 0] - b0_lly - -
lassign [lindex $banks 2] - b2_lly - -
lassign [lindex $banks 3] - - b3_urx south_top
lassign [lindex $banks 4] b4_llx - b4_urx -
lassign [lindex $banks 5] b5_llx - - -

# -----------------------------------------------------------------------------
# Order table
# -----------------------------------------------------------------------------

set order [dict create]
set source_length [dict create west 0 east 0 south 0 north 0]
set table [open $::env(DEMOD_PIN_ORDER)]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line "\t"] edge name layer centre extent depth
    if {$edge eq "size"} {
        set source_width  $name
        set source_height $layer
        continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins_ordered: $name of the order table is no port of demod"
    }
    dict lappend order $edge [list $name $layer $centre $extent $depth]
}
close $table

if {![info exists source_width]} {
    error "pins_ordered: the order table gives no size of release 1.2's block"
}

# -----------------------------------------------------------------------------
# Interfaces: edge, pins, region along the edge, track pitch
# -----------------------------------------------------------------------------

proc interface_pins {rows patterns} {
    lmap row $rows {
        set keep 0
        foreach pattern $patterns {
            if {[string match $pattern [lindex $row 0]]} {
                set keep 1
            }
        }
        if {!$keep} continue
        set row
    }
}

set interfaces [list \
    [list west  {ing_*} [expr {$south_top + $channel}] [expr {$b0_lly - $channel}] 0.42 $source_height $die_height] \
    [list east  {dec_*} [expr {$south_top + $channel}] [expr {$b2_lly - $channel}] 0.42 $source_height $die_height] \
    [list south {scan_* test_mode} $b3_urx $b4_llx 0.48 $source_width $die_width] \
    [list south {core_clk core_rst_n} $b4_urx $b5_llx 0.48 $source_width $die_width]]

set placed 0
set report [open $::env(REPORTS_DIR)/3_pin_order.rpt w]
puts $report [format "%-6s %-16s %-7s %10s %10s" edge pin layer release_um placed_um]
foreach interface $interfaces {
    lassign $interface edge patterns low high pitch old_length new_length
    set rows [interface_pins [dict get $order $edge] $patterns]
    if {[llength $rows] == 0} {
        error "pins_ordered: no pins of $patterns on the $edge edge of the order table"
    }

    # Offsets from the first pin, squeezed as a whole until the group fits
    # the region, at least two tracks apart, in whole tracks
    set first [lindex $rows 0 2]
    set span  [expr {max([lindex $rows end 2] - $first, $pitch)}]
    set room  [expr {$high - $low - 4 * $pitch}]
    set scale [expr {min(1.0, $room / $span)}]
    while {1} {
        set tracks {}
        set previous ""
        foreach row $rows {
            set track [expr {round(([lindex $row 2] - $first) * $scale / $pitch)}]
            if {$previous ne "" && $track < $previous + 2} {
                set track [expr {$previous + 2}]
            }
            lappend tracks $track
            set previous $track
        }
        set length [expr {[lindex $tracks end] * $pitch}]
        if {$length <= $room} {
            break
        }
        if {$scale < 1e-3} {
            error "pins_ordered: the [llength $rows] pins of $patterns need $length um, the region has $room"
        }
        set scale [expr {0.9 * $scale}]
    }

    # The group's centre at the same fraction of the edge as before, kept in
    # the region, on the track grid
    set centre [expr {($first + [lindex $rows end 2]) / 2.0 / $old_length * $new_length}]
    set start  [expr {min(max($centre - $length / 2.0, $low + $pitch), $high - $pitch - $length)}]
    set start  [expr {round($start / $pitch)}]

    foreach row $rows track $tracks {
        lassign $row name layer centre extent depth
        set along [expr {($start + $track) * $pitch}]
        switch $edge {
            west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $extent] }
            east  { set location [list [expr {$die_width - $depth / 2}] $along]; set size [list $depth $extent] }
            south { set location [list $along [expr {$depth / 2}]]; set size [list $extent $depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        puts $report [format "%-6s %-16s %-7s %10.3f %10.3f" $edge $name $layer $centre $along]
        incr placed
    }
}
close $report

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    error "pins_ordered: placed $placed pins, demod has $signal_ports signal ports"
}
puts "pins_ordered: $placed pins placed in release 1.2's order along each edge"
