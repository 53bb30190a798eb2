source $::env(COMMON_FLOW)/floorplan.tcl
source $::env(COMMON_FLOW)/pdn.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# TopMetal1 straps are the partition's supply pins, which the top joins from TopMetal2
define_pdn_grid -name cell_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid cell_grid -layer Metal1 -width 0.44 -followpins
# The offset keeps every strap clear of the row ends at the channel edges and of the halos' edges, where a partial
# overlap leaves no room for a via stack: on the 922.56 um outline every strap edge is at least 1.38 um from them
add_pdn_stripe -grid cell_grid -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 9.84
add_pdn_connect -grid cell_grid -layers {Metal1 TopMetal1}

# CROSSPOINT SRAMS
# Turned, their Metal4 supply bars run east to west, so each bar gets a Metal5 strap laid along it.
# The straps are 1.2 um wide, well under the bars, because Metal5 is the only layer that crosses the row east to west.
set sram_supplies {VDD! VDD VDDARRAY! VDD VSS! VSS}
define_pdn_grid -macro -name crosspoint_grid -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -orient {R90 MXR90} -grid_over_boundary -voltage_domains CORE
macro_bar_straps crosspoint_grid RM_IHPSG13_2P_256x32_c2_bm_bist Metal4 Metal5 1.2 $sram_supplies
add_pdn_connect -grid crosspoint_grid -layers {Metal4 Metal5}
add_pdn_connect -grid crosspoint_grid -layers {Metal5 TopMetal1}

# ROUTE TABLE
define_pdn_grid -macro -name table_grid -cells RM_IHPSG13_2P_512x16_c2_bm_bist \
  -orient {R0 MX} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid table_grid -layer Metal5 -width 2.0 -pitch 21.0 -offset 5.0
add_pdn_connect -grid table_grid -layers {Metal4 Metal5}
add_pdn_connect -grid table_grid -layers {Metal5 TopMetal1}
