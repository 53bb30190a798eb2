# SCAN DATA PORTS
# The chains are stitched after global placement, so the scan data ports meet a flop directly. Each gets a buffer
# beside its pin, so that the top's wire drives or loads only that buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  if { [llength [$net getITerms]] == 1 && [string match sg13g2_buf_* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]] } {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
  set buffer [odb::dbInst_create $block $port_buffer_master ${name}_port_buffer]
  set branch [odb::dbNet_create $block ${name}_port_net]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  } else {
    $bterm disconnect
    $bterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# SCAN CONTROL TREES
# buffer_ports and repair_design leave inputs under case analysis alone, and the SDC holds scan_en and scan_mode at 0.
# Each gets a port buffer, and its fan-out (every scan flop, clock gate and root multiplexer) a buffer tree, with the
# case analysis lifted for this one repair.
foreach port {scan_en scan_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer
}
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# WEAK DRIVERS OF LONG WIRES
# A gate that drives a single load more than 200 um away gets a buffer beside it, since setup repair adds none on a
# net with one load. The sg13g2_nand3b_1 at the end of a grant loop drove 0.1 pF to its register (1.1 ns).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set long_wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver } {
      set load $iterm
    }
  }
  set driver_master [[$driver getInst] getMaster]
  if { [$driver_master isBlock] || [string match sg13g2_buf_* [$driver_master getName]] \
    || [string match sg13g2_tie* [$driver_master getName]] || [string match *CLK* [[$load getMTerm] getName]] } {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$load getInst] getLocation] x1 y1
  if { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) < 200.0 } {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master long_wire_$long_wires]
  set branch [odb::dbNet_create $block long_wire_net_$long_wires]
  $load disconnect
  $load connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x0 $y0
  $buffer setPlacementStatus PLACED
  incr long_wires
}
utl::info FLW 932 "long wires: $long_wires buffers beside their drivers"

# SETUP REPAIR
# Clocks are still ideal, so only setup is repaired here and hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement

# SUPPLIES OF NEW CELLS
global_connect
