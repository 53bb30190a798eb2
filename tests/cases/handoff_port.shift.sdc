create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
