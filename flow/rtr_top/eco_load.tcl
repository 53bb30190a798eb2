# LOAD REPAIR AFTER THE ECO
# The flow's load repair judges a wire by its own estimate, and sign-off's slow corner reads a long net's capacitance
# about 12% above the ECO's extraction: slice_read_data[26], from g_dest[2].u_queue's and2_1 to a load 968 um away,
# read 275.7 fF here and 308.6 fF in sign-off, against the 300 fF limit (release 1.0). On the ECO's extracted database
# every standard-cell driver whose net this extraction loads past (100 - CAP_MARGIN)% of its Liberty limit takes the
# next drive strength of its cell, or a buffer beside it where the cell has none, and the changed cells are routed as
# the ECO's own are.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] .. rtr_port eco_route.tcl]
set block [ord::get_db_block]

proc eco_log { text } {
  puts "eco_load: $text"
  set out [open $::env(REPORTS_DIR)/eco_load.rpt a]
  puts $out $text
  close $out
}
file delete -force $::env(REPORTS_DIR)/eco_load.rpt

set ::clock_tree_built 1
read_sdc $::env(ECO_LOAD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_extract.spef
}

proc load_summary { label } {
  eco_log [format "%-7s max_cap_violations %d max_slew_violations %d setup_worst_ns %.3f hold_worst_ns %.3f" $label \
    [sta::max_capacitance_violation_count] [sta::max_slew_violation_count] \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
load_summary before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# LIBERTY LIMITS
# The largest max_capacitance of each cell's pins, from the corner's standard-cell Liberty
proc cell_cap_limits { path } {
  set limits [dict create]
  set file [open $path]
  set cell ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name] } {
      set cell $name
    } elseif { $cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
      if { ![dict exists $limits $cell] || $value > [dict get $limits $cell] } {
        dict set limits $cell $value
      }
    }
  }
  close $file
  if { [dict size $limits] == 0 } {
    puts "Error: no max_capacitance in $path"
    exit 1
  }
  return $limits
}
set limits [cell_cap_limits $::env(ECO_LOAD_LIBERTY)]

set scene [sta::cmd_scene]
set share [expr { 1.0 - $::env(CAP_MARGIN) / 100.0 }]
set resized 0
set buffered 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if { ![dict exists $limits $master] || [$inst isDoNotTouch] } {
    continue
  }
  # An open output, such as a spare's, gives the word NULL
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || $net eq "NULL" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL" } {
    continue
  }
  set cap [expr { [$net capacitance $scene max] * 1e12 }]
  set cap_ff [expr { $cap * 1000 }]
  set limit [dict get $limits $master]
  if { $cap <= $share * $limit } {
    continue
  }
  set stronger ""
  if { [regexp {^(.*)_([0-9]+)$} $master -> base strength] } {
    foreach step {2 4 8} {
      set candidate ${base}_[expr { $strength * $step }]
      if { [dict exists $limits $candidate] && $cap <= $share * [dict get $limits $candidate] } {
        set stronger $candidate
        break
      }
    }
  }
  if { $stronger ne "" } {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    eco_log [format "%s %s drives %.1f fF (limit %.0f fF): %s" [$inst getName] $master $cap_ff [expr {$limit * 1000}] \
      $stronger]
    incr resized
  } else {
    set location [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location -buffer_name eco_load_buffer_$buffered \
      -net_name eco_load_net_$buffered
    eco_log [format "%s %s drives %.1f fF (limit %.0f fF): eco_load_buffer_%d" [$inst getName] $master $cap_ff \
      [expr {$limit * 1000}] $buffered]
    incr buffered
  }
}
eco_log "drivers resized: $resized, buffers added: $buffered"

# ROOT GATE ENABLES
# A root clock gate's enable is timed against the gate's own clock pin, at the root of its tree, and the gate's
# setup time grows with the enable's slew. In release 1.1 the last gate of the path from u_port3/xp_valid[0], a
# sg13g2_nand2_2, drove 403 fF of wire to g_dest[0].u_dest_gate's GATE pin at a slew of 1.99 ns (1.43 ns of delay and
# 0.62 ns of setup time at the slow corner), and sign-off missed it by 0.032 ns; the ECO's setup repair had left that
# net as it was. Here every clock gate's enable net that this extraction loads past ECO_GATE_ENABLE_FF gets a
# sg13g2_buf_8 beside its driver, which then drives the wire. The partition leaves ECO_GATE_ENABLE_FF unset.
set gate_buffered 0
foreach inst [$block getInsts] {
  if { ![info exists ::env(ECO_GATE_ENABLE_FF)] } {
    break
  }
  if { ![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] } {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/GATE"]
  if { $pin eq "NULL" || $pin eq "" } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || $net eq "NULL" } {
    continue
  }
  set cap_ff [expr { [$net capacitance $scene max] * 1e15 }]
  if { $cap_ff <= $::env(ECO_GATE_ENABLE_FF) } {
    continue
  }
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if { $driver eq "NULL" } {
    eco_log [format "enable of %s: %.1f fF, driven from a port, left as it is" [$inst getName] $cap_ff]
    continue
  }
  set box [[$driver getInst] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location -buffer_name eco_gate_buffer_$gate_buffered \
    -net_name eco_gate_net_$gate_buffered
  eco_log [format "enable of %s: %.1f fF from %s, eco_gate_buffer_%d beside it" [$inst getName] $cap_ff \
    [[$driver getInst] getName] $gate_buffered]
  incr gate_buffered
}
eco_log "root gate enables buffered: $gate_buffered"

eco_route $before eco_load
load_summary after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
