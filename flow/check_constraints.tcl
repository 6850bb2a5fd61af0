# =============================================================================
# check_constraints.tcl   One mode's constraints on the placed design
# =============================================================================

set mode     $::env(DEMOD_MODE)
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
# Constraints that match nothing
# -----------------------------------------------------------------------------

# Each query of the SDC is wrapped, so that one that finds nothing is a fault
# and not just a warning in the log.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::demod_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::demod_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
set ::unmatched {}
read_sdc constraints/demod_$mode.sdc
foreach query $::unmatched {
    lappend faults "constraint matches nothing: $query"
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

# An endpoint that only a set_max_delay from a port bounds, as a reset port
# that test mode takes past its synchronizer to a register's data input, is
# listed as unconstrained by check_setup. It counts as constrained where a
# timing path with a required time reaches it.
proc demod_bounded {pin_name} {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
        return 0
    }
    with_output_to_variable text {report_checks -to $pins -path_delay max -format end}
    return [regexp {max_delay/setup group} $text]
}

estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay}
set kept {}
set bounded 0
set listing 0
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
        set listing 1
        continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> pin_name]} {
        if {[demod_bounded $pin_name]} {
            incr bounded
        } else {
            lappend kept "  $pin_name (unconstrained endpoint)"
        }
        continue
    }
    set listing 0
    if {[string trim $line] ne ""} {
        lappend kept $line
    }
}
if {[llength $kept] > 0} {
    lappend faults "check_setup in mode $mode:\n[join $kept \n]"
}
puts "check_setup in mode $mode: $bounded endpoints bounded by set_max_delay alone"

# -----------------------------------------------------------------------------
# Timing of the mode at the slow corner
# -----------------------------------------------------------------------------

set report [open $out_dir/timing_$mode.rpt w]
foreach {label command} {
    "setup worst" {report_worst_slack -max -digits 3}
    "setup tns"   {report_tns -digits 3}
    "hold worst"  {report_worst_slack -min -digits 3}
    "hold tns"    {report_tns -min -digits 3}
    "setup paths" {report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}}
    "hold paths"  {report_checks -path_delay min -group_path_count 3 -digits 3}
} {
    with_output_to_variable text $command
    puts $report "== $label\n$text"
}
close $report

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set report [open $out_dir/constraints_$mode.rpt w]
foreach fault $faults {
    puts $report $fault
}
close $report

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "FAULT: $fault"
    }
    error "[llength $faults] faults in mode $mode, listed in $out_dir/constraints_$mode.rpt"
}
puts "Constraints of mode $mode pass on $database"
