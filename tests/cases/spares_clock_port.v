module clock_port (clk_core, rx_clk, rst_n, d, lane_d, q, lane_q);
  input clk_core;
  input rx_clk;
  input rst_n;
  input d;
  input lane_d;
  output q;
  output lane_q;
  wire core_clock;
  wire req_clock;
  wire lane_clock0;
  wire lane_clock1;
  wire spare_c00_tie0_net;

  sg13g2_buf_2 clock_root (.A(clk_core), .X(core_clock));
  sg13g2_dfrbpq_1 \u_xp.head_q[0]$_DFFE_PN0P_  (.D(d), .CLK(core_clock), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_xp.head_q[1]$_DFFE_PN0P_  (.D(d), .CLK(core_clock), .RESET_B(rst_n), .Q());
  sg13g2_dlygate4sd3_1 \u_xp.req_delay  (.A(core_clock), .X(req_clock));
  sg13g2_dfrbpq_1 \u_xp.xp_req$_DFF_PN0_  (.D(d), .CLK(req_clock), .RESET_B(rst_n), .Q(q));
  sg13g2_buf_1 \u_lane.clock_buf0  (.A(rx_clk), .X(lane_clock0));
  sg13g2_buf_1 \u_lane.clock_buf1  (.A(rx_clk), .X(lane_clock1));
  sg13g2_dfrbpq_1 \u_lane.word_q[0]$_DFF_PN0_  (.D(lane_d), .CLK(lane_clock0), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_lane.word_q[1]$_DFF_PN0_  (.D(lane_d), .CLK(lane_clock1), .RESET_B(rst_n), .Q(lane_q));
  sg13g2_tielo spare_c00_tie0 (.L_LO(spare_c00_tie0_net));
  sg13g2_sdfrbpq_1 spare_c00_dff0 (.D(spare_c00_tie0_net), .SCD(spare_c00_tie0_net), .SCE(spare_c00_tie0_net),
    .CLK(spare_c00_tie0_net), .RESET_B(spare_c00_tie0_net), .Q());
endmodule
