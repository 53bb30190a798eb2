# SCAN FLOPS
source $::env(BLOCK_FLOW)/scan.tcl
scan_swap_flops scan_en

# THE DIVIDER STAYS OFF THE CHAINS
# The clk_cfg divider is clocked at the core root, ahead of every tree, so a chain hop out of it needed 3.5 ns of
# hold delay at the slow corner and repair left 1.8 ns of it (trial top). It goes back to its plain flop, and the
# clk_cfg registers it clocks are tested on chain 13.
set block [ord::get_db_block]
set divider [$block findInst {u_cfg_div.divider$_DFF_P_}]
if { $divider eq "NULL" } {
  utl::error FLW 972 "scan: no divider register u_cfg_div.divider"
}
set plain ""
dict for {plain_name scan_name} $::scan_twins {
  if { $scan_name eq [[$divider getMaster] getName] } {
    set plain $plain_name
  }
}
if { $plain eq "" } {
  utl::error FLW 973 "scan: the divider's master [[$divider getMaster] getName] has no plain twin"
}
set name [$divider getName]
set twin [odb::dbInst_create $block [[ord::get_db] findMaster $plain] "${name}__plain"]
foreach iterm [$divider getITerms] {
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  if { $net ne "NULL" && $pin ni {SCD SCE} } {
    [$twin findITerm $pin] connect $net
  }
}
odb::dbInst_destroy $divider
$twin rename $name
utl::info FLW 974 "scan: $name left a plain $plain"
