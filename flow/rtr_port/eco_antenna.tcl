# ANTENNA REPAIR FROM THE GDS
# check_antennas reads a routed net's metal from the database a little under what the GDS holds, and the antenna
# repair's ratio margin does not act on the cumulative metal ratio (flow/common/diodes.tcl): a hold cell's input on
# g_xp[0].u_xp.u_sram.a_wdata[2] read 199.0 against 200 on Metal3 in check_antennas, where the GDS gave 202.9. scripts/antenna_strict.py measures the ECO's GDS first and lists each gate over the limit
# (ECO_ANTENNA_GATES, one box in um a line). Here each standard cell that holds such a gate takes a diode beside it
# on each of its signal inputs, and those nets are routed again as the ECO's own are (eco_route.tcl). A gate inside
# an SRAM or partition is reported and left, and the check after this step lists it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

proc eco_log { text } {
  puts "eco_antenna: $text"
  set out [open $::env(REPORTS_DIR)/eco_antenna.rpt a]
  puts $out $text
  close $out
}
file delete -force $::env(REPORTS_DIR)/eco_antenna.rpt

set file [open $::env(ECO_ANTENNA_GATES)]
set gates [split [string trim [read $file]] "\n"]
close $file

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set added 0
set left 0
set done [dict create]
foreach gate $gates {
  if { [llength $gate] != 4 } {
    utl::error FLW 936 "eco antenna: '$gate' is not a box"
  }
  lassign $gate x0 y0 x1 y1
  set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
  set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
  # The holder is a cell of the ECO's database: a diode placed here stands on its cell until the legaliser moves it
  set holder NULL
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]
         && [dict exists $before [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]] } {
      set holder $inst
      break
    }
  }
  if { $holder eq "NULL" } {
    utl::error FLW 937 "eco antenna: no cell holds the gate at $gate"
  }
  if { [[$holder getMaster] isBlock] } {
    eco_log "gate at {$gate} inside [$holder getName] ([[$holder getMaster] getName]): left"
    incr left
    continue
  }
  foreach iterm [$holder getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || ![diode_signal $net] || [dict exists $done [$net getName],[$holder getName]] } {
      continue
    }
    dict set done [$net getName],[$holder getName] 1
    set diode [diode_new $block $net [$holder getBBox]]
    eco_log "gate at {$gate} in [$holder getName] ([[$holder getMaster] getName]/[[$iterm getMTerm] getName]):\
      [$diode getName] on [$net getName]"
    incr added
  }
}
eco_log "gates over the limit: [llength $gates]; diodes added: $added; gates left inside macros: $left"

eco_route $before eco_antenna
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
