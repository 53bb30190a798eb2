include = "signoff/rtr_top.limits.toml"
design = "designs/rtr_top.json"
# clk_cfg is clk_core divided by two on the block, so their edges keep a fixed phase
related_clocks = [["clk_cfg", "clk_core"]]
patience = 4

[vars]
results = "build/rtr_top/results/ihp-sg13g2/rtr_top/base"
stage = "6_final"
port = "build/rtr_port/results/ihp-sg13g2/rtr_port/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_top.shift.sdc"]

[[macro]]
name = "rtr_port"
lef = "$port/rtr_port.lef"
gds = "$port/6_final.gds"
lib = { slow = "$port/rtr_port_slow.lib", typical = "$port/rtr_port_typ.lib", fast = "$port/rtr_port_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync in every domain they clear"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_cfg_div.u_reset_sync.*", "u_cfg_alive.*"]
reason = "the clk_cfg divider and the ring registers take the resets as data through sync_2ff, so they clear on a clock edge with no short clk_cfg phase"

# CLOCKS AND PORT BUDGETS BEYOND THE SPECIFICATION'S
# clk_cfg_out is clk_cfg forwarded, with clk_cfg's period
[[timing.clock]]
name = "clk_cfg_out"
modes = ["func"]
period_ns = 16.667

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.3, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 20.0]
output_ns = [0.0, 20.0]
