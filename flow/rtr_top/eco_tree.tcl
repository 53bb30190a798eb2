# TOP CLOCK TREE ON THE ROUTED DATABASE
# The clock stage balances the top's own clk_core tree on its parasitic estimate (flow/rtr_top/clock.tcl), and routing
# then moved its subtrees apart. On release 1.0's routed top at the slow corner, the 555 registers under each of the
# root gates g_dest[0].u_dest_gate and g_dest[3].u_dest_gate were clocked at a mean of 3.71 to 3.76 ns and those under
# u_event_gate at 3.85 ns, against 4.10 to 4.20 ns under g_dest[1] and g_dest[2] and a mean of 4.12 ns at the
# partitions' sinks; flat, the spread over all unscheduled sinks was 0.668 ns against its target of 0.6 ns
# (scripts/clock_report.py, runs/release_1_0). Here, on the routed database and the final stage's extraction, the
# top's registers are brought to the partitions' mean sink arrival (each partition's clk_core pin arrival plus its
# own insertion, written beside its views) in three steps:
# - each partition's pads (clock_pad_cell*, in front of its pin's tap buffer) take the masters that bring its sinks
#   nearest the latest partition's;
# - a root gate whose registers are early by more than the tolerance gets a delay cell in front of its clock pin, and
#   the extraction is read again for the nets that the cell split;
# - each such cell, and each delay cell that the tree balance put in front of a clock buffer (balance_*), takes the
#   master that brings the mean arrival of the registers below it nearest the target, from the largest subtree down,
#   so that a subtree's own cells correct what the cell above it left. A swap keeps every net and its parasitics.
# The ECO's routing then legalises the new and swapped cells and routes their nets again. Sourced by eco.tcl ahead of
# any other edit.
source $::env(COMMON_FLOW)/floorplan.tcl
source $::env(COMMON_FLOW)/clock_schedule.tcl

proc tree_ladder { } {
  return {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}

# Clock cells from a sink up to the root multiplexer, nearest the sink first: buffers and delay cells by their input,
# clock gates by their clock pin
proc clock_path_cells { iterm } {
  set cells {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $cells
}

proc pins_mean { pins clock corner } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [clock_arrival $pin $clock $corner] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Registers of the top under each clock cell on their paths, as a dict of cell name and clock pins
proc top_registers_below { clock corner } {
  set below [dict create]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [string match u_cfg_div.divider* [$inst getName]] } {
      continue
    }
    if { [clock_arrival $pin $clock $corner] eq "" } {
      continue
    }
    lappend pins $pin
    foreach cell [clock_path_cells $iterm] {
      dict lappend below [$cell getName] $pin
    }
  }
  return [list $pins $below]
}

# Root gates: clock gates with no other gate between them and the root
proc root_gates { below } {
  set gates {}
  dict for {name pins} $below {
    set inst [[ord::get_db_block] findInst $name]
    if { ![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] } {
      continue
    }
    set above [clock_path_cells [$inst findITerm CLK]]
    if { [llength [lsearch -all -inline -regexp [lmap cell $above { [$cell getMaster] getName }] {lgcp}]] == 0 } {
      lappend gates $inst
    }
  }
  return [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $gates]
}

# Pad cells in front of a partition pin's tap buffer, each driving the next alone, nearest the pin first
proc partition_pads { inst clock } {
  set pads {}
  set tap [[[[$inst findITerm $clock] getNet] getFirstOutput] getInst]
  set net [[$tap findITerm A] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match clock_pad_cell* [[$driver getInst] getName]] } {
      break
    }
    lappend pads [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $pads
}

# A further pad, a sg13g2_buf_4 beside a partition's tap buffer, in front of its input. The tap, its input net and the
# pad keep the tap's and the net's dont_touch.
proc pad_in_front { tap name } {
  set net [[$tap findITerm A] getNet]
  set tap_touch [$tap isDoNotTouch]
  set net_touch [$net isDoNotTouch]
  $tap setDoNotTouch 0
  $net setDoNotTouch 0
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$tap getName]/A] \
    -location [list [to_microns [lindex [$tap getLocation] 0]] [to_microns [lindex [$tap getLocation] 1]]] \
    -buffer_name $name -net_name ${name}_net
  set pad [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
  [[$pad findITerm X] getNet] setSigType CLOCK
  foreach object [list $tap $net $pad [[$pad findITerm X] getNet]] touch [list $tap_touch $net_touch $tap_touch $net_touch] {
    $object setDoNotTouch $touch
  }
  return $pad
}

