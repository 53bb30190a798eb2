// AXI4-Lite register block: control, interrupt, table writes, ring register bus and event counters.
module axi_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // AXI4-LITE
  input  logic            axi_awvalid,
  output logic            axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0]     axi_awaddr,   // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic            axi_wvalid,
  output logic            axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     axi_wdata,    // no register has bits above 23
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0]     axi_araddr,   // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,
  output logic            irq,

  // CORE STATUS (clk_core registers, read as they stand)
  input  logic [3:0][7:0] stat_pending,     // one event or more in the last clk_cfg cycle
  input  logic [3:0][7:0] stat_second,      // two events
  input  logic [3:0]      tail_pending,
  input  logic [3:0]      link,
  input  logic [3:0]      tbl_live,
  input  logic [3:0]      tbl_valid,

  // CONTROL
  output logic [3:0]      arb_rr,
  output logic [3:0]      tbl_swap,
  output logic [3:0]      tbl_wr_en,
  output logic [7:0]      tbl_wr_addr,
  output logic [15:0]     tbl_wr_data,

  // RING REGISTER BUS
  output logic            ring_write,
  output logic [1:0]      ring_write_dest,
  output logic [2:0]      ring_write_reg,
  output logic [23:0]     ring_write_data,
  output logic [1:0]      ring_read_dest,
  output logic [2:0]      ring_read_reg,
  input  logic [23:0]     ring_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5202;   // revision 2 (release 1.6)
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Local registers by word address
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] REG_TBL_CMD = 3'd4;
  localparam logic [2:0] REG_LINK = 3'd5;
  // Ring registers by word address
  localparam logic [2:0] RING_TAIL = 3'd3;

  // ADDRESS DECODE
  // Every register is a whole word, and address bits 1:0 are not decoded.
  typedef struct packed {
    logic local_reg;
    logic ring;
    logic counter;
    logic table_entry;
  } region_t;

  function automatic region_t decode(input logic [10:0] word);
    region_t region;
    region.local_reg = (word[10:6] == 5'h00) && (word[5:0] <= 6'd5);
    region.ring = (word[10:6] == 5'h01) && !word[5] && (word[2:0] <= 3'd5);
    region.counter = (word[10:6] == 5'h02) && !word[5];
    region.table_entry = word[10];
    return region;
  endfunction

  // CHANNEL STATE
  logic        accepting;       // out of reset for a cycle
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [10:0] write_word;
  logic [23:0] write_data;
  logic        write_whole;     // every byte strobe set
  logic [10:0] read_word;
  logic [1:0]  write_wait;
  logic        write_error;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic execute;
  logic read_now;
  logic b_done;
  logic r_done;

  assign axi_awready = accepting & ~aw_held;
  assign axi_wready = accepting & ~w_held;
  assign axi_arready = accepting & ~ar_held;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign b_done = axi_bvalid & axi_bready;
  assign r_done = axi_rvalid & axi_rready;

  // A write takes effect on the edge after its last handshake, which is the edge on
  // which a read accepted with it samples, so that read returns the value before the write.
  assign execute = aw_held & w_held & (write_wait == 2'd0) & ~axi_bvalid;
  assign read_now = ar_held & ~axi_rvalid;

  // WRITE DECODE
  // A write to a read-only register (ID, LINK and each ring's RING_TAIL) is not taken: it is answered SLVERR, and no
  // strobe below acts on it.
  region_t     write_region;
  logic        write_read_only;
  logic        write_ok;
  logic [2:0]  write_reg;
  logic [1:0]  write_group;     // destination, partition or counter bank

  assign write_region = decode(write_word);
  assign write_reg = write_word[2:0];
  assign write_read_only = (write_region.local_reg & ((write_reg == REG_ID) | (write_reg == REG_LINK)))
                         | (write_region.ring & (write_reg == RING_TAIL));
  assign write_ok = write_whole & |write_region & ~write_read_only;
  assign write_group = write_region.table_entry ? write_word[9:8] : write_word[4:3];

  logic do_ctrl;
  logic do_irq_status;
  logic do_irq_enable;
  logic do_tbl_cmd;
  logic do_ring;
  logic do_counter;
  logic do_table;

  assign do_ctrl = execute & write_ok & write_region.local_reg & (write_reg == REG_CTRL);
  assign do_irq_status = execute & write_ok & write_region.local_reg & (write_reg == REG_IRQ_STATUS);
  assign do_irq_enable = execute & write_ok & write_region.local_reg & (write_reg == REG_IRQ_ENABLE);
  assign do_tbl_cmd = execute & write_ok & write_region.local_reg & (write_reg == REG_TBL_CMD);
  assign do_ring = execute & write_ok & write_region.ring;
  assign do_counter = execute & write_ok & write_region.counter;
  assign do_table = execute & write_ok & write_region.table_entry;

  // CLOCK GATES
  logic access_clk;
  logic [3:0] count_clk;

  // The gates also run during reset, so the gated registers see their reset in simulation too
  clock_gate u_access_gate (
    .clk(clk),
    .enable(!rst_n | aw_take | w_take | ar_take | read_now | execute),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  for (genvar n = 0; n < 4; n++) begin : g_count_gate
    clock_gate u_count_gate (
      .clk(clk),
      .enable(!rst_n | (|stat_pending[n]) | (do_counter & (write_group == 2'(n)))),
      .test_enable(scan_en),
      .gated_clk(count_clk[n])
    );
  end

  // WRITE CHANNEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_wait <= '0;
      axi_bvalid <= 1'b0;
    end else begin
      accepting <= 1'b1;
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (b_done) begin
        aw_held <= 1'b0;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end else if (b_done) begin
        w_held <= 1'b0;
      end

      // The response follows two cycles later, once a ring register or table swap
      // has been taken by clk_core, on the edge that writes a table entry.
      if (execute) begin
        write_wait <= 2'd1;
      end else if (write_wait == 2'd1) begin
        write_wait <= 2'd2;
      end else if (write_wait == 2'd2) begin
        write_wait <= 2'd0;
        axi_bvalid <= 1'b1;
      end else if (b_done) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (aw_take) begin
      write_word <= axi_awaddr[12:2];
    end
    if (w_take) begin
      write_data <= axi_wdata[23:0];
      write_whole <= &axi_wstrb;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_error <= 1'b0;
    end else if (execute) begin
      write_error <= ~write_ok;
    end
  end

  assign axi_bresp = write_error ? SLVERR : OKAY;

  // CONTROL REGISTERS
  logic [7:0] irq_enable;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      arb_rr <= '0;
      irq_enable <= '0;
    end else begin
      if (do_ctrl) begin
        arb_rr <= write_data[3:0];
      end
      if (do_irq_enable) begin
        irq_enable <= write_data[7:0];
      end
    end
  end

  // TABLE AND RING REQUESTS
  // Strobes last one clk_cfg cycle, and their data holds until the next write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_swap <= '0;
      tbl_wr_en <= '0;
      ring_write <= 1'b0;
    end else begin
      tbl_swap <= do_tbl_cmd ? write_data[3:0] : 4'd0;
      tbl_wr_en <= do_table ? 4'(1) << write_group : 4'd0;
      ring_write <= do_ring;
    end
  end

  always_ff @(posedge access_clk) begin
    if (do_table) begin
      tbl_wr_addr <= write_word[7:0];
      tbl_wr_data <= write_data[15:0];
    end
    if (do_ring) begin
      ring_write_dest <= write_group;
      ring_write_reg <= write_reg;
      ring_write_data <= write_data;
    end
  end

  // EVENT COUNTERS
  logic [511:0] count;          // 16 bits per counter, partition-major

  for (genvar n = 0; n < 4; n++) begin : g_bank
    for (genvar k = 0; k < 8; k++) begin : g_counter
      logic [15:0] value;
      logic        clear;
      logic [16:0] sum;

      assign clear = do_counter & (write_group == 2'(n)) & (write_reg == 3'(k));
      // Saturating add of up to two events
      assign sum = {1'b0, value} + {15'd0, stat_second[n][k], stat_pending[n][k] & ~stat_second[n][k]};

      always_ff @(posedge count_clk[n] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (clear) begin
          value <= '0;
        end else begin
          value <= sum[15:0] | {16{sum[16]}};
        end
      end

      assign count[128 * n + 16 * k +: 16] = value;
    end
  end

  // INTERRUPT
  logic [7:0] irq_status;
  logic [7:0] irq_set;
  logic [7:0] irq_clear;
  logic [7:0] status_next;
  logic [7:0] enable_next;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      irq_set[n] = tail_pending[n];
      irq_set[4 + n] = |(stat_pending[n] & 8'b0011_1110);
    end
  end

  assign irq_clear = do_irq_status ? write_data[7:0] : 8'd0;
  assign status_next = irq_set | (irq_status & ~irq_clear);
  assign enable_next = do_irq_enable ? write_data[7:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= status_next;
      irq <= |(status_next & enable_next);
    end
  end

  // READ CHANNEL
  region_t     read_region;
  logic [2:0]  read_reg;
  logic [1:0]  read_group;
  logic [31:0] read_value;

  assign read_region = decode(read_word);
  assign read_reg = read_word[2:0];
  assign read_group = read_word[4:3];
  assign ring_read_dest = read_group;
  assign ring_read_reg = read_reg;

  always_comb begin
    read_value = '0;
    if (read_region.local_reg) begin
      case (read_reg)
        REG_ID: read_value = ID_VALUE;
        REG_CTRL: read_value = {28'd0, arb_rr};
        REG_IRQ_STATUS: read_value = {24'd0, irq_status};
        REG_IRQ_ENABLE: read_value = {24'd0, irq_enable};
        REG_TBL_CMD: read_value = {24'd0, tbl_valid, tbl_live};
        REG_LINK: read_value = {28'd0, link};
        default: read_value = '0;
      endcase
    end else if (read_region.ring) begin
      read_value = {8'd0, ring_read_data};
    end else if (read_region.counter) begin
      read_value = {16'd0, count[16 * {read_group, read_reg} +: 16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (r_done) begin
        ar_held <= 1'b0;
      end
      if (read_now) begin
        axi_rvalid <= 1'b1;
      end else if (r_done) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (ar_take) begin
      read_word <= axi_araddr[12:2];
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= '0;
      axi_rresp <= OKAY;
    end else if (read_now) begin
      axi_rdata <= read_value;
      axi_rresp <= |read_region ? OKAY : SLVERR;
    end
  end

endmodule
