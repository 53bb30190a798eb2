# METAL-ONLY ECO ON SPARE CELLS
# Reads spare_in.odb and spare_in.sdc of its variant, copies of a level's routed database (flow/common/eco_spare.mk),
# and writes 6_1_fill.odb and 6_1_fill.sdc for the flow's own final report and GDS. The fix file moves pins between
# nets through the procedures below, and every cell keeps its master, place and orientation.
if { ![info exists ::env(ECO_SPARE_FIX)] || ![file readable $::env(ECO_SPARE_FIX)] } {
  utl::error FLW 1200 "spare eco: ECO_SPARE_FIX names no readable fix file"
}
set fix_file [file normalize $::env(ECO_SPARE_FIX)]

source $::env(SCRIPTS_DIR)/load.tcl
load_design spare_in.odb spare_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_log { text } {
  puts "spare eco: $text"
  set out [open $::env(REPORTS_DIR)/spare_eco.rpt a]
  puts $out $text
  close $out
}
file delete -force $::env(REPORTS_DIR)/spare_eco.rpt
spare_log "fix $fix_file"

# SNAPSHOTS
proc spare_placement { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

proc spare_net_name { net } {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Net of every signal pin and port
proc spare_pins { } {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        dict set pins [list [$inst getName] [[$iterm getMTerm] getName]] [spare_net_name [$iterm getNet]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    dict set pins [list PORT [$bterm getName]] [spare_net_name [$bterm getNet]]
  }
  return $pins
}

# Routed length in database units
proc spare_wire_length { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set length 0
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $shape] } {
      set box [$shape cget -shape]
      if { ![$box isVia] } {
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        incr length [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return $length
}

proc spare_wire_lengths { } {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set lengths [$net getName] [spare_wire_length $net]
    }
  }
  return $lengths
}

proc spare_check_placement { before label } {
  set after [spare_placement]
  set problems {}
  dict for {name place} $before {
    if { ![dict exists $after $name] } {
      lappend problems "removed $name"
    } elseif { [dict get $after $name] ne $place } {
      lappend problems "changed $name: $place to [dict get $after $name]"
    }
  }
  dict for {name place} $after {
    if { ![dict exists $before $name] } {
      lappend problems "added $name $place"
    }
  }
  foreach problem [lrange $problems 0 19] {
    spare_log "  $problem"
  }
  if { [llength $problems] } {
    utl::error FLW 1201 "spare eco: [llength $problems] cells added, removed, moved, turned or given another\
      master ($label)"
  }
  spare_log "guard, $label: placement unchanged, [dict size $after] cells"
}

# FIX PROCEDURES
set ::spare_changes {}
set ::spare_named [dict create]
set ::spare_touched [dict create]
set ::spare_created {}

proc spare_iterm { inst_name pin } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 1202 "spare eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
    utl::error FLW 1203 "spare eco: $inst_name ([[$inst getMaster] getName]) has no signal pin $pin"
  }
  return $iterm
}

# A tie cell is a standard cell with outputs and no signal input
proc spare_is_tie { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 0
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      return 0
    }
    if { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr {$outputs > 0}]
}

proc spare_tie_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [spare_is_tie [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}

proc spare_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      incr loads
    }
  }
  return $loads
}

# Liberty's fan-out limit, which the clock tree and the tie cells of the clusters keep as well
set ::spare_fanout_limit 8

