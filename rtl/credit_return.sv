// Credit return to the lane transmitter and the link state.
module credit_return
  import rtr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,             // core reset
  input  logic            lane_rst_n,        // core or lane reset, released on clk_core
  input  logic            flush,
  input  logic            fifo_valid,
  input  logic            ingress_idle,
  input  logic [3:0][4:0] xp_held,           // blocks of the lane held in each crosspoint
  input  logic [3:0][3:0] xp_return,
  input  logic [4:0]      ingress_return,
  output logic [4:0]      rx_credit,
  output logic            rx_link,
  output logic            counts_open,
  output logic            active             // the link, the guard or the credit count moves
);

  // LINK
  logic [6:0] lane_blocks;
  logic       lane_quiet;

  assign lane_blocks = 7'(xp_held[0]) + 7'(xp_held[1]) + 7'(xp_held[2]) + 7'(xp_held[3]);
  assign lane_quiet = !fifo_valid && ingress_idle && lane_blocks == 7'd0;

  // The link waits LINK_SETTLE_CYCLES after a flush, so the rx side is out of reset before the
  // transmitter sees the link and sends its next SOF.
  logic [3:0] settle_q;
  logic       settled;

  assign settled = settle_q == 4'(LINK_SETTLE_CYCLES);

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      settle_q <= '0;
      rx_link <= 1'b0;
    end else begin
      if (flush) begin
        settle_q <= '0;
      end else if (!settled) begin
        settle_q <= settle_q + 4'd1;
      end
      rx_link <= rx_link || (settled && lane_quiet && !flush);
      assert (lane_blocks <= 7'(LANE_CREDITS));
    end
  end

  // COUNT SET GUARD
  // Count sets sent before the transmitter saw the link rise still carry its old count, so they
  // are ignored until COUNT_GUARD_CYCLES after the rise.
  logic [5:0] guard_q;

  assign counts_open = rx_link && guard_q == 6'(COUNT_GUARD_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_q <= '0;
    end else if (!rx_link) begin
      guard_q <= '0;
    end else if (!counts_open) begin
      guard_q <= guard_q + 6'd1;
    end
  end

  // PENDING BLOCKS
  logic [6:0] added;
  logic [7:0] total;
  logic [5:0] pending_q;
  logic [1:0] wait_q;
  logic       step;

  assign added = 7'(xp_return[0]) + 7'(xp_return[1]) + 7'(xp_return[2]) + 7'(xp_return[3]) + 7'(ingress_return);
  assign step = rx_link && pending_q != 6'd0 && wait_q == 2'd0;
  assign total = 8'(pending_q) + 8'(added) - 8'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      wait_q <= '0;
    end else if (!rx_link) begin
      pending_q <= '0;
      wait_q <= '0;
    end else begin
      pending_q <= (total > 8'd63) ? 6'd63 : total[5:0];
      wait_q <= step ? 2'(CREDIT_STEP_CYCLES - 1) : wait_q - 2'(wait_q != 2'd0);
    end
  end

  // CLOCK ENABLE
  // While the link is low the settle count runs or the link waits to rise, and after the rise the guard
  // counts; neither needs an edge once counts are open. Returned blocks arrive from registers whose
  // units keep the core gate open themselves.
  assign active = !rst_n || !lane_rst_n || flush || !counts_open || pending_q != 6'd0 || wait_q != 2'd0;

  // GRAY COUNT
  logic [4:0] count_q;
  logic [4:0] count_next;

  assign count_next = count_q + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      rx_credit <= '0;
    end else if (!rx_link) begin
      count_q <= '0;
      rx_credit <= '0;
    end else if (step) begin
      count_q <= count_next;
      rx_credit <= count_next ^ (count_next >> 1);
    end
  end

endmodule
