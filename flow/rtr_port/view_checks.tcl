# CHECK ARCS OF THE TIMING VIEW, MEASURED WITH OCV AND INPUT SLEW
# write_timing_model gives each setup and hold check of an input one value, measured without the session's derates
# and for an input edge of no slew. On xp_gnt[0] at the slow corner the view says -0.644 ns where the derated path
# says -0.414 ns, and the top drives that pin with 0.45 ns of slew, which costs another 0.17 ns inside; flat timing
# missed by 6 ps on a path that the top's sign-off passed by 0.56 ns (rtr_top_final_57). Each check is measured here
# as a worst slack from the input to the capturing clock, once as write_timing_model saw it (no derate, no slew)
# and then with the derates at each input slew of the row; scripts/view_checks.py adds the differences to the
# view's values and writes them as tables over the input's transition.
set ::view_check_slews {0.0 0.25 0.5 1.0 2.0}

proc view_check_ports { } {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni $sources } {
      lappend ports $port
    }
  }
  return $ports
}

# Worst slack of each input, capturing clock, check and data edge; paths that end at no check of that clock are
# left out
proc view_check_slacks { ports } {
  set slacks [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
          set worst ""
          foreach path [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1 \
            -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if { $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
              set worst $slack
            }
          }
          if { $worst ne "" } {
            dict set slacks [list $name [get_name $clock] $check $edge] $worst
          }
        }
      }
    }
  }
  return $slacks
}

proc measure_view_checks { path } {
  set ports [view_check_ports]
  if { [llength $ports] == 0 } {
    puts "Error: no data input to measure the view's checks on"
    exit 1
  }

  # AS THE MODEL SAW IT
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_input_transition 0 $ports
  set base [view_check_slacks $ports]
  if { [dict size $base] == 0 } {
    puts "Error: no input reaches a check of any clock"
    exit 1
  }

  # WITH THE DERATES, AT EACH SLEW
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set measured [dict create]
  foreach slew $::view_check_slews {
    set_input_transition $slew $ports
    dict set measured $slew [view_check_slacks $ports]
  }
  set_input_transition 0 $ports

  set out [open $path w]
  puts $out "pin\tclock\tcheck\tedge\tslew_ns\tdelta_ns"
  dict for {key base_slack} $base {
    foreach slew $::view_check_slews {
      set slacks [dict get $measured $slew]
      if { ![dict exists $slacks $key] } {
        puts "Error: [join $key { }] has a check without derates but none at $slew ns of slew"
        exit 1
      }
      set delta [expr { $base_slack - [dict get $slacks $key] }]
      puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.5f" {*}$key $slew $delta]
    }
  }
  close $out
  puts "view checks: [dict size $base] checks of [llength $ports] inputs measured at\
    [llength $::view_check_slews] slews into [file tail $path]"
}
