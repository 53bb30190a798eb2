source $::env(COMMON_FLOW)/floorplan.tcl
source $::env(BLOCK_FLOW)/scan.tcl

# SCAN CHAINS
# Chains 0 to 11 are the partitions' own, passed through the top's ports, so the top stitches only chain 12
# (clk_core) and chain 13 (clk_cfg), each through its flops in bands across the die
set chains [concat [lrepeat 12 partition] {clk_core clk_cfg}]
scan_stitch $chains $::env(RESULTS_DIR)/scan_chains.txt 60.0
