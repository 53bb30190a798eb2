# INVERTED ENABLE AND A DELAYED COPY, ON THE PARTITION
# A stage valid of the ingress control (u_ingress.s*_valid_q) with two loads or more outside the scan chain, the one
# nearest to a cluster with a free inverter and a free flop. Its load nearest to the cluster takes the valid through
# the inverter, and the next one takes it a cycle later through the spare flop. The flop's clock and reset come from
# the register's own clock and reset trees, from their nets nearest to the flop that have room for one more load.
set block [ord::get_db_block]

# Scan data and scan enable pins are left alone, so that every chain keeps its length, and so are antenna diodes
proc sample_loads { net } {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}
      && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
}

set best {}
set best_distance 1e30
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^u_ingress\.s[0-9]_valid_q} $name] || [$inst findITerm Q] eq "NULL" } {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  if { $output eq "NULL" || $reset eq "NULL" || [spare_tie_net $reset] || [llength [sample_loads $output]] < 2 } {
    continue
  }
  lassign [spare_centre $inst] x y
  set flop [spare_free dff $x $y]
  set cluster [lindex [split $flop _] 1]
  set inverter {}
  foreach kind {inv0 inv1} {
    set candidate [$block findInst spare_${cluster}_$kind]
    if { $candidate ne "NULL" && [spare_is_free $candidate] } {
      set inverter [$candidate getName]
      break
    }
  }
  if { $inverter eq {} } {
    continue
  }
  lassign [spare_centre [$block findInst $flop]] fx fy
  set distance [expr {abs($fx - $x) + abs($fy - $y)}]
  if { $distance < $best_distance } {
    set best [list $name $flop $inverter]
    set best_distance $distance
  }
}
if { $best eq {} } {
  utl::error FLW 1220 "sample fix: no stage valid of the ingress control fits"
}
lassign $best register flop inverter
spare_log [format "sample fix: %s, %.1f um from %s" $register $best_distance $flop]

# LOADS BY DISTANCE FROM THE CLUSTER
set net [spare_pin_net $register Q]
lassign [spare_centre [$block findInst $inverter]] ix iy
set loads {}
foreach iterm [sample_loads [$block findNet $net]] {
  lassign [spare_centre [$iterm getInst]] lx ly
  lappend loads [list [expr {abs($lx - $ix) + abs($ly - $iy)}] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
set loads [lsort -real -index 0 $loads]
lassign [lindex $loads 0] _ inverted_cell inverted_pin
lassign [lindex $loads 1] _ delayed_cell delayed_pin

# INVERTED ENABLE
spare_insert $inverter $net [list $inverted_cell $inverted_pin]

# DELAYED COPY
lassign [spare_centre [$block findInst $flop]] fx fy
set clock [spare_tree_net [spare_pin_net $register CLK] $fx $fy]
set reset [spare_tree_net [spare_pin_net $register RESET_B] $fx $fy]
spare_flop $flop $clock $reset $net ${flop}_q
spare_connect $delayed_cell $delayed_pin ${flop}_q
