// Receive FIFO from rx_clk to clk_core with flip-flop entries and Gray pointers.
module rx_fifo
  import rtr_pkg::*;
(
  // WRITE SIDE (rx_clk)
  input  logic                   wr_clk,         // lane gate, for the write pointer and the entries
  input  logic                   wr_sync_clk,    // free-running, for the read pointer's synchronizer
  input  logic                   wr_rst_n,
  input  logic                   scan_en,
  input  logic                   wr_valid,
  input  logic [ENTRY_WIDTH-1:0] wr_data,

  // READ SIDE (clk_core)
  input  logic                   rd_clk,         // core gate, for the read pointer
  input  logic                   rd_sync_clk,    // free-running, for the write pointer's synchronizer
  input  logic                   rd_rst_n,
  input  logic                   rd_pop,
  output logic                   rd_valid,
  output logic [ENTRY_WIDTH-1:0] rd_data
);

  localparam int IB = RX_FIFO_INDEX_BITS;

  initial begin
    assert (RX_FIFO_DEPTH == 8 || RX_FIFO_DEPTH == 16 || RX_FIFO_DEPTH == 32);
  end

  function automatic logic [IB:0] to_gray(input logic [IB:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [IB-1:0] to_pair_gray(input logic [IB-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // WRITE POINTER
  // The read side hands over its pointer at half resolution, so the synchronized copy changes at
  // most once in two clk_core cycles and so at most once per rx_clk cycle. The FIFO can then look
  // one entry fuller than it is.
  logic [IB:0]   wr_bin_q;
  logic [IB:0]   wr_gray_q;
  logic [IB:0]   wr_bin_next;
  logic [IB-1:0] pair_gray_sync;
  logic [IB-1:0] pair_bin;
  logic [IB:0]   used;
  logic          wr_full;
  logic          write;

  always_comb begin
    pair_bin[IB-1] = pair_gray_sync[IB-1];
    for (int b = IB - 2; b >= 0; b--) begin
      pair_bin[b] = pair_bin[b + 1] ^ pair_gray_sync[b];
    end
  end

  assign used = wr_bin_q - {pair_bin, 1'b0};
  assign wr_full = used[IB];
  assign write = wr_valid && !wr_full;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= to_gray(wr_bin_next);
    end
  end

  // ENTRIES
  // Each entry has its own gate, so an entry is clocked only on its own write.
  logic [ENTRY_WIDTH-1:0] store [RX_FIFO_DEPTH];

  for (genvar i = 0; i < RX_FIFO_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk(wr_clk),
      .enable(write && wr_bin_q[IB-1:0] == IB'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign store[i] = value;
  end

  // READ POINTER
  logic [IB:0]   rd_bin_q;
  logic [IB:0]   rd_gray_q;
  logic [IB-1:0] pair_gray_q;
  logic [IB:0]   rd_bin_next;
  logic [IB:0]   wr_gray_sync;

  assign rd_valid = rd_gray_q != wr_gray_sync;
  assign rd_data = store[rd_bin_q[IB-1:0]];
  assign rd_bin_next = rd_bin_q + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      pair_gray_q <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= to_gray(rd_bin_next);
      pair_gray_q <= to_pair_gray(rd_bin_next[IB:1]);
    end
  end

  // POINTER SYNCHRONIZERS
  // Both run on the free clocks, so a pointer that moves while the other side's gate is closed still
  // crosses, and the valid or full flag is right on the edge on which that gate opens.
  for (genvar b = 0; b <= IB; b++) begin : g_wr_sync
    sync_2ff u_sync (
      .clk(rd_sync_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray_q[b]),
      .q(wr_gray_sync[b])
    );
  end

  for (genvar b = 0; b < IB; b++) begin : g_rd_sync
    sync_2ff u_sync (
      .clk(wr_sync_clk),
      .rst_n(wr_rst_n),
      .d(pair_gray_q[b]),
      .q(pair_gray_sync[b])
    );
  end

  // CHECKS
  logic [IB:0]   wr_gray_seen_q;
  logic [IB-1:0] pair_gray_seen_q;
  logic [IB:0]   wr_gray_step;
  logic [IB-1:0] pair_gray_step;

  assign wr_gray_step = wr_gray_sync ^ wr_gray_seen_q;
  assign pair_gray_step = pair_gray_sync ^ pair_gray_seen_q;

  always_ff @(posedge rd_sync_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen_q <= '0;
    end else begin
      wr_gray_seen_q <= wr_gray_sync;
      assert ((wr_gray_step & (wr_gray_step - 1'b1)) == '0);
    end
  end

  always_ff @(posedge wr_sync_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      pair_gray_seen_q <= '0;
    end else begin
      pair_gray_seen_q <= pair_gray_sync;
      assert ((pair_gray_step & (pair_gray_step - 1'b1)) == '0);
      assert (!(wr_valid && wr_full));
    end
  end

endmodule