proc spare_is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The root of a net's buffer tree: the first driver above it that is no buffer, or the net itself without a driver
proc spare_root { net } {
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![spare_is_buffer $inst] } {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    if { [$input getNet] eq "NULL" } {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# The net of a buffer tree (a clock or a reset) with room for one more load, nearest to a point in microns, by
# the distance to its nearest cell
proc spare_tree_net { net_name x y } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 1218 "spare eco: no net $net_name"
  }
  set root [spare_root $net]
  set best {}
  set best_distance 1e30
  foreach candidate [$block getNets] {
    set driver [$candidate getFirstOutput]
    if { $candidate ne $net && ($driver eq "NULL" || ![spare_is_buffer [$driver getInst]]) } {
      continue
    }
    if { [spare_loads $candidate] >= $::spare_fanout_limit || [spare_root $candidate] ne $root } {
      continue
    }
    foreach iterm [$candidate getITerms] {
      lassign [spare_centre [$iterm getInst]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if { $distance < $best_distance } {
        set best [$candidate getName]
        set best_distance $distance
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 1219 "spare eco: no net below $root has room for one more load"
  }
  return $best
}

# Only a spare's input may leave a tie net: a tied input of any other cell holds a value that the design needs
proc spare_leave_check { iterm } {
  set net [$iterm getNet]
  set inst_name [[$iterm getInst] getName]
  if { $net ne "NULL" && [$iterm isInputSignal] && ![string match spare_* $inst_name] && [spare_tie_net $net] } {
    utl::error FLW 1204 "spare eco: $inst_name/[[$iterm getMTerm] getName] is tied on [$net getName], and only\
      a spare input may be taken off a tie net"
  }
}

# Touched nets with their loads before the fix
proc spare_touch { nets } {
  foreach net $nets {
    if { $net ne "NULL" && ![dict exists $::spare_touched [$net getName]] } {
      dict set ::spare_touched [$net getName] [spare_loads $net]
    }
  }
}

proc spare_record { inst_name pin old new } {
  lappend ::spare_changes [list $inst_name $pin [spare_net_name $old] [spare_net_name $new]]
  spare_log [format "  %s/%s: '%s' to '%s'" $inst_name $pin [spare_net_name $old] [spare_net_name $new]]
  dict set ::spare_named [list $inst_name $pin] 1
}

# Spares and tie nets are dont_touch, which odb enforces on every connection: the flag is cleared around the edit
# and set again after it
proc spare_edit { iterm nets script } {
  set objects [concat [list [$iterm getInst]] [lmap net $nets { expr {$net eq "NULL" ? [continue] : $net} }]]
  set held [lmap object $objects { expr {[$object isDoNotTouch] ? $object : [continue]} }]
  foreach object $held {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Takes a pin off its net, if any, and puts it on net, which is made if it does not exist
proc spare_connect { inst_name pin net_name } {
  set block [ord::get_db_block]
  set iterm [spare_iterm $inst_name $pin]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    lappend ::spare_created $net_name
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    utl::error FLW 1205 "spare eco: $net_name is a supply net"
  }
  if { $old ne "NULL" && [$old getName] eq $net_name } {
    spare_log "  $inst_name/$pin is on $net_name already"
    return
  }
  spare_leave_check $iterm
  spare_touch [list $old $net]
  spare_edit $iterm [list $old $net] {
    if { $old ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  spare_record $inst_name $pin $old $net
}

proc spare_disconnect { inst_name pin } {
  set iterm [spare_iterm $inst_name $pin]
  set old [$iterm getNet]
  if { $old eq "NULL" } {
    return
  }
  spare_leave_check $iterm
  spare_touch [list $old]
  spare_edit $iterm [list $old] {
    $iterm disconnect
  }
  spare_record $inst_name $pin $old NULL
}

proc spare_pin_net { inst_name pin } {
  set net [[spare_iterm $inst_name $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 1206 "spare eco: $inst_name/$pin is on no net"
  }
  return [$net getName]
}

proc spare_centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A spare is free while the fix has not touched it, every input is on a tie net and every output is open
proc spare_is_free { inst } {
  if { ![string match spare_* [$inst getName]] || [spare_is_tie $inst] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [dict exists $::spare_named [list [$inst getName] [[$iterm getMTerm] getName]]] } {
      return 0
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && ($net eq "NULL" || ![spare_tie_net $net]) } {
      return 0
    }
  }
  return 1
}

# The free spare of a kind (inv, nand2_, dff...) nearest to a point in microns
proc spare_free { kind x y } {
  set best {}
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp "^spare_c\[0-9\]+_$kind\[0-9\]+\$" [$inst getName]] || ![spare_is_free $inst] } {
      continue
    }
    lassign [spare_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if { $distance < $best_distance } {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  if { $best eq {} } {
    utl::error FLW 1207 "spare eco: no free spare of kind $kind"
  }
  return $best
}

# A one-input spare (inverter, buffer) between a net and the loads named as {cell pin cell pin ...}; the loads
# move to the spare's output net, named net_name or after the spare
proc spare_insert { spare net_name loads { out_name {} } } {
  set inst [[ord::get_db_block] findInst $spare]
  if { $inst eq "NULL" || ![string match spare_* $spare] } {
    utl::error FLW 1208 "spare eco: $spare is no spare"
  }
  set inputs {}
  set outputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      lappend inputs [$mterm getName]
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      lappend outputs [$mterm getName]
    }
  }
  if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
    utl::error FLW 1209 "spare eco: $spare has not one input and one output"
  }
  foreach {load_inst load_pin} $loads {
    if { [spare_pin_net $load_inst $load_pin] ne $net_name } {
      utl::error FLW 1210 "spare eco: $load_inst/$load_pin is not on $net_name"
    }
  }
  if { $out_name eq {} } {
    set out_name ${spare}_net
  }
  spare_connect $spare [lindex $inputs 0] $net_name
  spare_connect $spare [lindex $outputs 0] $out_name
  foreach {load_inst load_pin} $loads {
    spare_connect $load_inst $load_pin $out_name
  }
  return $out_name
}

# Scan enable and scan data stay tied low, so the flop joins no chain
proc spare_flop { spare clock reset data { output {} } } {
  spare_connect $spare CLK $clock
  spare_connect $spare RESET_B $reset
  spare_connect $spare D $data
  if { $output ne {} } {
    spare_connect $spare Q $output
  }
}

# STATE BEFORE THE FIX
set placed [spare_placement]
set pins_before [spare_pins]
set lengths_before [spare_wire_lengths]

# With ECO_SPARE_HOLD_LAYERS (the lowest and highest routing layer of the fix), every other net keeps its wires and
# the touched nets are routed within those layers in a session of their own (flow/common/eco_hold_route.py).
set hold [env_var_exists_and_non_empty ECO_SPARE_HOLD_LAYERS]

# The flow's routing layers and adjustments, without its PRE_GLOBAL_ROUTE_TCL and PRE_DETAIL_ROUTE_TCL hooks, which
# place diodes. The incremental global route starts ahead of the fix, since it routes only nets changed after its
# start.
if { !$hold } {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

spare_log "pin changes:"
source $fix_file

# GUARDS ON THE FIX
spare_check_placement $placed "after the fix"

set pins_after [spare_pins]
set unnamed {}
dict for {key net} $pins_after {
  set old [expr {[dict exists $pins_before $key] ? [dict get $pins_before $key] : {}}]
  if { $old ne $net && ![dict exists $::spare_named $key] } {
    lappend unnamed "[join $key /] from '$old' to '$net'"
  }
}
foreach line [lrange $unnamed 0 19] {
  spare_log "  not named by the fix: $line"
}
if { [llength $unnamed] } {
  utl::error FLW 1211 "spare eco: [llength $unnamed] pins changed net other than through the fix procedures"
}
if { [llength $::spare_changes] == 0 } {
  utl::error FLW 1212 "spare eco: the fix changes nothing"
}
spare_log "guard, after the fix: [llength $::spare_changes] pin changes, each named by the fix"

set problems {}
foreach change $::spare_changes {
  lassign $change inst_name pin
  set iterm [spare_iterm $inst_name $pin]
  if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
    lappend problems "$inst_name/$pin is an input left open"
  }
}
dict for {name loads_before} $::spare_touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    lappend problems "net $name no longer exists"
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      incr drivers
    }
  }
  set loads [spare_loads $net]
  if { $drivers > 1 } {
    lappend problems "net $name has $drivers drivers"
  } elseif { $drivers == 0 && $loads > 0 } {
    lappend problems "net $name has $loads loads and no driver"
  }
  if { $loads > $::spare_fanout_limit && $loads > $loads_before } {
    lappend problems "net $name has $loads loads, $loads_before before the fix"
  }
}
foreach problem $problems {
  spare_log "  $problem"
}
if { [llength $problems] } {
  utl::error FLW 1213 "spare eco: [llength $problems] open inputs or faulty nets after the fix"
}
spare_log "guard, after the fix: every touched net has one driver and at most $::spare_fanout_limit loads or no\
  more than before, every reconnected input a net"

