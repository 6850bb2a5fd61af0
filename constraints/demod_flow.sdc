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
