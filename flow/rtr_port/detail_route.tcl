# ANTENNA REPAIR
# The antenna repair after detailed routing reroutes the nets of its diodes globally. Its incremental pass cannot lead
# a net round the SRAM row as the full global route does, and stopped there (GRT-0232). It is given the congestion
# allowance, and the detailed router, which routes Metal5 over the SRAMs where the global router sees no room,
# completes those nets.
# The repair takes the margin of flow/common/diodes.tcl as well.
source $::env(COMMON_FLOW)/diodes.tcl
rename ::repair_antennas ::repair_antennas_stock
proc ::repair_antennas { args } {
  if { "-allow_congestion" ni $args } {
    lappend args -allow_congestion
  }
  return [::repair_antennas_stock {*}$args]
}
