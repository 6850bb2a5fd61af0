# =============================================================================
# demod_clocks.sdc   Clocks, derates and port drive of every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Ingress clock
# -----------------------------------------------------------------------------

create_clock -name ing_clk -period $ingress_period [get_ports ing_clk]
set_clock_uncertainty -setup 0.30 [get_clocks ing_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ing_clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
