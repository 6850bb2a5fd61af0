# =============================================================================
# power.tcl   Power of one simulated run, by group and instance
# =============================================================================

source $::env(POWER_SETUP)
set out $::env(POWER_OUT)

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
foreach sdc $power_sdc {
    read_sdc $sdc
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Before routing there is no extraction, so the placement estimate stands in
# and every figure of the run is an estimate.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics $::env(POWER_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# POWER_ACTIVITY names sign-off's own activity of its workload run, a script
# that sets each pin's toggle rate and duty, in place of a dump.
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
    namespace eval ::so {}
    source $::env(POWER_ACTIVITY)
    set power_window "sign-off's workload activity, $::env(POWER_ACTIVITY)"
} else {
    set window {}
    if {$power_begin ne ""} {
        lappend window -begin_time $power_begin
    }
    if {$power_end ne ""} {
        lappend window -end_time $power_end
    }
    read_vcd -scope $::env(POWER_SCOPE) {*}$window $::env(POWER_VCD)
}

# A pin that the dump does not name keeps a default activity, so the share
# of pins with the dump's activity is reported.
set pins 0
set annotated 0
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] in {vcd saif user}} {
            incr annotated
        }
    }
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

report_power > $out.rpt
report_power -digits 6 -format json > $out.json
set summary [open $out.txt w]
puts $summary "mode $power_mode"
puts $summary "window $power_window"
puts $summary "parasitics $parasitics"
puts $summary "pins $pins"
puts $summary "annotated $annotated"
close $summary

# -----------------------------------------------------------------------------
# Instance powers for the grid analysis
# -----------------------------------------------------------------------------

if {![info exists ::env(POWER_INSTANCES)] || $::env(POWER_INSTANCES) eq ""} {
    exit 0
}
set table [open $::env(POWER_INSTANCES) w]
foreach inst [sta::network_leaf_instances] {
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t$watts"
}
close $table
