# SCAN TWINS OF THE KIT'S FLOPS
set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Name patterns of synchronizer first stages, which may not end a chain
set ::scan_first_stages {*.meta* *.meta\[*}

# Replace every plain flop by its scan twin under the same name, with the scan enables on the enable port.
# The twin is a new instance because the database swaps masters only between equal pin lists.
proc scan_swap_flops { enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![dict exists $::scan_twins $master_name] } {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master_name]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  utl::info FLW 902 "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# The port that clocks a pin, traced back through buffers, clock gates and the root muxes' functional inputs
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    switch -glob $master_name {
      sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc scan_is_first_stage { inst } {
  foreach pattern $::scan_first_stages {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Flops of one chain in a serpentine through horizontal bands, west to east and back.
# Flops north of split_y, in a block with a macro row, stay in their channel, west of split_x or east of it. The chain
# goes up the western half of a channel and down its eastern half, west channel first, so that it passes from one
# channel to the other south of the row, where no macro is in the way.
proc scan_order { insts band { split_y {} } { split_x {} } } {
  set keyed {}
  set channels [dict create west {} east {}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if { $split_y ne "" && [to_microns $y] > $split_y } {
      dict lappend channels [expr { [to_microns $x] < $split_x ? "west" : "east" }] [list $x $y $inst]
      continue
    }
    set row [expr {int([to_microns $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  foreach side {west east} {
    set flops [dict get $channels $side]
    if { [llength $flops] == 0 } {
      continue
    }
    set middle [expr { [tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / double([llength $flops]) }]
    set up {}
    set down {}
    foreach flop $flops {
      if { [lindex $flop 0] < $middle } {
        lappend up $flop
      } else {
        lappend down $flop
      }
    }
    foreach flop [lsort -integer -increasing -index 1 $up] {
      lappend ordered [lindex $flop 2]
    }
    foreach flop [lsort -integer -decreasing -index 1 $down] {
      lappend ordered [lindex $flop 2]
    }
  }
  return $ordered
}

# Stitch one chain per clock port into scan_in[k] and scan_out[k]; chains is a list of port names by index
proc scan_stitch { chains list_file { band 40.0 } { split_y {} } { split_x {} } { by_clock_net 0 } } {
  set block [ord::get_db_block]
  set members [dict create]
  foreach port $chains {
    dict set members $port {}
  }

  # FLOPS BY CLOCK TREE
  set unchained {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![string match sg13g2_sdf* $master_name] } {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if { [dict exists $members $root] } {
      dict lappend members $root $inst
    } else {
      lappend unchained [$inst getName]
    }
  }
  if { [llength $unchained] > 0 } {
    utl::error FLW 903 "scan: [llength $unchained] flops on no chain's clock, first [lindex $unchained 0]"
  }

  set listing [open $list_file w]
  puts $listing "# Written by flow/common/scan.tcl (scan_stitch)"
  set index 0
  foreach port $chains {
    if { $by_clock_net } {
      set flops [scan_order_by_clock_net [dict get $members $port] $band]
    } else {
      set flops [scan_order [dict get $members $port] $band $split_y $split_x]
    }
    set count [llength $flops]

    # A synchronizer's first stage may not drive scan_out
    if { $count > 0 && [scan_is_first_stage [lindex $flops end]] } {
      for { set position [expr {$count - 2}] } { $position >= 0 } { incr position -1 } {
        if { ![scan_is_first_stage [lindex $flops $position]] } {
          set last [lindex $flops $position]
          set flops [concat [lreplace $flops $position $position] [list $last]]
          break
        }
      }
    }

    puts $listing "chain $index clock $port flops $count"
    if { $count == 0 } {
      incr index
      continue
    }

    # STITCH
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if { [$q getNet] eq "NULL" } {
        $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
      }
      set previous [$q getNet]
      puts $listing "  [$inst getName]"
    }

    # SCAN OUTPUT
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 } {
      scan_remove_dead_driver $old_net
    }
    incr index
  }
  close $listing
}

# Flops grouped by the net on their clock pin, each group in bands and the groups in the bands' order of their
# centres. A chain then steps between the tree's gated branches only once for each branch, and most of its hops join
# flops that the tree builder clusters on one leaf buffer, where the skew that scan hops need hold buffers for is
# smallest.
proc scan_order_by_clock_net { insts band } {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr { $x + $inst_x }]
      set y [expr { $y + $inst_y }]
    }
    set x [expr { $x / [llength $members] }]
    set y [expr { $y / [llength $members] }]
    set row [expr { int([to_microns $y] / $band) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $net]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[scan_order [dict get $groups [lindex $entry 2]] $band]
  }
  return $ordered
}

# Remove a net that now drives nothing, and its tie or buffer driver
proc scan_remove_dead_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} || [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
