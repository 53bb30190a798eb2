# REBUFFER CHAINS ON SETUP PATHS
# The global-route stage's setup repair can string dozens of sg13g2_buf_1 rebuffer cells in a row on one net. In the
# first run with spares it left 45 of them between g_dest[0].u_merge._176_ and the merge register's in_body
# (0.11 ns each), and sign-off missed setup from u_port3/xp_valid[0] by 0.100 ns at the slow corner, since the
# ECO's own setup repair could not buffer a net driven from such a chain (RSZ-0075). On the ECO's extracted database,
# every run of ECO_CHAIN_LENGTH or more rebuffer cells in a row on a path within ECO_SETUP_MARGIN is removed, setup
# is repaired again, and the changed nets are routed as the ECO's own are. The hold repairs after this step see the
# paths as they then are.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] .. rtr_port eco_route.tcl]
set block [ord::get_db_block]

proc eco_log { text } {
  puts "eco_chains: $text"
  set out [open $::env(REPORTS_DIR)/eco_chains.rpt a]
  puts $out $text
  close $out
}
file delete -force $::env(REPORTS_DIR)/eco_chains.rpt

set ::clock_tree_built 1
read_sdc $::env(ECO_CHAIN_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_extract.spef
}

proc chain_summary { label } {
  eco_log [format "%-7s setup_worst_ns %.3f setup_violations %d hold_worst_ns %.3f" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
chain_summary before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CHAINS
set chained [dict create]
set ::eco_touched_nets {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack] {
  set run {}
  foreach point [concat [get_property $path points] {{}}] {
    set name ""
    if { $point ne "" } {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" } {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if { $inst ne "NULL" && [regexp {^rebuffer[0-9]+$} [$inst getName]] } {
          set name [$inst getName]
        }
      } else {
        continue
      }
    }
    if { $name ne "" } {
      lappend run $name
      continue
    }
    if { [llength $run] >= $::env(ECO_CHAIN_LENGTH) } {
      eco_log [format "chain of %d from %s to %s, slack %.3f ns to %s" [llength $run] [lindex $run 0] \
        [lindex $run end] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      foreach cell $run {
        dict set chained $cell 1
      }
    }
    set run {}
  }
}

# Each chain's loads go back to the net that feeds it, and its cells and inner nets are deleted. The flow's
# remove_buffers stopped the incremental global route here (GRT-0703 on the merged net).
set removed 0
foreach name [dict keys $chained] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set source [[$inst findITerm A] getNet]
  set feeder [$source getFirstOutput]
  if { $feeder ne "NULL" && [dict exists $chained [[$feeder getInst] getName]] } {
    continue
  }
  # The first cell of a chain: walk its cells to the last, then move the last cell's loads to the source
  set cells {}
  set cell $inst
  while { 1 } {
    lappend cells $cell
    set out [[$cell findITerm X] getNet]
    set next ""
    foreach iterm [$out getITerms] {
      if { [$iterm isInputSignal] && [dict exists $chained [[$iterm getInst] getName]] } {
        set next [$iterm getInst]
      }
    }
    if { $next eq "" } {
      break
    }
    set cell $next
  }
  lappend ::eco_touched_nets [$source getName]
  set inner {}
  foreach cell $cells {
    set out [[$cell findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if { [$iterm isInputSignal] && ![dict exists $chained [[$iterm getInst] getName]] } {
        $iterm disconnect
        $iterm connect $source
      }
    }
    if { [llength [$out getBTerms]] > 0 } {
      utl::error FLW 975 "eco chains: [$cell getName] drives a port"
    }
    lappend inner $out
  }
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
    incr removed
  }
  foreach net $inner {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}
eco_log "rebuffer cells removed: $removed"
if { $removed > 0 } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}

eco_route $before eco_chains
chain_summary after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
