# =============================================================================
# memory_outputs.tcl   Buffers at far-reaching memory read data pins
# =============================================================================

# A memory's read data output may drive 64 fF. Where the placer put a
# capture register far from the pin, the routed wire went over that, though
# global routing estimated it within, so such a pin gets a buffer at its
# side before timing repair.
set reach_limit 150.0
set added 0

foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {![string match *_DOUT* [[$pin getMTerm] getName]]} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        set reach 0.0
        foreach load [$net getITerms] {
            if {$load eq $pin} {
                continue
            }
            lassign [[$load getInst] getLocation] load_x load_y
            set distance [expr {abs($load_x / 1000.0 - $pin_x) + abs($load_y / 1000.0 - $pin_y)}]
            set reach [expr {max($reach, $distance)}]
        }
        if {$reach > $reach_limit} {
            set name [string map {[ \\[ ] \\]} [$net getName]]
            insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 -location [list $pin_x $pin_y] \
                -buffer_name memory_output -net_name memory_output
            incr added
        }
    }
}
puts "memory_outputs: $added read data pins buffered beside their memory"
