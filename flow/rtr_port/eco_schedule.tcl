# SKEW SCHEDULE ON THE ROUTED TREE
# The clock stage sets each scheduled sink's delay cells on its own parasitic estimate, and routing then moves the
# sinks: in release 1.0 the grant loop's registers, planned 0.35 ns after the mean of the unscheduled sinks, came out
# up to 0.176 ns later than that at the slow corner on the partition alone, and the port registers among them 0.491 ns
# after the mean against sign-off's port-register skew of 0.5 ns (runs/release_1_0). Here, on the routed database and
# the final stage's extraction, each cell of a scheduled sink's own chain (the schedule_delay and schedule_tap cells
# that drive that sink alone) takes the master that brings the sink nearest its plan. A swap keeps every net and its
# extracted parasitics, so each candidate is timed as routed; the ECO's routing then legalises the swapped cells and
# routes their nets again. Sourced by eco.tcl ahead of any other edit, with the extraction still whole.
source $::env(COMMON_FLOW)/clock_schedule.tcl

# Masters a schedule cell may take, by kind
proc schedule_ladder { inst } {
  if { [string match schedule_tap* [$inst getName]] } {
    return {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  }
  return {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}

# Schedule cells between a sink and the tree that drive nothing else, nearest the sink first
proc schedule_chain { pin_name } {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set chain {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^schedule_(delay|tap)} [$inst getName]] } {
      break
    }
    set loads 0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    if { $loads != 1 } {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc retune_skew_schedule { path level clock_name corner tolerance rounds } {
  set rows [read_skew_schedule $path $level]
  set scheduled [lmap row $rows { lindex $row 0 }]
  set column [expr { 2 + [lsearch {slow typ fast} $corner] }]
  set offsets [dict create]
  foreach row $rows {
    dict set offsets [lindex $row 0] [lindex $row $column]
  }
  set arrivals [sink_arrivals $clock_name $corner]
  set mean [mean_arrival $arrivals $scheduled]
  set before $arrivals
  set mean_before $mean
  set swaps 0

  for { set round 0 } { $round < $rounds } { incr round } {
    set arrivals [sink_arrivals $clock_name $corner]
    set mean [mean_arrival $arrivals $scheduled]
    set round_swaps 0
    dict for {pin_name offset} $offsets {
      set target [expr { $mean + $offset }]
      set error [expr { [dict get $arrivals $pin_name] - $target }]
      if { abs($error) <= $tolerance } {
        continue
      }
      set chain [schedule_chain $pin_name]
      if { [llength $chain] == 0 } {
        eco_log [format "schedule: %s is %+.3f ns from plan and has no delay cell of its own" $pin_name $error]
        continue
      }
      foreach inst $chain {
        set kept [[$inst getMaster] getName]
        set best [list $kept [expr { abs($error) }]]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach master [schedule_ladder $inst] {
          if { $master eq $kept } {
            continue
          }
          $inst swapMaster [[ord::get_db] findMaster $master]
          set trial [expr { abs([sink_arrival $pin_name $clock_name $corner] - $target) }]
          if { $trial < [lindex $best 1] - 0.005 } {
            set best [list $master $trial]
          }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        $inst setDoNotTouch $touch
        set error [expr { [sink_arrival $pin_name $clock_name $corner] - $target }]
        if { [lindex $best 0] ne $kept } {
          eco_log [format "schedule: %s %s -> %s, %+.3f ns from plan" [$inst getName] $kept [lindex $best 0] $error]
          incr round_swaps
        }
        if { abs($error) <= $tolerance } {
          break
        }
      }
    }
    incr swaps $round_swaps
    if { $round_swaps == 0 } {
      break
    }
  }

  set arrivals [sink_arrivals $clock_name $corner]
  set mean [mean_arrival $arrivals $scheduled]
  set worst 0.0
  dict for {pin_name offset} $offsets {
    set now [expr { [dict get $arrivals $pin_name] - $mean }]
    set worst [expr { max($worst, abs($now - $offset)) }]
    eco_log [format "schedule: %s planned %+.3f, was %+.3f, now %+.3f ns against a mean of %.3f ns" $pin_name \
      $offset [expr { [dict get $before $pin_name] - $mean_before }] $now $mean]
  }
  eco_log [format "schedule: %d swaps; mean %.3f ns, was %.3f; worst sink %.3f ns from plan at the %s corner" \
    $swaps $mean $mean_before $worst $corner]
}

retune_skew_schedule $::env(ECO_SKEW_SCHEDULE) rtr_port clk_core slow $::env(ECO_SCHEDULE_TOLERANCE) 3
