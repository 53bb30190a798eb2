# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_pins u_cfg_div.u_cfg_buffer.u_cell/X]
create_clock -name rx_clk0 -period 9.998 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 9.998 [get_ports rx_clk1]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# RESET
set_false_path -hold -from [get_ports rst_n]
