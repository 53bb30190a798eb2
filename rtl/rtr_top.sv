// Router slice top: four port partitions, output arbitration and the register block.
module rtr_top
  import rtr_pkg::*;
(
  // CORE CLOCK AND RESET (NORTH)
  input  logic        clk_core,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_core_n,       // also data to the clk_cfg divider's synchronizer
  // verilator lint_on SYNCASYNCNET

  // LANES (SOUTH)
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [19:0] rx_sym0,
  input  logic [19:0] rx_sym1,
  input  logic [19:0] rx_sym2,
  input  logic [19:0] rx_sym3,
  output logic [4:0]  rx_credit0,
  output logic [4:0]  rx_credit1,
  output logic [4:0]  rx_credit2,
  output logic [4:0]  rx_credit3,
  output logic        rx_link0,
  output logic        rx_link1,
  output logic        rx_link2,
  output logic        rx_link3,

  // MEMORY WRITE PORTS (NORTH)
  output logic [38:0] mem0_data,
  output logic [38:0] mem1_data,
  output logic [38:0] mem2_data,
  output logic [38:0] mem3_data,
  output logic [23:0] mem0_addr,
  output logic [23:0] mem1_addr,
  output logic [23:0] mem2_addr,
  output logic [23:0] mem3_addr,
  output logic        mem0_valid,
  output logic        mem1_valid,
  output logic        mem2_valid,
  output logic        mem3_valid,
  input  logic        mem0_ready,
  input  logic        mem1_ready,
  input  logic        mem2_ready,
  input  logic        mem3_ready,

  // AXI4-LITE AND INTERRUPT (WEST)
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_cfg_n,        // also data to the clk_core register reset synchronizer
  // verilator lint_on SYNCASYNCNET
  output logic        clk_cfg_out,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [12:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [12:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  // TEST (SOUTH)
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0] scan_in,          // 13:12 are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [13:0] scan_out
);

  // CLOCK ROOTS
  // The partitions take the functional clocks and select scan_clk in their own muxes.
  logic core_clk;
  logic clk_cfg;
  logic cfg_clk;
  logic cfg_phase;
  logic core_alive;

  clock_mux u_core_mux (
    .func_clk(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(core_clk)
  );

  cfg_clock_div u_cfg_div (
    .clk(core_clk),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .clk_cfg_out(clk_cfg_out),
    .cfg_phase(cfg_phase),
    .core_alive(core_alive)
  );

  clock_mux u_cfg_mux (
    .func_clk(clk_cfg),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(cfg_clk)
  );

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;
  logic both_rst_n;
  logic live_rst_n;
  logic cfg_alive;
  logic regs_rst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .arst_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_n(cfg_rst_n)
  );

  // The live table half is cleared only while both resets are asserted together
  assign both_rst_n = rst_core_n | rst_cfg_n;

  reset_sync u_live_reset (
    .clk(core_clk),
    .arst_n(both_rst_n),
    .scan_mode(scan_mode),
    .rst_n(live_rst_n)
  );

  // REGISTER STATE IN CLK_CORE
  // rst_cfg_n reaches the ring registers and the event capture through
  // a synchronizer in assertion as well. The ring registers and the ring enable then clear
  // on one clk_core edge, and no output addresses a word from a half-cleared ring.
  sync_2ff u_cfg_alive (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(rst_cfg_n),
    .q(cfg_alive)
  );

  assign regs_rst_n = cfg_alive | scan_mode;

  // PARTITIONS
  logic [3:0]       port_req [4];
  logic [3:0]       port_last [4];
  logic [3:0]       port_gnt [4];
  logic [3:0]       port_valid [4];
  logic [3:0][31:0] port_data [4];    // [destination] per partition
  logic [7:0]       port_stat [4];
  logic [3:0]       tbl_wr_en;
  logic [7:0]       tbl_wr_addr;
  logic [15:0]      tbl_wr_data;
  logic [3:0]       tbl_live;
  logic [3:0]       tbl_valid;

  rtr_port u_port0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .xp_req(port_req[0]),
    .xp_last(port_last[0]),
    .xp_gnt(port_gnt[0]),
    .xp_data0(port_data[0][0]),
    .xp_data1(port_data[0][1]),
    .xp_data2(port_data[0][2]),
    .xp_data3(port_data[0][3]),
    .xp_valid(port_valid[0]),
    .tbl_wr_en(tbl_wr_en[0]),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .tbl_live(tbl_live[0]),
    .tbl_valid(tbl_valid[0]),
    .stat_event(port_stat[0]),
    .rx_clk(rx_clk0),
    .rx_rst_n(rx_rst_n0),
    .rx_sym(rx_sym0),
    .rx_credit(rx_credit0),
    .rx_link(rx_link0),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2:0]),
    .scan_out(scan_out[2:0])
  );

  rtr_port u_port1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .xp_req(port_req[1]),
    .xp_last(port_last[1]),
    .xp_gnt(port_gnt[1]),
    .xp_data0(port_data[1][0]),
    .xp_data1(port_data[1][1]),
    .xp_data2(port_data[1][2]),
    .xp_data3(port_data[1][3]),
    .xp_valid(port_valid[1]),
    .tbl_wr_en(tbl_wr_en[1]),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .tbl_live(tbl_live[1]),
    .tbl_valid(tbl_valid[1]),
    .stat_event(port_stat[1]),
    .rx_clk(rx_clk1),
    .rx_rst_n(rx_rst_n1),
    .rx_sym(rx_sym1),
    .rx_credit(rx_credit1),
    .rx_link(rx_link1),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:3]),
    .scan_out(scan_out[5:3])
  );

  rtr_port u_port2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .xp_req(port_req[2]),
    .xp_last(port_last[2]),
    .xp_gnt(port_gnt[2]),
    .xp_data0(port_data[2][0]),
    .xp_data1(port_data[2][1]),
    .xp_data2(port_data[2][2]),
    .xp_data3(port_data[2][3]),
    .xp_valid(port_valid[2]),
    .tbl_wr_en(tbl_wr_en[2]),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .tbl_live(tbl_live[2]),
    .tbl_valid(tbl_valid[2]),
    .stat_event(port_stat[2]),
    .rx_clk(rx_clk2),
    .rx_rst_n(rx_rst_n2),
    .rx_sym(rx_sym2),
    .rx_credit(rx_credit2),
    .rx_link(rx_link2),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[8:6]),
    .scan_out(scan_out[8:6])
  );

  rtr_port u_port3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .xp_req(port_req[3]),
    .xp_last(port_last[3]),
    .xp_gnt(port_gnt[3]),
    .xp_data0(port_data[3][0]),
    .xp_data1(port_data[3][1]),
    .xp_data2(port_data[3][2]),
    .xp_data3(port_data[3][3]),
    .xp_valid(port_valid[3]),
    .tbl_wr_en(tbl_wr_en[3]),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .tbl_live(tbl_live[3]),
    .tbl_valid(tbl_valid[3]),
    .stat_event(port_stat[3]),
    .rx_clk(rx_clk3),
    .rx_rst_n(rx_rst_n3),
    .rx_sym(rx_sym3),
    .rx_credit(rx_credit3),
    .rx_link(rx_link3),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:9]),
    .scan_out(scan_out[11:9])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[13:12] = 2'b00;

  // ROUTE TABLE SELECT
  logic [3:0] tbl_swap;

  table_select u_table_select (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .live_rst_n(live_rst_n),
    .cfg_phase(cfg_phase),
    .swap(tbl_swap),
    .tbl_live(tbl_live),
    .tbl_valid(tbl_valid)
  );

  // RING REGISTER BUS
  logic        ring_write;
  logic [1:0]  ring_write_dest;
  logic [2:0]  ring_write_reg;
  logic [23:0] ring_write_data;
  logic [1:0]  ring_read_dest;
  logic [2:0]  ring_read_reg;
  logic [23:0] ring_read_data;
  logic [23:0] slice_read_data [4];

  assign ring_read_data = slice_read_data[0] | slice_read_data[1] | slice_read_data[2] | slice_read_data[3];

  // OUTPUT PATHS
  logic [3:0]  arb_rr;
  logic [3:0]  tail_moved;
  logic [3:0]  tail_wake;
  logic        mem_valid [4];
  logic [38:0] mem_data [4];
  logic [23:0] mem_addr [4];
  logic        mem_ready [4];

  assign mem_ready[0] = mem0_ready;
  assign mem_ready[1] = mem1_ready;
  assign mem_ready[2] = mem2_ready;
  assign mem_ready[3] = mem3_ready;

  for (genvar d = 0; d < NUM_DEST; d++) begin : g_dest
    logic [3:0]       req;
    logic [3:0]       last;
    logic [3:0]       gnt;
    logic [3:0]       valid;
    logic [3:0][31:0] data;

    for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
      assign req[n] = port_req[n][d];
      assign last[n] = port_last[n][d];
      assign port_gnt[n][d] = gnt[n];
      assign valid[n] = port_valid[n][d];
      assign data[n] = port_data[n][d];
    end

    logic        take;
    logic        take_last;
    logic        room;
    logic        ring_enable;
    logic        ring_full;
    logic [23:0] ring_addr;
    logic        merge_valid;
    logic        merge_last;
    logic [31:0] merge_data;
    logic        code_valid;
    logic        code_last;
    logic [38:0] code;
    logic        advance;
    logic        advance_last;
    logic        done_last;
    logic        drop_frame;
    logic        busy;
    logic        tail_due;

    // OUTPUT GATE
    // The output's units hang below one gate beside the core root mux. The partitions' xp_req and
    // xp_valid registers wake it, through the arbiter's and the merge's enables, as a side branch of
    // the grant loop.
    logic dest_clk;
    logic arbiter_active;
    logic merge_active;
    logic encoder_active;
    logic stage_active;
    logic queue_active;

    clock_gate u_dest_gate (
      .clk(core_clk),
      .enable(arbiter_active | merge_active | encoder_active | stage_active | queue_active),
      .test_enable(scan_en),
      .gated_clk(dest_clk)
    );

    // Gate for the merge and encoder registers, open while a word passes
    logic data_clk;

    clock_gate u_data_gate (
      .clk(dest_clk),
      .enable(|valid | merge_valid),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    out_arbiter u_arbiter (
      .clk(dest_clk),
      .rst_n(core_rst_n),
      .req(req),
      .last(last),
      .room(room),
      .ring_enable(ring_enable),
      .round_robin(arb_rr[d]),
      .gnt(gnt),
      .take(take),
      .take_last(take_last),
      .active(arbiter_active)
    );

    out_merge u_merge (
      .clk(dest_clk),
      .data_clk(data_clk),
      .rst_n(core_rst_n),
      .take(take),
      .take_last(take_last),
      .xp_valid(valid),
      .xp_data(data),
      .out_valid(merge_valid),
      .out_last(merge_last),
      .out_data(merge_data),
      .active(merge_active)
    );

    secded_enc u_encoder (
      .clk(dest_clk),
      .data_clk(data_clk),
      .rst_n(core_rst_n),
      .in_valid(merge_valid),
      .in_last(merge_last),
      .in_data(merge_data),
      .out_valid(code_valid),
      .out_last(code_last),
      .out_code(code),
      .active(encoder_active)
    );

    out_stage u_stage (
      .clk(dest_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .take(take),
      .room(room),
      .in_valid(code_valid),
      .in_last(code_last),
      .in_code(code),
      .ring_enable(ring_enable),
      .ring_full(ring_full),
      .ring_addr(ring_addr),
      .advance(advance),
      .advance_last(advance_last),
      .done_last(done_last),
      .drop_frame(drop_frame),
      .busy(busy),
      .active(stage_active),
      .mem_valid(mem_valid[d]),
      .mem_data(mem_data[d]),
      .mem_addr(mem_addr[d]),
      .mem_ready(mem_ready[d])
    );

    queue_addr u_queue (
      .clk(dest_clk),
      .rst_n(core_rst_n),
      .regs_rst_n(regs_rst_n),
      .core_alive(core_alive),
      .scan_en(scan_en),
      .cfg_phase(cfg_phase),
      .bus_write(ring_write & (ring_write_dest == 2'(d))),
      .bus_write_reg(ring_write_reg),
      .bus_write_data(ring_write_data),
      .bus_read(ring_read_dest == 2'(d)),
      .bus_read_reg(ring_read_reg),
      .bus_read_data(slice_read_data[d]),
      .stage_busy(busy),
      .advance(advance),
      .advance_last(advance_last),
      .done_last(done_last),
      .drop_frame(drop_frame),
      .ring_enable(ring_enable),
      .ring_full(ring_full),
      .ring_addr(ring_addr),
      .tail_moved(tail_moved[d]),
      .tail_due(tail_due),
      .active(queue_active)
    );

    assign tail_wake[d] = tail_due;
  end

  assign mem0_valid = mem_valid[0];
  assign mem1_valid = mem_valid[1];
  assign mem2_valid = mem_valid[2];
  assign mem3_valid = mem_valid[3];
  assign mem0_data = mem_data[0];
  assign mem1_data = mem_data[1];
  assign mem2_data = mem_data[2];
  assign mem3_data = mem_data[3];
  assign mem0_addr = mem_addr[0];
  assign mem1_addr = mem_addr[1];
  assign mem2_addr = mem_addr[2];
  assign mem3_addr = mem_addr[3];

  // EVENTS TO CLK_CFG
  // The capture is not cleared by rst_core_n, so the counters also take the events
  // of the last cycles before a core reset.
  logic [3:0][7:0] stat_pending;
  logic [3:0][7:0] stat_second;
  logic [3:0]      tail_pending;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]      tail_second;     // a ring's tail moves at most every second cycle
  // verilator lint_on UNUSEDSIGNAL

  // EVENT GATE
  // Pulses wake the gate from their source registers: the partitions' stat_event, and for a tail the
  // last word waiting at the memory port, since tail_moved itself depends on memN_ready late in the cycle.
  logic event_clk;
  logic capture_active;
  logic event_active;

  assign event_active = capture_active | (|port_stat[0]) | (|port_stat[1]) | (|port_stat[2]) | (|port_stat[3])
                      | (|tail_wake);

  clock_gate u_event_gate (
    .clk(core_clk),
    .enable(event_active),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  event_capture #(
    .WIDTH(36)
  ) u_event_capture (
    .clk(event_clk),
    .rst_n(regs_rst_n),
    .scan_en(scan_en),
    .cfg_phase(cfg_phase),
    .pulse({tail_moved, port_stat[3], port_stat[2], port_stat[1], port_stat[0]}),
    .pending({tail_pending, stat_pending}),
    .pending_second({tail_second, stat_second}),
    .active(capture_active)
  );

  // REGISTER BLOCK
  axi_regs u_regs (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .stat_pending(stat_pending),
    .stat_second(stat_second),
    .tail_pending(tail_pending),
    .link({rx_link3, rx_link2, rx_link1, rx_link0}),
    .tbl_live(tbl_live),
    .tbl_valid(tbl_valid),
    .arb_rr(arb_rr),
    .tbl_swap(tbl_swap),
    .tbl_wr_en(tbl_wr_en),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .ring_write(ring_write),
    .ring_write_dest(ring_write_dest),
    .ring_write_reg(ring_write_reg),
    .ring_write_data(ring_write_data),
    .ring_read_dest(ring_read_dest),
    .ring_read_reg(ring_read_reg),
    .ring_read_data(ring_read_data)
  );

endmodule