# SPARES USED
if { [llength $::spare_created] } {
  spare_log "nets made: $::spare_created"
}
set used [dict create]
foreach change $::spare_changes {
  set inst_name [lindex $change 0]
  if { [string match spare_* $inst_name] } {
    dict set used $inst_name [[[$block findInst $inst_name] getMaster] getName]
  }
}
spare_log "spares used: [dict size $used]"
dict for {name master} $used {
  spare_log "  $name $master"
}

# ROUTE THE TOUCHED NETS AGAIN
proc spare_terminals { net } {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Metal layers that a net's wire reaches, vias' top and bottom layers included
proc spare_wire_layers { net } {
  set layers [dict create]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $shape] } {
      set box [$shape cget -shape]
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getVia]
        }
        dict set layers [[$via getBottomLayer] getName] 1
        dict set layers [[$via getTopLayer] getName] 1
      } else {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

if { $hold } {
  # A touched net loses its old wire, so one that reaches a held layer would change it
  lassign $::env(ECO_SPARE_HOLD_LAYERS) low high
  set routing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      lappend routing [$layer getName]
    }
  }
  set allowed [lrange $routing [lsearch $routing $low] [lsearch $routing $high]]
  set outside {}
  dict for {name _} $::spare_touched {
    foreach layer [spare_wire_layers [$block findNet $name]] {
      if { $layer ni $allowed } {
        lappend outside "$name ($layer)"
      }
    }
  }
  foreach line [lrange $outside 0 19] {
    spare_log "  touched net with a wire outside $low to $high: $line"
  }
  if { [llength $outside] } {
    utl::error FLW 1220 "spare eco: [llength $outside] wires of touched nets lie outside $low to $high"
  }
  spare_log "guard, before the held route: every touched net's old wire lies within $low to $high"

  # The touched nets leave without wires, for the held route
  set touched [open $::env(RESULTS_DIR)/spare_touched.txt w]
  dict for {name _} $::spare_touched {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts $touched $name
  }
  close $touched
  spare_log "touched nets: [dict size $::spare_touched], routed within $::env(ECO_SPARE_HOLD_LAYERS) with every other\
    net held"
  write_db $::env(RESULTS_DIR)/spare_patched.odb
  write_def $::env(RESULTS_DIR)/spare_patched.def
  file copy -force $::env(RESULTS_DIR)/spare_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

