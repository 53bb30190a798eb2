# Top rtr_top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                  # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail, the partitions take the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.667

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 9.998              # 100 MHz +200 ppm

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0

# Lane inputs are source synchronous, so they count from the rx_clk pin
[[timing.port]]
name = "rx_sym*"
modes = ["func"]
input_ns = [4.5, 4.5]
against = "pin"

[[timing.port]]
name = ["rx_credit*", "rx_link*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "mem*_ready"
modes = ["func"]
input_ns = [3.8, 3.8]

[[timing.port]]
name = "mem*"
modes = ["func"]
output_ns = [0.0, 4.2]

# AXI and the interrupt count from the forwarded clk_cfg_out
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [6.7, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 30

[[goal]]
figure = "bench_lane_mbps"     # FIGURE lane_mbps from the workload run
min = 6399

# Outline: the four partitions in a row with 25 um channels, and the band
# to their north, as laid out at RTL freeze (3,855.36 x 1,826.58 um)
[[goal]]
figure = "die_area_um2"
max = 7042200
