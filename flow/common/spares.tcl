# SPARE CELLS
# Clusters of unused cells for metal-only fixes, made after global placement (implementation plan, Spare cells).
# Every spare is named spare_cNN_<kind><k> and every tie cell of a cluster spare_cNN_tie<k>, so that the pattern
# spare_* finds them all and nothing else; a tie cell drives the net spare_cNN_tie<k>_net.
#
# The mix of one cluster, as master and count. The flip-flop is the design's own: scan flop with an active-low
# asynchronous reset and Q alone.
set ::spare_mix {
  sg13g2_sdfrbpq_1 dff 1
  sg13g2_nand2_1 nand2_ 2
  sg13g2_nor2_1 nor2_ 2
  sg13g2_inv_1 inv 2
  sg13g2_a21o_1 ao21_ 1
  sg13g2_mux2_1 mux2_ 1
  sg13g2_xor2_1 xor2_ 1
  sg13g2_buf_4 buf4_ 1
}
# A tie cell drives at most this many inputs: Liberty's fan-out limit
set ::spare_tie_fanout 8
set ::spare_tie_master sg13g2_tielo

source $::env(COMMON_FLOW)/floorplan.tcl

# Boxes, in microns, where no standard cell stands: macros, their halos and every placement blockage
proc spare_keepouts { } {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [macro_box $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] \
      [to_microns [$box yMax]]]
  }
  return $boxes
}

# A cluster stands about 25 um wide and three rows tall, so its point needs 16 um clear on either side and 10 um
# above and below. A point in a 25 um channel between macros is not free: its cells would be strung along it.
proc spare_point_free { x y keepouts } {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  if { $x < $core_x0 + 16 || $x > $core_x1 - 16 || $y < $core_y0 + 10 || $y > $core_y1 - 10 } {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - 16 && $x < $x1 + 16 && $y > $y0 - 10 && $y < $y1 + 10 } {
      return 0
    }
  }
  return 1
}

