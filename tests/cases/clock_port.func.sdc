# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name rx_clk -period 9.998 [get_ports rx_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# RESET
set_false_path -hold -from [get_ports rst_n]
