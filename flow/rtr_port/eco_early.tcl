# EARLY SINKS ON THE ROUTED TREE
# The tree builder hangs a few registers straight on a branch buffer instead of a leaf buffer. In release 1.2 the
# partition's unscheduled clk_core sinks spread over 0.556 ns at the slow corner (sign-off's extraction,
# scripts/clock_report.py), from g_xp[3].u_xp.desc_addr[1][18] at 3.151 ns and g_xp[3].u_xp.desc_tag[1][63] at
# 3.177 ns, both on clkbuf_4_9__f_g_xp[3].u_xp.read_clk one level above the leaves, to 3.708 ns under g_xp[1]'s read
# gate; every other sink came at 3.259 ns or later. The flat top, whose partitions' pins differ by a further 0.049 ns,
# then missed the clk_core skew target of 0.6 ns by 0.005 ns (runs/release_1_2).
# Here, on the routed database and the final stage's extraction, each unscheduled sink more than ECO_EARLY_SPREAD
# before the latest unscheduled sink gets a cell of its own beside its clock pin, which then takes the master of
# sg13g2_buf_2, sg13g2_buf_4 and sg13g2_dlygate4sd1/2/3_1 that brings it nearest the median unscheduled arrival
# without passing the latest. The new net is a few microns long and the sink's old net still ends at the same place,
# so the extraction, read again, times the cell as it will be routed. Its name starts with balance_, so that later
# repair leaves it alone. Sourced by eco.tcl after the skew schedule, ahead of every repair.
source $::env(COMMON_FLOW)/floorplan.tcl
source $::env(COMMON_FLOW)/clock_schedule.tcl

proc early_ladder { } {
  return {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}

proc unscheduled_arrivals { scheduled clock_name corner } {
  set free [dict create]
  dict for {pin_name arrival} [sink_arrivals $clock_name $corner] {
    if { $pin_name ni $scheduled } {
      dict set free $pin_name $arrival
    }
  }
  if { [dict size $free] == 0 } {
    utl::error FLW 988 "early sinks: $clock_name reaches no unscheduled sink"
  }
  return $free
}

proc pad_early_sinks { path level clock_name corner spread } {
  set scheduled [lmap row [read_skew_schedule $path $level] { lindex $row 0 }]
  set free [unscheduled_arrivals $scheduled $clock_name $corner]
  set values [lsort -real [dict values $free]]
  set latest [lindex $values end]
  set median [lindex $values [expr { [llength $values] / 2 }]]
  set floor [expr { $latest - $spread }]
  eco_log [format "early sinks: %d unscheduled %s sinks from %.3f to %.3f ns, median %.3f ns; floor %.3f ns at the\
    %s corner" [llength $values] $clock_name [lindex $values 0] $latest $median $floor $corner]

  set cells {}
  dict for {pin_name arrival} $free {
    if { $arrival >= $floor } {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set cell [insert_before_sink $pin_name sg13g2_buf_2 balance_early_[llength $cells]]
    $net setDoNotTouch $touch
    lappend cells [list $pin_name $cell $arrival]
  }
  if { [llength $cells] == 0 } {
    eco_log "early sinks: none"
    return
  }
  foreach corner_name $::env(CORNERS) {
    read_spef -corner $corner_name $::env(RESULTS_DIR)/eco_in.spef
  }

  foreach entry $cells {
    lassign $entry pin_name cell was
    set best ""
    foreach master [early_ladder] {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set arrival [sink_arrival $pin_name $clock_name $corner]
      set error [expr { abs($arrival - $median) }]
      if { $arrival <= $latest && ($best eq "" || $error < [lindex $best 1]) } {
        set best [list $master $error]
      }
    }
    if { $best eq "" } {
      utl::error FLW 989 "early sinks: every master of [$cell getName] puts $pin_name after the latest sink"
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    eco_log [format "early sinks: %s %s in front of %s, %.3f ns, was %.3f" [$cell getName] [lindex $best 0] \
      $pin_name [sink_arrival $pin_name $clock_name $corner] $was]
  }

  set values [lsort -real [dict values [unscheduled_arrivals $scheduled $clock_name $corner]]]
  eco_log [format "early sinks: %d cells; unscheduled sinks from %.3f to %.3f ns, a spread of %.3f ns (was %.3f)" \
    [llength $cells] [lindex $values 0] [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }] \
    [expr { $latest - [lindex [lsort -real [dict values $free]] 0] }]]
}

pad_early_sinks $::env(ECO_SKEW_SCHEDULE) rtr_port clk_core slow $::env(ECO_EARLY_SPREAD)
