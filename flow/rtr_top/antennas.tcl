# LEGALISER REACH
# The flow legalises after each repair at global route with the default reach of 100 rows. A repair buffer on a wire
# that crosses a partition can stand further than that from a free row, so the top's own reach is given.
if { [info commands ::detailed_placement_stock] eq "" } {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement { args } {
    if { "-max_displacement" ni $args } {
      lappend args -max_displacement $::env(RTR_TOP_DISPLACEMENT)
    }
    return [::detailed_placement_stock {*}$args]
  }
}

# PARTITION EDGE ANTENNAS
# A diode goes beside each partition input, each gate that a partition output drives and each gate that an input of
# the top drives, before global routing (flow/common/diodes.tcl)
source $::env(COMMON_FLOW)/diodes.tcl
add_antenna_diodes

global_connect
detailed_placement -max_displacement $::env(RTR_TOP_DISPLACEMENT)
check_placement -verbose
