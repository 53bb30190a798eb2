`timescale 1ns/1ps

// SRAM PORT ENABLES
// A macro's enable may only be high in a cycle where its port is accessed, and never in scan mode.
module sram_enable_probe #(
  parameter string NAME = ""
) (
  input logic a_clk,
  input logic a_men,
  input logic a_wr,
  input logic b_clk,
  input logic b_men,
  input logic b_rd,
  input logic scan_mode
);
  import rtr_tb_pkg::*;

  int reported = 0;

  always @(posedge a_clk)
    if (a_men && (!a_wr || scan_mode) && reported < 3) begin
      reported++;
      fail($sformatf("%s: A_MEN high with no write%s", NAME, scan_mode ? " in scan mode" : ""));
    end

  always @(posedge b_clk)
    if (b_men && (!b_rd || scan_mode) && reported < 3) begin
      reported++;
      fail($sformatf("%s: B_MEN high with no read%s", NAME, scan_mode ? " in scan mode" : ""));
    end
endmodule

// ROOT GATE
// The gate must pass every edge on which its group is asked to act, and is counted while the bench's idle
// window is open. Demands are sampled at the root edge, the gated clock just after it.
module root_gate_probe #(
  parameter string NAME = ""
) (
  input logic root_clk,
  input logic gated_clk,
  input logic demand,
  input logic [7:0] demand_bits
);
  import rtr_tb_pkg::*;

  int open_cycles = 0;
  int cycles = 0;
  int bursts = 0;
  int total_open = 0;
  int total_cycles = 0;
  int reported = 0;
  bit was_open = 0;

  always @(posedge root_clk) begin
    logic       wanted;
    logic [7:0] why;
    wanted = demand;
    why = demand_bits;
    #0.05;
    if (wanted && gated_clk !== 1'b1 && reported < 5) begin
      reported++;
      fail($sformatf("%s: closed on an edge where its group must act (demand %b)", NAME, why));
    end
    total_cycles++;
    if (gated_clk === 1'b1)
      total_open++;
    if (idle_window) begin
      cycles++;
      if (gated_clk === 1'b1) begin
        open_cycles++;
        if (!was_open)
          bursts++;
      end
    end
    was_open = gated_clk === 1'b1;
  end

  function automatic void window_start();
    open_cycles = 0;
    cycles = 0;
    bursts = 0;
  endfunction

  final
    if (total_cycles > 0)
      $display("GATE %s open %0d of %0d root cycles (%.2f%%)", NAME, total_open, total_cycles,
               100.0 * total_open / total_cycles);
endmodule

// COUNT SETS
// A count set read while counts are not open is dropped at the FIFO read, and so is a set equal to the trusted
// count E read while no entry is in the ingress stages. Checked at every root edge: no set read while counts are
// not open enters the stages; E still equals the count of a set dropped while counts were open three root edges
// after its read, when the set would have reached stage 3, unless the link is down (then no count is trusted);
// each event output is high for one root cycle at a time, since a pulse that a gate leaves standing is counted
// again by the top. Checked at every edge of the ingress clock: after an edge with the link down, E is zero and no
// block is returned. Reported: how many count sets were read and how many of them dropped (design review C1 and
// C2).
module count_set_probe #(
  parameter string NAME = ""
) (
  input logic       root_clk,
  input logic       ingress_clk,
  input logic       rst_n,
  input logic       read_count,
  input logic       taken,
  input logic       counts_open,
  input logic [4:0] count,
  input logic       link_up,
  input logic [4:0] expected,
  input logic [4:0] return_blocks,
  input logic [7:0] stat_event
);
  import rtr_tb_pkg::*;

  logic [4:0] dropped_count [3:1];
  logic [3:1] dropped = '0;
  bit         link_was_down = 0;
  int         reads = 0;
  int         drops = 0;
  int         reported = 0;
  logic [7:0] events_before = '0;

  always @(posedge root_clk) begin
    if (!rst_n)
      dropped = '0;
    if (dropped[3] && link_up && expected != dropped_count[3] && reported < 3) begin
      reported++;
      fail($sformatf("%s: a dropped count set of %0d would have met E = %0d in stage 3", NAME, dropped_count[3],
                     expected));
    end
    if ((stat_event & events_before) != 8'd0 && reported < 3) begin
      reported++;
      fail($sformatf("%s: event output %b high on two root edges in a row", NAME, stat_event & events_before));
    end
    if (rst_n && read_count && taken && !counts_open && reported < 3) begin
      reported++;
      fail($sformatf("%s: a count set of %0d read while counts are not open entered the stages", NAME, count));
    end
    events_before = stat_event;
    dropped_count[3] = dropped_count[2];
    dropped_count[2] = dropped_count[1];
    dropped_count[1] = count;
    dropped = {dropped[2:1], read_count && !taken && counts_open};
    if (read_count) begin
      reads++;
      if (!taken)
        drops++;
    end
  end

  always @(posedge ingress_clk) begin
    if (link_was_down && rst_n && (expected != 5'd0 || return_blocks != 5'd0) && reported < 3) begin
      reported++;
      fail($sformatf("%s: E = %0d and %0d returned blocks after an edge with the link down", NAME, expected,
                     return_blocks));
    end
    link_was_down = !link_up;
  end

  final
    $display("COUNTS %s %0d count sets read, %0d of them dropped", NAME, reads, drops);
endmodule

// LANE GATE CLOSED
// The implementation plan (Power and clock gating, the table of root gates) has the lane gate open while the
// decoder delivers a symbol pair that is not two idle characters, the framer is in a frame or count set, the
// framer's FIFO entry is written, or the rx side is in reset; in shift mode scan_en holds it open as well. On any
// other rx clock edge the gate passes no edge. A delivered symbol is one with sym_valid high; an idle character
// is K28.5 with no code or disparity error. The terms are read from the registers themselves, sampled at the
// root edge, and the gated clock is looked at 0.05 ns after it, as the root gates' own probes do.
module lane_gate_probe #(
  parameter string NAME = ""
) (
  input logic            root_clk,
  input logic            gated_clk,
  input logic            rst_n,             // the framer's reset
  input logic            test_enable,
  input logic            sym_valid,
  input logic [1:0]      sym_k,
  input logic [1:0][7:0] sym_byte,
  input logic [1:0]      sym_code_error,
  input logic [1:0]      sym_disp_error,
  input logic            in_frame,
  input logic [1:0]      set_state,
  input logic            entry_valid
);
  import rtr_tb_pkg::*;

  // One report a port: the bench ends a run after 20 errors, and four lane gates that open too often must not
  // end it before its other checks; the summary counts every edge passed while closed
  localparam int REPORTS = 1;

  int passed_closed = 0;        // edges passed on which the gate is to be closed
  int closed_edges = 0;         // edges on which the gate is to be closed
  int open_edges = 0;           // edges on which the gate is to be open
  int unknown_edges = 0;        // edges with an unknown term or gated clock, not judged
  int before_reset = 0;         // edges before the rx reset was first seen asserted, not judged
  int reported = 0;
  bit reset_seen = 0;

  always @(posedge root_clk) begin
    logic            wanted;
    logic            valid;
    logic [1:0]      k;
    logic [1:0][7:0] bytes;
    logic [1:0]      code_error;
    logic [1:0]      disp_error;
    logic            frame;
    logic [1:0]      set;
    logic            entry;
    logic            reset_n;
    bit              judged;
    valid = sym_valid;
    k = sym_k;
    bytes = sym_byte;
    code_error = sym_code_error;
    disp_error = sym_disp_error;
    frame = in_frame;
    set = set_state;
    entry = entry_valid;
    reset_n = rst_n;
    wanted = test_enable || !reset_n || frame || set != 2'd0 || entry ||
             (valid && !(k == 2'b11 && bytes == {K28_5, K28_5} && code_error == 2'b00 && disp_error == 2'b00));
    // Until the rx reset has been asserted once, the registers and the gate's latch hold their start values,
    // random or unknown, which no term describes. The power-on reset asserts it before the first bench phase.
    if (reset_n === 1'b0)
      reset_seen = 1;
    judged = reset_seen;
    #0.05;
    if (!judged) begin
      before_reset++;
    end else if (wanted === 1'b1) begin
      open_edges++;
    end else if (wanted === 1'b0 && (gated_clk === 1'b0 || gated_clk === 1'b1)) begin
      closed_edges++;
      if (gated_clk === 1'b1) begin
        passed_closed++;
        if (reported < REPORTS) begin
          reported++;
          fail($sformatf("%s: passed an rx clock edge on which it is to be closed (sym_valid %b, sym_k %b, sym_byte %h, code errors %b, disparity errors %b, in_frame %b, set_state %0d, entry_valid %b)",
                         NAME, valid, k, bytes, code_error, disp_error, frame, set, entry));
        end
      end
    end else begin
      // An unknown term or gated clock says nothing of the gate: in a four-state simulation, a register that
      // no reset has reached yet
      unknown_edges++;
    end
  end

  // Called at the end of the run
  function automatic void summary();
    $display("LANE CLOSED %s passed %0d of %0d edges on which it is to be closed, expected 0 (%0d edges open, %0d unknown, %0d before the rx reset)",
             NAME, passed_closed, closed_edges, open_edges, unknown_edges, before_reset);
  endfunction
endmodule

// PARTITION PROBES
`define PORT_GATES(N) \
  root_gate_probe #(.NAME($sformatf("u_port%0d.u_core_gate", N))) u_core_gate``N ( \
    .root_clk(tb.dut.u_port``N.core_clk), \
    .gated_clk(tb.dut.u_port``N.gated_core_clk), \
    .demand(|core_demand``N), \
    .demand_bits(core_demand``N)); \
  root_gate_probe #(.NAME($sformatf("u_port%0d.u_ingress_gate", N))) u_ingress_gate``N ( \
    .root_clk(tb.dut.u_port``N.gated_core_clk), \
    .gated_clk(tb.dut.u_port``N.ingress_clk), \
    .demand(|ingress_demand``N), \
    .demand_bits(ingress_demand``N)); \
  root_gate_probe #(.NAME($sformatf("u_port%0d.u_lane_gate", N))) u_lane_gate``N ( \
    .root_clk(tb.dut.u_port``N.lane_clk), \
    .gated_clk(tb.dut.u_port``N.gated_lane_clk), \
    .demand(|lane_demand``N), \
    .demand_bits(lane_demand``N)); \
  lane_gate_probe #(.NAME($sformatf("u_port%0d.u_lane_gate", N))) u_lane_closed``N ( \
    .root_clk(tb.dut.u_port``N.lane_clk), \
    .gated_clk(tb.dut.u_port``N.gated_lane_clk), \
    .rst_n(tb.dut.u_port``N.lane_rx_rst_n), \
    .test_enable(tb.dut.u_port``N.scan_en), \
    .sym_valid(tb.dut.u_port``N.sym_valid), \
    .sym_k(tb.dut.u_port``N.sym_k), \
    .sym_byte(tb.dut.u_port``N.sym_byte), \
    .sym_code_error(tb.dut.u_port``N.sym_code_error), \
    .sym_disp_error(tb.dut.u_port``N.sym_disp_error), \
    .in_frame(tb.dut.u_port``N.u_framer.in_frame_q), \
    .set_state(tb.dut.u_port``N.u_framer.set_state_q), \
    .entry_valid(tb.dut.u_port``N.entry_valid)); \
  count_set_probe #(.NAME($sformatf("u_port%0d.u_ingress", N))) u_count_sets``N ( \
    .root_clk(tb.dut.u_port``N.core_clk), \
    .ingress_clk(tb.dut.u_port``N.ingress_clk), \
    .rst_n(tb.dut.u_port``N.core_rst_n), \
    .read_count(tb.dut.u_port``N.fifo_pop && \
                tb.dut.u_port``N.fifo_entry[rtr_pkg::ENTRY_WIDTH-1 -: 2] == rtr_pkg::ENTRY_COUNT), \
    .taken(tb.dut.u_port``N.u_ingress.take), \
    .counts_open(tb.dut.u_port``N.counts_open), \
    .count(tb.dut.u_port``N.fifo_entry[4:0]), \
    .link_up(tb.dut.u_port``N.rx_link), \
    .expected(tb.dut.u_port``N.u_ingress.expected_q), \
    .return_blocks(tb.dut.u_port``N.u_ingress.return_blocks), \
    .stat_event(tb.dut.u_port``N.stat_event)); \
  sram_enable_probe #(.NAME($sformatf("u_port%0d.u_table", N))) u_table_sram``N ( \
    .a_clk(tb.dut.u_port``N.u_table.u_sram.a_clk), .a_men(tb.dut.u_port``N.u_table.u_sram.a_men), \
    .a_wr(tb.dut.u_port``N.u_table.u_sram.a_wr), .b_clk(tb.dut.u_port``N.u_table.u_sram.b_clk), \
    .b_men(tb.dut.u_port``N.u_table.u_sram.b_men), .b_rd(tb.dut.u_port``N.u_table.u_sram.b_rd), \
    .scan_mode(tb.scan_mode)); \
  for (genvar d = 0; d < 4; d++) begin : g_xp_sram``N \
    sram_enable_probe #(.NAME($sformatf("u_port%0d.g_xp[%0d]", N, d))) u_sram ( \
      .a_clk(tb.dut.u_port``N.g_xp[d].u_xp.u_sram.a_clk), .a_men(tb.dut.u_port``N.g_xp[d].u_xp.u_sram.a_men), \
      .a_wr(tb.dut.u_port``N.g_xp[d].u_xp.u_sram.a_wr), .b_clk(tb.dut.u_port``N.g_xp[d].u_xp.u_sram.b_clk), \
      .b_men(tb.dut.u_port``N.g_xp[d].u_xp.u_sram.b_men), .b_rd(tb.dut.u_port``N.g_xp[d].u_xp.u_sram.b_rd), \
      .scan_mode(tb.scan_mode)); \
  end

