# ANTENNA DIODES
# The SRAM inputs and the loads of the partition's inputs take their diodes before global routing (diodes.tcl), and
# the legaliser then moves each to a free site beside its pin
source $::env(COMMON_FLOW)/diodes.tcl
add_antenna_diodes
detailed_placement
global_connect
