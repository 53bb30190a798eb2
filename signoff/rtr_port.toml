include = "signoff/rtr_port.limits.toml"
design = "designs/rtr_port.json"
# clk_cfg is clk_core divided by two on the block, so their edges keep a fixed phase
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
results = "build/rtr_port/results/ihp-sg13g2/rtr_port/eco"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# SCAN
# The flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement.
# scan_clk, scan_mode, scan_en, scan_in and scan_out stand in the RTL, scan_out tied low there.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the functional mode holds scan_en and scan_mode at 0"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray_q", "u_fifo.pair_gray_q", "u_framer.line_error_toggle"]
reason = "receive FIFO Gray pointers in both directions, and the out-of-frame code error toggle, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].value"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync in every domain they clear"

# TABLE PORT TREE
[[timing.offset]]
name = ["u_cfg_reset.*"]
reason = "the clk_cfg tree runs 1.05 ns (slow) ahead of the clk_core tree's mean, because the top delivers clk_cfg to this pin after clk_core by the divider's delay; in shift mode scan_clk drives both trees, and the clk_cfg reset synchronizer, a port register, then stands 1.26 ns ahead of scan_clk's mean"

# PORT BUDGETS
# Derived from the top's paths; the derivation is in the plan's section on port budgets.
[[timing.port]]
name = "rx_sym*"
modes = ["func"]
input_ns = [4.5, 4.6]
against = "pin"

[[timing.port]]
name = ["rx_credit*", "rx_link"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["xp_req*", "xp_last*"]
modes = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "xp_gnt*"
modes = ["func"]
input_ns = [0.3, 5.3]

[[timing.port]]
name = ["xp_data*", "xp_valid*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["tbl_live", "tbl_valid"]
modes = ["func"]
input_ns = [0.3, 3.0]

[[timing.port]]
name = "tbl_wr_*"
modes = ["func"]
input_ns = [0.3, 4.0]

[[timing.port]]
name = "stat_event*"
modes = ["func"]
output_ns = [0.0, 5.0]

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

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 30
