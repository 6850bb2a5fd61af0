# =============================================================================
# demod_shift.sdc   Scan shift mode constraints
# =============================================================================

set core_period         40.0
set ingress_period      40.0
set ingress_input_delay 4.6
set decoder_delay       4.2

source constraints/demod_clocks.sdc

# Scan shift holds test_mode high, which opens the clock gates, bypasses the
# reset synchronizers and disables the macros, and scan_en high, which selects
# the scan input of every register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/demod_interfaces.sdc
