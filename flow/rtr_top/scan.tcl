source $::env(COMMON_FLOW)/scan.tcl

# CLK_CFG CHAIN ROOT
# clk_cfg starts at the divider register, not at a port, so the trace back from a clk_cfg flop stops at the clock
# buffer after the divider, where the generated clock is defined. Such a flop belongs to the clk_cfg chain.
if { [info commands scan_clock_root_port] eq "" } {
  rename scan_clock_root scan_clock_root_port
}
proc scan_clock_root { iterm } {
  set root [scan_clock_root_port $iterm]
  if { $root ne "" } {
    return $root
  }
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match u_cfg_div.u_cfg_buffer.* [$inst getName]] } {
      return clk_cfg
    }
    switch -glob [[$inst getMaster] getName] {
      sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}