// Partition core gate: a FIFO entry waits, the ingress path is busy, a line error comes, a crosspoint is
// written, granted or drives a word, or a reset or flush is on. Ingress gate (below the core gate): a FIFO entry is
// read that is neither a count set read while counts are not open nor a count set equal to E with the stages
// empty, an entry is in one of the three stages, an open frame is flushed, an event, a line error or returned
// blocks wait, E is to be cleared, or the core reset is on. The terms are read from the registers themselves, not
// from the enables that the RTL makes of them. Lane gate: the decoder holds anything but two idle characters, the
// framer writes the FIFO, or the rx side is in reset.
`define PORT_DEMANDS(N) \
  logic [7:0] core_demand``N; \
  logic [7:0] ingress_demand``N; \
  logic [7:0] lane_demand``N; \
  logic       stages_empty``N; \
  assign stages_empty``N = !tb.dut.u_port``N.u_ingress.s1_valid_q && !tb.dut.u_port``N.u_ingress.s2_valid_q && \
                           !tb.dut.u_port``N.u_ingress.s3_valid_q; \
  assign ingress_demand``N = {1'b0, \
                              tb.dut.u_port``N.fifo_valid && !tb.dut.u_port``N.flush && \
                                !(tb.dut.u_port``N.fifo_entry[rtr_pkg::ENTRY_WIDTH-1 -: 2] == rtr_pkg::ENTRY_COUNT && \
                                  (!tb.dut.u_port``N.counts_open || \
                                   (tb.dut.u_port``N.fifo_entry[4:0] == tb.dut.u_port``N.u_ingress.expected_q && \
                                    stages_empty``N))), \
                              !stages_empty``N, \
                              tb.dut.u_port``N.flush && tb.dut.u_port``N.u_ingress.frame_active_q, \
                              tb.dut.u_port``N.u_ingress.pending_q != '0 || tb.dut.u_port``N.u_ingress.gap_q != '0, \
                              tb.dut.u_port``N.line_error || tb.dut.u_port``N.u_ingress.return_blocks != '0, \
                              !tb.dut.u_port``N.rx_link && tb.dut.u_port``N.u_ingress.expected_q != '0, \
                              !tb.dut.u_port``N.core_rst_n}; \
  assign core_demand``N = {tb.dut.u_port``N.line_error, 1'b0, tb.dut.u_port``N.fifo_valid, \
                           tb.dut.u_port``N.ingress_busy, \
                           |tb.dut.u_port``N.xp_write, |tb.dut.u_port``N.xp_gnt, |tb.dut.u_port``N.xp_valid, \
                           !tb.dut.u_port``N.core_rst_n || !tb.dut.u_port``N.lane_core_rst_n || tb.dut.u_port``N.flush}; \
  assign lane_demand``N = {5'b00000, \
                           tb.dut.u_port``N.sym_valid && !(tb.dut.u_port``N.sym_k == 2'b11 && \
                             tb.dut.u_port``N.sym_byte == {K28_5, K28_5} && tb.dut.u_port``N.sym_code_error == 2'b00 && \
                             tb.dut.u_port``N.sym_disp_error == 2'b00), \
                           tb.dut.u_port``N.entry_valid, !tb.dut.u_port``N.lane_rx_rst_n};

module gate_monitor;
  import rtr_tb_pkg::*;

  rtr_tb tb ();

  // PARTITIONS
  `PORT_DEMANDS(0)
  `PORT_DEMANDS(1)
  `PORT_DEMANDS(2)
  `PORT_DEMANDS(3)
  `PORT_GATES(0)
  `PORT_GATES(1)
  `PORT_GATES(2)
  `PORT_GATES(3)

  final begin
    u_lane_closed0.summary();
    u_lane_closed1.summary();
    u_lane_closed2.summary();
    u_lane_closed3.summary();
  end

  // OUTPUTS
  // An output's gate: a lane requests it, a word of it leaves a partition or waits at the memory port, its ring
  // registers are written, or the core reset is on.
  for (genvar d = 0; d < 4; d++) begin : g_dest
    logic [7:0] demand;
    logic       ring_write;

    assign ring_write = tb.dut.ring_write && tb.dut.ring_write_dest == 2'(d);
    assign demand = {3'b000, |tb.dut.g_dest[d].req, |tb.dut.g_dest[d].valid, tb.dut.mem_valid[d], 1'b0,
                     !tb.dut.core_rst_n};

    root_gate_probe #(.NAME($sformatf("g_dest[%0d].u_dest_gate", d))) u_probe (
      .root_clk(tb.dut.core_clk),
      .gated_clk(tb.dut.g_dest[d].dest_clk),
      .demand(|demand),
      .demand_bits(demand)
    );

    // A ring register write is held for a clk_cfg cycle, and one of its clk_core edges must reach the queue
    int write_edges = 0;
    bit writing = 0;

    always @(posedge tb.dut.core_clk) begin
      bit wanted;
      wanted = ring_write;
      #0.05;
      if (wanted && tb.dut.g_dest[d].dest_clk === 1'b1)
        write_edges++;
      if (wanted)
        writing = 1;
      if (!wanted && writing) begin
        if (write_edges == 0)
          fail($sformatf("g_dest[%0d].u_dest_gate passed no edge during a ring register write", d));
        write_edges = 0;
        writing = 0;
      end
    end
  end

  // EVENTS
  logic [7:0] event_demand;

  assign event_demand = {6'd0, |{tb.dut.port_stat[0], tb.dut.port_stat[1], tb.dut.port_stat[2], tb.dut.port_stat[3]},
                         |tb.dut.tail_moved};

  root_gate_probe #(.NAME("u_event_gate")) u_event_gate (
    .root_clk(tb.dut.core_clk),
    .gated_clk(tb.dut.event_clk),
    .demand(|event_demand),
    .demand_bits(event_demand)
  );

  // IDLE WINDOW
  // In idle only count sets move. Per set, the lane gate may open for the set's three characters in the
  // decoder's output (two cycles) and the FIFO write, and the core gate for the FIFO entry, its read and the
  // ingress stages that take the count. The plan gives no figure, so these bounds are the ones tested.
  localparam int LANE_OPEN_PER_SET = 4;
  localparam int CORE_OPEN_PER_SET = 6;
  int sets_at_start [4];

  always @(posedge idle_window) begin
    sets_at_start = count_sets_sent;
    u_core_gate0.window_start();
    u_core_gate1.window_start();
    u_core_gate2.window_start();
    u_core_gate3.window_start();
    u_ingress_gate0.window_start();
    u_ingress_gate1.window_start();
    u_ingress_gate2.window_start();
    u_ingress_gate3.window_start();
    u_lane_gate0.window_start();
    u_lane_gate1.window_start();
    u_lane_gate2.window_start();
    u_lane_gate3.window_start();
    g_dest[0].u_probe.window_start();
    g_dest[1].u_probe.window_start();
    g_dest[2].u_probe.window_start();
    g_dest[3].u_probe.window_start();
    u_event_gate.window_start();
  end

  function automatic void idle_judge(string name, int part, int open_cycles, int cycles, int bursts, int per_set);
    int sets;
    sets = count_sets_sent[part] - sets_at_start[part];
    $display("IDLE %s open %0d of %0d cycles (%.2f%%) in %0d bursts, %0d count sets", name, open_cycles, cycles,
             100.0 * open_cycles / cycles, bursts, sets);
    if (sets == 0)
      fail($sformatf("idle: lane %0d sent no count set in the window", part));
    if (open_cycles > per_set * (sets + 1))
      fail($sformatf("idle: %s open %0d cycles for %0d count sets, over %0d a set", name, open_cycles, sets, per_set));
    if (bursts > sets + 1)
      fail($sformatf("idle: %s opened %0d times for %0d count sets", name, bursts, sets));
  endfunction

  always @(negedge idle_window) begin
    idle_judge("u_port0.u_core_gate", 0, u_core_gate0.open_cycles, u_core_gate0.cycles, u_core_gate0.bursts, CORE_OPEN_PER_SET);
    idle_judge("u_port1.u_core_gate", 1, u_core_gate1.open_cycles, u_core_gate1.cycles, u_core_gate1.bursts, CORE_OPEN_PER_SET);
    idle_judge("u_port2.u_core_gate", 2, u_core_gate2.open_cycles, u_core_gate2.cycles, u_core_gate2.bursts, CORE_OPEN_PER_SET);
    idle_judge("u_port3.u_core_gate", 3, u_core_gate3.open_cycles, u_core_gate3.cycles, u_core_gate3.bursts, CORE_OPEN_PER_SET);
    idle_judge("u_port0.u_lane_gate", 0, u_lane_gate0.open_cycles, u_lane_gate0.cycles, u_lane_gate0.bursts, LANE_OPEN_PER_SET);
    idle_judge("u_port1.u_lane_gate", 1, u_lane_gate1.open_cycles, u_lane_gate1.cycles, u_lane_gate1.bursts, LANE_OPEN_PER_SET);
    idle_judge("u_port2.u_lane_gate", 2, u_lane_gate2.open_cycles, u_lane_gate2.cycles, u_lane_gate2.bursts, LANE_OPEN_PER_SET);
    idle_judge("u_port3.u_lane_gate", 3, u_lane_gate3.open_cycles, u_lane_gate3.cycles, u_lane_gate3.bursts, LANE_OPEN_PER_SET);
    // Count sets no longer reach the ingress path's stages
    if (u_ingress_gate0.open_cycles + u_ingress_gate1.open_cycles + u_ingress_gate2.open_cycles +
        u_ingress_gate3.open_cycles != 0)
      fail($sformatf("idle: ingress gates passed %0d, %0d, %0d and %0d edges", u_ingress_gate0.open_cycles,
                     u_ingress_gate1.open_cycles, u_ingress_gate2.open_cycles, u_ingress_gate3.open_cycles));
    if (g_dest[0].u_probe.open_cycles + g_dest[1].u_probe.open_cycles + g_dest[2].u_probe.open_cycles +
        g_dest[3].u_probe.open_cycles != 0)
      fail($sformatf("idle: output gates passed %0d, %0d, %0d and %0d edges", g_dest[0].u_probe.open_cycles,
                     g_dest[1].u_probe.open_cycles, g_dest[2].u_probe.open_cycles, g_dest[3].u_probe.open_cycles));
    if (u_event_gate.open_cycles != 0)
      fail($sformatf("idle: u_event_gate passed %0d edges", u_event_gate.open_cycles));
  end

endmodule
