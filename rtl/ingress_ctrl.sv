// Ingress path that routes each frame from the receive FIFO into its crosspoint buffer.
module ingress_ctrl
  import rtr_pkg::*;
(
  input  logic                   clk,            // ingress path clock
  input  logic                   rst_n,
  input  logic                   flush,          // lane reset still seen on the core side
  output logic                   busy,           // enable of the ingress path clock gate
  output logic                   idle,           // no frame of the lane in the path

  // RECEIVE FIFO
  input  logic                   fifo_valid,
  input  logic [ENTRY_WIDTH-1:0] fifo_entry,
  output logic                   fifo_pop,

  // ROUTE TABLE
  input  logic                   tbl_live,
  input  logic                   tbl_valid,
  output logic                   lookup,
  output logic [8:0]             lookup_addr,
  input  logic                   route_valid,
  input  logic [1:0]             route_dest,

  // CROSSPOINT WRITE PORTS
  output logic [3:0]             xp_write,
  output logic                   xp_first,
  output logic [31:0]            xp_wdata,
  output logic [3:0]             xp_commit,
  output logic [3:0]             xp_discard,
  output logic [8:0]             commit_payload,
  output logic [7:0]             commit_addr,
  output logic [7:0]             commit_tag,
  input  logic [3:0]             xp_overflow,

  // CREDITS
  input  logic                   link_up,
  input  logic                   counts_open,    // count sets are trusted
  output logic [4:0]             return_blocks,

  // STATISTICS
  input  logic                   line_error,
  output logic [NUM_STATS-1:0]   stat_event
);

  // STAGE 1: FIFO READ AND TABLE ADDRESS
  // A count set is read and dropped while counts are not open, since stage 3 could not trust it, and so is a set
  // whose count equals E while no entry is in the stages: it cannot change E, return a block or count lost, since
  // nothing ahead of it can change E before it reaches stage 3. An idle lane sends only such sets, so the ingress
  // path's gate stays closed while it idles, and while the link is low the sets that the transmitter repeats never
  // hold the stages busy.
  fifo_entry_t fifo_in;
  fifo_entry_t s1_q;
  logic        s1_valid_q;
  logic        s1_tbl_valid_q;
  logic        stages_empty;
  logic        count_unchanged;
  logic        count_ignored;
  logic        take;
  logic [4:0]  expected_q;     // E, the transmitter's count as far as the core knows it

  assign fifo_in = fifo_entry;
  assign fifo_pop = fifo_valid && !flush;
  assign count_unchanged = fifo_in.kind == ENTRY_COUNT && fifo_in.data[4:0] == expected_q;
  assign count_ignored = fifo_in.kind == ENTRY_COUNT && !counts_open;
  assign take = fifo_pop && !count_ignored && !(count_unchanged && stages_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_q <= '0;
      s1_tbl_valid_q <= 1'b0;
      lookup <= 1'b0;
      lookup_addr <= '0;
    end else begin
      s1_valid_q <= take;
      s1_q <= fifo_in;
      s1_tbl_valid_q <= tbl_valid;
      lookup <= fifo_pop && fifo_in.kind == ENTRY_WORD && fifo_in.info[0];
      lookup_addr <= {tbl_live, fifo_in.data[7:0]};
    end
  end

  // STAGE 1: CRC AND LENGTH
  logic        s1_head;
  logic        s1_body;
  logic        s1_last;
  logic        s1_end;
  logic [2:0]  s1_bytes;
  logic [7:0]  words_q;        // full words of the frame so far
  logic [9:0]  s1_length;
  logic [15:0] crc;

  assign s1_head = s1_valid_q && s1_q.kind == ENTRY_WORD && s1_q.info[0];
  assign s1_body = s1_valid_q && s1_q.kind == ENTRY_WORD && !s1_q.info[0];
  assign s1_last = s1_valid_q && s1_q.kind == ENTRY_LAST;
  assign s1_end = s1_valid_q && (s1_q.kind == ENTRY_LAST || s1_q.kind == ENTRY_ERROR);
  assign s1_bytes = (s1_head || s1_body) ? 3'd4 : (s1_last && s1_q.info != LAST_OVERSIZE) ? s1_q.info : 3'd0;
  assign s1_length = {words_q, 2'b00} + 10'(s1_q.info);

  crc16_check u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .valid(s1_head || s1_body || s1_last),
    .start(s1_head),
    .data(s1_q.data),
    .count(s1_bytes),
    .crc(crc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_q <= '0;
    end else if (s1_head) begin
      words_q <= 8'd1;
    end else if (s1_body) begin
      words_q <= words_q + 8'd1;
    end else if (s1_end || flush) begin
      words_q <= '0;
    end
  end

  // STAGE 2: TABLE READ AND CRC RESULT
  fifo_entry_t s2_q;
  logic        s2_valid_q;
  logic        s2_tbl_valid_q;
  logic [9:0]  s2_length_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_q <= '0;
      s2_tbl_valid_q <= 1'b0;
      s2_length_q <= '0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_q <= s1_q;
      s2_tbl_valid_q <= s1_tbl_valid_q;
      s2_length_q <= s1_length;
    end
  end

  // STAGE 3 REGISTERS
  logic        s3_valid_q;
  logic [2:0]  s3_info_q;
  logic [31:0] s3_data_q;
  logic        s3_head_q;
  logic        s3_body_q;
  logic        s3_last_q;
  logic        s3_error_q;
  logic        s3_count_q;
  logic        s3_last_bytes_q; // LAST entry with frame bytes in its data
  logic        s3_oversize_q;
  logic        s3_tbl_valid_q;
  logic        s3_crc_good_q;
  logic        s3_length_ok_q;
  logic [3:0]  s3_cost_q;      // ceil(L / 64) credit blocks
  logic [8:0]  s3_payload_q;   // P = L - 6

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
      s3_info_q <= '0;
      s3_data_q <= '0;
      s3_head_q <= 1'b0;
      s3_body_q <= 1'b0;
      s3_last_q <= 1'b0;
      s3_error_q <= 1'b0;
      s3_count_q <= 1'b0;
      s3_last_bytes_q <= 1'b0;
      s3_oversize_q <= 1'b0;
      s3_tbl_valid_q <= 1'b0;
      s3_crc_good_q <= 1'b0;
      s3_length_ok_q <= 1'b0;
      s3_cost_q <= '0;
      s3_payload_q <= '0;
    end else begin
      s3_valid_q <= s2_valid_q;
      s3_info_q <= s2_q.info;
      s3_data_q <= s2_q.data;
      s3_head_q <= s2_valid_q && s2_q.kind == ENTRY_WORD && s2_q.info[0];
      s3_body_q <= s2_valid_q && s2_q.kind == ENTRY_WORD && !s2_q.info[0];
      s3_last_q <= s2_valid_q && s2_q.kind == ENTRY_LAST;
      s3_error_q <= s2_valid_q && s2_q.kind == ENTRY_ERROR;
      s3_count_q <= s2_valid_q && s2_q.kind == ENTRY_COUNT;
      s3_last_bytes_q <= s2_valid_q && s2_q.kind == ENTRY_LAST && s2_q.info != 3'd0 && s2_q.info != LAST_OVERSIZE;
      s3_oversize_q <= s2_valid_q && s2_q.kind == ENTRY_LAST && s2_q.info == LAST_OVERSIZE;
      s3_tbl_valid_q <= s2_tbl_valid_q;
      s3_crc_good_q <= crc == 16'd0;
      s3_length_ok_q <= s2_length_q >= 10'(MIN_FRAME_BYTES);
      s3_cost_q <= 4'((s2_length_q + 10'd63) >> 6);
      s3_payload_q <= 9'(s2_length_q - 10'd6);
    end
  end

  // STAGE 3: CROSSPOINT WRITE
  logic       s3_end;
  logic       routed;
  logic [3:0] dest_onehot;
  logic       frame_active_q;
  logic       frame_routed_q;
  logic [3:0] frame_dest_q;
  logic [4:0] frame_count_q;
  logic [7:0] frame_addr_q;
  logic [7:0] frame_tag_q;
  logic       flush_drop;

  assign s3_end = s3_last_q || s3_error_q;
  assign routed = s3_tbl_valid_q && route_valid;
  assign dest_onehot = 4'b0001 << route_dest;
  assign flush_drop = flush && frame_active_q && !s1_valid_q && !s2_valid_q && !s3_valid_q;

  assign xp_first = s3_head_q;
  assign xp_wdata = s3_data_q;
  assign xp_write = s3_head_q ? (routed ? dest_onehot : 4'b0000)
                            : frame_dest_q & {4{s3_body_q || s3_last_bytes_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      frame_routed_q <= 1'b0;
      frame_dest_q <= '0;
      frame_count_q <= '0;
      frame_addr_q <= '0;
      frame_tag_q <= '0;
    end else if (s3_head_q) begin
      frame_active_q <= 1'b1;
      frame_routed_q <= routed;
      frame_dest_q <= routed ? dest_onehot : 4'b0000;
      frame_count_q <= s3_data_q[12:8];
      frame_addr_q <= s3_data_q[7:0];
      frame_tag_q <= s3_data_q[23:16];
    end else if (s3_end || flush_drop) begin
      frame_active_q <= 1'b0;
      frame_dest_q <= '0;
    end
  end

  // STAGE 3: OUTCOME
  logic is_code;
  logic is_abort;
  logic crc_fail;
  logic overflow;
  logic good_crc;
  logic no_room;
  logic no_route;
  logic frame_ok;

  assign is_code = s3_error_q && !s3_info_q[0];
  assign is_abort = s3_error_q && s3_info_q[0];
  assign crc_fail = s3_last_q && !s3_oversize_q && (!frame_active_q || !s3_length_ok_q || !s3_crc_good_q);
  assign overflow = |(frame_dest_q & xp_overflow);
  assign no_room = s3_last_q && !s3_oversize_q && !crc_fail && overflow;
  assign good_crc = s3_last_q && !s3_oversize_q && !crc_fail && !overflow;
  assign no_route = good_crc && !frame_routed_q;
  assign frame_ok = good_crc && frame_routed_q;

  assign xp_commit = frame_dest_q & {4{frame_ok}};
  assign xp_discard = frame_dest_q & {4{(s3_end && !frame_ok) || flush_drop}};

  // The crosspoint stores its descriptor in the cycle after the commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_payload <= '0;
      commit_addr <= '0;
      commit_tag <= '0;
    end else if (s3_end) begin
      commit_payload <= s3_payload_q;
      commit_addr <= frame_addr_q;
      commit_tag <= frame_tag_q;
    end
  end

  // TRUSTED COUNTS
  logic       trusted;
  logic [4:0] count_value;
  logic [4:0] missing;         // M
  logic       lost;
  logic [4:0] recovered;
  logic       behind;          // M > 16: the count went backwards
  logic [4:0] base_count;
  logic [4:0] route_return;

  assign trusted = link_up && (good_crc || (s3_count_q && counts_open));
  assign count_value = s3_count_q ? s3_data_q[4:0] : frame_count_q;
  assign missing = count_value - expected_q;
  assign lost = trusted && missing != 5'd0;
  assign recovered = (lost && missing <= 5'(LANE_CREDITS)) ? missing : 5'd0;
  assign behind = missing > 5'(LANE_CREDITS);

  // A count that went backwards keeps E, so the same blocks are never returned twice
  assign base_count = behind ? expected_q : count_value;
  assign route_return = (no_route && link_up) ? 5'(s3_cost_q) : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_q <= '0;
      return_blocks <= '0;
    end else begin
      if (!link_up) begin
        expected_q <= '0;
      end else if (trusted) begin
        expected_q <= base_count + (good_crc ? 5'(s3_cost_q) : 5'd0);
      end
      return_blocks <= recovered + route_return;
    end
  end

  // EVENTS
  // Each event waits in a small counter, so two pulses of one bit are STAT_GAP_CYCLES apart.
  logic [NUM_STATS-1:0][1:0] event_add;
  logic [NUM_STATS-1:0][1:0] pending_q;
  logic [NUM_STATS-1:0][1:0] gap_q;
  logic [NUM_STATS-1:0]      fire;
  logic [1:0]                second;

  assign second = s3_error_q ? s3_info_q[2:1] : SECOND_NONE;

  always_comb begin
    event_add = '0;
    event_add[STAT_FRAME_OK] = 2'(frame_ok);
    event_add[STAT_CRC_ERR] = 2'(crc_fail) + 2'(second == SECOND_CRC);
    event_add[STAT_CODE_ERR] = 2'(is_code) + 2'(second == SECOND_CODE);
    event_add[STAT_ABORT] = 2'(is_abort) + 2'(second == SECOND_ABORT) + 2'(flush_drop);
    event_add[STAT_OVERSIZE] = 2'(s3_oversize_q || no_room);
    event_add[STAT_NO_ROUTE] = 2'(no_route);
    event_add[STAT_LOST] = 2'(lost);
    event_add[STAT_LINE_ERR] = 2'(line_error);
  end

  for (genvar b = 0; b < NUM_STATS; b++) begin : g_event
    logic [2:0] total;

    assign fire[b] = pending_q[b] != 2'd0 && gap_q[b] == 2'd0;
    assign total = 3'(pending_q[b]) + 3'(event_add[b]) - 3'(fire[b]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q[b] <= '0;
        gap_q[b] <= '0;
        stat_event[b] <= 1'b0;
      end else begin
        pending_q[b] <= (total > 3'd3) ? 2'd3 : total[1:0];
        gap_q[b] <= fire[b] ? 2'(STAT_GAP_CYCLES - 1) : gap_q[b] - 2'(gap_q[b] != 2'd0);
        stat_event[b] <= fire[b];
      end
    end
  end

  // CLOCK ENABLE AND STATUS
  // The gate also runs during reset, so the gated registers see their reset in simulation too
  assign stages_empty = !s1_valid_q && !s2_valid_q && !s3_valid_q;
  assign busy = !rst_n || take || s1_valid_q || s2_valid_q || s3_valid_q || (flush && frame_active_q)
             || pending_q != '0 || gap_q != '0 || line_error || (!link_up && expected_q != 5'd0)
             || return_blocks != 5'd0;
  assign idle = !s1_valid_q && !s2_valid_q && !s3_valid_q && !frame_active_q;

  // CHECKS
  // A header is handled in stage 3 (written to its crosspoint, or found without a route) within 5 cycles
  logic [5:1] head_age_q;
  logic [5:1] head_done;

  always_comb begin
    head_done = '0;
    for (int k = 1; k <= 5; k++) begin
      if (s3_head_q && head_age_q[k] && (head_age_q >> k) == '0) begin
        head_done[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_age_q <= '0;
    end else begin
      head_age_q <= {head_age_q[4:1] & ~head_done[4:1], fifo_pop && fifo_in.kind == ENTRY_WORD && fifo_in.info[0]};
      assert (!head_age_q[5] || head_done[5]);
      assert (!s3_head_q || head_age_q != '0);
      assert (!(xp_commit != 4'd0 && overflow));
      assert (!(s3_head_q && frame_active_q));
    end
  end

endmodule
