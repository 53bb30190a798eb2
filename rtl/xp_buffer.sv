// Crosspoint buffer that holds committed frames in a ring of sixteen 64-byte blocks.
module xp_buffer
  import rtr_pkg::*;
(
  input  logic        clk,              // core gate, feeds the read-side gate
  input  logic        write_clk,        // ingress path clock
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // WRITE SIDE
  input  logic        wr_en,
  input  logic        wr_first,         // the frame's header word, the frame starts a new block
  input  logic [31:0] wr_data,
  input  logic        commit,
  input  logic        discard,
  input  logic [8:0]  commit_payload,   // valid in the cycle after commit
  input  logic [7:0]  commit_addr,
  input  logic [7:0]  commit_tag,
  output logic        frame_overflow,   // a word of this frame found no free block

  // READ SIDE
  input  logic        xp_gnt,
  output logic        xp_req,
  output logic        xp_last,
  output logic [31:0] xp_data,
  output logic        xp_valid,

  // BLOCKS
  output logic [3:0]  return_blocks,    // blocks of a frame read out, one cycle
  output logic [4:0]  blocks_held,

  output logic        active            // the read side or the descriptor store moves
);

  logic        read_clk;
  logic [31:0] read_data;

  // WRITE SIDE STATE
  logic [7:0] wr_addr_q;         // next word of the frame being written
  logic [3:0] start_block_q;     // first block of the frame being written
  logic [3:0] frame_blocks_q;    // blocks the frame being written has entered
  logic       overflow_q;

  // DESCRIPTORS
  // P is held as its body word count ceil(P / 4) and its two low bits, so the grant logic needs
  // no adder behind the descriptor multiplexer.
  logic [6:0] desc_body [DESC_DEPTH];
  logic [1:0] desc_low [DESC_DEPTH];
  logic [7:0] desc_addr [DESC_DEPTH];
  logic [7:0] desc_tag [DESC_DEPTH];
  logic [3:0] desc_blocks [DESC_DEPTH];
  logic       store_q;           // committed last cycle, descriptor written now
  logic [3:0] store_blocks_q;
  logic [3:0] tail_q;
  logic [4:0] held_q;            // blocks of stored frames not yet read out

  // WRITE ADDRESS AND FREE BLOCKS
  logic [7:0] a_addr;
  logic       entering;
  logic [5:0] blocks_in_use;
  logic       room;
  logic       write_ok;
  logic       overflow_now;
  logic [3:0] blocks_now;

  assign a_addr = wr_first ? {start_block_q, 4'd0} : wr_addr_q;
  assign entering = wr_first || wr_addr_q[3:0] == 4'd0;
  assign blocks_in_use = 6'(held_q) + (store_q ? 6'(store_blocks_q) : 6'd0) + (wr_first ? 6'd0 : 6'(frame_blocks_q));
  assign room = blocks_in_use < 6'(XP_BLOCKS);
  assign write_ok = wr_en && (wr_first || !overflow_q) && (!entering || room);
  assign overflow_now = wr_en && entering && !room;
  assign frame_overflow = (overflow_q && !wr_first) || overflow_now;
  assign blocks_now = (wr_first ? 4'd0 : frame_blocks_q) + 4'(write_ok && entering);

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_q <= '0;
      start_block_q <= '0;
      frame_blocks_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (write_ok) begin
        wr_addr_q <= a_addr + 8'd1;
      end
      if (commit) begin
        start_block_q <= start_block_q + blocks_now;
      end
      if (commit || discard) begin
        frame_blocks_q <= '0;
        overflow_q <= 1'b0;
      end else if (wr_en) begin
        frame_blocks_q <= blocks_now;
        overflow_q <= frame_overflow;
      end
    end
  end

  // MEMORY
  logic       take;
  logic       at_header;
  logic [7:0] rd_addr;

  sram_2p_256x32 u_sram (
    .scan_mode(scan_mode),
    .a_clk(write_clk),
    .a_wr(write_ok),
    .a_addr(a_addr),
    .a_wdata(wr_data),
    .b_clk(read_clk),
    .b_rd(take && !at_header),
    .b_addr(rd_addr),
    .b_rdata(read_data)
  );

  // READ-SIDE CLOCK GATE
  logic [4:0] count_q;           // visible frames whose words are not all granted
  logic       commit_q;          // descriptor stored last cycle, visible from now on
  logic       take_header_q;
  logic       take_body_q;
  logic       take_last_q;

  // The gate also runs during reset, so the gated registers see their reset in simulation too
  assign active = !rst_n || count_q != 5'd0 || store_q || commit_q || take_header_q || take_body_q || xp_valid
               || return_blocks != 4'd0;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // DESCRIPTOR STORE
  // The commit is taken ahead of the read gate, so the late commit decision never reaches a gate enable.
  // The block count loads only with a commit and is zero whenever store_q is, so it needs no edge of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q <= 1'b0;
      store_blocks_q <= '0;
    end else begin
      store_q <= commit;
      store_blocks_q <= commit ? blocks_now : 4'd0;
      assert (!commit || !frame_overflow);
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (store_q) begin
      tail_q <= tail_q + 4'd1;
    end
  end

  logic [6:0] commit_body;       // ceil(P / 4)

  assign commit_body = 7'((commit_payload + 9'd3) >> 2);

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_desc
    always_ff @(posedge read_clk) begin
      if (store_q && tail_q == 4'(i)) begin
        desc_body[i] <= commit_body;
        desc_low[i] <= commit_payload[1:0];
        desc_addr[i] <= commit_addr;
        desc_tag[i] <= commit_tag;
        desc_blocks[i] <= store_blocks_q;
      end
    end
  end

  // READ STATE
  // xp_gnt arrives late in the cycle, so it steers only single-bit registers, each through one
  // multiplexer between prepared values. The head pointer is one-hot for the same reason. The
  // counters and the read address follow one cycle later from the registered grant, and the values
  // for the current cycle are rebuilt from them.
  logic [DESC_DEPTH-1:0] head_q; // head frame, one-hot, follows the grant at once
  logic                  at_header_q;       // the next grant takes the header word
  logic [6:0]            body_left_q;       // body words of the head frame not yet granted
  logic [6:0]            header_body_q;     // body words of the frame whose header was granted
  logic [7:0]            rd_addr_q;         // next body word
  logic [3:0]            rd_block_q;        // first block of the head frame
  logic [3:0]            pop_blocks_q;      // blocks of the frame whose last word was granted
  logic [1:0]            payload_low_q;

  logic [4:0]            count;
  logic [6:0]            body_left;
  logic [3:0]            rd_block;
  logic [6:0]            head_body_words;
  logic [3:0]            head_blocks;
  logic [1:0]            head_low;
  logic [7:0]            head_addr;
  logic [7:0]            head_tag;

  assign count = count_q + 5'(commit_q) - 5'(take_last_q);
  assign at_header = take_last_q || (at_header_q && !take_header_q);
  assign body_left = take_header_q ? header_body_q : take_body_q ? body_left_q - 7'd1 : body_left_q;
  assign rd_block = take_last_q ? rd_block_q + pop_blocks_q : rd_block_q;
  assign rd_addr = take_last_q ? {rd_block, 4'd1} : take_body_q ? rd_addr_q + 8'd1 : rd_addr_q;

  always_comb begin
    head_body_words = '0;
    head_blocks = '0;
    head_low = '0;
    head_addr = '0;
    head_tag = '0;
    for (int i = 0; i < DESC_DEPTH; i++) begin
      head_body_words = head_body_words | ({7{head_q[i]}} & desc_body[i]);
      head_blocks = head_blocks | ({4{head_q[i]}} & desc_blocks[i]);
      head_low = head_low | ({2{head_q[i]}} & desc_low[i]);
      head_addr = head_addr | ({8{head_q[i]}} & desc_addr[i]);
      head_tag = head_tag | ({8{head_q[i]}} & desc_tag[i]);
    end
  end

  // GRANT
  logic pop;

  assign take = xp_gnt && xp_req;
  assign pop = take && xp_last;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      xp_req <= 1'b0;
      xp_last <= 1'b0;
      take_header_q <= 1'b0;
      take_body_q <= 1'b0;
      take_last_q <= 1'b0;
      head_q <= DESC_DEPTH'(1);
    end else begin
      xp_req <= pop ? count > 5'd1 : count != 5'd0;
      xp_last <= take ? (at_header ? head_body_words == 7'd1 : !xp_last && body_left == 7'd2) : xp_last;
      take_header_q <= take && at_header;
      take_body_q <= take && !at_header;
      take_last_q <= pop;
      head_q <= pop ? {head_q[DESC_DEPTH-2:0], head_q[DESC_DEPTH-1]} : head_q;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      count_q <= '0;
      at_header_q <= 1'b1;
      body_left_q <= '0;
      header_body_q <= '0;
      rd_addr_q <= 8'd1;
      rd_block_q <= '0;
      pop_blocks_q <= '0;
      payload_low_q <= '0;
      held_q <= '0;
    end else begin
      commit_q <= store_q;
      count_q <= count;
      at_header_q <= at_header;
      body_left_q <= body_left;
      header_body_q <= head_body_words;
      rd_addr_q <= rd_addr;
      rd_block_q <= rd_block;
      pop_blocks_q <= head_blocks;
      payload_low_q <= head_low;
      held_q <= held_q + (store_q ? 5'(store_blocks_q) : 5'd0) - (take_last_q ? 5'(pop_blocks_q) : 5'd0);
    end
  end

  // READ PIPELINE
  // B_DOUT is captured with no logic in front; the header word and the byte mask join after the registers.
  logic [31:0] read_q;
  logic [8:0]  header_payload;
  logic [31:0] header_word_q;
  logic        header_sel_q;
  logic [3:0]  byte_mask_q;
  logic [3:0]  last_mask;

  always_ff @(posedge read_clk) begin
    read_q <= read_data;
  end

  assign header_payload = (head_low == 2'd0) ? {head_body_words, 2'b00} : {head_body_words - 7'd1, head_low};

  always_comb begin
    unique case (payload_low_q)
      2'd1: last_mask = 4'b0001;
      2'd2: last_mask = 4'b0011;
      2'd3: last_mask = 4'b0111;
      default: last_mask = 4'b1111;
    endcase
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word_q <= '0;
      header_sel_q <= 1'b0;
      byte_mask_q <= '0;
      xp_valid <= 1'b0;
      return_blocks <= '0;
    end else begin
      header_word_q <= {head_tag, head_addr, 7'd0, header_payload};
      header_sel_q <= take_header_q;
      byte_mask_q <= take_body_q ? (take_last_q ? last_mask : 4'b1111) : 4'b0000;
      xp_valid <= take_header_q || take_body_q;
      return_blocks <= take_last_q ? pop_blocks_q : 4'd0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign xp_data[8 * b +: 8] = ({8{header_sel_q}} & header_word_q[8 * b +: 8])
                               | ({8{byte_mask_q[b]}} & read_q[8 * b +: 8]);
  end

  assign blocks_held = held_q + (store_q ? 5'(store_blocks_q) : 5'd0) + 5'(frame_blocks_q);

  // CHECKS
  // The read-side clock runs whenever a block is held, so these checks see every write that matters
  logic [3:0] free_block_q;      // oldest block still held
  logic [3:0] block_offset;

  assign block_offset = a_addr[7:4] - free_block_q;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_block_q <= '0;
    end else begin
      if (take_last_q) begin
        free_block_q <= free_block_q + pop_blocks_q;
      end
      assert (!xp_gnt || xp_req);
      assert (count <= 5'(DESC_DEPTH));
      assert (!write_ok || {1'b0, block_offset} >= held_q);
    end
  end

endmodule
