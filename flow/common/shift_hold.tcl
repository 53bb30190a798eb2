source $::env(SCRIPTS_DIR)/load.tcl

# The shift mode alone, since its scan_clk replaces every functional clock at the root multiplexers
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# HOLD REPAIR IN SHIFT MODE
# A smaller margin than in the functional repair, because a delay cell added here for a few picoseconds of shift hold
# can sit on a functional setup path that this session does not see
set ::env(HOLD_SLACK_MARGIN) 0.04
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
orfs_write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
