# ANTENNA DIODES WHERE check_antennas CANNOT SEE THE WHOLE NET
# check_antennas sees neither the metal and gates inside an SRAM or a partition nor the wire outside a hardened
# block that reaches one of its inputs, so such a net can break the kit's antenna rule in the GDS while the check
# passes. An SRAM's own input wire takes up to 41% of the technology LEF's ratio, and the antenna repair leaves some
# SRAM inputs over the limit even with a margin of 45%. A sg13g2_antennanp goes beside each pin at risk:
#   - every SRAM input, except on a net that a tie cell drives (the tie cell's own diffusion joins the net on
#     Metal1 beside the pin, where the SRAM tie cells are fixed);
#   - every input of a partition, at the top;
#   - every cell input that a partition output drives, at the top;
#   - every cell input that one of the level's own inputs drives, since each level is hardened for the level above.
# A pin counts as protected where a diode on its net stands within diode_reach of it. Each level calls this before
# global routing, and each ECO route calls it again before it legalises, since a repair that buffers a net leaves the
# earlier diode on one side of the new cell only. New diodes are placed on their pin and left to the caller's
# legaliser. In an ECO, where every other cell is locked, the nearest free site beside a crosspoint's address pins
# was 30 to 35 um away, and a reach of 30 um added a diode to the same five nets in each of the ECO's routes; the
# antenna check of that run found none of those nets over the limit (run record antenna_66, first run).

set ::diode_reach 50.0

# ANTENNA REPAIR MARGIN
# Every antenna repair that sources this file keeps a margin of 10% on the technology LEF's ratios. In OpenROAD 26Q2
# the margin acts on the partial ratios alone (checkPAR), which the kit bounds for its vias (20); the cumulative metal
# ratio, which bounds every metal layer here, is held to its limit as it stands. A net that check_antennas reads just
# under that limit can be over it in the GDS (199.0 against 202.9 on g_xp[0].u_xp.u_sram.a_wdata[2] in run record
# antenna_66, second run), so the partition's GDS is measured and mended after its ECO (flow/rtr_port/eco_antenna.tcl).
set ::antenna_ratio_margin 10
if { [info commands ::repair_antennas_unmargined] eq "" } {
  rename ::repair_antennas ::repair_antennas_unmargined
  proc ::repair_antennas { args } {
    if { "-ratio_margin" ni $args } {
      lappend args -ratio_margin $::antenna_ratio_margin
    }
    return [::repair_antennas_unmargined {*}$args]
  }
}

proc diode_is_diode { inst } {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc diode_is_sram { inst } {
  return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}

proc diode_is_partition { inst } {
  return [expr {[[$inst getMaster] isBlock] && ![diode_is_sram $inst]}]
}

# Manhattan distance in microns from a placed instance's origin to a box
proc diode_distance { inst box } {
  lassign [$inst getLocation] x y
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

proc diode_protected { net box reach } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [diode_is_diode $inst] && [$inst isPlaced] && [diode_distance $inst $box] <= $reach } {
      return 1
    }
  }
  return 0
}

proc diode_tie_driven { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc diode_signal { net } {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# The cell inputs on a net, as {net box} pairs
proc diode_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![diode_is_diode $inst] && ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
      lappend loads [list $net [$inst getBBox]]
    }
  }
  return $loads
}

proc diode_new { block net box } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  while { [$block findInst "antenna_diode_$index"] ne "NULL" } {
    incr index
  }
  # Placed before it joins the net: a cell connected while unplaced is routed from the core's origin
  set inst [odb::dbInst_create $block $master "antenna_diode_$index"]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# Adds the missing diodes and returns how many went beside SRAM inputs and how many beside the other pins
proc add_antenna_diodes { } {
  set block [ord::get_db_block]
  set sram_pins {}
  set edge_pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set sram [diode_is_sram $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![diode_signal $net] } {
        continue
      }
      if { $sram && [$iterm isInputSignal] && ![diode_tie_driven $net] } {
        lappend sram_pins [list $net [$iterm getBBox]]
      } elseif { !$sram && [$iterm isInputSignal] } {
        lappend edge_pins [list $net [$iterm getBBox]]
      } elseif { !$sram && [$iterm isOutputSignal] } {
        lappend edge_pins {*}[diode_loads $net]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] eq "INPUT" && [diode_signal $net] } {
      lappend edge_pins {*}[diode_loads $net]
    }
  }
  set added [dict create sram 0 edge 0]
  foreach kind {sram edge} pins [list $sram_pins $edge_pins] {
    foreach pin $pins {
      lassign $pin net box
      if { ![diode_protected $net $box $::diode_reach] } {
        diode_new $block $net $box
        dict incr added $kind
      }
    }
  }
  utl::info FLW 935 "antenna diodes: [dict get $added sram] of [llength $sram_pins] SRAM inputs and\
    [dict get $added edge] of [llength $edge_pins] edge pins took one (reach $::diode_reach um)"
  return [list [dict get $added sram] [dict get $added edge]]
}
