source $::env(COMMON_FLOW)/floorplan.tcl
source $::env(COMMON_FLOW)/scan.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# CROSSPOINT ROW
# Two facing pairs along the north edge, turned so that each pair's pins face a shared channel.
# R90 puts the pins on the east side and MXR90 on the west, with the same pin order from south to north.
set crosspoints [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist *xp*]
if { [llength $crosspoints] != 4 } {
  utl::error FLW 910 "floorplan: expected 4 crosspoint SRAMs, found [llength $crosspoints]"
}
lassign [oriented_size [[lindex $crosspoints 0] getMaster] R90] sram_width sram_height

set middle_gap 20.16
set channel_width [expr {($core_x1 - $core_x0 - 4 * $sram_width - $middle_gap) / 2.0}]
set row_y [expr {$core_y1 - $sram_height}]

set columns [list \
  [list $core_x0 R90] \
  [list [expr {$core_x0 + $sram_width + $channel_width}] MXR90] \
  [list [expr {$core_x1 - 2 * $sram_width - $channel_width}] R90] \
  [list [expr {$core_x1 - $sram_width}] MXR90]]

set sram_boxes {}
foreach inst $crosspoints column $columns {
  lassign $column x orient
  lappend sram_boxes [place_macro_on_grid $inst $x $row_y $orient down]
}

# ROUTE TABLE
# South-east corner under the second pair, pins up towards the ingress path and the lane logic
set table [lindex [macros_of RM_IHPSG13_2P_512x16_c2_bm_bist] 0]
lassign [oriented_size [$table getMaster] MX] table_width table_height
set table_box [place_macro_on_grid $table [expr {$core_x1 - $table_width}] $core_y0 MX down]

foreach inst [concat $crosspoints [list $table]] box [concat $sram_boxes [list $table_box]] {
  utl::info FLW 911 "floorplan: [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [lrange $box 0 1]"
}

# CHANNELS
set row_bottom [lindex $sram_boxes 0 1]
set channel_a_x0 [lindex $sram_boxes 0 2]
set channel_a_x1 [lindex $sram_boxes 1 0]
set gap_x0 [lindex $sram_boxes 1 2]
set gap_x1 [lindex $sram_boxes 2 0]
set channel_b_x0 [lindex $sram_boxes 2 2]
set channel_b_x1 [lindex $sram_boxes 3 0]
utl::info FLW 912 [format "floorplan: channels %.2f and %.2f um, middle gap %.2f um" \
  [expr {$channel_a_x1 - $channel_a_x0}] [expr {$channel_b_x1 - $channel_b_x0}] [expr {$gap_x1 - $gap_x0}]]

# NORTH PINS
# Each crosspoint's read port sits above its own half of its pair's channel, and the core's shared pins at the inner
# end of the western channel. The table port's pins sit over the middle gap, whose lane takes their wires past the row
# to the route table, and their buffers stand at the gap's south end. Every north net so runs straight down, since the
# global router lets no signal wire across a turned SRAM.
proc crosspoint_pins { dest } {
  return [concat [bus_bits xp_data$dest] [list "xp_valid\[$dest\]" "xp_req\[$dest\]" \
    "xp_last\[$dest\]" "xp_gnt\[$dest\]"]]
}
set core_pins [concat [bus_bits stat_event] tbl_live tbl_valid clk_core rst_core_n]
set table_pins [concat clk_cfg rst_cfg_n tbl_wr_en [bus_bits tbl_wr_addr] [bus_bits tbl_wr_data]]
set pin_layer_ns Metal4
# Every channel's ends lie along an SRAM's pin side, whose escapes fill the first few microns of Metal2 and Metal4
set pin_margin 12.0
place_pin_groups [list [crosspoint_pins 0] [lreverse [crosspoint_pins 1]] $core_pins] north \
  [expr {$channel_a_x0 + $pin_margin}] [expr {$channel_a_x1 - $pin_margin}] $pin_layer_ns
place_pins_along $table_pins north [expr {$gap_x0 + 1.0}] [expr {$gap_x1 - 1.0}] $pin_layer_ns
place_pin_groups [list [crosspoint_pins 2] [lreverse [crosspoint_pins 3]]] north \
  [expr {$channel_b_x0 + $pin_margin}] [expr {$channel_b_x1 - $pin_margin}] $pin_layer_ns

# SOUTH PINS
# The lane enters west of the route table, with rx_clk amid its symbols
set lane_pins [concat rx_rst_n [lrange [bus_bits rx_sym] 0 9] rx_clk [lrange [bus_bits rx_sym] 10 19] \
  [bus_bits rx_credit] rx_link]
set test_pins [concat scan_clk scan_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]
set table_west [lindex $table_box 0]
place_pins_along $lane_pins south [expr {$core_x0 + 60}] [expr {$table_west - 120}] $pin_layer_ns
place_pins_along $test_pins south [expr {$table_west - 110}] [expr {$table_west - 30}] $pin_layer_ns

# SCAN FLOPS
scan_swap_flops scan_en
