// Live half and valid flag of each partition's route table.
module table_select (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       live_rst_n,
  input  logic       cfg_phase,
  input  logic [3:0] swap,
  output logic [3:0] tbl_live,
  output logic [3:0] tbl_valid
);

  // The swap request holds for a whole clk_cfg cycle and acts only in its first clk_core cycle. rst_cfg_n clears
  // the request at any point of a cycle, so one register takes it, and the live half and the valid flag follow that
  // register alone: a swap cut by the reset is then either made whole or not made.
  logic [3:0] swap_q;

  always_ff @(posedge clk or negedge live_rst_n) begin
    if (!live_rst_n) begin
      swap_q <= '0;
    end else begin
      swap_q <= swap & {4{cfg_phase}};
    end
  end

  // The live half survives a reset of one domain alone
  always_ff @(posedge clk or negedge live_rst_n) begin
    if (!live_rst_n) begin
      tbl_live <= '0;
    end else begin
      tbl_live <= tbl_live ^ swap_q;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_valid <= '0;
    end else begin
      tbl_valid <= tbl_valid | swap_q;
    end
  end

endmodule
