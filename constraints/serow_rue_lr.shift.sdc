# ==============================================================================
#  serow_rue_lr.shift.sdc      Scan shift mode of the long-range level
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
create_clock -name test_clk -period 50.000 [get_ports test_clk]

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
# Test mode is held high so that both clock muxes select test_clk and the reset synchronizers pass their ports.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
#  Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_valid res_data[*]}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
#  test_clk
# ------------------------------------------------------------------------------
set outside [at_mean_arrival test_clk]

# Scan chains and enable
set_input_delay  {*}$outside -max 20.000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min  0.000 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 20.000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min  0.000 [get_ports {scan_out[*]}]

# Resets
set_input_delay  {*}$outside -max 20.000 [get_ports {core_rst_n ring_rst_n}]
set_input_delay  {*}$outside -min  0.000 [get_ports {core_rst_n ring_rst_n}]

# Functional ports
set_input_delay  {*}$outside -max 20.000 [get_ports {ev_valid ev_data[*] res_ready ring_in_*}]
set_input_delay  {*}$outside -min  0.000 [get_ports {ev_valid ev_data[*] res_ready ring_in_*}]
set_output_delay {*}$outside -max 20.000 [get_ports {ev_ready res_valid res_data[*] ring_out_*}]
set_output_delay {*}$outside -min  0.000 [get_ports {ev_ready res_valid res_data[*] ring_out_*}]
