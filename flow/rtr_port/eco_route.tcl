# ECO ROUTING
# Cells that the edits added or resized are legalised with every other placed cell LOCKED, the wires of each net with a
# pin on a moved or new cell are destroyed, and the incremental global route and the detailed router route them again.
# The caller has removed the fillers and started the incremental global route before its edits. A net that the edits
# split gets its antenna diodes again first (diodes.tcl).
source [file join [file dirname [info script]] .. common diodes.tcl]

proc eco_route { before label } {
  set block [ord::get_db_block]
  lassign [add_antenna_diodes] sram_diodes input_diodes
  eco_log "antenna diodes added: $sram_diodes beside SRAM inputs, $input_diodes beside other edge pins"

  # LEGALISE ONLY WHAT CHANGED
  set changed {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  eco_log "cells added or resized: [llength $changed]"
  detailed_placement {*}[expr { [info exists ::env(DETAILED_PLACEMENT_ARGS)] ? $::env(DETAILED_PLACEMENT_ARGS) : "" }]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # NETS TO ROUTE AGAIN
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]}]
    if { !$moved } {
      continue
    }
    eco_log "changed $name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  # Nets whose pins the edits moved between nets
  if { [info exists ::eco_touched_nets] } {
    foreach name $::eco_touched_nets {
      set net [$block findNet $name]
      if { $net ne "NULL" } {
        dict set nets $name $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  eco_log "nets rerouted: [dict size $nets] (wires destroyed: $destroyed)"
  global_route -end_incremental -allow_congestion
  global_connect
  # The incremental global route takes only nets that a change after its start touched: a net made ahead of the
  # start on a cell that legalisation left in place gets no guide, and the detailed router leaves it open
  # (balance_gate_net8251 in front of g_dest[3]'s root gate at the top, in a run of fa42c59)
  dict for {name net} $nets {
    if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 986 "eco route: $name has no global route after the incremental route"
    }
  }

  # DETAILED ROUTE AND ANTENNAS
  set drt_args [list -output_drc $::env(REPORTS_DIR)/${label}_route_drc.rpt -verbose 1 -droute_end_iter 64]
  detailed_route {*}$drt_args
  # The repair runs at least once, since its margin takes nets that check_antennas passes (diodes.tcl)
  set round 0
  while { $round < 3 && [repair_antennas -allow_congestion] } {
    global_connect
    detailed_route {*}$drt_args
    incr round
  }
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.log]
  eco_log "antenna rounds: $round, nets still over: $antenna_nets"
  set unrouted 0
  dict for {name net} $nets {
    if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      eco_log "no wire after the detailed route: $name"
      incr unrouted
    }
  }
  if { $unrouted > 0 } {
    utl::error FLW 987 "eco route: $unrouted of the [dict size $nets] nets routed again have no wire"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