# Registers (every standard cell with a clock pin) as {name x y}, their places in microns
proc spare_registers { { prefixes {} } } {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match spare_* [$inst getName]] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if { [llength $prefixes] } {
      set hit 0
      foreach prefix $prefixes {
        if { [string first $prefix $name] == 0 } {
          set hit 1
        }
      }
      if { !$hit } {
        continue
      }
    }
    set box [$inst getBBox]
    lappend registers [list $name [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [lsort -index 0 $registers]
}

proc spare_distance { x y points } {
  set best 1e9
  foreach point $points {
    set best [expr {min($best, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
  }
  return $best
}

# The free point nearest to (x, y), searched outwards on a 4 um grid; empty if none lies within reach
proc spare_nearest_free { x y keepouts reach } {
  if { [spare_point_free $x $y $keepouts] } {
    return [list $x $y]
  }
  for { set r 4.0 } { $r <= $reach } { set r [expr {$r + 4.0}] } {
    foreach {dx dy} [list $r 0 -$r 0 0 $r 0 -$r $r $r -$r $r $r -$r -$r -$r] {
      if { [spare_point_free [expr {$x + $dx}] [expr {$y + $dy}] $keepouts] } {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}

# Points added until every register lies within reach of one: registers are counted in 10 um squares, and each new
# point is the free square centre that reaches the most registers still uncovered (first in order on a tie)
proc spare_cover { registers reach points keepouts } {
  set squares {}
  foreach register $registers {
    lassign $register name x y
    if { [spare_distance $x $y $points] > $reach } {
      dict incr squares [list [expr {int(floor($x / 10.0))}] [expr {int(floor($y / 10.0))}]]
    }
  }
  set candidates {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    lassign $key i j
    set point [spare_nearest_free [expr {10.0 * $i + 5}] [expr {10.0 * $j + 5}] $keepouts 40]
    if { [llength $point] } {
      lappend candidates $point
    }
  }
  while { [dict size $squares] } {
    set best {}
    set best_count 0
    foreach candidate $candidates {
      lassign $candidate cx cy
      set count 0
      dict for {key n} $squares {
        lassign $key i j
        if { abs(10.0 * $i + 5 - $cx) + abs(10.0 * $j + 5 - $cy) <= $reach - 10 } {
          incr count $n
        }
      }
      if { $count > $best_count } {
        set best $candidate
        set best_count $count
      }
    }
    if { ![llength $best] } {
      break
    }
    lappend points $best
    lassign $best cx cy
    dict for {key n} $squares {
      lassign $key i j
      if { abs(10.0 * $i + 5 - $cx) + abs(10.0 * $j + 5 - $cy) <= $reach - 10 } {
        dict unset squares $key
      }
    }
  }
  # Any register still beyond reach gets a point of its own
  foreach register $registers {
    lassign $register name x y
    if { [spare_distance $x $y $points] > $reach } {
      set point [spare_nearest_free $x $y $keepouts $reach]
      if { ![llength $point] } {
        utl::error FLW 940 "spares: no free place within $reach um of $name"
      }
      lappend points $point
    }
  }
  return $points
}

# Cluster points: a grid of the given pitch over the free standard-cell area, kept where a register lies within the
# radius, then one more point at each register left farther than the radius (Manhattan distance) from every point.
# Each entry of dense is {radius prefix ...}: the registers of those units are covered again to that radius.
proc spare_points { pitch radius dense } {
  set keepouts [spare_keepouts]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set registers [spare_registers]
  set points {}
  for { set y [expr {$core_y0 + $pitch / 2}] } { $y < $core_y1 } { set y [expr {$y + $pitch}] } {
    for { set x [expr {$core_x0 + $pitch / 2}] } { $x < $core_x1 } { set x [expr {$x + $pitch}] } {
      set point [spare_nearest_free $x $y $keepouts [expr {$pitch / 3}]]
      if { ![llength $point] } {
        continue
      }
      if { [spare_distance {*}$point [lmap r $registers {lrange $r 1 2}]] <= $radius } {
        lappend points $point
      }
    }
  }
  set grid [llength $points]
  set covers [list [concat [list $radius] {}]]
  foreach entry $dense {
    lappend covers $entry
  }
  foreach cover $covers {
    set reach [lindex $cover 0]
    set before [llength $points]
    set points [spare_cover [spare_registers [lrange $cover 1 end]] $reach $points $keepouts]
    utl::info FLW 944 [format "spares: %d more points for %s within %.0f um" [expr {[llength $points] - $before}] \
      [expr {[llength $cover] > 1 ? [join [lrange $cover 1 end] {, }] : {every register}}] $reach]
  }
  utl::info FLW 941 [format "spares: %d cluster points, %d of them on the %.0f um grid" [llength $points] $grid $pitch]
  return $points
}

# One cluster at (x, y): its cells in three rows from the point, inputs tied low through its own tie cells
proc spare_cluster { index x y } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign [site_size] site_width row_height
  set prefix [format spare_c%02d $index]
  set cells {}
  foreach {master_name kind count} $::spare_mix {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 942 "spares: no master $master_name"
    }
    for { set k 0 } { $k < $count } { incr k } {
      lappend cells [odb::dbInst_create $block $master ${prefix}_$kind$k]
    }
  }
  # Inputs, in cell order, to the tie cells, at most spare_tie_fanout to each
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
        lappend inputs $iterm
      }
    }
  }
  set tie_master [$db findMaster $::spare_tie_master]
  set ties {}
  set output [lindex [lmap mterm [$tie_master getMTerms] {
    expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
  }] 0]
  for { set k 0 } { $k * $::spare_tie_fanout < [llength $inputs] } { incr k } {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$k]
    set net [odb::dbNet_create $block ${prefix}_tie${k}_net]
    [$tie findITerm $output] connect $net
    foreach iterm [lrange $inputs [expr {$k * $::spare_tie_fanout}] [expr {($k + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }
  # Three rows of cells from the point; the legalizer takes them to the nearest free sites
  set all [concat $ties $cells]
  set width 0.0
  foreach inst $all {
    set width [expr {$width + [to_microns [[$inst getMaster] getWidth]]}]
  }
  set row_width [expr {$width / 3.0}]
  set cx 0.0
  set row 0
  foreach inst $all {
    set w [to_microns [[$inst getMaster] getWidth]]
    if { $cx > 0 && $cx + $w > $row_width + 2.0 && $row < 2 } {
      set cx 0.0
      incr row
    }
    $inst setLocation [expr {round(($x - $row_width / 2 + $cx) * $dbu)}] [expr {round(($y + ($row - 1) * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set cx [expr {$cx + $w}]
  }
  return $all
}

# Spare clusters over the standard-cell area; each cell joins the placement group whose region holds its point
proc spare_clusters { pitch radius { dense {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [spare_points $pitch $radius $dense]
  set area 0.0
  set count 0
  set index 0
  set spares {}
  foreach point $points {
    lassign $point x y
    set insts [spare_cluster $index $x $y]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if { [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax] } {
          foreach group [$region getGroups] {
            foreach inst $insts {
              $group addInst $inst
            }
          }
        }
      }
    }
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
    incr count [llength $insts]
    incr index
    lappend spares {*}$insts
  }

  # Supplies first, since global_connect skips a dont_touch cell. Flip-flops stay free of dont_touch, which stops
  # the tree builder; they have no clock, so it leaves them alone.
  global_connect
  foreach inst $spares {
    if { [[$inst getMaster] findMTerm CLK] eq "NULL" } {
      $inst setDoNotTouch 1
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match spare_* [$inst getName]] } {
      set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
  }
  utl::info FLW 943 [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the other %.0f um2 of standard cells" \
    $index $count $area [expr {100 * $area / $cell_area}] $cell_area]
}
