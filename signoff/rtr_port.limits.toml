# Port partition rtr_port: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the planned 12,000

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail, the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at 52% utilization, read as 51% to 53% of the 436,327 um2 of
# standard cells routed at RTL freeze; 52% falls at 1,375,700 um2
[[goal]]
figure = "die_area_um2"
min = 1359900
max = 1392200
