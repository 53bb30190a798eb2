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
# The partition's abstract carries no antenna values, so a net that crosses
# its edge can break the antenna rule in the GDS while check_antennas passes.
# A diode goes beside each partition input and beside each gate that a
# partition output drives, before global routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode { block diode net x y } {
  upvar count count
  # Placed before it is connected: a cell connected while unplaced is routed from the core's origin
  set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

foreach partition [$block getInsts] {
  if { ![[$partition getMaster] isBlock] } {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $block $diode $net [$box xMin] [$box yMin]
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode $net $x $y
      }
    }
  }
}
utl::info FLW 40 "antennas: $count diodes at the partitions' edges"

global_connect
detailed_placement -max_displacement $::env(RTR_TOP_DISPLACEMENT)
check_placement -verbose
