# TIMING VIEW AND ABSTRACT OF THE ROUTED PARTITION, ONE CORNER AND ONE MODE A SESSION
# As the flow's own abstract step, with these changes:
# - The SDC is read without its set_driving_cell lines. write_timing_model counts the clock port's driving cell
#   into every arc, so the top would read the partition's hold about 25 ps better than flat timing does. The top
#   gives its own drivers.
# - The database and its parasitics are named by ABSTRACT_ODB and ABSTRACT_SPEF, so that the views can be written
#   from the ECO's database as well.
# - ABSTRACT_MODE names the SDC's mode. Each mode writes a model of its own, rtr_port_MODE_CORNER.lib, and
#   scripts/merge_liberty.py adds the shift model's scan_clk arcs to the functional one.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

set mode $::env(ABSTRACT_MODE)
if { $mode ni {func shift} } {
  puts "Error: ABSTRACT_MODE is func or shift, not '$mode'"
  exit 1
}
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  puts "Error: one corner a session, not '$corner'"
  exit 1
}

set src [open $::env(ABSTRACT_SDC)]
set dst [open $::env(RESULTS_DIR)/abstract_view_$mode.sdc w]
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
puts "abstract: $dropped set_driving_cell lines left out of the $mode view's SDC"

# The shift SDC's port budgets count from the ideal scan_clk edge here, as the tree is not yet propagated when
# it is read. write_timing_model sets its own port delays, so the model does not see them.
log_cmd load_design $::env(ABSTRACT_ODB) abstract_view_$mode.sdc
log_cmd read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SPEF)
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
log_cmd write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${mode}_$corner.lib
if { $mode eq "func" } {
  log_cmd write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# CLOCK INSERTION FROM THE PINS
# The top feeds each clock pin early by the partition's own insertion, so the mean, earliest and latest arrival of
# each clock at the partition's registers and SRAMs go beside the views
source $::env(COMMON_FLOW)/clock_schedule.tcl
set insertion_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_insertion_$corner.txt

proc insertion_line { name arrivals } {
  return [format "%s mean %.4f min %.4f max %.4f sinks %d" $name \
    [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

proc func_insertion { corner } {
  set lines {}
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set arrivals [dict values [sink_arrivals $clock $corner]]
    if { [llength $arrivals] > 0 } {
      lappend lines [insertion_line $clock $arrivals]
    }
  }
  return $lines
}

# scan_clk reaches every tree through its root mux. Each tree is measured with the other two muxes disabled, and
# its line is named scan_clk/TREE.
proc shift_insertion { corner } {
  set trees {core cfg lane}
  set muxes [dict create]
  foreach tree $trees {
    set cells [get_cells -quiet u_${tree}_mux.u_cell]
    if { [llength $cells] != 1 } {
      puts "Error: no root mux u_${tree}_mux.u_cell for the shift insertion"
      exit 1
    }
    dict set muxes $tree $cells
  }
  set total [dict size [sink_arrivals scan_clk $corner]]
  set lines {}
  set counted 0
  foreach tree $trees {
    set others {}
    foreach other $trees {
      if { $other ne $tree } {
        lappend others [dict get $muxes $other]
      }
    }
    foreach mux $others {
      set_disable_timing $mux
    }
    set arrivals [dict values [sink_arrivals scan_clk $corner]]
    foreach mux $others {
      unset_disable_timing $mux
    }
    if { [llength $arrivals] == 0 } {
      puts "Error: scan_clk reaches no sink through u_${tree}_mux"
      exit 1
    }
    lappend lines [insertion_line scan_clk/$tree $arrivals]
    incr counted [llength $arrivals]
  }
  if { $counted != $total } {
    puts "Error: scan_clk reaches $total sinks, but $counted of them through the root muxes one at a time"
    exit 1
  }
  return $lines
}

# The functional session writes the file and the shift session replaces its own lines in it, so a corner's
# functional session runs first
if { $mode eq "func" } {
  set lines [func_insertion $corner]
} else {
  if { ![file exists $insertion_file] } {
    puts "Error: no $insertion_file from the functional session"
    exit 1
  }
  set file [open $insertion_file]
  set lines [lsearch -all -inline -not -glob [split [string trim [read $file]] \n] scan_clk/*]
  close $file
  if { [llength $lines] == 0 } {
    puts "Error: $insertion_file has no functional line"
    exit 1
  }
  lappend lines {*}[shift_insertion $corner]
}
set insertion [open $insertion_file w]
puts $insertion [join $lines \n]
close $insertion

# EARLIEST AND LATEST CLOCK TO OUTPUT
# write_timing_model gives each output one arc from each clock edge, timed on the latest path and without derates.
# In the shift mode at the fast corner the earliest path to xp_data2[23] arrived at 1.659 ns and the latest at
# 2.080 ns (derated, runs/full_64), so a top that reads the view sees that output change 0.4 ns late and passes a hold
# check that flat timing misses. Each output's earliest and latest arrival from each clock edge, without derates and
# from a source latency of 0 as in the view, go into a table beside it, from which scripts/hold_view.py writes the
# hold view that the top's hold repair reads.
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set output_table [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${mode}_${corner}_outputs.tsv w]
puts $output_table "port\tclock\tclock_edge\toutput_edge\tmin_ns\tmax_ns"
set output_rows 0
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach output_edge {rise fall} {
    set found [dict create]
    foreach min_max {min max} {
      set paths [$vertex path_iterator $output_edge $min_max]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark] } {
          continue
        }
        set clock_edge [expr { $mark eq "^" ? "rise" : "fall" }]
        set time [expr { ([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e9 }]
        set key [list $clock $clock_edge $min_max]
        if { ![dict exists $found $key] || ($min_max eq "min" && $time < [dict get $found $key]) ||
             ($min_max eq "max" && $time > [dict get $found $key]) } {
          dict set found $key $time
        }
      }
      $paths finish
    }
    dict for {key time} $found {
      lassign $key clock clock_edge min_max
      if { $min_max ne "min" } {
        continue
      }
      set latest [list $clock $clock_edge max]
      if { ![dict exists $found $latest] } {
        puts "Error: [get_full_name $port] has an earliest path from $clock but no latest"
        exit 1
      }
      puts $output_table [format "%s\t%s\t%s\t%s\t%.5f\t%.5f" [get_full_name $port] $clock $clock_edge \
        $output_edge $time [dict get $found $latest]]
      incr output_rows
    }
  }
}
close $output_table
puts "abstract: earliest and latest clock to output of $output_rows output edges"
if { $output_rows == 0 } {
  puts "Error: no clocked path reaches an output"
  exit 1
}

# CHECK ARCS WITH OCV AND INPUT SLEW
# Measured last, after the insertion, since the measurement changes the derates and input slews of the session
source [file join [file dirname [info script]] view_checks.tcl]
measure_view_checks $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${mode}_${corner}_checks.tsv
