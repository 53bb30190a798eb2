# SCAN FLOPS
source $::env(BLOCK_FLOW)/scan.tcl
scan_swap_flops scan_en
