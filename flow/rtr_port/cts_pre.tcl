# ROOT GATES
source $::env(COMMON_FLOW)/clock_tree.tcl
place_root_gates
buffer_root_gates
detailed_placement
check_placement -verbose
