create_clock -name clk -period 10 [get_ports clk]
set_input_delay 1 -clock clk [get_ports {d rst_n}]
set_output_delay 1 -clock clk [get_ports {q far}]
