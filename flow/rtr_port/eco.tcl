# ECO ON A ROUTED DATABASE
# Repairs the last setup, hold and load misses of a routed database on its own extracted parasitics, then routes
# the touched nets again. Reads eco_in.odb, eco_in.sdc and eco_in.spef (copies of the final stage's results, made by
# the Makefile) and writes 6_1_fill.odb and 6_1_fill.sdc of the ECO variant, from which the flow's own final report
# and GDS steps run. The partition and the top both use it; the SRAM steps find nothing at the top.
#
# Only cells that the repair adds or resizes may move: every other placed cell is LOCKED around the legaliser. Wires
# are destroyed on each net with a pin on such a cell, and the incremental global route gives those nets new guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_route.tcl]

proc eco_log { text } {
  puts "eco: $text"
  set out [open $::env(REPORTS_DIR)/eco.rpt a]
  puts $out $text
  close $out
}
file delete -force $::env(REPORTS_DIR)/eco.rpt

# The block's SDC as the flow's timing reads it, with the flow's derates
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_in.spef
}

proc eco_summary { label } {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set cap [sta::max_capacitance_violation_count]
  set slew [sta::max_slew_violation_count]
  eco_log [format "%-7s setup_worst_ns %.3f setup_violations %d hold_worst_ns %.3f hold_violations %d\
    max_cap_violations %d max_slew_violations %d" $label $setup [sta::endpoint_violation_count max] $hold \
    [sta::endpoint_violation_count min] $cap $slew]
}
eco_summary before

# STATE BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The incremental global route starts ahead of every edit: it routes only nets that a change after its start
# touched, and a net that the tree steps below had made before it, on a cell that legalisation then left in place,
# got no guide and was left open by the detailed router (balance_gate_net8251 at the top, in a run of fa42c59)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK TREES ON THE ROUTED DATABASE
# The free register groups' trees take a smaller buffer (eco_free_tree.tcl), where ECO_FREE_TREE_MASTER names it. The
# partition's scheduled sinks are then set again on the routed tree (eco_schedule.tcl), where ECO_SKEW_SCHEDULE names
# the schedule; the top has no rows of its own.
if { [info exists ::env(ECO_FREE_TREE_MASTER)] } {
  source [file join [file dirname [info script]] eco_free_tree.tcl]
}
if { [info exists ::env(ECO_SKEW_SCHEDULE)] } {
  source [file join [file dirname [info script]] eco_schedule.tcl]
}
# Unscheduled sinks that the tree builder hung above the leaves are then brought up to the rest (eco_early.tcl), where
# ECO_EARLY_SPREAD is set
if { [info exists ::env(ECO_EARLY_SPREAD)] } {
  source [file join [file dirname [info script]] eco_early.tcl]
}
# The top's own clk_core registers are brought to the partitions' mean sink arrival on the routed tree
# (flow/rtr_top/eco_tree.tcl), where ECO_TREE_TOLERANCE is set
if { [info exists ::env(ECO_TREE_TOLERANCE)] } {
  source [file join [file dirname [info script]] .. rtr_top eco_tree.tcl]
}


# LOAD, SLEW, SETUP, HOLD
# Margins as the flow's own repair uses them, so that a pin just inside its limit on the flow's extraction stays
# inside once sign-off's slow corner adds its own capacitance
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -verbose

