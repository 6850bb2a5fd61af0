# =============================================================================
# port_buffers.tcl   A kept buffer at every signal port
# =============================================================================

# Sign-off wants a buffer between every port and the logic. Placement's own
# repairs removed the input buffers of the ingress data, and hold repair
# turned others into delay cells, so every port without a buffer gets one
# here, and all port buffers are kept from later repairs.
proc port_buffer {net} {
    set pins [$net getITerms]
    if {[llength $pins] != 1} {
        return ""
    }
    set inst [[lindex $pins 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set inst [port_buffer $net]
    if {$inst eq ""} {
        set name [string map {[ \\[ ] \\]} [$net getName]]
        insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_2 \
            -buffer_name port_buffer -net_name port_net
        set inst [port_buffer $net]
    }
    if {$inst ne ""} {
        $inst setDoNotTouch 1
    }
}
