// Port partition: one lane from symbols to its four crosspoint buffers.
module rtr_port
  import rtr_pkg::*;
(
  // NORTH EDGE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  output logic [3:0]  xp_req,
  output logic [3:0]  xp_last,
  input  logic [3:0]  xp_gnt,
  output logic [31:0] xp_data0,
  output logic [31:0] xp_data1,
  output logic [31:0] xp_data2,
  output logic [31:0] xp_data3,
  output logic [3:0]  xp_valid,
  input  logic        tbl_wr_en,
  input  logic [7:0]  tbl_wr_addr,
  input  logic [15:0] tbl_wr_data,
  input  logic        tbl_live,
  input  logic        tbl_valid,
  output logic [7:0]  stat_event,

  // SOUTH EDGE
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_sym,
  output logic [4:0]  rx_credit,
  output logic        rx_link,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  scan_in,          // stitched to the chains after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]  scan_out
);

  // ROOT CLOCKS
  logic core_clk;
  logic cfg_clk;
  logic lane_clk;

  clock_mux u_core_mux (
    .func_clk(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(core_clk)
  );

  clock_mux u_cfg_mux (
    .func_clk(clk_cfg),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(cfg_clk)
  );

  clock_mux u_lane_mux (
    .func_clk(rx_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(lane_clk)
  );

  // ROOT GATES
  // Each root mux feeds a small free group (the decoder, the synchronizers and their checks) and one gate
  // beside it, so a closed gate stops the whole tree below it.
  logic gated_core_clk;
  logic gated_lane_clk;
  logic core_active;
  logic lane_active;

  clock_gate u_core_gate (
    .clk(core_clk),
    .enable(core_active),
    .test_enable(scan_en),
    .gated_clk(gated_core_clk)
  );

  clock_gate u_lane_gate (
    .clk(lane_clk),
    .enable(lane_active),
    .test_enable(scan_en),
    .gated_clk(gated_lane_clk)
  );

  // RESETS
  // A reset of either side flushes both sides of the receive FIFO, so the two raw resets are
  // combined ahead of a synchronizer in each domain.
  logic lane_arst_n;
  logic core_rst_n;
  // verilator lint_off SYNCASYNCNET
  logic lane_core_rst_n;         // also sampled as data by the flush synchronizer
  // verilator lint_on SYNCASYNCNET
  logic cfg_rst_n;
  logic rx_side_rst_n;
  logic lane_rx_rst_n;
  logic lane_core_ready;
  logic flush;

  assign lane_arst_n = rst_core_n & rx_rst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  reset_sync u_lane_core_reset (
    .clk(core_clk),
    .arst_n(lane_arst_n),
    .scan_mode(scan_mode),
    .rst_n(lane_core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .arst_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_n(cfg_rst_n)
  );

  reset_sync u_rx_reset (
    .clk(lane_clk),
    .arst_n(rx_rst_n),
    .scan_mode(scan_mode),
    .rst_n(rx_side_rst_n)
  );

  reset_sync u_lane_rx_reset (
    .clk(lane_clk),
    .arst_n(lane_arst_n),
    .scan_mode(scan_mode),
    .rst_n(lane_rx_rst_n)
  );

  // The ingress path is reset by rst_core_n alone and sees a lane reset as a synchronous flush,
  // which this stage takes from the asynchronously asserted lane reset.
  sync_2ff u_flush_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(lane_core_rst_n),
    .q(lane_core_ready)
  );

  assign flush = ~lane_core_ready;

  // LANE FRONT END
  logic            sym_valid;
  logic [1:0][7:0] sym_byte;
  logic [1:0]      sym_k;
  logic [1:0]      sym_code_error;
  logic [1:0]      sym_disp_error;
  logic            entry_valid;
  fifo_entry_t     entry;
  logic            line_error_toggle;

  lane_decoder u_decoder (
    .clk(lane_clk),
    .rst_n(rx_side_rst_n),
    .rx_sym(rx_sym),
    .sym_valid(sym_valid),
    .sym_byte(sym_byte),
    .sym_k(sym_k),
    .sym_code_error(sym_code_error),
    .sym_disp_error(sym_disp_error)
  );

  lane_framer u_framer (
    .clk(lane_clk),
    .assembly_clk(gated_lane_clk),
    .rst_n(lane_rx_rst_n),
    .sym_valid(sym_valid),
    .sym_byte(sym_byte),
    .sym_k(sym_k),
    .sym_code_error(sym_code_error),
    .sym_disp_error(sym_disp_error),
    .entry_valid(entry_valid),
    .entry(entry),
    .line_error_toggle(line_error_toggle),
    .active(lane_active)
  );

  // RECEIVE FIFO
  logic                   fifo_pop;
  logic                   fifo_valid;
  logic [ENTRY_WIDTH-1:0] fifo_entry;

  // The write side moves only on entry_valid, which the framer's enable covers
  rx_fifo u_fifo (
    .wr_clk(gated_lane_clk),
    .wr_sync_clk(lane_clk),
    .wr_rst_n(lane_rx_rst_n),
    .scan_en(scan_en),
    .wr_valid(entry_valid),
    .wr_data(entry),
    .rd_clk(gated_core_clk),
    .rd_sync_clk(core_clk),
    .rd_rst_n(lane_core_rst_n),
    .rd_pop(fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data(fifo_entry)
  );

  // LINE ERROR TOGGLE
  logic line_error_level;
  logic line_error_seen_q;
  logic line_error;

  sync_2ff u_line_error_sync (
    .clk(core_clk),
    .rst_n(lane_core_rst_n),
    .d(line_error_toggle),
    .q(line_error_level)
  );

  always_ff @(posedge core_clk or negedge lane_core_rst_n) begin
    if (!lane_core_rst_n) begin
      line_error_seen_q <= 1'b0;
    end else begin
      line_error_seen_q <= line_error_level;
    end
  end

  assign line_error = line_error_level ^ line_error_seen_q;

  // INGRESS PATH
  logic        ingress_clk;
  logic        ingress_busy;
  logic        ingress_idle;
  logic        lookup;
  logic [8:0]  lookup_addr;
  logic        route_valid;
  logic [1:0]  route_dest;
  logic [3:0]  xp_write;
  logic        xp_first;
  logic [31:0] xp_wdata;
  logic [3:0]  xp_commit;
  logic [3:0]  xp_discard;
  logic [8:0]  commit_payload;
  logic [7:0]  commit_addr;
  logic [7:0]  commit_tag;
  logic [3:0]  xp_overflow;
  logic        counts_open;
  logic [4:0]  ingress_return;

  clock_gate u_ingress_gate (
    .clk(gated_core_clk),
    .enable(ingress_busy),
    .test_enable(scan_en),
    .gated_clk(ingress_clk)
  );

  ingress_ctrl u_ingress (
    .clk(ingress_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .busy(ingress_busy),
    .idle(ingress_idle),
    .fifo_valid(fifo_valid),
    .fifo_entry(fifo_entry),
    .fifo_pop(fifo_pop),
    .tbl_live(tbl_live),
    .tbl_valid(tbl_valid),
    .lookup(lookup),
    .lookup_addr(lookup_addr),
    .route_valid(route_valid),
    .route_dest(route_dest),
    .xp_write(xp_write),
    .xp_first(xp_first),
    .xp_wdata(xp_wdata),
    .xp_commit(xp_commit),
    .xp_discard(xp_discard),
    .commit_payload(commit_payload),
    .commit_addr(commit_addr),
    .commit_tag(commit_tag),
    .xp_overflow(xp_overflow),
    .link_up(rx_link),
    .counts_open(counts_open),
    .return_blocks(ingress_return),
    .line_error(line_error),
    .stat_event(stat_event)
  );

  // TABLE WRITE
  // rst_cfg_n clears the enable, and the clk_cfg side's reset that refuses table writes, at any point of a clk_cfg
  // cycle, so one register takes the gated enable and the SRAM's port A sees it change only on clk_cfg edges: a write
  // that meets the reset is either made or not made. The address and data hold until the next write.
  logic table_write_q;

  always_ff @(posedge cfg_clk) begin
    table_write_q <= tbl_wr_en & cfg_rst_n;
  end

  route_table u_table (
    .scan_mode(scan_mode),
    .lookup_clk(ingress_clk),
    .lookup(lookup),
    .lookup_addr(lookup_addr),
    .route_valid(route_valid),
    .route_dest(route_dest),
    .write_clk(cfg_clk),
    .write_enable(table_write_q),
    .tbl_live(tbl_live),
    .write_addr(tbl_wr_addr),
    .write_data(tbl_wr_data)
  );

  // CROSSPOINTS
  logic [3:0][31:0] xp_data;
  logic [3:0][3:0]  xp_return;
  logic [3:0][4:0]  xp_held;
  logic [3:0]       xp_active;

  for (genvar d = 0; d < NUM_DEST; d++) begin : g_xp
    xp_buffer u_xp (
      .clk(gated_core_clk),
      .write_clk(ingress_clk),
      .rst_n(core_rst_n),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .wr_en(xp_write[d]),
      .wr_first(xp_first),
      .wr_data(xp_wdata),
      .commit(xp_commit[d]),
      .discard(xp_discard[d]),
      .commit_payload(commit_payload),
      .commit_addr(commit_addr),
      .commit_tag(commit_tag),
      .frame_overflow(xp_overflow[d]),
      .xp_gnt(xp_gnt[d]),
      .xp_req(xp_req[d]),
      .xp_last(xp_last[d]),
      .xp_data(xp_data[d]),
      .xp_valid(xp_valid[d]),
      .return_blocks(xp_return[d]),
      .blocks_held(xp_held[d]),
      .active(xp_active[d])
    );
  end

  assign xp_data0 = xp_data[0];
  assign xp_data1 = xp_data[1];
  assign xp_data2 = xp_data[2];
  assign xp_data3 = xp_data[3];

  // CREDITS AND LINK
  logic credit_active;

  credit_return u_credit (
    .clk(gated_core_clk),
    .rst_n(core_rst_n),
    .lane_rst_n(lane_core_rst_n),
    .flush(flush),
    .fifo_valid(fifo_valid),
    .ingress_idle(ingress_idle),
    .xp_held(xp_held),
    .xp_return(xp_return),
    .ingress_return(ingress_return),
    .rx_credit(rx_credit),
    .rx_link(rx_link),
    .counts_open(counts_open),
    .active(credit_active)
  );

  // CORE GATE ENABLE
  // A crosspoint's commit and every returned block come from registers that the ingress path's or the
  // crosspoint's own enable covers, and line errors reach the ingress path's. The FIFO read side clears
  // with the lane reset, which the credit return's enable holds.
  assign core_active = fifo_valid || ingress_busy || (|xp_active) || credit_active;

  // SCAN
  assign scan_out = '0;

endmodule
