# PARTITION TRUNKS AND BALANCE
source $::env(BLOCK_FLOW)/clock.tcl

# TIMING AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree stands, and setup and hold are repaired only then
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement -max_displacement $::env(RTR_TOP_DISPLACEMENT)
check_placement -verbose

# SUPPLIES OF NEW CELLS
connect_supplies
