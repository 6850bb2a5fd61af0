# =============================================================================
# pins.tcl   Pin regions by interface, beside the macros
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel $::env(DEMOD_MACRO_CHANNEL)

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

proc port_names {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set banks  [boxes_of RM_IHPSG13_1P_512x64_c2_bm_bist]

lassign [lindex $banks 0] - b0_lly - -
lassign [lindex $banks 2] - b2_lly - -
lassign [lindex $banks 3] - - b3_urx south_top
lassign [lindex $banks 4] b4_llx - b4_urx -
lassign [lindex $banks 5] b5_llx - - -

# -----------------------------------------------------------------------------
# Ingress, west edge
# -----------------------------------------------------------------------------

# Along the middle band, between B3 and B0. Global placement puts the ingress
# logic above or below the back-to-back pair from one netlist to the next, so
# the pin placer picks the side, and the edge channel carries the rest.
set_io_pin_constraint -pin_names [port_names ing_*] \
    -region [format "left:%.2f-%.2f" [expr {$south_top + $channel}] [expr {$b0_lly - $channel}]]

# -----------------------------------------------------------------------------
# Decoder, east edge
# -----------------------------------------------------------------------------

# Along the middle band, between B5 and B2, beside the output queue
set_io_pin_constraint -pin_names [port_names dec_*] \
    -region [format "right:%.2f-%.2f" [expr {$south_top + $channel}] [expr {$b2_lly - $channel}]]

# -----------------------------------------------------------------------------
# Core clock and reset, south edge
# -----------------------------------------------------------------------------

# In the channel between B4 and B5
set_io_pin_constraint -pin_names [port_names core_clk core_rst_n] \
    -region [format "bottom:%.2f-%.2f" $b4_urx $b5_llx]

# -----------------------------------------------------------------------------
# Test, south edge
# -----------------------------------------------------------------------------

# In the channel between B3 and B4
set_io_pin_constraint -pin_names [port_names scan_en test_mode scan_in* scan_out*] \
    -region [format "bottom:%.2f-%.2f" $b3_urx $b4_llx]
