# TIMING VIEW AND ABSTRACT OF THE ROUTED PARTITION, ONE CORNER A SESSION
# As the flow's own abstract step, with two changes:
# - The SDC is read without its set_driving_cell lines. write_timing_model counts the clock port's driving cell
#   into every arc, so the top would read the partition's hold about 25 ps better than flat timing does. The top
#   gives its own drivers.
# - The database and its parasitics are named by ABSTRACT_ODB and ABSTRACT_SPEF, so that the views can be written
#   from the ECO's database as well.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

set src [open $::env(ABSTRACT_SDC)]
set dst [open $::env(RESULTS_DIR)/abstract_view.sdc w]
set dropped 0
foreach line [split [read $src] \n] {
  if { [string match "set_driving_cell *" [string trimleft $line]] } {
    incr dropped
    continue
  }
  puts $dst $line
}
close $src
close $dst
if { $dropped == 0 } {
  puts "Error: no set_driving_cell line in $::env(ABSTRACT_SDC); the view's SDC is not the one expected"
  exit 1
}
puts "abstract: $dropped set_driving_cell lines left out of the view's SDC"

log_cmd load_design $::env(ABSTRACT_ODB) abstract_view.sdc
log_cmd read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SPEF)
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  puts "Error: one corner a session, not '$corner'"
  exit 1
}
log_cmd write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
log_cmd write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# CLOCK INSERTION FROM THE PINS
# The top feeds each clock pin early by the partition's own insertion, so the mean, earliest and latest arrival of
# each clock at the partition's registers and SRAMs go beside the views
source $::env(COMMON_FLOW)/clock_schedule.tcl
set insertion [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_insertion_$corner.txt w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set arrivals [dict values [sink_arrivals $clock $corner]]
  if { [llength $arrivals] == 0 } {
    continue
  }
  puts $insertion [format "%s mean %.4f min %.4f max %.4f sinks %d" $clock \
    [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
close $insertion
