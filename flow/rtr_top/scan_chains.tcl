source $::env(COMMON_FLOW)/floorplan.tcl
source $::env(BLOCK_FLOW)/scan.tcl

# SCAN CHAINS
# Chains 0 to 11 are the partitions' own, passed through the top's ports, so the top stitches only chain 12
# (clk_core) and chain 13 (clk_cfg). Each runs through its flops one clock net at a time, in bands across the die:
# stitched by location alone, the first top run needed 430 hold cells on scan inputs (runs/rtr_top_final_53).
set chains [concat [lrepeat 12 partition] {clk_core clk_cfg}]
scan_stitch $chains $::env(RESULTS_DIR)/scan_chains.txt 60.0 {} {} 1

# SPARE CELLS
source $::env(COMMON_FLOW)/spares.tcl
spare_clusters $::env(SPARE_PITCH) $::env(SPARE_REACH) [list $::env(SPARE_DENSE)]
