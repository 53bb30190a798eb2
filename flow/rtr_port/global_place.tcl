source $::env(COMMON_FLOW)/floorplan.tcl
source $::env(COMMON_FLOW)/scan.tcl

# SCAN CHAINS
# One chain per clock tree, in the order of the scan_in and scan_out bits, and in the SRAM row along the channels
set crosspoints [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist *xp*]
set row_bottom [lindex [macro_box [lindex $crosspoints 0]] 1]
set gap_middle [expr {([lindex [macro_box [lindex $crosspoints 1]] 2] + [lindex [macro_box [lindex $crosspoints 2]] 0]) / 2}]
scan_stitch {clk_core rx_clk clk_cfg} $::env(RESULTS_DIR)/scan_chains.txt 40.0 $row_bottom $gap_middle

# SRAM TIE CELLS
# Held beside their pins through global placement, then freed for legalization, which fails on fixed cells in its rows
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

# PORT BUFFERS AT THEIR PINS
# Each input's buffer moves beside its pin, so that it and not the top's driver carries the wire into the partition.
# Left beside its logic, the buffer of xp_gnt put 0.3 pF on that driver, which cost 0.63 ns of the grant loop.
# The buffers of the pins over the middle gap, where no cell may stand, go to the gap's south end instead.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [site_size] site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_x0 [lindex [macro_box [lindex $crosspoints 1]] 2]
set gap_x1 [lindex [macro_box [lindex $crosspoints 2]] 0]
set gap_south [expr {$row_bottom - 20.0}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([to_microns [$pin xMin]], $core_x0), $core_x1 - 4 * $site_width)}]
  set y [expr {[to_microns [$pin yMin]] > $core_y1 ? $core_y1 - $row_height : $core_y0}]
  if { $x > $gap_x0 && $x < $gap_x1 && $y > $row_bottom } {
    set y $gap_south
  }
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# WRITE DATA FAN-OUT
# The write data reaches all four crosspoint SRAMs. Each such net gets a buffer at the mouth of each pair's channel,
# driving that pair's pins, so that no branch of the net runs across the row.
set pairs [list [lrange $crosspoints 0 1] [lrange $crosspoints 2 3]]
set shared {}
foreach inst $crosspoints {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *_CLK [[$iterm getMTerm] getName]] } {
      dict set shared [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set split 0
dict for {name net} $shared {
  set loads [list {} {}]
  foreach iterm [$net getITerms] {
    foreach pair $pairs side {0 1} {
      if { [$iterm getInst] in $pair } {
        lset loads $side [concat [lindex $loads $side] [list $iterm]]
      }
    }
  }
  if { [llength [lindex $loads 0]] == 0 || [llength [lindex $loads 1]] == 0 } {
    continue
  }
  foreach pair $pairs pair_loads $loads {
    set mouth_x [expr {([lindex [macro_box [lindex $pair 0]] 2] + [lindex [macro_box [lindex $pair 1]] 0]) / 2}]
    set mouth_y [expr {$row_bottom - 30.0}]
    set buffer [odb::dbInst_create $block $buffer_master write_split_$split]
    set branch [odb::dbNet_create $block write_split_net_$split]
    foreach iterm $pair_loads {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {round($mouth_x * $dbu)}] [expr {round($mouth_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
utl::info FLW 931 "write data: $split buffers at the channel mouths"

# SPARE CELLS
source $::env(COMMON_FLOW)/spares.tcl
spare_clusters $::env(SPARE_PITCH) $::env(SPARE_REACH) [list $::env(SPARE_DENSE)]

# SUPPLIES OF NEW CELLS
global_connect
