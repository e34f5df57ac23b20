# ==============================================================================
#  serow_rue.func.sdc          Functional mode, core and ring clocks
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
# 150 MHz is timed at 6.666 ns, 1 ps inside 6.667 ns. The sign-off simulator
# keeps time in picoseconds and rounds the bench's half periods of 6.667 ns up,
# so the clock would run at 6.668 ns while the testbench plans its ring writes
# with 6.667 ns. At 6.666 ns both are exact.
create_clock -name core_clk -period  6.666 [get_ports core_clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]

set_clock_uncertainty -setup 0.250 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
#  Test controls
# ------------------------------------------------------------------------------
# Test mode is held low so that both clock muxes select the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low so that the scan muxes and clock gates act on functional data.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
#  Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_valid res_data[*]}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
#  core_clk
# ------------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

# West edge, event stream
set_input_delay  {*}$outside -max 2.700 [get_ports {ev_valid ev_data[*]}]
set_input_delay  {*}$outside -min 0.000 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$outside -max 2.700 [get_ports ev_ready]
set_output_delay {*}$outside -min 0.000 [get_ports ev_ready]

# East edge, result stream
set_input_delay  {*}$outside -max 3.400 [get_ports res_ready]
set_input_delay  {*}$outside -min 0.000 [get_ports res_ready]
set_output_delay {*}$outside -max 3.400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {res_valid res_data[*]}]

# North edge, scan chains
# The chains are static while scan_en is low, so their ports are bounded to one core period instead of being timed.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# The chains are static while scan_en is low, so their ports are bounded to one core period instead of being timed.
set_max_delay 6.666 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold check on the scan inputs, because they do not move in this mode.
set_false_path -hold -from [get_ports {scan_in[*]}]
# No hold check on the scan outputs, because they do not move in this mode.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Reset
# core_rst_n is asynchronous and enters through its reset synchronizer, so its delay is bounded, not timed.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on core_rst_n, because the synchronizer takes it at any time.
set_false_path -hold -from [get_ports core_rst_n]

# ------------------------------------------------------------------------------
#  ring_clk
# ------------------------------------------------------------------------------
set outside [at_mean_arrival ring_clk]

# North edge, configuration ring
set_input_delay  {*}$outside -max 16.000 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_input_delay  {*}$outside -min  0.000 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_output_delay {*}$outside -max 16.000 [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_output_delay {*}$outside -min  0.000 [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]

# Reset
# ring_rst_n is asynchronous and enters through its reset synchronizer, so its delay is bounded, not timed.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on ring_rst_n, because the synchronizer takes it at any time.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
#  Crossings between core_clk and ring_clk
# ------------------------------------------------------------------------------
# The applied copy is held still while its request passes a two-flop synchronizer, so the path is bounded to one core period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The status holding register is held still from its capture until the mirror has loaded it, through a reset of either domain, so the path is bounded to one core period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check from ring_clk to core_clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check from core_clk to ring_clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
