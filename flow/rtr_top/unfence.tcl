# FENCES
# The regions have done their work once the cells are legal. Clock and repair
# buffers join no region, and the legalizer keeps them out of every region,
# which leaves no room for a region's own clock tree, so the regions are
# removed before the tree is built.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CONTROL TREES
# buffer_ports and repair_design leave inputs under case analysis alone, and the SDC holds scan_en and scan_mode at 0.
# Each gets a port buffer, and its fan-out (every scan flop, clock gate, root multiplexer and partition pin) a buffer
# tree, with the case analysis lifted for this one repair.
foreach port {scan_en scan_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer
}
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement -max_displacement $::env(RTR_TOP_DISPLACEMENT)
check_placement -verbose
