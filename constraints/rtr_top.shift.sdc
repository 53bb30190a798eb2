source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode every root mux selects scan_clk and the functional clocks are not defined
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode: the root muxes pass scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# PORTS
# Every port is held to half the scan period, since the tester drives and samples on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(scan_clk|clk_core|rx_clk[0-3]|scan_mode|scan_en|rst_core_n|rst_cfg_n|rx_rst_n[0-3])$} [get_name $port]]} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 20.0 $data_inputs
set_input_delay {*}$scan_outside -min 0.3 $data_inputs
set_output_delay {*}$scan_outside -max 20.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# RESETS
# Resets are held inactive by the tester while shifting, and reset_sync releases every register in this mode
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rx_rst_n*}]
# No hold check on an asynchronous reset input
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rx_rst_n*}]

# FORWARDED CLOCK
# clk_cfg_out is the divider's output. In shift mode the divider only shifts its chain, nothing outside samples
# clk_cfg_out, and the divider is clocked ahead of the tree (at the core root), so its hold to the port is not timed.
set_false_path -to [get_ports clk_cfg_out]
