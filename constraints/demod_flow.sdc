# =============================================================================
# demod_flow.sdc   Implementation constraints, test controls left free
# =============================================================================

# Functional clocks and budgets with no case analysis on test_mode and
# scan_en, so that placement and repair also see the scan shift paths and fix
# their hold. Sign-off holds both controls per mode.
set core_period         8.333
set ingress_period      10.172
set ingress_input_delay 4.6
set decoder_delay       3.3

source constraints/demod_clocks.sdc
source constraints/demod_interfaces.sdc

# dec_ready reaches the output queue's registers through a pop decision of
# some 4 ns. With the fine gates the mean clock arrival, from which the port
# budget counts, lies about 0.4 ns after the output queue's clock, and the
# routed layout read this path 0.4 ns worse than repair after the tree. The
# layout therefore times it with 0.5 ns more input delay than sign-off.
set decoder_ready_margin 0.5
set_input_delay {*}$core_clock -max [expr {$decoder_delay + $decoder_ready_margin}] [get_ports dec_ready]

# test_mode is static. Sign-off holds it by case analysis in every mode, so
# its paths (the reset bypass and the ingress scan muxes) are not timed for
# setup here, and repair spends nothing on them. Hold stays timed, which
# keeps the test enables of the clock gates constrained.
set_false_path -setup -from [get_ports test_mode]

# scan_en is static during shift and capture, and sign-off holds it by case
# analysis. Its setup into the ingress domain, which only the crossing bound
# limits here, is not timed, so repair does not upsize the ingress scan muxes.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ing_clk]

# -----------------------------------------------------------------------------
# Fine clock gates
# -----------------------------------------------------------------------------

# A fine gate drives a small group, so once the tree is built its clock pin
# sits about 0.65 ns ahead of its registers at the slow corner, and its
# enable loses that time. Until the tree exists the enables are timed with
# 0.7 ns of setup margin on top of the clock uncertainty. The built tree
# gives the real arrival, so the margin is dropped there.
set fine_gate_margin 0.7
set fine_gate_names {
    u_entry_gate u_row_gate u_slot_gate u_table_gate u_completion_gate
    u_hold_gate u_capture_gate u_noncoherent_data_gate u_second_data_gate
    u_element_gate u_combined_gate u_even_half_gate u_first_gate
    u_second_gate u_spectrum_gate u_group_gate u_best_gate u_soft_gate
    u_step_gate u_gain_gate
}
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    # The layout joins the levels of a name with a dot. Synthesis joins them
    # with a slash, which a wildcard does not cross, so each depth is named.
    foreach name $fine_gate_names {
        set patterns [list *${name}.u_cell/CLK]
        set levels ""
        for {set depth 0} {$depth < 6} {incr depth} {
            lappend patterns ${levels}*${name}/u_cell/CLK
            append levels */
        }
        foreach pattern $patterns {
            set pins [get_pins -quiet $pattern]
            if {[llength $pins] > 0} {
                set_clock_uncertainty -setup [expr {0.25 + $fine_gate_margin}] $pins
            }
        }
    }
}
