// Strobes cleared by rst_cfg_n and sampled in clk_core, for the reset-domain check.
module rdc_base #(
  parameter bit ONE_REGISTER = 1'b0,
  parameter bit TO_SRAM = 1'b0
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       scan_mode,
  input  logic [1:0] request,
  output logic [1:0] live,
  output logic [1:0] valid,
  output logic [15:0] data
);

  logic divider;
  logic clk_cfg;
  logic meta;
  logic released;
  logic cfg_rst_n;
  logic [1:0] strobe;
  logic [1:0] strobe_q;
  logic [1:0] taken;

  always_ff @(posedge clk_core) begin
    divider <= ~divider;
  end

  sg13g2_buf_2 u_cfg_buffer (.A(divider), .X(clk_cfg));

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  assign cfg_rst_n = released | scan_mode;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= request;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      strobe_q <= '0;
    end else begin
      strobe_q <= strobe;
    end
  end

  assign taken = ONE_REGISTER ? strobe_q : strobe;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      live <= '0;
      valid <= '0;
    end else begin
      live <= live ^ taken;
      valid <= valid | taken;
    end
  end

  if (TO_SRAM) begin : g_sram
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
      .A_CLK(clk_cfg), .A_MEN(strobe[0] & cfg_rst_n), .A_WEN(strobe[0] & cfg_rst_n), .A_REN(1'b0),
      .A_ADDR(9'd0), .A_DIN(16'd0), .A_DLY(1'b1), .A_DOUT(), .A_BM({16{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0), .A_BIST_DIN(16'd0), .A_BIST_BM(16'd0),
      .B_CLK(clk_core), .B_MEN(strobe_q[1]), .B_WEN(1'b0), .B_REN(strobe_q[1]), .B_ADDR(9'd0), .B_DIN(16'd0),
      .B_DLY(1'b1), .B_DOUT(data), .B_BM(16'd0),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
      .B_BIST_ADDR(9'd0), .B_BIST_DIN(16'd0), .B_BIST_BM(16'd0)
    );
  end else begin : g_no_sram
    assign data = '0;
  end

endmodule

module rdc_torn (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       scan_mode,
  input  logic [1:0] request,
  output logic [1:0] live,
  output logic [1:0] valid,
  output logic [15:0] data
);
  rdc_base #(.ONE_REGISTER(1'b0)) u_base (.*);
endmodule

module rdc_one_register (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       scan_mode,
  input  logic [1:0] request,
  output logic [1:0] live,
  output logic [1:0] valid,
  output logic [15:0] data
);
  rdc_base #(.ONE_REGISTER(1'b1)) u_base (.*);
endmodule

module rdc_sram (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       scan_mode,
  input  logic [1:0] request,
  output logic [1:0] live,
  output logic [1:0] valid,
  output logic [15:0] data
);
  rdc_base #(.ONE_REGISTER(1'b1), .TO_SRAM(1'b1)) u_base (.*);
endmodule
