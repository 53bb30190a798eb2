# ROOT GATES
source $::env(COMMON_FLOW)/clock_tree.tcl
place_root_gates {u_core_gate.* u_lane_gate.*}
buffer_root_gates {u_core_gate.* u_lane_gate.*}
detailed_placement
check_placement -verbose
