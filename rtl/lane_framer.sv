// Lane framer that finds frames and count sets and packs them into receive FIFO entries.
module lane_framer
  import rtr_pkg::*;
(
  input  logic            clk,              // free-running, for the line errors
  input  logic            assembly_clk,     // lane gate, for frames and count sets
  input  logic            rst_n,
  input  logic            sym_valid,
  input  logic [1:0][7:0] sym_byte,
  input  logic [1:0]      sym_k,
  input  logic [1:0]      sym_code_error,
  input  logic [1:0]      sym_disp_error,
  output logic            entry_valid,
  output fifo_entry_t     entry,
  output logic            line_error_toggle,
  output logic            active            // enable of the lane gate
);

  // STATE
  logic        in_frame_q;
  logic [31:0] word_q;
  logic [1:0]  fill_q;          // bytes already in word_q
  logic        header_q;        // the next full word is the frame's header word
  logic [9:0]  bytes_q;         // frame bytes kept, at most MAX_FRAME_BYTES
  logic        oversize_q;
  logic [1:0]  set_state_q;     // 0 none, 1 after COUNT, 2 after C
  logic [7:0]  set_count_q;
  logic [1:0]  line_gap_q;

  logic        in_frame;
  logic [31:0] word;
  logic [1:0]  fill;
  logic        header;
  logic [9:0]  bytes;
  logic        oversize;
  logic [1:0]  set_state;
  logic [7:0]  set_count;
  logic        line_error;
  logic        out_valid;
  fifo_entry_t out;
  logic [1:0]  sym_error;
  logic [1:0]  sym_control;
  logic [1:0]  sym_data;

  // SYMBOL CLASSES
  assign sym_error = {2{sym_valid}} & (sym_code_error | sym_disp_error);
  assign sym_control = {2{sym_valid}} & ~sym_error & sym_k;
  assign sym_data = {2{sym_valid}} & ~sym_error & ~sym_k;

  // TWO SYMBOLS IN ORDER
  always_comb begin
    in_frame = in_frame_q;
    word = word_q;
    fill = fill_q;
    header = header_q;
    bytes = bytes_q;
    oversize = oversize_q;
    set_state = set_state_q;
    set_count = set_count_q;
    line_error = 1'b0;
    out_valid = 1'b0;
    out = '0;

    for (int i = 0; i < 2; i++) begin

      // Code and disparity errors
      if (sym_error[i]) begin
        set_state = 2'd0;
        if (!in_frame) begin
          line_error = 1'b1;
        end else if (out_valid && out.kind == ENTRY_ERROR) begin
          out.info[2:1] = SECOND_CODE;
        end else begin
          out_valid = 1'b1;
          out = {ENTRY_ERROR, 3'd0, 32'd0};
        end
        in_frame = 1'b0;

      // Control characters
      end else if (sym_control[i]) begin
        set_state = 2'd0;
        if (in_frame) begin
          if (sym_byte[i] == K_EOF) begin
            if (out_valid && out.kind == ENTRY_ERROR) begin
              out.info[2:1] = SECOND_CRC;
            end else if (oversize) begin
              out_valid = 1'b1;
              out = {ENTRY_LAST, LAST_OVERSIZE, 32'd0};
            end else if (out_valid && out.kind == ENTRY_WORD) begin
              out.kind = ENTRY_LAST;
              out.info = 3'd4;
            end else begin
              out_valid = 1'b1;
              out = {ENTRY_LAST, 1'b0, fill, word};
            end
          end else if (out_valid && out.kind == ENTRY_ERROR) begin
            out.info[2:1] = (sym_byte[i] == K_ABORT) ? SECOND_ABORT : SECOND_CODE;
          end else begin
            out_valid = 1'b1;
            out = {ENTRY_ERROR, 2'b00, sym_byte[i] == K_ABORT, 32'd0};
          end
          in_frame = 1'b0;
        end else if (sym_byte[i] == K_COUNT) begin
          set_state = 2'd1;
        end
        if (sym_byte[i] == K_SOF) begin
          in_frame = 1'b1;
          fill = 2'd0;
          header = 1'b1;
          bytes = 10'd0;
          oversize = 1'b0;
        end

      // Frame bytes
      end else if (sym_data[i] && in_frame) begin
        if (bytes == 10'(MAX_FRAME_BYTES)) begin
          oversize = 1'b1;
        end else begin
          // A fixed index for each byte lane: a variable part-select here is written out by Yosys as a select
          // with a negative offset, which Verilator drops, so sign-off's mutant runs lost bytes 1 to 3
          for (int lane = 0; lane < 4; lane++) begin
            if (fill == 2'(lane)) begin
              word[8 * lane +: 8] = sym_byte[i];
            end
          end
          bytes = bytes + 10'd1;
          if (fill == 2'd3) begin
            out_valid = 1'b1;
            out = {ENTRY_WORD, 2'b00, header, word};
            header = 1'b0;
          end
          fill = fill + 2'd1;
        end

      // Count set bytes between frames
      end else if (sym_data[i] && set_state == 2'd1) begin
        set_count = sym_byte[i];
        set_state = 2'd2;
      end else if (sym_data[i] && set_state == 2'd2) begin
        if (sym_byte[i] == ~set_count && set_count[7:5] == 3'd0) begin
          out_valid = 1'b1;
          out = {ENTRY_COUNT, 3'd0, {27'd0, set_count[4:0]}};
        end
        set_state = 2'd0;
      end
    end
  end

  // REGISTERS
  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      word_q <= '0;
      fill_q <= '0;
      header_q <= 1'b0;
      bytes_q <= '0;
      oversize_q <= 1'b0;
      set_state_q <= '0;
      set_count_q <= '0;
      entry_valid <= 1'b0;
      entry <= '0;
    end else begin
      in_frame_q <= in_frame;
      word_q <= word;
      fill_q <= fill;
      header_q <= header;
      bytes_q <= bytes;
      oversize_q <= oversize;
      set_state_q <= set_state;
      set_count_q <= set_count;
      entry_valid <= out_valid;
      entry <= out;
    end
  end

  // CLOCK ENABLE
  // Out of frame and count set, an idle character changes no register above. The entry returns to
  // zero on the edge after a write, which entry_valid keeps open.
  logic [1:0] sym_idle;

  assign sym_idle = ~{2{sym_valid}} | (sym_control & {sym_byte[1] == K_IDLE, sym_byte[0] == K_IDLE});
  assign active = !rst_n || in_frame_q || set_state_q != 2'd0 || entry_valid || !(&sym_idle);

  // LINE ERRORS
  // Errors outside frames leave as a toggle, at most one per LINE_ERR_GAP_CYCLES, so that the
  // core side sees every change through its two-stage synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_gap_q <= '0;
      line_error_toggle <= 1'b0;
    end else if (line_error && line_gap_q == 2'd0) begin
      line_gap_q <= 2'(LINE_ERR_GAP_CYCLES - 1);
      line_error_toggle <= ~line_error_toggle;
    end else if (line_gap_q != 2'd0) begin
      line_gap_q <= line_gap_q - 2'd1;
    end
  end

endmodule
