module rtr_port (clk_core,
    rst_core_n,
    rx_clk,
    rx_rst_n,
    clk_cfg,
    rst_cfg_n,
    scan_clk,
    scan_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input rst_core_n;
 input rx_clk;
 input rx_rst_n;
 input clk_cfg;
 input rst_cfg_n;
 input scan_clk;
 input scan_mode;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire core_clk;
 wire core_clk_a;
 wire core_clk_b;
 wire core_clk_gated;
 wire lane_clk;
 wire cfg_clk;
 wire core_q0;
 wire core_q1;
 wire core_q2;
 wire core_d1;
 wire lane_q0;
 wire lane_q1;
 wire cfg_q0;
 wire low;
 wire spare_c00_tie0_net;

 sg13g2_mux2_2 u_core_mux (.A0(clk_core), .A1(scan_clk), .S(scan_mode), .X(core_clk));
 sg13g2_mux2_2 u_lane_mux (.A0(rx_clk), .A1(scan_clk), .S(scan_mode), .X(lane_clk));
 sg13g2_mux2_2 u_cfg_mux (.A0(clk_cfg), .A1(scan_clk), .S(scan_mode), .X(cfg_clk));
 sg13g2_tielo u_low (.L_LO(low));

 // The first flop of chain 0 sits behind the deepest branch of its tree, the last behind a clock gate
 sg13g2_buf_1 u_tree_a (.A(core_clk), .X(core_clk_a));
 sg13g2_buf_1 u_tree_b (.A(core_clk_a), .X(core_clk_b));
 sg13g2_slgcp_1 u_gate (.CLK(core_clk), .GATE(low), .SCE(scan_en), .GCLK(core_clk_gated));

 sg13g2_sdfrbpq_1 \count_q[0]$_DFF_PN0_  (.CLK(core_clk_b), .D(core_q2), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(core_q0));
 sg13g2_xor2_1 u_count_next (.A(core_q0), .B(core_q1), .X(core_d1));
 sg13g2_sdfrbpq_1 \count_q[1]$_DFF_PN0_  (.CLK(core_clk), .D(core_d1), .RESET_B(rst_core_n), .SCD(core_q0), .SCE(scan_en), .Q(core_q1));
 sg13g2_sdfrbpq_1 \count_q[2]$_DFF_PN0_  (.CLK(core_clk_gated), .D(core_q1), .RESET_B(rst_core_n), .SCD(core_q1), .SCE(scan_en), .Q(core_q2));
 sg13g2_buf_1 u_out0 (.A(core_q2), .X(scan_out[0]));

 sg13g2_sdfrbpq_1 \lane_q[0]$_DFF_PN0_  (.CLK(lane_clk), .D(cfg_q0), .RESET_B(rx_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(lane_q0));
 sg13g2_sdfrbpq_1 \lane_q[1]$_DFF_PN0_  (.CLK(lane_clk), .D(lane_q0), .RESET_B(rx_rst_n), .SCD(lane_q0), .SCE(scan_en), .Q(lane_q1));
 sg13g2_buf_1 u_out1 (.A(lane_q1), .X(scan_out[1]));

 sg13g2_sdfrbpq_1 \cfg_q$_DFF_PN0_  (.CLK(cfg_clk), .D(lane_q1), .RESET_B(rst_cfg_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(cfg_q0));
 sg13g2_buf_1 u_out2 (.A(cfg_q0), .X(scan_out[2]));

 sg13g2_tielo spare_c00_tie0 (.L_LO(spare_c00_tie0_net));
 sg13g2_sdfrbpq_1 spare_c00_dff0 (.CLK(spare_c00_tie0_net), .D(spare_c00_tie0_net), .RESET_B(spare_c00_tie0_net), .SCD(spare_c00_tie0_net), .SCE(spare_c00_tie0_net), .Q());
endmodule