# A partition's mean sink arrival: its pin's arrival plus its own insertion
proc partition_sinks { inst clock corner insertion } {
  set arrival [clock_arrival [get_pins [$inst getName]/$clock] $clock $corner rise]
  if { $arrival eq "" } {
    utl::error FLW 991 "top tree: $clock does not reach [$inst getName]/$clock"
  }
  return [expr { $arrival + $insertion }]
}

proc retune_top_tree { clock corner tolerance views reread } {
  set block [ord::get_db_block]

  # The partitions' mean sink arrival
  set file [open $views/rtr_port_insertion_$corner.txt]
  set insertion ""
  foreach line [split [string trim [read $file]] "\n"] {
    if { [lindex $line 0] eq $clock } {
      set insertion [lindex $line 2]
    }
  }
  close $file
  if { $insertion eq "" } {
    utl::error FLW 990 "top tree: no $clock line in $views/rtr_port_insertion_$corner.txt"
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend partitions $inst
    }
  }
  set partition_means [lmap inst $partitions { partition_sinks $inst $clock $corner $insertion }]
  set target [expr { [tcl::mathop::+ {*}$partition_means] / [llength $partition_means] }]
  eco_log [format "top tree: partitions' sinks at %s ns, mean %.3f ns" \
    [join [lmap value $partition_means { format %.3f $value }] {, }] $target]

  # PARTITION PINS
  # The partitions' sinks are brought together by their pads. A pad's master moves its partition in coarse steps
  # (sg13g2_dlygate4sd1_1 adds about 0.17 ns to a sg13g2_buf_4 at the slow corner), so that a partition's best
  # master could overshoot: one pad at a time, nearest the latest partition, put u_port0 0.074 ns after it (from
  # 0.101 ns before) in a run of fa42c59, and the flat clk_core skew at 0.642 ns against 0.6, of which the
  # partition's own spread is 0.557 ns. So each partition's pads are timed in every combination of the masters below,
  # with none, one or two further sg13g2_buf_4 pads in front of its tap, and one candidate is then taken for each
  # partition so that together they span the least time, counting 5 ps for each pad changed or added.
  set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
  set candidates [dict create]
  set added_pads 0
  foreach inst $partitions {
    set pads [partition_pads $inst $clock]
    set kept [lmap pad $pads { [$pad getMaster] getName }]
    set touch [lmap pad $pads { $pad isDoNotTouch }]
    foreach pad $pads {
      $pad setDoNotTouch 0
    }
    set combos {{}}
    foreach pad $pads {
      set longer {}
      foreach combo $combos {
        foreach master $masters {
          lappend longer [concat $combo [list $master]]
        }
      }
      set combos $longer
    }
    set tap [[[[$inst findITerm $clock] getNet] getFirstOutput] getInst]
    set list {}
    for { set extra 0 } { $extra <= 2 } { incr extra } {
      set trials {}
      for { set i 0 } { $i < $extra } { incr i } {
        lappend trials [pad_in_front $tap clock_pad_cell_eco_trial_$i]
      }
      foreach combo $combos {
        set changed $extra
        foreach pad $pads master $combo old $kept {
          if { [[$pad getMaster] getName] ne $master } {
            $pad swapMaster [[ord::get_db] findMaster $master]
          }
          if { $master ne $old } {
            incr changed
          }
        }
        lappend list [list [partition_sinks $inst $clock $corner $insertion] $changed $combo $extra]
      }
      set tap_touch [$tap isDoNotTouch]
      $tap setDoNotTouch 0
      foreach trial [lreverse $trials] {
        $trial setDoNotTouch 0
        remove_inserted $trial
      }
      $tap setDoNotTouch $tap_touch
    }
    foreach pad $pads master $kept doNotTouch $touch {
      $pad swapMaster [[ord::get_db] findMaster $master]
      $pad setDoNotTouch $doNotTouch
    }
    dict set candidates [$inst getName] $list
  }

  # The least span: each candidate in turn is the earliest, and every other partition takes its earliest candidate
  # at or after it, the one with fewer changes on a tie within 1 ps
  set best ""
  dict for {name list} $candidates {
    foreach low $list {
      set low_time [lindex $low 0]
      set chosen [dict create]
      set latest $low_time
      set cost 0
      set complete 1
      dict for {other others} $candidates {
        set pick ""
        foreach option $others {
          if { [lindex $option 0] < $low_time - 1e-6 } {
            continue
          }
          if { $pick eq "" || [lindex $option 0] < [lindex $pick 0] - 0.001 ||
               (abs([lindex $option 0] - [lindex $pick 0]) <= 0.001 && [lindex $option 1] < [lindex $pick 1]) } {
            set pick $option
          }
        }
        if { $pick eq "" } {
          set complete 0
          break
        }
        dict set chosen $other $pick
        set latest [expr { max($latest, [lindex $pick 0]) }]
        set cost [expr { $cost + 0.005 * [lindex $pick 1] }]
      }
      if { !$complete } {
        continue
      }
      set cost [expr { $cost + $latest - $low_time }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost [expr { $latest - $low_time }] $chosen]
      }
    }
  }
  eco_log [format "top tree: partitions' sinks to span %.3f ns, from %.3f ns" [lindex $best 1] \
    [expr { [tcl::mathfunc::max {*}$partition_means] - [tcl::mathfunc::min {*}$partition_means] }]]
  dict for {name pick} [lindex $best 2] {
    set inst [$block findInst $name]
    lassign $pick time changed combo extra
    set pads [partition_pads $inst $clock]
    foreach pad $pads master $combo {
      if { [[$pad getMaster] getName] ne $master } {
        set touch [$pad isDoNotTouch]
        $pad setDoNotTouch 0
        eco_log [format "top tree: %s %s -> %s" [$pad getName] [[$pad getMaster] getName] $master]
        $pad swapMaster [[ord::get_db] findMaster $master]
        $pad setDoNotTouch $touch
      }
    }
    set tap [[[[$inst findITerm $clock] getNet] getFirstOutput] getInst]
    for { set i 0 } { $i < $extra } { incr i } {
      set pad [pad_in_front $tap clock_pad_cell_eco_$added_pads]
      eco_log "top tree: [$pad getName] in front of [$tap getName]"
      incr added_pads
    }
    eco_log [format "top tree: %s's sinks at %.3f ns (planned %.3f ns)" $name \
      [partition_sinks $inst $clock $corner $insertion] $time]
  }
  set partition_means [lmap inst $partitions { partition_sinks $inst $clock $corner $insertion }]
  set target [expr { [tcl::mathop::+ {*}$partition_means] / [llength $partition_means] }]

  lassign [top_registers_below $clock $corner] pins below
  set mean_before [pins_mean $pins $clock $corner]
  eco_log [format "top tree: %d registers of the top at a mean of %.3f ns, partitions' sinks at %.3f ns (%s)" \
    [llength $pins] $mean_before $target [join [lmap value $partition_means { format %.3f $value }] {, }]]

  # ROOT GATES
  set inserted 0
  foreach gate [root_gates $below] {
    set subtree [dict get $below [$gate getName]]
    set mean [pins_mean $subtree $clock $corner]
    eco_log [format "top tree: root gate %s, %d registers at a mean of %.3f ns" [$gate getName] [llength $subtree] $mean]
    if { $mean < $target - $tolerance } {
      set cell [insert_before_sink [$gate getName]/CLK sg13g2_dlygate4sd1_1 balance_gate]
      eco_log "top tree: [$cell getName] in front of [$gate getName]/CLK"
      incr inserted
    }
  }
  if { $inserted > 0 } {
    {*}$reread
    lassign [top_registers_below $clock $corner] pins below
  }

  # CELLS BELOW, LARGEST SUBTREE FIRST
  foreach name [dict keys $below] {
    if { ![string match balance_* $name] } {
      dict unset below $name
    }
  }

  # Largest subtree first; a chain's cells share their subtree and are taken in name order
  set order [lsort -command { apply {{a b} {
    set size [expr { [llength [lindex $b 1]] - [llength [lindex $a 1]] }]
    expr { $size != 0 ? $size : [string compare [lindex $a 0] [lindex $b 0]] }
  }} } [lmap name [dict keys $below] { list $name [dict get $below $name] }]]
  set swaps 0
  foreach entry $order {
    lassign $entry name subtree
    set inst [$block findInst $name]
    set mean [pins_mean $subtree $clock $corner]
    if { abs($mean - $target) <= $tolerance } {
      continue
    }
    set kept [[$inst getMaster] getName]
    set best [list $kept [expr { abs($mean - $target) }]]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach master [tree_ladder] {
      if { $master eq $kept } {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      set trial [expr { abs([pins_mean $subtree $clock $corner] - $target) }]
      if { $trial < [lindex $best 1] - 0.005 } {
        set best [list $master $trial]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $inst setDoNotTouch $touch
    if { [lindex $best 0] ne $kept } {
      incr swaps
      eco_log [format "top tree: %s %s -> %s, %d registers from a mean of %.3f to %.3f ns" $name $kept \
        [lindex $best 0] [llength $subtree] $mean [pins_mean $subtree $clock $corner]]
    }
  }

  set arrivals [lmap pin $pins { clock_arrival $pin $clock $corner }]
  eco_log [format "top tree: %d swaps; the top's registers at a mean of %.3f ns (was %.3f), from %.3f to %.3f ns,\
    partitions' sinks at %.3f ns, %s corner" $swaps [pins_mean $pins $clock $corner] $mean_before \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $corner]
}

proc reread_extraction { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_in.spef
  }
}
# FREE TREES AGAINST THE CLOCK SLEW LIMIT
# eco_free_tree.tcl undoes a group's swaps only where they add misses of the kit's own slew limits, which are far above
# the clock pins' limit of 150 ps. At the top its sg13g2_buf_4 left four pins of the reset synchronizer
# u_live_reset at 180 ps in sign-off at the typical corner (a clean run of commit a0c9788). Here each of those buffers,
# from the root of its group down, takes the smallest of sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 that brings every
# pin it drives to ECO_TREE_SLEW or less at the slow corner, as the specification asks the tree to be built. The
# retune below then sets the arrivals again.
proc free_tree_slew { master limit } {
  set block [ord::get_db_block]
  set resized 0
  set worst_left 0.0
  foreach inst [$block getInsts] {
    if { ![string match clock_group_* [$inst getName]] || [behind_gate $inst] } {
      continue
    }
    foreach buffer [tree_buffers [[$inst findITerm X] getNet]] {
      if { [[$buffer getMaster] getName] ne $master } {
        continue
      }
      set kept $master
      foreach size [list $master sg13g2_buf_8 sg13g2_buf_16] {
        if { $size ne [[$buffer getMaster] getName] } {
          set touch [$buffer isDoNotTouch]
          $buffer setDoNotTouch 0
          $buffer swapMaster [[ord::get_db] findMaster $size]
          $buffer setDoNotTouch $touch
        }
        set worst 0.0
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set worst [expr { max($worst, [get_property $pin slew_max]) }]
        }
        set kept $size
        if { $worst <= $limit } {
          break
        }
      }
      if { $kept ne $master } {
        eco_log [format "free tree slew: %s %s -> %s for %s, its loads at %.3f ns (slow corner)" [$buffer getName] \
          $master $kept [$inst getName] $worst]
        incr resized
      }
      set worst_left [expr { max($worst_left, $worst) }]
    }
  }
  eco_log [format "free tree slew: %d buffers made larger; worst load slew under the free trees' %s %.3f ns\
    (limit %.3f ns, slow corner)" $resized $master $worst_left $limit]
}
free_tree_slew $::env(ECO_FREE_TREE_MASTER) $::env(ECO_TREE_SLEW)

retune_top_tree clk_core slow $::env(ECO_TREE_TOLERANCE) $::env(RTR_TOP_PORT_VIEWS) reread_extraction
