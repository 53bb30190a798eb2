# MICRONS AND DATABASE UNITS
proc to_microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_microns [$core xMin]] [to_microns [$core yMin]] \
    [to_microns [$core xMax]] [to_microns [$core yMax]]]
}

proc die_box { } {
  set die [[ord::get_db_block] getDieArea]
  return [list [to_microns [$die xMin]] [to_microns [$die yMin]] \
    [to_microns [$die xMax]] [to_microns [$die yMax]]]
}

# Site width and row height of the first row
proc site_size { } {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  return [list [to_microns [$site getWidth]] [to_microns [$site getHeight]]]
}

# MACROS BY QUERY
# Instances of one master whose names match a pattern, in name order
proc macros_of { master_name { name_pattern * } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

# Width and height of a master after an orientation
proc oriented_size { master orient } {
  set width [to_microns [$master getWidth]]
  set height [to_microns [$master getHeight]]
  if { $orient in {R90 R270 MXR90 MYR90} } {
    return [list $height $width]
  }
  return [list $width $height]
}

# Snap a coordinate onto a grid that starts at origin; direction is down, up or nearest
proc snap { value origin pitch { direction nearest } } {
  set steps [expr {($value - $origin) / $pitch}]
  switch $direction {
    down { set steps [expr {floor($steps + 1e-6)}] }
    up { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [format %.3f [expr {$origin + $steps * $pitch}]]
}

# Place a macro with its lower-left corner on the site grid and a row boundary, and fix it
proc place_macro_on_grid { inst x y orient { direction nearest } } {
  lassign [core_box] core_x core_y
  lassign [site_size] site_width row_height
  set x [snap $x $core_x $site_width $direction]
  set y [snap $y $core_y $row_height $direction]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return [macro_box $inst]
}

proc macro_box { inst } {
  set box [$inst getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
    [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# Hard placement blockage around a macro, clipped to the core; widths per side in microns
proc macro_halo { inst left bottom right top } {
  lassign [macro_box $inst] x0 y0 x1 y1
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set region [list [expr {max($core_x0, $x0 - $left)}] [expr {max($core_y0, $y0 - $bottom)}] \
    [expr {min($core_x1, $x1 + $right)}] [expr {min($core_y1, $y1 + $top)}]]
  create_blockage -region $region
  return $region
}

# PINS BY QUERY
# Spread pins evenly over an interval of the north or south edge, on the vertical tracks of a layer
proc place_pins_along { pins edge from to layer } {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set y [expr {$edge eq "north" ? $die_y1 : $die_y0}]
  set count [llength $pins]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [to_microns [$tech_layer getPitchX]]
  set width [to_microns [$tech_layer getWidth]]
  set index 0
  foreach pin $pins {
    set x [snap [expr {$from + ($index + 0.5) * $step}] 0.0 $pitch]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
    incr index
  }
}

# Groups of pins side by side over an interval of an edge, west to east, each as wide as its share of the pins
proc place_pin_groups { groups edge from to layer } {
  set total [tcl::mathop::+ {*}[lmap group $groups { llength $group }]]
  set x $from
  foreach group $groups {
    set width [expr {($to - $from) * [llength $group] / double($total)}]
    place_pins_along $group $edge $x [expr {$x + $width}] $layer
    set x [expr {$x + $width}]
  }
}

# Bits of a bus port from low to high, or the port itself
proc bus_bits { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if { $bterm_name eq $name } {
      return [list $name]
    }
    if { [string first "$name\[" $bterm_name] == 0 } {
      set bit [string range $bterm_name [expr {[string length $name] + 1}] end-1]
      lappend bits [list $bit $bterm_name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# TIE CELLS OF MACRO PINS
# Each tie cell that drives one macro pin alone is fixed in the nearest free site beside that pin.
# Left to the placer, such ties drift hundreds of microns along the channel from the pins they serve.
proc place_macro_ties { inst clearance } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [site_size] site_width row_height
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  lassign [macro_box $inst] macro_x0 macro_y0 macro_x1 macro_y1
  set row_orients {}
  foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
  }
  if { ![info exists ::tie_sites] } {
    set ::tie_sites [dict create]
  }

  set placed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} } {
      continue
    }
    set tie [$driver getInst]
    set tie_sites [expr {round([[$tie getMaster] getWidth] / ($site_width * $dbu))}]
    set pin [$iterm getBBox]
    set pin_x [to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_y [to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]

    # Start column and row beside the pin, and the direction away from the macro
    if { abs($pin_x - $macro_x1) < 1.0 } {
      set column [expr {int(ceil(($macro_x1 + $clearance - $core_x0) / $site_width - 1e-6))}]
      set step $tie_sites
      set row [expr {int(($pin_y - $core_y0) / $row_height)}]
      set row_step 0
    } elseif { abs($pin_x - $macro_x0) < 1.0 } {
      set column [expr {int(floor(($macro_x0 - $clearance - $core_x0) / $site_width + 1e-6)) - $tie_sites}]
      set step [expr {-$tie_sites}]
      set row [expr {int(($pin_y - $core_y0) / $row_height)}]
      set row_step 0
    } else {
      set column [expr {int(round(($pin_x - $core_x0) / $site_width)) - $tie_sites / 2}]
      set step 0
      set row [expr {int(ceil(($macro_y1 + $clearance - $core_y0) / $row_height - 1e-6))}]
      set row_step 1
    }

    # First free slot, nearest rows first, then further out
    set found 0
    foreach depth {0 1 2 3 4 5} {
      foreach offset {0 -1 1 -2 2 -3 3} {
        if { $step != 0 } {
          set try_row [expr {$row + $offset}]
          set try_column [expr {$column + $depth * $step}]
        } else {
          set try_row [expr {$row + $depth * $row_step}]
          set try_column [expr {$column + $offset * $tie_sites}]
        }
        set try_y [expr {round(($core_y0 + $try_row * $row_height) * $dbu)}]
        set try_x [expr {$core_x0 + ($try_column + $tie_sites) * $site_width}]
        if { ![dict exists $row_orients $try_y] || $try_column < 0 || $try_x > $core_x1 } {
          continue
        }
        set free 1
        for { set site 0 } { $site < $tie_sites } { incr site } {
          if { [dict exists $::tie_sites $try_row,[expr {$try_column + $site}]] } {
            set free 0
          }
        }
        if { $free } {
          set found 1
          break
        }
      }
      if { $found } {
        break
      }
    }
    if { !$found } {
      continue
    }
    for { set site 0 } { $site < $tie_sites } { incr site } {
      dict set ::tie_sites $try_row,[expr {$try_column + $site}] 1
    }
    set x [expr {round(($core_x0 + $try_column * $site_width) * $dbu)}]
    set y [expr {round(($core_y0 + $try_row * $row_height) * $dbu)}]
    $tie setOrient [dict get $row_orients $y]
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    incr placed
  }
  return $placed
}
