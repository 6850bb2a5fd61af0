# =============================================================================
# demod_interfaces.sdc   Port budgets, crossings and reset bounds
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Ingress interface (ing_clk)
# -----------------------------------------------------------------------------

set ingress_clock [at_mean_arrival ing_clk]
set ingress_inputs [get_ports {ing_valid ing_data[*]}]

set_input_delay {*}$ingress_clock -max $ingress_input_delay $ingress_inputs
set_input_delay {*}$ingress_clock -min 0.0                  $ingress_inputs

# -----------------------------------------------------------------------------
# Decoder interface (core_clk)
# -----------------------------------------------------------------------------

set core_clock [at_mean_arrival core_clk]
set decoder_inputs  [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_data[*]}]

set_input_delay  {*}$core_clock -max $decoder_delay $decoder_inputs
set_input_delay  {*}$core_clock -min 0.0            $decoder_inputs
set_output_delay {*}$core_clock -max $decoder_delay $decoder_outputs
set_output_delay {*}$core_clock -min 0.0            $decoder_outputs

# -----------------------------------------------------------------------------
# Test interface (core_clk)
# -----------------------------------------------------------------------------

# Every chain starts and ends on a core_clk register, so the scan ports are
# timed on core_clk alone. Ingress registers sit inside chains between lockup
# latches, and scan_en reaches them over the crossing bound below.
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_clock -max 4.2 $test_inputs
set_input_delay  {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 4.2 $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# In function and BIST the two clocks are asynchronous. Paths between them end
# in synchronizers or in FIFO words that a synchronized pointer qualifies, so
# each direction is bounded to one core period for the skew between bits, and
# never held. In test both clocks come from one source. Shift passes between
# them only through lockup latches, which hold the data for half a period, and
# a capture pulses one clock at a time (integration notes, section 6.1), so
# no edge of one clock meets data that the other launched in the same pulse.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ing_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks core_clk]

# Core to ingress carries the FIFO's reset handshake, which the ingress side
# synchronizes, and in scan shift the lockup latches and scan_en.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ing_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ing_clk]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through their own
# synchronizer, so the pins carry no port delay. One core period bounds the
# wire to the synchronizers and, in test mode, to every register they bypass,
# and removal is never checked against either clock.
set reset_inputs [get_ports {core_rst_n ing_rst_n}]
set_max_delay 8.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
