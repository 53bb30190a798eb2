include = "signoff/rtr_top.limits.toml"
design = "designs/rtr_top.json"
# clk_cfg is clk_core divided by two on the block, so their edges keep a fixed phase
related_clocks = [["clk_cfg", "clk_core"]]
patience = 10

[vars]
results = "build/rtr_top/results/ihp-sg13g2/rtr_top/eco"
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

# SCAN
# The flow swaps the top's flops for their scan twins after the floorplan and stitches chains 12 (clk_core) and 13
# (clk_cfg) after global placement. Chains 0 to 11 are the partitions', joined at the top's ports in the RTL.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chains are added by the flow after synthesis; the functional mode holds scan_en and scan_mode at 0"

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
# PARTITION PINS IN TWO DOMAINS
# In func the partitions' scan_clk arcs put their pins in scan_clk's domain too, which the functional clocks do not
# share; each of these paths is synchronous in clk_core through the partitions' functional arcs
[[crossing]]
scheme = "other"
from = ["u_port*.rx_link"]
to = ["u_regs.axi_rdata"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pins count in clk_core and scan_clk; in func the partitions' root muxes pass clk_core, and scan_clk reaches none of their registers, so the path is synchronous in clk_core and timed there"

[[crossing]]
scheme = "other"
from = ["g_dest[*].u_arbiter.mode", "g_dest[*].u_arbiter.next_lane", "g_dest[*].u_arbiter.owner", "g_dest[*].u_queue.ring_enable", "g_dest[*].u_stage.stall"]
to = ["u_port*.xp_gnt"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pins count in clk_core and scan_clk; in func the partitions' root muxes pass clk_core, and scan_clk reaches none of their registers, so the path is synchronous in clk_core and timed there"

[[crossing]]
scheme = "other"
from = ["u_table_select.tbl_valid"]
to = ["u_port*.tbl_valid"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pins count in clk_core and scan_clk; in func the partitions' root muxes pass clk_core, and scan_clk reaches none of their registers, so the path is synchronous in clk_core and timed there"

[[crossing]]
scheme = "other"
from = ["u_table_select.tbl_live"]
to = ["u_port*.tbl_live"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pins count in clk_core and scan_clk; in func the partitions' root muxes pass clk_core, and scan_clk reaches none of their registers, so the path is synchronous in clk_core and timed there"

[[crossing]]
scheme = "other"
from = ["u_regs.tbl_wr_en"]
to = ["u_port*.tbl_wr_en"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pin counts in clk_cfg's master clk_core and in scan_clk; in func the top's clk_cfg register drives it and the partition's own root mux passes clk_cfg to the one register that takes it (table_write_q), which scan_clk does not reach, so the path is synchronous in clk_cfg and timed there"

[[crossing]]
scheme = "other"
from = ["u_port*.stat_event"]
to = ["u_event_capture.gather", "u_event_capture.pending", "u_event_capture.pending_second", "u_event_gate.u_cell.GATE"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pins count in clk_core and scan_clk; in func the partitions' root muxes pass clk_core, and scan_clk reaches none of their registers, so the path is synchronous in clk_core and timed there"

[[crossing]]
scheme = "other"
from = ["u_port*.xp_data*"]
to = ["g_dest[*].u_merge.out_data"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pins count in clk_core and scan_clk; in func the partitions' root muxes pass clk_core, and scan_clk reaches none of their registers, so the path is synchronous in clk_core and timed there"

[[crossing]]
scheme = "other"
from = ["u_port*.xp_valid"]
to = ["g_dest[*].u_data_gate.u_cell.GATE", "g_dest[*].u_dest_gate.u_cell.GATE", "g_dest[*].u_merge.in_body", "g_dest[*].u_merge.out_data", "g_dest[*].u_merge.out_valid"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pins count in clk_core and scan_clk; in func the partitions' root muxes pass clk_core, and scan_clk reaches none of their registers, so the path is synchronous in clk_core and timed there"

[[crossing]]
scheme = "other"
from = ["u_port*.xp_last"]
to = ["g_dest[*].u_arbiter.owner", "g_dest[*].u_merge.last_delay"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pins count in clk_core and scan_clk; in func the partitions' root muxes pass clk_core, and scan_clk reaches none of their registers, so the path is synchronous in clk_core and timed there"

[[crossing]]
scheme = "other"
from = ["u_port*.xp_req"]
to = ["g_dest[*].u_arbiter.next_lane", "g_dest[*].u_arbiter.owner", "g_dest[*].u_dest_gate.u_cell.GATE", "g_dest[*].u_merge.last_delay", "g_dest[*].u_merge.take_delay", "g_dest[*].u_stage.reserved"]
modes = ["func"]
reason = "the partition's view carries both modes' arcs, so its pins count in clk_core and scan_clk; in func the partitions' root muxes pass clk_core, and scan_clk reaches none of their registers, so the path is synchronous in clk_core and timed there"

# The partitions take the resets at their pins and synchronize them inside, where their own sign-off checks them
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rx_rst_n*"]
to = ["u_port*"]
modes = ["func"]
reason = "each partition takes the raw reset at its pin and releases it through its own reset_sync, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.*", "u_live_reset.*"]
modes = ["func"]
reason = "asynchronous reset, released through reset_sync in the top's clk_core domain"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.*", "u_live_reset.*"]
modes = ["func"]
reason = "asynchronous reset, released through reset_sync in the top's clk_cfg domain; the live half's synchronizer takes it with rst_core_n"

# In shift mode scan_clk clocks the reset synchronizers, and the resets still clear them asynchronously
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.*", "u_live_reset.*"]
modes = ["shift"]
reason = "asynchronous reset into the top's clk_core synchronizers, which scan_clk clocks in shift mode"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.*", "u_live_reset.*"]
modes = ["shift"]
reason = "asynchronous reset into the top's clk_cfg synchronizer and the live half's, which scan_clk clocks in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_cfg_div.u_reset_sync.*", "u_cfg_alive.*"]
reason = "the clk_cfg divider and the ring registers take the resets as data through sync_2ff, so they clear on a clock edge with no short clk_cfg phase"

# PORTS THAT THE LOGIC DOES NOT USE
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored, as the interface specification says"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register is wider than 24 bits"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10)"

[[allow]]
what = "constant_output"
names = ["axi_rdata[24]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "no readable register is wider than 24 bits, and the ID value 0x52545202 has these bits at 0 (as 0x52545201 had)"

# DIVIDER
[[timing.offset]]
name = ["u_cfg_div.divider*"]
reason = "the clk_cfg divider is clocked at the core tree's root, ahead of the tree, so that clk_cfg reaches its sinks with clk_core; in shift mode this makes it a port register (it drives clk_cfg_out) well ahead of scan_clk's mean"

# CLOCKS AND PORT BUDGETS BEYOND THE SPECIFICATION'S
# clk_cfg_out is clk_cfg forwarded, with clk_cfg's period
[[timing.clock]]
name = "clk_cfg_out"
modes = ["func"]
period_ns = 16.667

# In shift mode clk_cfg is defined on the divider's buffer so that the partitions' clk_cfg pins have a clock
[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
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

# DRC
# The kit's extra decks, its maximal rule set and its latch-up rules, run flat on one thread over the whole merged
# top. On the first top's GDS the maximal set took 98 minutes for 0 items, and the latch-up set had not finished
# after two hours (signoff run --only drc, patience 10). Sign-off's release leaves them out above 10,000 cells, as
# here; the partitions, whose GDS is most of the top's, pass them in their own sign-off.
[decks]
extra_rules = false

# FAULTS
# The bench must tell the register block of register map revision 2 from release 1.5's
[[fault]]
name = "release_1_5_register_block"
patch = "tests/faults/release_1_5_register_block.patch"
fails = "bench"
