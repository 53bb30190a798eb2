# FUNCTIONAL SETUP GUARD FOR THE SHIFT-MODE HOLD REPAIR
# The shift-mode hold session (eco_hold.tcl) loads the shift mode alone and does not see the functional budgets. On
# an outline seven rows lower it put a 0.73 ns sg13g2_dlygate4sd3_1 between g_xp[1].u_xp.xp_last and its port for a
# shift hold of +0.025 ns that its margin raised, and the functional output budget then missed by 0.157 ns in
# sign-off (runs/rtr_port_preview_58). This session times the ECO's routed database in the functional mode on its own
# extraction and writes every net on the worst path to each endpoint within ECO_GUARD_SLACK of a setup miss, one name
# a line, to ECO_GUARD_FILE; the shift-mode session keeps its hold cells off those nets. With the endpoint's own net
# alone, the repair put the same cell one net further up, between g_xp[3].u_xp.xp_last and the port's buffer, and
# sign-off missed the output budget by 0.183 ns (a clean run of commit a0c9788, with a shift-mode hold margin of 0.15).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_extract.spef
}

set nets [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_GUARD_SLACK) -group_path_count 100000 \
  -endpoint_path_count 1] {
  incr endpoints
  set on_path 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # A port's pin has no net of its own: its terminal's net is the one inside the block
    set net [$pin net]
    if { $net eq "NULL" && [$pin term] ne "NULL" } {
      set net [[$pin term] net]
    }
    if { $net eq "NULL" } {
      continue
    }
    # The database's name, with the escapes that the hold session's findNet needs
    dict set nets [[sta::sta_to_db_net $net] getName] 1
    incr on_path
  }
  if { $on_path == 0 } {
    utl::error FLW 980 "eco guard: the path to [get_full_name [get_property $path endpoint]] has no net"
  }
}
set out [open $::env(ECO_GUARD_FILE) w]
foreach name [lsort [dict keys $nets]] {
  puts $out $name
}
close $out
puts [format "eco_guard: %d endpoints within %.2f ns of a functional setup miss, %d nets on their paths written to %s" $endpoints \
  $::env(ECO_GUARD_SLACK) [dict size $nets] $::env(ECO_GUARD_FILE)]
