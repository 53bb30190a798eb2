# SUPPLY PINS OF THE ECO'S LATE CELLS
# The ECO's top-tree step puts a buffer in front of a partition's clock pin and gives it the tap's dont_touch before
# the route's global_connect runs, and global_connect passes over a dont_touch cell, so such a buffer can leave the
# ECO with its VDD and VSS pins on no net while its rails touch the rows (sign-off's grid check, pins). This step
# joins every supply pin that is on no net through the database's own global connections, with the cell's
# dont_touch lifted for the call and set again, and fails if any stays open. It changes no wire and no placement,
# so the ECO's parasitics stand; it writes the database and its DEF, and the stage streams the GDS again from that
# DEF, so that the GDS is not older than the database it is read with.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

proc open_supply_pins { block } {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        lappend open $iterm
      }
    }
  }
  return $open
}

if { [llength [$block getGlobalConnects]] == 0 } {
  utl::error FLW 980 "eco supplies: the database holds no global connection"
}
set open [open_supply_pins $block]
set insts [dict create]
foreach iterm $open {
  set inst [$iterm getInst]
  dict set insts [$inst getName] $inst
  puts "eco_supplies: [$inst getName] [[$iterm getMTerm] getName] ([[$inst getMaster] getName]) on no net"
}
dict for {name inst} $insts {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  global_connect
  $inst setDoNotTouch $touch
}
set left [llength [open_supply_pins $block]]
puts "eco_supplies: supply pins on no net: [llength $open] before, $left after, on [dict size $insts] cells"
if { $left > 0 } {
  utl::error FLW 981 "eco supplies: $left supply pins still on no net"
}
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
