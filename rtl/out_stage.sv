// Output stage: word queue, ring address assignment and the valid/ready memory write port.
module out_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ARBITER
  input  logic        take,
  output logic        room,

  // ENCODER
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [38:0] in_code,

  // RING
  input  logic        ring_enable,
  input  logic        ring_full,
  input  logic [23:0] ring_addr,
  output logic        advance,
  output logic        advance_last,
  output logic        done_last,
  output logic        drop_frame,
  output logic        busy,
  output logic        active,           // a word is owed, queued or at the port

  // MEMORY WRITE PORT
  output logic        mem_valid,
  output logic [38:0] mem_data,
  output logic [23:0] mem_addr,
  input  logic        mem_ready
);

  // A grant reaches the head of the queue four cycles later, so at full rate four
  // words are owed when the next grant is decided. Room is registered and counts
  // one grant ahead, which makes five words, and a word held at the port for one
  // cycle makes six: the queue then still holds the word for the cycle after the
  // stall, while the grant that room withheld is on its way.
  localparam int DEPTH = 6;

  // QUEUE
  logic [39:0] queue [DEPTH];   // {last, code}
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  count;
  logic        dropping;        // the rest of the current frame is discarded
  logic        mem_last;
  logic [3:0]  reserved;        // words granted and not yet in the output register or discarded
  logic        stall;

  // HEAD OF THE QUEUE
  // An empty queue passes the encoder word straight to the output register.
  logic        head_valid;
  logic [39:0] head;
  logic        port_free;
  logic        discard;
  logic        taken;
  logic        push;
  logic        pull;
  logic        holding;

  assign holding = count != 3'd0;
  assign head_valid = holding | in_valid;
  assign head = holding ? queue[read_index] : {in_last, in_code};
  assign port_free = ~mem_valid | mem_ready;

  assign discard = head_valid & (dropping | ~ring_enable);
  assign advance = head_valid & ~dropping & ring_enable & ~ring_full & port_free;
  assign advance_last = head[39];
  assign taken = discard | advance;
  assign push = in_valid & (holding | ~taken);
  assign pull = taken & holding;

  assign done_last = mem_valid & mem_ready & mem_last;
  assign drop_frame = discard & ~dropping;
  assign busy = head_valid | mem_valid;
  assign room = ~stall;

  // QUEUE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      dropping <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (pull) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      count <= count + 3'(push) - 3'(pull);
      if (discard) begin
        dropping <= ~head[39];
      end
    end
  end

  // QUEUE ENTRIES
  // Each arriving word is written at the write index, which the credit keeps
  // free, and the index moves only when the word stays in the queue.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(in_valid & (write_index == 3'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [39:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {in_last, in_code};
    end

    assign queue[e] = entry;
  end

  // CREDIT
  // Room is registered and assumes a grant in the current cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      stall <= 1'b0;
    end else begin
      reserved <= reserved + 4'(take) - 4'(taken);
      stall <= (reserved - 4'(taken)) >= 4'(DEPTH - 1);
    end
  end

  // CLOCK ENABLE
  // The credit counts a word from its grant to the port, and the registered stall follows the count one
  // edge later. A grant comes only with a request, which the arbiter's enable covers.
  assign active = !rst_n || busy || reserved != 4'd0 || stall;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
    end else if (advance) begin
      mem_valid <= 1'b1;
    end else if (mem_ready) begin
      mem_valid <= 1'b0;
    end
  end

  logic port_clk;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    mem_data <= head[38:0];
    mem_addr <= ring_addr;
    mem_last <= head[39];
  end

  // ASSERTIONS
  // Every word granted seven or more cycles ago has reached the port or been
  // discarded, when memN_ready was high and the ring had room over that time.
  logic [3:0] granted_total;
  logic [3:0] arrived_total;
  logic [3:0] granted_before [6];
  logic [6:0] clear_history;
  logic       checking;
  logic       clear_now;
  logic [3:0] late;         // words granted seven cycles ago or earlier and still owed

  assign clear_now = mem_ready & ~(ring_enable & ring_full);
  assign late = granted_before[5] - arrived_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      granted_total <= '0;
      arrived_total <= '0;
      clear_history <= '0;
      for (int k = 0; k < 6; k++) begin
        granted_before[k] <= '0;
      end
    end else begin
      checking <= 1'b1;
      granted_total <= granted_total + 4'(take);
      arrived_total <= arrived_total + 4'(taken);
      clear_history <= {clear_history[5:0], clear_now};
      granted_before[0] <= granted_total;
      for (int k = 1; k < 6; k++) begin
        granted_before[k] <= granted_before[k - 1];
      end
    end
  end

  // checking starts at a random value where the state does, so the checks also wait for rst_n
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(&clear_history) || late == 4'd0 || late[3])
        else $error("out_stage: a grant took more than 7 cycles to reach the memory port");
      assert (!(&clear_history[1:0]) || room)
        else $error("out_stage: no room while the memory port and the ring keep up");
      assert (!push || pull || count < 3'(DEPTH))
        else $error("out_stage: queue overflow");
    end
  end

endmodule
