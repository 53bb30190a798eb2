# PARTITION TRUNKS AND BALANCE
# Each partition's clk_core and clk_cfg pins are fed by a trunk of buf_16 along the band's south edge, early by the
# partition's own insertion (its mean arrival from the pin, written beside its views). The divider register is
# clocked from the root of the core tree. Every group of sinks (the top's clk_core registers, its clk_cfg
# registers, and each partition pin with its insertion) is then padded with delay cells to the latest group's mean
# arrival at the slow corner.
source $::env(COMMON_FLOW)/floorplan.tcl
source $::env(COMMON_FLOW)/clock_schedule.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set corner slow
set tolerance 0.05
set_propagated_clock [all_clocks]

proc partition_insertion { corner } {
  set insertion [dict create]
  set file [open $::env(RTR_TOP_PORT_VIEWS)/rtr_port_insertion_$corner.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set insertion [lindex $line 0] [lindex $line 2]
  }
  close $file
  return $insertion
}
set insertion [partition_insertion $corner]

proc new_clock_buffer { name master x y input_net } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# TRUNK
# A root buffer beside the source, then a spine to the west and one to the east, and a tap buffer beside each sink
# pin fed from the spine buffer nearest to it. A buf_16 drives 450 um of clock wire with little slew, and each
# stage costs about 0.1 ns at the slow corner, so the spine's buffers stand that far apart.
proc build_trunk { prefix source_net source_x source_y trunk_y sinks } {
  set step [ord::microns_to_dbu 450]
  set root_net [new_clock_buffer ${prefix}_root sg13g2_buf_16 $source_x $source_y $source_net]
  set taps {}
  foreach side {west east} {
    set side_sinks {}
    foreach sink $sinks {
      lassign $sink iterm x y
      if { ($side eq "west") == ($x < $source_x) } {
        lappend side_sinks $sink
      }
    }
    if { [llength $side_sinks] == 0 } {
      continue
    }
    set reach 0
    foreach sink $side_sinks {
      set reach [expr { max($reach, abs([lindex $sink 1] - $source_x)) }]
    }
    set spine [list $root_net]
    set direction [expr { $side eq "west" ? -1 : 1 }]
    for { set k 0 } { $k <= $reach / $step } { incr k } {
      lappend spine [new_clock_buffer ${prefix}_${side}_$k sg13g2_buf_16 \
        [expr { $source_x + $direction * $k * $step }] $trunk_y [lindex $spine end]]
    }
    foreach sink $side_sinks {
      lassign $sink iterm x y
      set k [expr { min([llength $spine] - 2, round(abs($x - $source_x) / double($step))) }]
      set name ${prefix}_tap_[[$iterm getInst] getName]
      set tap_net [new_clock_buffer $name sg13g2_buf_16 $x [expr { $y + [ord::microns_to_dbu 8] }] \
        [lindex $spine [expr { $k + 1 }]]]
      $iterm connect $tap_net
      lappend taps [list $iterm [[ord::get_db_block] findInst $name]]
    }
  }
  return $taps
}

# DETACHED PINS
set trunk_sinks [dict create clk_core {} clk_cfg {}]
set source_nets [dict create]
foreach entry $::rtr_top_detached {
  lassign $entry inst_name term net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $term]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
    dict lappend trunk_sinks $term [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMax]]
    dict set source_nets $term [$block findNet $net_name]
  } else {
    set divider_iterm $iterm
    set divider_net [$block findNet $net_name]
  }
}

# DIVIDER AT THE CORE ROOT
# The net that the divider had is the core tree's root net after the mux
$divider_iterm connect $divider_net
lassign [[$divider_iterm getInst] getLocation] x y
set core_root_loads {}
foreach iterm [$divider_net getITerms] {
  if { [$iterm isInputSignal] && $iterm ne $divider_iterm } {
    lappend core_root_loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}

# TRUNKS
# Each runs just north of the partitions' edge, from the clock's root cell
set trunk_y [expr { [lindex [lindex [dict get $trunk_sinks clk_core] 0] 2] + [ord::microns_to_dbu 20] }]
set taps {}
foreach {term prefix} {clk_core clock_core_trunk clk_cfg clock_cfg_trunk} {
  set source_net [dict get $source_nets $term]
  set driver [$source_net getFirstOutput]
  if { $driver ne "NULL" } {
    lassign [[$driver getInst] getLocation] source_x source_y
  } else {
    set bterm [lindex [$source_net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found source_x source_y
    set source_y [expr { $source_y - [ord::microns_to_dbu 20] }]
  }
  foreach tap [build_trunk $prefix $source_net $source_x $source_y $trunk_y [dict get $trunk_sinks $term]] {
    lappend taps [list $term {*}$tap]
  }
}
estimate_parasitics -placement

# GROUPS OF SINKS
proc group_mean { pins clock corner } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [clock_arrival $pin $clock $corner] }]
  }
  return [expr { $total / [llength $pins] }]
}
proc partition_arrival { pin clock corner offset } {
  return [expr { [clock_arrival $pin $clock $corner rise] + $offset }]
}

