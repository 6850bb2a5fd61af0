# =============================================================================
# eco_slack.tcl   Slack at the endpoints that the patch taps or feeds
# =============================================================================

# Reads sign-off's database and parasitics of one corner and times one mode,
# so that the base and the patched layout are read alike.
set corner $::env(SLACK_CORNER)
set kind   $::env(SLACK_KIND)
set mode   $::env(SLACK_MODE)

foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_db $::env(SLACK_DB)

# Endpoints: the six soft-bit register inputs and the two reply bits
set endpoints {}
foreach bit {30 31 32 33 34 35} {
    lappend endpoints "u_datapath.u_coherent.u_dual_max.result_soft\[$bit\]\$_DFFE_PN0P_/D"
}
foreach bit {0 1} {
    lappend endpoints "u_config.reply_data\[$bit\]\$_DFFE_PN0P_/D"
}

# Nets whose loads are timed through: the two load enables and the tapped
# identifier select
set tapped_nets {
    u_datapath.u_coherent.u_dual_max.difference_valid
    u_config._0350_
    u_config.decode_select[0]
}

# The constraints name their helper files from the project's root.
set ::clock_tree_built 1
cd $::env(SLACK_ROOT)
read_sdc constraints/demod_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Sign-off's parasitics name hierarchy with their own divider.
set spef $::env(SLACK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set out [open $::env(SLACK_TABLE) w]
foreach endpoint $endpoints {
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay $kind]
    puts $out [format "%s\t%s\t%s\tend\t%s\t%.3f" $mode $corner $kind $endpoint [get_property $path slack]]
}
foreach net_name $tapped_nets {
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
        set path [find_timing_paths -through $pin -path_delay $kind]
        puts $out [format "%s\t%s\t%s\tthrough\t%s\t%.3f" $mode $corner $kind [get_full_name $pin] \
            [get_property $path slack]]
    }
}
close $out
