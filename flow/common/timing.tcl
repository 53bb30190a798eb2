source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB)] [file rootname [file tail $::env(ODB)]].sdc

# The block's own SDC, so that port budgets, derates and uncertainty stand as written.
# Once the tree is built the budgets count from its mean arrival and the clocks propagate.
set ::clock_tree_built [expr {[string index [file tail $::env(ODB)] 0] >= 4}]
read_sdc $::env(BLOCK_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

set report [open $::env(REPORT) w]
puts $report "# Written by flow/common/timing.tcl from [file tail $::env(ODB)] and [file tail $::env(BLOCK_SDC)]"
puts $report "# Corner $::env(CORNERS), $parasitics, $clocks, 5% derate early and late"

# SUMMARY
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
puts $report [format "setup_worst_slack_ns %.3f" $wns]
puts $report [format "setup_wns_ns %.3f" [expr {min(0.0, $wns)}]]
puts $report [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $report "setup_violations [sta::endpoint_violation_count max]"
if { $::clock_tree_built } {
  puts $report [format "hold_worst_slack_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# SKEW SCHEDULE
if { $::clock_tree_built && [info exists ::env(SKEW_SCHEDULE)] } {
  source $::env(COMMON_FLOW)/clock_schedule.tcl
  set rows [read_skew_schedule $::env(SKEW_SCHEDULE) $::env(DESIGN_NAME)]
  set arrivals [sink_arrivals clk_core $::env(CORNERS)]
  set mean [mean_arrival $arrivals [lmap row $rows {lindex $row 0}]]
  puts $report [format "clk_core_mean_ns %.3f" $mean]
  set column [lsearch {slow typ fast} $::env(CORNERS)]
  foreach row $rows {
    set sink [lindex $row 0]
    puts $report [format "schedule %s planned %+.3f measured %+.3f" $sink [lindex $row [expr {2 + $column}]] \
      [expr {[dict get $arrivals $sink] - $mean}]]
  }
}
close $report

# WORST ENDPOINTS AND PATHS
utl::redirectFileAppendBegin $::env(REPORT)
puts "\n# Worst setup endpoints"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end
puts "\n# Worst setup paths"
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
if { [llength $gates] > 0 } {
  puts "\n# Clock gate enables"
  report_checks -path_delay max -to [get_pins -of_objects $gates -filter "direction == input"] \
    -group_path_count 5 -format end
}
if { $::clock_tree_built } {
  puts "\n# Clock skew"
  report_clock_skew
  puts "\n# Worst hold endpoints"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
}
utl::redirectFileEnd
