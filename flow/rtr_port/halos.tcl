source $::env(COMMON_FLOW)/floorplan.tcl

# Blockages and fixed tie cells go in after the macro placer's step, which stops on either even when every macro is fixed
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set crosspoints [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist *xp*]
set table [lindex [macros_of RM_IHPSG13_2P_512x16_c2_bm_bist] 0]
set sram_boxes [lmap inst $crosspoints {macro_box $inst}]
set row_bottom [lindex $sram_boxes 0 1]
set channel_a_x0 [lindex $sram_boxes 0 2]
set channel_a_x1 [lindex $sram_boxes 1 0]
set gap_x0 [lindex $sram_boxes 1 2]
set gap_x1 [lindex $sram_boxes 2 0]
set channel_b_x0 [lindex $sram_boxes 2 2]
set channel_b_x1 [lindex $sram_boxes 3 0]

# ROWS
# Rows are cut at the macros before any cell is fixed, since cut_rows leaves a row that holds a placed cell whole, and
# a whole row runs its Metal1 rail across the SRAMs' own Metal1
cut_rows

# SRAM TIE CELLS
# Most SRAM inputs are constants (BIST, byte masks, the idle port of each side), each with its own tie cell
set pin_halo 6.0
foreach inst [concat $crosspoints [list $table]] {
  utl::info FLW 913 "halos: [place_macro_ties $inst $pin_halo] tie cells fixed beside [$inst getName]"
}

# HALOS
# Pin sides keep 6 um free for the SRAM pin escapes, up to the tie cells, and the row's south end 10 um for the channel entries
set end_halo 10.0
macro_halo [lindex $crosspoints 0] 0 $end_halo $pin_halo 0
macro_halo [lindex $crosspoints 1] $pin_halo $end_halo 0 0
macro_halo [lindex $crosspoints 2] 0 $end_halo $pin_halo 0
macro_halo [lindex $crosspoints 3] $pin_halo $end_halo 0 0
macro_halo $table $end_halo 0 0 $pin_halo

# No cell goes into the middle gap, since its wires would reach either channel only across an SRAM
create_blockage -region [list $gap_x0 [expr {$row_bottom - $end_halo}] $gap_x1 $core_y1]

# The channel mouths take every write wire into the row, so global placement leaves them to the repair buffers
set mouth_depth 20.0
foreach {x0 x1} [list $channel_a_x0 $channel_a_x1 $channel_b_x0 $channel_b_x1] {
  create_blockage -region [list [expr {$x0 + $pin_halo}] [expr {$row_bottom - $mouth_depth}] \
    [expr {$x1 - $pin_halo}] [expr {$row_bottom + $mouth_depth}]] -soft
}
