# =============================================================================
# demod_func.sdc   Functional mode constraints
# =============================================================================

set core_period         8.333
set ingress_period      10.172
set ingress_input_delay 4.6
set decoder_delay       3.3

source constraints/demod_clocks.sdc

# Functional mode holds the test controls inactive: clock gates follow their
# enables, reset synchronizers are in use and every register takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/demod_interfaces.sdc
