// Ring queue registers and write address generator of one output.
module queue_addr (
  input  logic        clk,
  input  logic        rst_n,            // rst_core_n
  input  logic        regs_rst_n,       // rst_cfg_n, asserted on a clk_core edge
  input  logic        core_alive,       // synchronized copy of rst_core_n
  input  logic        scan_en,
  input  logic        cfg_phase,

  // REGISTER BUS (clk_cfg)
  input  logic        bus_write,
  input  logic [2:0]  bus_write_reg,
  input  logic [23:0] bus_write_data,
  input  logic        bus_read,
  input  logic [2:0]  bus_read_reg,
  output logic [23:0] bus_read_data,

  // OUTPUT STAGE
  input  logic        stage_busy,
  input  logic        advance,
  input  logic        advance_last,
  input  logic        done_last,
  input  logic        drop_frame,
  output logic        ring_enable,
  output logic        ring_full,
  output logic [23:0] ring_addr,
  output logic        tail_moved,
  output logic        tail_due,         // a frame's last word waits at the port, tail_moved may follow
  output logic        active            // a register write, a pointer move, or either reset
);

  localparam logic [2:0] REG_BASE = 3'd0;
  localparam logic [2:0] REG_SIZE = 3'd1;
  localparam logic [2:0] REG_HEAD = 3'd2;
  localparam logic [2:0] REG_TAIL = 3'd3;
  localparam logic [2:0] REG_CTRL = 3'd4;
  localparam logic [2:0] REG_DROPS = 3'd5;

  logic [23:0] base;
  logic [23:0] size;
  logic [23:0] head;
  logic [23:0] tail;
  logic [23:0] offset;          // ring offset of the word at the port input
  logic [23:0] next_offset;     // offset after it
  logic [23:0] pending_tail;    // tail once the last word in the output register is written
  logic        pending_valid;
  logic        settle;          // next_offset steps past the head after an enable
  logic        count_drops;     // the ring was enabled since the last reset
  logic [15:0] drops;

  // BUS WRITES
  // A bus write holds for a whole clk_cfg cycle and acts only in its first clk_core cycle.
  logic write_pulse;
  logic write_base;
  logic write_size;
  logic write_head;
  logic write_ctrl;
  logic clear_drops;
  logic init;
  logic restart;
  logic reload;

  assign write_pulse = bus_write & cfg_phase;
  assign write_base = write_pulse & (bus_write_reg == REG_BASE) & ~ring_enable;
  assign write_size = write_pulse & (bus_write_reg == REG_SIZE) & ~ring_enable;
  assign write_head = write_pulse & (bus_write_reg == REG_HEAD);
  assign write_ctrl = write_pulse & (bus_write_reg == REG_CTRL);
  assign clear_drops = write_pulse & (bus_write_reg == REG_DROPS);
  assign init = write_ctrl & bus_write_data[0] & ~ring_enable;

  // rst_core_n keeps the software registers and moves the write pointer and the tail to
  // the head. The core clock runs during the reset, so they load the head on each edge.
  assign restart = ~core_alive;
  assign reload = init | restart;

  // RESETS
  // The software registers clear with rst_cfg_n only, and the enable and frame
  // state with either reset.
  logic either_rst_n;

  assign either_rst_n = rst_n & regs_rst_n;

  // CLOCK GATES
  // The ring registers are read through the bus multiplexer as they stand, so a read needs no edge
  logic base_clk;
  logic size_clk;
  logic head_clk;
  logic pointer_clk;

  // The gates also run during reset, so the gated registers see their reset in simulation too
  clock_gate u_base_gate (
    .clk(clk),
    .enable(!regs_rst_n | write_base),
    .test_enable(scan_en),
    .gated_clk(base_clk)
  );

  clock_gate u_size_gate (
    .clk(clk),
    .enable(!regs_rst_n | write_size),
    .test_enable(scan_en),
    .gated_clk(size_clk)
  );

  clock_gate u_head_gate (
    .clk(clk),
    .enable(!regs_rst_n | write_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  logic pointer_enable;

  assign pointer_enable = !regs_rst_n | write_pulse | stage_busy | settle | restart;
  assign active = !rst_n | pointer_enable;

  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  // CONFIGURATION
  always_ff @(posedge base_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      base <= '0;
    end else begin
      base <= bus_write_data;
    end
  end

  always_ff @(posedge size_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      size <= '0;
    end else begin
      size <= bus_write_data;
    end
  end

  always_ff @(posedge head_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      head <= '0;
    end else begin
      head <= bus_write_data;
    end
  end

  always_ff @(posedge clk or negedge either_rst_n) begin
    if (!either_rst_n) begin
      ring_enable <= 1'b0;
    end else if (write_ctrl) begin
      ring_enable <= bus_write_data[0];
    end
  end

  // WRITE POINTER
  // After an enable next_offset equals the head for one cycle, which reads as a
  // full ring and holds the first word until the offset has stepped.
  logic [23:0] step_offset;

  assign step_offset = (next_offset + 24'd1 == size) ? 24'd0 : next_offset + 24'd1;
  assign ring_full = next_offset == head;
  assign ring_addr = base + offset;

  always_ff @(posedge pointer_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      offset <= '0;
      next_offset <= '0;
    end else if (reload) begin
      offset <= head;
      next_offset <= head;
    end else if (settle) begin
      next_offset <= step_offset;
    end else if (advance) begin
      offset <= next_offset;
      next_offset <= step_offset;
    end
  end

  // TAIL
  assign tail_moved = done_last & pending_valid & ~init;
  assign tail_due = pending_valid;

  always_ff @(posedge pointer_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      tail <= '0;
      pending_tail <= '0;
    end else begin
      if (reload) begin
        tail <= head;
      end else if (tail_moved) begin
        tail <= pending_tail;
      end
      if (advance && advance_last) begin
        pending_tail <= next_offset;
      end
    end
  end

  always_ff @(posedge clk or negedge either_rst_n) begin
    if (!either_rst_n) begin
      settle <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      settle <= init;
      if (init) begin
        pending_valid <= 1'b0;
      end else if (advance) begin
        pending_valid <= advance_last;
      end else if (done_last) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // DROPPED FRAMES
  // Counting starts again only at the next enable, so a frame cut by a reset is never
  // counted, however late its remaining words reach the output stage.
  always_ff @(posedge clk or negedge either_rst_n) begin
    if (!either_rst_n) begin
      count_drops <= 1'b0;
    end else if (init) begin
      count_drops <= 1'b1;
    end
  end

  always_ff @(posedge pointer_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      drops <= '0;
    end else if (clear_drops) begin
      drops <= '0;
    end else if (drop_frame && count_drops && !(&drops)) begin
      drops <= drops + 16'd1;
    end
  end

  // BUS READS
  always_comb begin
    bus_read_data = '0;
    if (bus_read) begin
      case (bus_read_reg)
        REG_BASE: bus_read_data = base;
        REG_SIZE: bus_read_data = size;
        REG_HEAD: bus_read_data = head;
        REG_TAIL: bus_read_data = tail;
        REG_CTRL: bus_read_data = {23'd0, ring_enable};
        REG_DROPS: bus_read_data = {8'd0, drops};
        default: bus_read_data = '0;
      endcase
    end
  end

endmodule
