# A small block whose port budgets count from the mean clock arrival, as the project's constraints do. The helper
# that defines at_mean_arrival is sourced by the session, not named here.
create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1.0 [get_ports d_in]
set_input_delay {*}$outside -min 0.2 [get_ports d_in]
set_output_delay {*}$outside -max 1.5 [get_ports q_out]
set_output_delay {*}$outside -min 0.0 [get_ports q_out]

# No hold check on the asynchronous reset
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
