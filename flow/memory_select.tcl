# =============================================================================
# memory_select.tcl   Hold repair kept behind the memories' test selection
# =============================================================================

# The functional-input test of BIST reaches every functional pin of a memory
# through a selection in the memory wrapper. A buffer that hold repair puts
# ahead of that selection, or a cell that it sizes into a delay there, is
# used by neither BIST nor scan. The nets ahead of it and its buffers there
# are therefore left as they are during timing repair, whose setup pass
# inserts hold buffers too, and hold is mended behind it.

proc demod_is_sequential {master} {
    return [get_property [lindex [get_lib_cells */$master] 0] is_sequential]
}

proc demod_split_register_loads {net} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match RM_IHPSG13_* $master] && [demod_is_sequential $master]} {
            lappend loads $pin
        }
    }
    if {[llength $loads] > 0} {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads \
            -buffer_name memory_select_split -net_name memory_select_split
    }
}

proc demod_memory_select_objects {} {
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp {^(A|B)_(MEN|WEN|REN|ADDR|DIN|BM)(\[[0-9]+\])?$} [get_property $pin name]]} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        error "memory_select: no functional memory pins found"
    }

    # The logic that a BIST sequencer output reaches without a register lies
    # at or behind the selection. A register at the end of that walk starts
    # a path of its own.
    set sequencer [get_cells u_bist.*]
    if {[llength $sequencer] == 0} {
        error "memory_select: no BIST sequencer cells found"
    }
    set behind [dict create]
    foreach cell $sequencer {
        dict set behind [get_full_name $cell] 1
    }
    set sources [get_pins -of_objects $sequencer -filter "direction == output"]
    foreach cell [get_fanout -from $sources -only_cells] {
        set master [get_property $cell ref_name]
        if {[string match RM_IHPSG13_* $master] || [get_full_name $cell] eq ""} {
            continue
        }
        if {![demod_is_sequential $master]} {
            dict set behind [get_full_name $cell] 1
        }
    }

    # Buffers are held, since hold repair may size them into delay cells.
    # Inverters, logic cells and registers may still be sized, and only
    # their output nets are held. A register or clock gate fed straight from
    # such a net, as the next scan stage is, gets it through a buffer of its
    # own, where hold repair may still act.
    set cells {}
    set nets {}
    foreach cell [get_fanin -to $pins -only_cells] {
        set name [get_full_name $cell]
        if {$name eq "" || [dict exists $behind $name]} {
            continue
        }
        set master [get_property $cell ref_name]
        if {[string match RM_IHPSG13_* $master]} {
            continue
        }
        set sequential [demod_is_sequential $master]
        if {!$sequential && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend cells $cell
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            if {$sequential} {
                demod_split_register_loads $net
            }
            lappend nets $net
        }
    }
    puts "memory_select: [llength $pins] functional memory pins, [llength $cells] cells and [llength $nets] nets ahead of the selection"
    return [concat $cells $nets]
}

if {[info commands ::demod_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::demod_stock_repair_timing_helper
}

source $::env(DEMOD_ROOT)/flow/memory_observe.tcl

# After the tree, the taps move before detailed placement. At global route
# the flow repairs outside an incremental routing session, so the moved
# taps get one of their own.
if {![info exists ::demod_observe_routed]} {
    set ::demod_observe_routed 1
}

proc ::repair_timing_helper {args} {
    set objects [demod_memory_select_objects]
    set_dont_touch $objects
    set observe [demod_observe_holds]
    foreach inst $observe {
        $inst setDoNotTouch 1
    }
    ::demod_stock_repair_timing_helper {*}$args
    foreach inst $observe {
        $inst setDoNotTouch 0
    }
    unset_dont_touch $objects
    if {$::demod_observe_routed} {
        global_route -start_incremental
        demod_observe_taps
        global_route -end_incremental
    } else {
        demod_observe_taps
    }
}