set top_pins [dict create clk_core {} clk_cfg {}]
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [[$inst getMaster] isBlock] || [$inst getName] eq [[$divider_iterm getInst] getName] } {
    continue
  }
  foreach clock {clk_core clk_cfg} {
    if { [clock_arrival $pin $clock $corner] ne "" } {
      dict lappend top_pins $clock $pin
    }
  }
}
set measures [dict create]
foreach clock {clk_core clk_cfg} {
  dict set measures top_$clock [list group_mean [dict get $top_pins $clock] $clock $corner]
}
foreach tap $taps {
  lassign $tap clock iterm cell
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  dict set measures [[$iterm getInst] getName]/$clock [list partition_arrival $pin $clock $corner \
    [dict get $insertion $clock]]
}
set target 0.0
dict for {group measure} $measures {
  set value [{*}$measure]
  utl::info FLW 953 [format "clock balance: %s %.3f ns before padding" $group $value]
  set target [expr { max($target, $value) }]
}
utl::info FLW 954 [format "clock balance: every group to %.3f ns at the %s corner" $target $corner]

# PADDING
# Delay cells go in front of a group's loads one at a time, each the largest that keeps the group at or under the
# target's upper tolerance
proc pad_group { net_name load_pins measure target tolerance location } {
  set value [{*}$measure]
  set net [get_nets $net_name]
  set count 0
  while { $value < $target - $tolerance } {
    set before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
    if { [llength $load_pins] > 0 } {
      insert_buffer -net $net -load_pins $load_pins -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
        -buffer_name clock_pad_cell -net_name clock_pad_net
    } else {
      insert_buffer -net $net -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
        -buffer_name clock_pad_cell -net_name clock_pad_net
    }
    set cell ""
    foreach inst [[ord::get_db_block] getInsts] {
      if { [string match clock_pad_cell* [$inst getName]] && [$inst getName] ni $before } {
        set cell $inst
      }
    }
    if { $cell eq "" } {
      utl::error FLW 956 "clock balance: insert_buffer on $net_name left no new cell"
    }
    [[$cell findITerm X] getNet] setSigType CLOCK
    set value [fit_delay_cell $cell $measure [expr { $target + $tolerance }]]
    if { $value eq "" } {
      break
    }
    incr count
    set net [get_nets [[[$cell findITerm X] getNet] getName]]
    set load_pins {}
  }
  return $count
}

# Top's clk_core registers: after the divider's tap on the mux output
set mux_location [list [to_microns $x] [to_microns $y]]
pad_group [$divider_net getName] $core_root_loads [dict get $measures top_clk_core] $target $tolerance $mux_location

# Top's clk_cfg registers: after their root mux
set cfg_mux [$block findInst u_cfg_mux.u_cell]
set cfg_root_net [[$cfg_mux findITerm X] getNet]
lassign [$cfg_mux getLocation] cfg_x cfg_y
pad_group [$cfg_root_net getName] {} [dict get $measures top_clk_cfg] $target $tolerance \
  [list [to_microns $cfg_x] [to_microns $cfg_y]]

# Partition pins: ahead of each tap buffer
foreach tap $taps {
  lassign $tap clock iterm cell
  set tap_input [sta::find_pin [$cell getName]/A]
  lassign [$cell getLocation] tap_x tap_y
  pad_group [[[$cell findITerm A] getNet] getName] [list $tap_input] \
    [dict get $measures [[$iterm getInst] getName]/$clock] $target $tolerance \
    [list [to_microns $tap_x] [to_microns $tap_y]]
}

dict for {group measure} $measures {
  utl::info FLW 955 [format "clock balance: %s %.3f ns after padding (target %.3f)" $group [{*}$measure] $target]
}

# The trunks and pads keep their cells through repair
foreach inst [$block getInsts] {
  if { [string match clock_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# SUPPLIES
# global_connect skips a cell marked do-not-touch, so each is released while the supplies are joined
proc connect_supplies { } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
connect_supplies