set destroyed 0
dict for {name _} $::spare_touched {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
spare_log "wires destroyed: $destroyed of [dict size $::spare_touched] touched nets"
global_route -end_incremental -allow_congestion

dict for {name _} $::spare_touched {
  set net [$block findNet $name]
  if { [spare_terminals $net] > 1 && [llength [$net getGuides]] == 0 } {
    utl::error FLW 1214 "spare eco: $name has no global route after the incremental route"
  }
}

# DETAILED ROUTE
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend drt_args -verbose 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set drt_args $::env(DETAILED_ROUTE_ARGS)
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/spare_eco_drc.rpt {*}$drt_args

# GUARDS ON THE ROUTE
set violations [drt::detailed_route_num_drvs]
spare_log "detailed route violations: $violations"
if { $violations != 0 } {
  utl::error FLW 1215 "spare eco: $violations violations after the detailed route\
    ($::env(REPORTS_DIR)/spare_eco_drc.rpt)"
}

set unrouted {}
dict for {name _} $::spare_touched {
  set net [$block findNet $name]
  if { [spare_terminals $net] > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted $name
  }
}
if { [llength $unrouted] } {
  utl::error FLW 1216 "spare eco: touched nets without a wire: $unrouted"
}

# A rerouted net can break an antenna rule, and a metal-only change cannot add a diode
set antenna_nets {}
dict for {name _} $::spare_touched {
  if { [spare_terminals [$block findNet $name]] > 1 && [check_antennas -net $name] > 0 } {
    lappend antenna_nets $name
  }
}
if { [llength $antenna_nets] } {
  utl::error FLW 1217 "spare eco: antenna violations on $antenna_nets"
}
spare_log "guard, after the route: every touched net routed, no antenna violation on them"

spare_check_placement $placed "after the route"

# REPORT

set lengths_after [spare_wire_lengths]
set total_before 0
set total_after 0
set touched_before 0
set touched_after 0
set others 0
dict for {name length} $lengths_after {
  set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}]
  incr total_before $before
  incr total_after $length
  if { [dict exists $::spare_touched $name] } {
    incr touched_before $before
    incr touched_after $length
  } elseif { $before != $length } {
    incr others
  }
}
spare_log [format "touched nets: %d" [dict size $::spare_touched]]
spare_log [format "  %-50s %6s %10s %10s" net pins um_before um_after]
dict for {name _} $::spare_touched {
  set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}]
  spare_log [format "  %-50s %6d %10.2f %10.2f" $name [spare_terminals [$block findNet $name]] \
    [expr {double($before) / $dbu}] [expr {double([dict get $lengths_after $name]) / $dbu}]]
}
# The detailed router may move the wires of neighbouring nets to clear its violations
spare_log [format "wire length: %.2f um added on the touched nets, %.2f um in the whole block (%.2f um to %.2f um)" \
  [expr {double($touched_after - $touched_before) / $dbu}] [expr {double($total_after - $total_before) / $dbu}] \
  [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}]]
spare_log "other nets whose wire length changed: $others"

# RESULTS
# The constraints are copied as they are, since the fix changes no cell
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/spare_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
