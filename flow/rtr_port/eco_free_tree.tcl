# FREE CLOCK TREES ON THE ROUTED DATABASE
# The tree builder builds every tree of sg13g2_buf_16, and the trees of the free register groups (clock_group_*, the
# registers that no root gate stops: synchronizers, reset synchronizers and the lane's decoder) run in idle. On
# release 1.0's partition their buffers drew 0.52 mW of the 2.312 mW that the partition draws in idle, 18.0% of the
# workload's power against a target of 16% (scripts/idle_power.py, typical corner, runs/release_1_0); a group of 60
# sinks hung on 34 buf_16. Swapped for sg13g2_buf_4 in a scratch session on that database with the same idle
# activity, those two groups drew 0.31 mW less, and their sinks' arrival moved 0.05 to 0.07 ns later at the typical
# corner. Here every buffer of a free group's tree takes ECO_FREE_TREE_MASTER, where the kit's slew limit at the
# slow corner allows it; a swap keeps the nets and their extracted parasitics, and the ECO's later repairs and
# routing follow. Sourced by eco.tcl ahead of the other clock edits.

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

proc shrink_free_trees { master } {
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
    eco_log "free trees: $group, [llength $changed] of [llength $buffers] buffers made $master"
    incr swapped [llength $changed]
  }
  eco_log "free trees: $swapped buffers made $master, $kept left"
}

shrink_free_trees $::env(ECO_FREE_TREE_MASTER)
