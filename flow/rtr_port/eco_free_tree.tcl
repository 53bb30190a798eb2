# FREE CLOCK TREES ON THE ROUTED DATABASE
# The tree builder builds every tree of sg13g2_buf_16, and the trees of the free register groups (clock_group_*, the
# registers that no root gate stops: synchronizers, reset synchronizers and the lane's decoder) run in idle. On
# release 1.0's partition their buffers drew 0.52 mW of the 2.312 mW that the partition draws in idle, 18.0% of the
# workload's power against a target of 16% (scripts/idle_power.py, typical corner, runs/release_1_0); a group of 60
# sinks hung on 34 buf_16. Swapped for sg13g2_buf_4 in a scratch session on that database with the same idle
# activity, those two groups drew 0.31 mW less, and their sinks' arrival moved 0.05 to 0.07 ns later at the typical
# corner. Here every buffer of a free group's tree takes ECO_FREE_TREE_MASTER, where the kit's slew limit at the
# slow corner allows it. The smaller buffers made the decoder's group 0.1 ns later at the slow corner, and sign-off
# then missed the shift-mode hold of its rx_sym inputs by 0.034 ns (runs/rtr_port_final_60): so the tree balance's
# delay cells above each group then take the masters that bring the group's mean arrival back to where it was. A swap
# keeps the nets and their extracted parasitics, and the ECO's later repairs and routing follow. Sourced by eco.tcl
# ahead of the other clock edits.
source $::env(COMMON_FLOW)/clock_schedule.tcl

# Clock gates between a cell and the root, by walking up its input
proc behind_gate { inst } {
  set net [[$inst findITerm A] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {^sg13g2_s?lgcp} $master] } {
      return 1
    }
    if { ![regexp {^sg13g2_(buf|dlygate)} $master] } {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# Buffers below a net, through buffers only
proc tree_buffers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend found $inst {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# Sinks below a net, through buffers and delay cells
proc tree_sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      lappend found {*}[tree_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend found [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Mean arrival of a group's sinks at one corner, over every clock that reaches them
proc group_arrival { pins corner } {
  set total 0.0
  set count 0
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      set arrival [clock_arrival $pin [get_name $clock] $corner]
      if { $arrival ne "" } {
        set total [expr { $total + $arrival }]
        incr count
        break
      }
    }
  }
  return [expr { $count > 0 ? $total / $count : "" }]
}

# The tree balance's delay cells above a group that drive nothing else, nearest the group first
proc group_balance_cells { inst } {
  set cells {}
  set net [[$inst findITerm A] getNet]
  while { $net ne "NULL" } {
    set loads 0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $loads != 1 || $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]] } {
      break
    }
    if { [string match balance_* [$cell getName]] } {
      lappend cells $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

# A smaller tree is slower: the balance cells above the group take the masters that bring its sinks' mean arrival
# back to where it was, so that the group keeps its place against the paths in and out of it. A group is never made
# earlier than it was by more than the tolerance: late, it keeps the hold margin of the paths into and out of it.
proc restore_group_arrival { group pins corner was tolerance } {
  set cells [group_balance_cells $group]
  foreach cell $cells {
    set now [group_arrival $pins $corner]
    if { abs($now - $was) <= $tolerance } {
      break
    }
    set kept [[$cell getMaster] getName]
    set best [list $kept [expr { abs($now - $was) }]]
    set touch [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      if { $master eq $kept } {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster $master]
      set value [group_arrival $pins $corner]
      set trial [expr { abs($value - $was) }]
      if { $value >= $was - $tolerance && $trial < [lindex $best 1] - 0.005 } {
        set best [list $master $trial]
      }
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $cell setDoNotTouch $touch
    if { [lindex $best 0] ne $kept } {
      eco_log [format "free trees: %s %s -> %s for %s" [$cell getName] $kept [lindex $best 0] [$group getName]]
    }
  }
  return [llength $cells]
}

proc shrink_free_trees { master corner tolerance } {
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  set groups {}
  foreach inst [$block getInsts] {
    if { [string match clock_group_* [$inst getName]] } {
      lappend groups [$inst getName]
    }
  }
  foreach group [lsort $groups] {
    set inst [$block findInst $group]
    if { [behind_gate $inst] } {
      continue
    }
    set buffers [tree_buffers [[$inst findITerm X] getNet]]
    set pins [tree_sinks [[$inst findITerm X] getNet]]
    set was [group_arrival $pins $corner]
    set before [sta::max_slew_violation_count]
    set changed {}
    foreach buffer $buffers {
      if { [[$buffer getMaster] getName] ne "sg13g2_buf_16" } {
        continue
      }
      set touch [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $buffer swapMaster [[ord::get_db] findMaster $master]
      $buffer setDoNotTouch $touch
      lappend changed $buffer
    }
    # Undo the group when the swaps bring new slew misses
    if { [sta::max_slew_violation_count] > $before } {
      foreach buffer $changed {
        set touch [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        $buffer setDoNotTouch $touch
      }
      eco_log "free trees: $group left as it was: $master broke the slew limit"
      incr kept [llength $changed]
      continue
    }
    set shrunk [group_arrival $pins $corner]
    set balance [restore_group_arrival $inst $pins $corner $was $tolerance]
    eco_log [format "free trees: %s, %d of %d buffers made %s; its %d sinks at %.3f ns, %.3f with the smaller\
      buffers, %.3f after %d balance cells above it (%s corner)" $group [llength $changed] [llength $buffers] $master \
      [llength $pins] $was $shrunk [group_arrival $pins $corner] $balance $corner]
    incr swapped [llength $changed]
  }
  eco_log "free trees: $swapped buffers made $master, $kept left"
}

shrink_free_trees $::env(ECO_FREE_TREE_MASTER) slow 0.02
