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

# test_mode is static. Sign-off holds it by case analysis in every mode, so
# its paths (the reset bypass and the ingress scan muxes) are not timed for
# setup here, and repair spends nothing on them. Hold stays timed, which
# keeps the test enables of the clock gates constrained.
set_false_path -setup -from [get_ports test_mode]

# scan_en is static during shift and capture, and sign-off holds it by case
# analysis. Its setup into the ingress domain, which only the crossing bound
# limits here, is not timed, so repair does not upsize the ingress scan muxes.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ing_clk]
