create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_pins -of_objects [get_cells -hierarchical *u_cfg_buffer*] -filter "direction == output"]
