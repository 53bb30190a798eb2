create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name rx_clk -period 9.998 [get_ports rx_clk]
