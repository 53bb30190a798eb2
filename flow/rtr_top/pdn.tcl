# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# PARTITION OUTLINES
# TopMetal1 over a partition belongs to the partition. The abstract blocks
# only its core, so the whole outline is blocked here, for the grid below and
# for signal routing alike.
set block [ord::get_db_block]
set top_metal1 [[$block getTech] findLayer TopMetal1]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# TOP GRID
# TopMetal2 carries the supply across the whole die, partitions included, from
# a ring whose north and south sides are the feed. TopMetal1 straps bring it
# down to the rows of the band. Stripe offsets give the centre of the first
# stripe, counted from the core's lower left corner. The ring's two 10 um
# sides stand 5 um apart, the kit's space beside a TopMetal2 line wider than
# 5 um over a run of more than 50 um (TM2.bR).
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_ring -grid {top} -layers {TopMetal2 TopMetal1} -widths {10.0} -spacings {5.0} \
  -core_offsets {2.0}
add_pdn_stripe -grid {top} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
# TopMetal1 straps come twelve to a partition pitch, placed so that each
# channel lies midway between two of them and keeps room for its own pair
set first [[lindex $partitions 0] getBBox]
set second [[lindex $partitions 1] getBBox]
set partition_pitch [ord::dbu_to_microns [expr {[$second xMin] - [$first xMin]}]]
set channel_centre [ord::dbu_to_microns [expr {([$first xMax] + [$second xMin]) / 2}]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_pitch [expr {$partition_pitch / 12.0}]
set strap_offset [expr {fmod($channel_centre - $strap_pitch / 4.0 - $core_left, $strap_pitch / 2.0)}]
add_pdn_stripe -grid {top} -layer {TopMetal1} -width {4.0} -pitch $strap_pitch -offset $strap_offset \
  -starts_with POWER -extend_to_core_ring

# The partitions' north edge falls in the gap between a VDD and a VSS strap
set core [$block getCoreArea]
set band_bottom [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set top_offset [expr {fmod($band_bottom - 15.0 - $core_bottom, 60.0)}]
add_pdn_stripe -grid {top} -layer {TopMetal2} -width {10.0} -spacing {20.0} -pitch {60.0} \
  -offset $top_offset -starts_with POWER -extend_to_core_ring

# A pair of wide straps in each channel carries the south feed up past the
# partitions, whose own TopMetal1 is closed to the top
# The straps stay 3 um clear of the partitions' edges, since the channels are
# only 20 um wide on the wider outline and a strap within TopMetal1's spacing
# of an edge is dropped.
add_pdn_stripe -grid {top} -layer {TopMetal1} -width {6.0} -spacing {2.0} \
  -pitch $partition_pitch \
  -offset [expr {$channel_centre - 4.0 - $core_left}] -starts_with POWER -extend_to_core_ring

add_pdn_connect -grid {top} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {top} -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its supply up on TopMetal1 straps, which are joined
# where the top's TopMetal2 crosses them
define_pdn_grid -name {partitions} -macro -grid_over_boundary \
  -instances [lmap inst $partitions { $inst getName }]
add_pdn_connect -grid {partitions} -layers {TopMetal1 TopMetal2}