# SRAM READ DATA
# repair_design leaves the SRAMs' output pins alone, whose Liberty allows 64 fF, and sign-off's slow corner reads a
# net 12% heavier than our extraction. Each output net that runs further than ECO_SRAM_REACH from its pin gets a
# buffer beside the pin.
set reach [ord::microns_to_dbu $::env(ECO_SRAM_REACH)]
set sram_buffers 0
foreach inst [$block getInsts] {
  if { ![string match "RM_IHPSG13_*" [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set far 0
    foreach load [$net getITerms] {
      if { $load ne $iterm } {
        lassign [$load getAvgXY] found load_x load_y
        set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
    if { $far > $reach } {
      set name [$net getName]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -location [list [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y]] -buffer_name eco_sram_buffer_$sram_buffers -net_name eco_sram_net_$sram_buffers
      eco_log "SRAM output $name reaches [ord::dbu_to_microns $far] um: eco_sram_buffer_$sram_buffers beside its pin"
      incr sram_buffers
    }
  }
}
eco_log "SRAM output buffers: $sram_buffers"

# SRAM INPUT DRIVERS
# An SRAM input allows 0.6 ns of slew at the slow corner. repair_design left a buf_1 that it had added for fan-out
# driving one route-table address pin and seven other loads at 1.01 ns in sign-off, so after it every single- or
# double-strength buffer that drives an SRAM input becomes a buf_4, ahead of the setup and hold repair.
set sram_drivers 0
foreach inst [$block getInsts] {
  if { ![string match "RM_IHPSG13_*" [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    if { [regexp {^sg13g2_buf_[12]$} [[$driver_inst getMaster] getName]] && ![$driver_inst isDoNotTouch] } {
      $driver_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      incr sram_drivers
    }
  }
}
eco_log "SRAM input drivers made buf_4: $sram_drivers"

# FAN-OUT BUFFERS
# repair_design adds single-strength buffers for fan-out. One drove eight loads at 0.65 ns on the partition's path to
# xp_data3, which sign-off missed by 0.20 ns (rtr_port_final_54, first ECO); this session, with both corners loaded,
# measured the port budget otherwise and left it. A single- or double-strength buffer that drives four loads or more
# becomes a buf_4 after repair_design, which otherwise takes such nets apart and buffers them with buf_1 again, and
# repair_design then runs once more for the load that the larger inputs put on their drivers (411 fF on one). Only
# buffers on paths within ECO_FANOUT_SLACK of failing here are changed: all 2,284 of them took 20,000 um2, put the
# partition over its utilization and loaded their drivers past the capacitance limit (rtr_port_final_54).
# A fan-out buffer that repair_design added in this session drives nets that the extraction read here does not hold,
# so its slack here counts no wire: in a run of 8dfc457 one of them, added by the first repair_design, drove eight
# loads at 1.02 ns in sign-off on the partition's path into its core gate's enable, which sign-off missed by
# 0.090 ns at the slow corner (runs/release_1_4_trial). Such a buffer becomes a buf_4 whatever its slack here. The
# step runs again on what the next repair_design leaves, for up to ECO_FANOUT_ROUNDS rounds, until it changes
# nothing.
proc eco_fanout_round { round } {
  set block [ord::get_db_block]
  set changed 0
  set added 0
  set skipped 0
  foreach inst [$block getInsts] {
    if { ![regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    if { $loads < 4 } {
      continue
    }
    if { [dict exists $::before [$inst getName]] } {
      set slack [get_property [get_pins [$inst getName]/X] slack_max]
      if { $slack eq "INF" || $slack > $::env(ECO_FANOUT_SLACK) } {
        incr skipped
        continue
      }
    } else {
      incr added
    }
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    incr changed
  }
  eco_log "fan-out buffers, round $round: left as they are, with more than $::env(ECO_FANOUT_SLACK) ns of slack: $skipped"
  eco_log "fan-out buffers, round $round: made buf_4: $changed, of them added by repair_design here: $added"
  return $changed
}

set fanout_rounds [expr {[info exists ::env(ECO_FANOUT_ROUNDS)] ? $::env(ECO_FANOUT_ROUNDS) : 3}]
for { set round 0 } { $round < $fanout_rounds } { incr round } {
  if { [eco_fanout_round $round] == 0 } {
    break
  }
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -verbose
}
if { $round == $fanout_rounds } {
  eco_log "fan-out buffers: repair_design may have left new ones after $fanout_rounds rounds"
}

# HOLD CELLS ON SETUP PATHS
# A hold cell that an earlier repair put at a source's output delays every branch after it, and a multi-corner
# session repairs hold misses that sign-off, one corner at a time, doesn't see: the top's divided clk_cfg took the
# slow corner's latency up to its divider at the fast corner too, and paths from clk_core into it gathered 3.1 ns of
# sg13g2_dlygate4sd3_1, which sign-off's slow corner then missed by 0.227 ns (rtr_top_final_56). On each path within
# the setup margin, the load after a hold cell goes back to the cell's input net; the hold repairs after this one
# delay it again only where a corner of their own needs it.
set moved_loads 0
set ::eco_touched_nets {}
for { set round 0 } { $round < 4 } { incr round } {
  set moved 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    for { set index 0 } { $index < [llength $pins] - 1 } { incr index } {
      set pin [lindex $pins $index]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [[sta::sta_to_db_pin $pin] getInst]
      if { ![regexp {^hold[0-9]+$} [$cell getName]] } {
        continue
      }
      set load [sta::sta_to_db_pin [lindex $pins [expr { $index + 1 }]]]
      if { [dict exists $seen [$load getId]] || [$load getNet] eq "NULL" } {
        continue
      }
      dict set seen [$load getId] 1
      set source [[$cell findITerm A] getNet]
      lappend ::eco_touched_nets [$source getName] [[[$cell findITerm X] getNet] getName]
      $load disconnect
      $load connect $source
      incr moved
    }
  }
  incr moved_loads $moved
  eco_log "hold cells bypassed on setup paths, round $round: $moved loads"
  if { $moved == 0 } {
    break
  }
}
eco_log "loads moved ahead of hold cells: $moved_loads"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# SETUP GUARD FOR THE HOLD REPAIR
# Where ECO_FUNC_HOLD_GUARD gives a slack, every net on the worst setup path to an endpoint within it is dont_touch
# for the hold repair below, so that a hold cell goes on a branch of its own. In release 1.4 this repair put a
# 0.584 ns sg13g2_dlygate4sd3_1 between the partition's xp_gnt[1] port and its buffer, ahead of every load, for a
# hold margin at the SRAM read enables, and the grant loop's setup through it fell to +0.023 ns in sign-off.
set guarded {}
if { [info exists ::env(ECO_FUNC_HOLD_GUARD)] } {
  set guarded_endpoints 0
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_FUNC_HOLD_GUARD) -group_path_count 100000 \
    -endpoint_path_count 1] {
    incr guarded_endpoints
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [$pin net]
      if { $net eq "NULL" && [$pin term] ne "NULL" } {
        set net [[$pin term] net]
      }
      if { $net eq "NULL" } {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if { ![$db_net isDoNotTouch] } {
        $db_net setDoNotTouch 1
        lappend guarded $db_net
      }
    }
  }
  eco_log [format "setup guard: %d nets on the paths to %d endpoints within %.2f ns kept free of hold cells" \
    [llength $guarded] $guarded_endpoints $::env(ECO_FUNC_HOLD_GUARD)]
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach net $guarded {
  $net setDoNotTouch 0
}


eco_route $before eco

# SUMMARY ON THE PRE-ROUTE PARASITICS
# The nets routed again keep no extracted parasitics here; the final report extracts the whole block again.
eco_summary after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
