# HOLD AFTER THE ECO, ONE MODE AT A TIME
# The ECO's routed database, extracted by eco_extract.tcl, is timed here in one mode (ECO_HOLD_SDC) and the corners
# that CORNERS names, and its hold misses get delay cells, routed as the ECO's own are. In the shift mode scan_clk
# drives every tree; the top repairs its functional hold here too, at the fast corner alone. In the partition the tree
# builder's estimate put the partition's lane tree 0.3 ns after the core tree and the extraction 0.9 ns after it, which
# failed sign-off's shift hold by 0.02 ns at a FIFO pointer's synchronizer (rtr_port_final_55).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

proc eco_log { text } {
  puts "$::env(ECO_HOLD_LABEL): $text"
  set out [open $::env(REPORTS_DIR)/$::env(ECO_HOLD_LABEL).rpt a]
  puts $out $text
  close $out
}
file delete -force $::env(REPORTS_DIR)/$::env(ECO_HOLD_LABEL).rpt

set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_extract.spef
}

# INPUTS WITH A LOWER HOLD BUDGET
# ECO_HOLD_INPUT_DELAY = "PORTS CLOCK DELAY": in this session alone the named inputs' minimum input delay is DELAY
# (ns), counted from the reference pin that the SDC's at_mean_arrival chose for CLOCK, so that these inputs are
# repaired to a larger margin than the rest. The partition's shift mode sets it for the rx_sym inputs, which sign-off
# reads 0.11 to 0.17 ns worse than this session does (see the Makefile).
if { [info exists ::env(ECO_HOLD_INPUT_DELAY)] && [string trim $::env(ECO_HOLD_INPUT_DELAY)] ne "" } {
  if { [llength $::env(ECO_HOLD_INPUT_DELAY)] != 3 } {
    utl::error FLW 983 "eco hold: ECO_HOLD_INPUT_DELAY is 'PORTS CLOCK DELAY', not '$::env(ECO_HOLD_INPUT_DELAY)'"
  }
  lassign $::env(ECO_HOLD_INPUT_DELAY) pattern clock delay
  set ports [get_ports -quiet $pattern]
  if { [llength $ports] == 0 } {
    utl::error FLW 984 "eco hold: ECO_HOLD_INPUT_DELAY names no input port by '$pattern'"
  }
  set references [array names ::clock_arrival::chosen "$clock,*"]
  if { [llength $references] != 1 } {
    utl::error FLW 985 "eco hold: the SDC chose [llength $references] reference pins for $clock, not one"
  }
  set reference $::clock_arrival::chosen([lindex $references 0])
  set_input_delay -clock $clock -reference_pin $reference -min $delay $ports
  eco_log [format "input hold budget: %d ports by %s at a minimum input delay of %s ns from %s" [llength $ports] \
    $pattern $delay [get_full_name $reference]]
}

proc hold_summary { label } {
  eco_log [format "%-7s hold_worst_ns %.3f hold_violations %d setup_worst_ns %.3f" $label \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min] \
    [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
hold_summary before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# FUNCTIONAL GUARD
# Where ECO_HOLD_GUARD names a file of eco_guard.tcl, the nets of endpoints near a functional setup miss get no hold
# cell here: they are dont_touch for the repair and free again after it
set guarded {}
if { [info exists ::env(ECO_HOLD_GUARD)] } {
  set file [open $::env(ECO_HOLD_GUARD)]
  foreach name [split [string trim [read $file]] "\n"] {
    if { $name eq "" } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 981 "eco hold: guard net $name is not in the database"
    }
    if { ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  close $file
  eco_log "functional guard: [llength $guarded] nets kept free of hold cells"
}

# HOLD REPAIR
# Sign-off's extraction read the partition's shift hold up to 0.05 ns worse than this one (rtr_port_final_55), hence
# the margin. Setup at the corners not loaded is not timed in this session.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach net $guarded {
  $net setDoNotTouch 0
}

eco_route $before $::env(ECO_HOLD_LABEL)
hold_summary after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
