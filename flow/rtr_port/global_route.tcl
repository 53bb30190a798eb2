# INPUT DIODES
# The top sees this block through an abstract without antenna values, so a long top-level wire into an input could
# break the antenna rule at the gate behind it unseen. Each input gets a diode beside the first cell that it drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0 } {
    continue
  }
  # The place is taken before the diode joins the net, since the diode would then be the net's first cell
  set location [[[lindex [$net getITerms] 0] getInst] getLocation]
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  incr diodes
}
utl::info FLW 930 "input diodes: $diodes placed"
detailed_placement
global_connect
