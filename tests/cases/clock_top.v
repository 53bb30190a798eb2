module clock_top (clk_core, rx_clk0, rx_clk1, rst_n, din, lane_din0, lane_din1, dout, cfg_dout, lane_dout0, lane_dout1);
  input clk_core;
  input rx_clk0;
  input rx_clk1;
  input rst_n;
  input din;
  input lane_din0;
  input lane_din1;
  output dout;
  output cfg_dout;
  output lane_dout0;
  output lane_dout1;
  wire root_clock;
  wire core_clock;
  wire divider;
  wire divider_next;
  wire cfg_clock;
  wire middle_word;
  wire last_word;

  sg13g2_buf_4 root_buf (.A(clk_core), .X(root_clock));
  sg13g2_dfrbpq_1 \u_cfg_div.divider$_DFF_P_  (.D(divider_next), .CLK(root_clock), .RESET_B(rst_n), .Q(divider));
  sg13g2_inv_1 \u_cfg_div._0_  (.A(divider), .Y(divider_next));
  sg13g2_buf_2 \u_cfg_div.u_cfg_buffer.u_cell  (.A(divider), .X(cfg_clock));
  sg13g2_dfrbpq_1 \u_regs.cfg_q$_DFF_PN0_  (.D(din), .CLK(cfg_clock), .RESET_B(rst_n), .Q(cfg_dout));
  sg13g2_dlygate4sd3_1 core_delay (.A(root_clock), .X(core_clock));
  clock_port u_port0 (.clk_core(core_clock), .rx_clk(rx_clk0), .rst_n(rst_n), .d(din), .lane_d(lane_din0),
    .q(middle_word), .lane_q(lane_dout0));
  clock_port u_port1 (.clk_core(core_clock), .rx_clk(rx_clk1), .rst_n(rst_n), .d(middle_word), .lane_d(lane_din1),
    .q(last_word), .lane_q(lane_dout1));
  sg13g2_dfrbpq_1 \u_out.word_q$_DFF_PN0_  (.D(last_word), .CLK(core_clock), .RESET_B(rst_n), .Q(dout));
endmodule
