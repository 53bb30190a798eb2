source $::env(COMMON_FLOW)/floorplan.tcl
source $::env(COMMON_FLOW)/clock_schedule.tcl
set_propagated_clock [all_clocks]

# LANE TREE
# In shift mode scan_clk drives the lane tree and the core tree alike, and hold is timed on the crossings between them.
# The lane tree is delayed at its root to 0.3 ns behind the core tree's mean arrival. Its crossings into the core then
# need no hold buffers, which would sit on the core's setup paths behind the receive FIFO, and those out of the core
# end on synchronizers alone.
set lane_root [get_full_name [get_pins -of_objects [get_cells u_lane_mux.*] -filter "direction == output"]]
delay_tree_root $lane_root rx_clk clk_core slow 0.3

# TABLE PORT TREE
# clk_cfg reaches only the table's port A and its reset synchronizer, so its tree is short. It is delayed at its root
# to the core tree's mean arrival, which keeps the synchronizer within the port-register skew of scan_clk in shift
# mode and balances the timed paths between clk_cfg and clk_core.
set cfg_root [get_full_name [get_pins -of_objects [get_cells u_cfg_mux.*] -filter "direction == output"]]
delay_tree_root $cfg_root clk_cfg clk_core slow 0.0

# SKEW SCHEDULE
# Scheduled sinks get their offsets ahead of repair, so that repair works against the planned edges
apply_skew_schedule $::env(SKEW_SCHEDULE) rtr_port clk_core slow

# The edits' cells join the supplies before they are held, since global_connect skips a held cell
global_connect
protect_clock_edits

# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree stands
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
