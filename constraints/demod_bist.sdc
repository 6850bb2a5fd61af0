# =============================================================================
# demod_bist.sdc   Memory BIST mode constraints
# =============================================================================

set core_period         8.333
set ingress_period      10.172
set ingress_input_delay 4.6
set decoder_delay       3.3

source constraints/demod_clocks.sdc

# BIST runs in functional mode with the test controls inactive.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The macros' BIST_EN pins get no case analysis. Their Liberty gives them no
# arcs and no timing condition, and the BIST port set is checked against
# BIST_CLK on the same net as CLK, so both port sets are timed here as in
# functional mode. BIST_EN also changes during a run (the wrapper idles the
# memory around each change), so no constant would be true.

source constraints/demod_interfaces.sdc
