# =============================================================================
# clock_slew.tcl   Clock network slew against set_max_transition -clock_path
# =============================================================================

set mode   $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set report [open $::env(SLEW_REPORT) w]

foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SLEW_DB)

# -----------------------------------------------------------------------------
# Clock path limits of the mode
# -----------------------------------------------------------------------------

# Each set_max_transition is recorded as the SDC makes it. A limit on a clock
# binds its clock network when -clock_path is given or neither path kind is.
set ::clock_limits {}
rename ::set_max_transition ::demod_set_max_transition
proc ::set_max_transition {args} {
    set flags [lsearch -all -inline -glob $args -*]
    set words [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $flags || "-data_path" ni $flags} {
        set edges {}
        foreach edge {rise fall} {
            if {"-$edge" in $flags} {
                lappend edges $edge
            }
        }
        if {![llength $edges]} {
            set edges {rise fall}
        }
        foreach object [concat {*}[lrange $words 1 end]] {
            if {![catch {sta::object_type $object} type] && $type eq "Clock"} {
                foreach edge $edges {
                    lappend ::clock_limits [list [get_name $object] $edge [lindex $words 0]]
                }
            }
        }
    }
    uplevel 1 [list ::demod_set_max_transition {*}$args]
}
foreach sdc $::env(SLEW_SDC) {
    read_sdc $sdc
}

puts $report "mode $mode corner $corner"
if {![llength $::clock_limits]} {
    puts $report "limits none"
    close $report
    puts "Mode $mode sets no clock path slew limit"
    exit 0
}

# The tightest limit of each clock and edge
set limit [dict create]
foreach entry $::clock_limits {
    lassign $entry clock edge value
    if {![dict exists $limit $clock $edge] || $value < [dict get $limit $clock $edge]} {
        dict set limit $clock $edge $value
    }
}
dict for {clock edges} $limit {
    dict for {edge value} $edges {
        puts $report "limit $clock $edge $value"
    }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
if {$::env(SLEW_SPEF) ne ""} {
    read_spef $::env(SLEW_SPEF)
    puts $report "parasitics $::env(SLEW_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts $report "parasitics placement estimate"
}

# -----------------------------------------------------------------------------
# Clock network pins
# -----------------------------------------------------------------------------

# Every pin that a clock reaches belongs to its network: the ports, buffers,
# inverters, gates and muxes of the tree, and the clock pins of registers,
# latches and macros.
set checked 0
set over 0
set worst_share 0.0
set worst_text ""
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    foreach edge {rise fall} {
        set bound ""
        foreach clock $clocks {
            set name [get_name $clock]
            if {[dict exists $limit $name $edge]} {
                set value [dict get $limit $name $edge]
                if {$bound eq "" || $value < $bound} {
                    set bound $value
                }
            }
        }
        if {$bound eq ""} {
            continue
        }
        incr checked
        set slew [get_property $pin slew_max_$edge]
        set share [expr {$slew / $bound}]
        set text [format "%s %s slew %.4f limit %.4f" [get_full_name $pin] $edge $slew $bound]
        if {$share > $worst_share} {
            set worst_share $share
            set worst_text $text
        }
        if {$slew > $bound} {
            incr over
            puts $report "over $text"
        }
    }
}

puts $report "checked $checked"
puts $report "worst $worst_text"
puts $report "over_count $over"
close $report
puts "Mode $mode, corner $corner: $checked clock pin edges, $over over the limit, worst $worst_text"
