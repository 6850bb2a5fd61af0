# =============================================================================
# model_ports.tcl   Setup and hold slack of every port of one view
# =============================================================================

set kind $::env(CHECK_KIND)
set report [open $::env(CHECK_REPORT) w]
puts $report "view $kind"

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

if {$kind eq "netlist"} {
    read_verilog $::env(CHECK_NETLIST)
}
read_verilog $::env(CHECK_WRAPPER)
link_design demod_wrapper

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_WRAPPER_SPEF)
if {$kind eq "netlist"} {
    read_spef -path u_demod $::env(CHECK_SPEF)
}

# -----------------------------------------------------------------------------
# Port slack
# -----------------------------------------------------------------------------

# Only paths that end at a clocked check or an output delay count. A bound
# from a port can also end where case analysis stops it (the reset bypass
# in functional mode), which a model has no pin for.
proc worst_slack {ends} {
    set worst ""
    foreach end $ends {
        if {[get_property $end endpoint_clock] eq ""} {
            continue
        }
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        puts $report "clock $name"
        continue
    }
    if {$direction eq "input"} {
        set from_or_to -from
    } else {
        set from_or_to -to
    }
    set setup [worst_slack [find_timing_paths $from_or_to $port -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]]
    set hold [worst_slack [find_timing_paths $from_or_to $port -path_delay min \
        -group_path_count 1000000 -endpoint_path_count 1]]
    puts $report "port $name $direction $setup $hold"
    incr count
}
puts $report "ports $count"
close $report
