`timescale 1ns/1ps

module rtr_tb;
  import rtr_tb_pkg::*;

  // CLOCKS AND RESETS
  logic        clk_core = 1'b0;
  logic        rx_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  // The resets start released and fall 1 ns in (power_on), so that their falling edge clears a random start state
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        rx_rst_n [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  initial begin : core_clock
    real period;
    real high;
    if ($value$plusargs("period_ns=%f", period))
      clk_core_period = period;
    high = $floor(clk_core_period * 500.0) / 1000.0;
    forever begin
      #(clk_core_period - high) clk_core = !functional_stopped;
      #(high) clk_core = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : rx_clock
    initial begin
      real high;
      #($urandom_range(100, 9900) / 1000.0);
      forever begin
        high = $floor(rx_period[lane] * 500.0) / 1000.0;
        #(high) rx_clk[lane] = !functional_stopped;
        #(rx_period[lane] - high) rx_clk[lane] = 1'b0;
      end
    end
  end

  // SCAN CLOCK AND MODE
  // In scan mode the functional clocks stop low and scan_clk drives every domain, so the lane and link models
  // take scan_clk in their place.
  localparam real SCAN_PERIOD = 40.0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  bit   scan_running = 0;
  logic model_core_clk;
  logic model_rx_clk [4];

  initial begin : scan_clock
    forever begin
      #(SCAN_PERIOD / 2.0) scan_clk = scan_running;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
  end

  assign model_core_clk = clk_core | scan_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : model_clock
    assign model_rx_clk[lane] = rx_clk[lane] | scan_clk;
  end

  // DESIGN
  logic [19:0] rx_sym [4] = '{default: '0};
  logic [4:0]  rx_credit [4] = '{default: '0};
  logic        rx_link [4] = '{default: '0};
  logic [38:0] mem_data [4] = '{default: '0};
  logic [23:0] mem_addr [4] = '{default: '0};
  logic        mem_valid [4] = '{default: '0};
  logic        mem_ready [4] = '{default: '0};
  logic        clk_cfg_out = '0;
  logic        axi_awvalid = '0;
  logic        axi_awready = '0;
  logic [12:0] axi_awaddr = '0;
  logic        axi_wvalid = '0;
  logic        axi_wready = '0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid = '0;
  logic        axi_bready = '0;
  logic [1:0]  axi_bresp = '0;
  logic        axi_arvalid = '0;
  logic        axi_arready = '0;
  logic [12:0] axi_araddr = '0;
  logic        axi_rvalid = '0;
  logic        axi_rready = '0;
  logic [31:0] axi_rdata = '0;
  logic [1:0]  axi_rresp = '0;
  logic        irq = '0;
  logic [13:0] scan_out = '0;

  rtr_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rx_clk0     (rx_clk[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx_sym0     (rx_sym[0]),
    .rx_sym1     (rx_sym[1]),
    .rx_sym2     (rx_sym[2]),
    .rx_sym3     (rx_sym[3]),
    .rx_credit0  (rx_credit[0]),
    .rx_credit1  (rx_credit[1]),
    .rx_credit2  (rx_credit[2]),
    .rx_credit3  (rx_credit[3]),
    .rx_link0    (rx_link[0]),
    .rx_link1    (rx_link[1]),
    .rx_link2    (rx_link[2]),
    .rx_link3    (rx_link[3]),
    .mem0_data   (mem_data[0]),
    .mem1_data   (mem_data[1]),
    .mem2_data   (mem_data[2]),
    .mem3_data   (mem_data[3]),
    .mem0_addr   (mem_addr[0]),
    .mem1_addr   (mem_addr[1]),
    .mem2_addr   (mem_addr[2]),
    .mem3_addr   (mem_addr[3]),
    .mem0_valid  (mem_valid[0]),
    .mem1_valid  (mem_valid[1]),
    .mem2_valid  (mem_valid[2]),
    .mem3_valid  (mem_valid[3]),
    .mem0_ready  (mem_ready[0]),
    .mem1_ready  (mem_ready[1]),
    .mem2_ready  (mem_ready[2]),
    .mem3_ready  (mem_ready[3]),
    .rst_cfg_n   (rst_cfg_n),
    .clk_cfg_out (clk_cfg_out),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (1'b0),
    .scan_in     (14'd0),
    .scan_out    (scan_out)
  );

  // LANES, MEMORY PORTS AND AXI MASTER
  for (genvar lane = 0; lane < 4; lane++) begin : lane_model
    lane_tx #(.LANE(lane)) u_lane (
      .rx_clk     (model_rx_clk[lane]),
      .rx_rst_n   (rx_rst_n[lane]),
      .clk_core   (model_core_clk),
      .rst_core_n (rst_core_n),
      .rx_credit  (rx_credit[lane]),
      .rx_link    (rx_link[lane]),
      .rx_sym     (rx_sym[lane])
    );
  end

  for (genvar dest = 0; dest < 4; dest++) begin : memory_model
    mem_port #(.DEST(dest)) u_mem (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .mem_valid  (mem_valid[dest]),
      .mem_addr   (mem_addr[dest]),
      .mem_data   (mem_data[dest]),
      .mem_ready  (mem_ready[dest])
    );
  end

  axi_master u_axi (
    .clk_cfg_out (clk_cfg_out),
    .rst_cfg_n   (rst_cfg_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq)
  );

  // CONFIGURATION CLOCK CHECKS
  real last_core_rise = 0.0;
  real cfg_edge_at = 0.0;
  int  core_edges_in_reset = 0;
  int  core_edges_since_release = -1;
  int  restart_worst = 0;

  always @(posedge clk_core) begin
    last_core_rise = $realtime;
    if (!rst_core_n)
      core_edges_in_reset++;
    else
      core_edges_in_reset = 0;
    if (core_edges_since_release >= 0)
      core_edges_since_release++;
    if (core_edges_since_release > 4) begin
      fail("clk_cfg_out did not restart within four clk_core cycles after rst_core_n");
      core_edges_since_release = -1;
    end
  end

  always @(posedge rst_core_n)
    core_edges_since_release = 0;

  // In scan mode the divider runs on scan_clk
  always @(posedge scan_clk)
    last_core_rise = $realtime;

  always @(negedge clk_core)
    if (core_edges_in_reset > 4 && clk_cfg_out !== 1'b0)
      fail("clk_cfg_out is not stopped low while rst_core_n is asserted");

  always @(clk_cfg_out) begin
    if ($realtime > 0.0 && cfg_edge_at > 0.0 && $realtime - cfg_edge_at < clk_core_period - 0.01)
      fail($sformatf("clk_cfg_out phase of %.3f ns, shorter than a clk_core period", $realtime - cfg_edge_at));
    cfg_edge_at = $realtime;
    if (clk_cfg_out === 1'b1) begin
      if ($realtime - last_core_rise > 0.001)
        fail("clk_cfg_out rose away from a rising edge of clk_core");
      if (core_edges_in_reset > 4)
        fail("clk_cfg_out runs while rst_core_n is asserted");
      if (core_edges_since_release > restart_worst)
        restart_worst = core_edges_since_release;
      core_edges_since_release = -1;
    end
  end

  // OUTPUTS IN RESET
  // A reset clears the outputs that it covers as it asserts, and its two-stage synchronizer keeps them at their
  // reset values through the first clock edge after the release. Edges are counted on the clock that the
  // domain runs on, scan_clk in scan mode.
  // From a random start a register whose reset synchronizer already reads low sees no reset edge, so in
  // simulation the power-on reset acts on the domain's first clock edge, and is judged from there.
  int core_released_edges = 3;
  int cfg_released_edges = 3;
  int lane_released_edges [4] = '{default: 3};
  int lane_reset_edges [4] = '{default: 0};
  bit powered = 0;
  bit core_acted = 0;
  bit cfg_acted = 0;
  real core_released_at = 0.0;
  real cfg_released_at = 0.0;
  real lane_released_at [4] = '{default: 0.0};

  always @(negedge rst_core_n)
    core_acted = powered;

  always @(posedge rst_core_n) begin
    core_released_edges = 0;
    core_released_at = $realtime;
  end

  always @(negedge rst_cfg_n)
    cfg_acted = powered;

  always @(posedge rst_cfg_n) begin
    cfg_released_edges = 0;
    cfg_released_at = $realtime;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_release_edges
    always @(posedge rx_rst_n[lane]) begin
      lane_released_edges[lane] = 0;
      lane_released_at[lane] = $realtime;
    end

    always @(negedge rx_rst_n[lane])
      lane_reset_edges[lane] = powered ? 1 : 0;
  end

  // An edge at the instant of the release is not counted, since the synchronizer may take it either way
  always @(posedge model_core_clk) begin
    if (!rst_core_n)
      core_acted = 1;
    if (core_released_edges < 3 && $realtime > core_released_at)
      core_released_edges++;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_released_edges[lane] < 3 && $realtime > lane_released_at[lane])
        lane_released_edges[lane]++;
      if (!rx_rst_n[lane] && lane_reset_edges[lane] < 3)
        lane_reset_edges[lane]++;
    end
  end

  always @(posedge clk_cfg_out) begin
    if (!rst_cfg_n)
      cfg_acted = 1;
    if (cfg_released_edges < 3 && $realtime > cfg_released_at)
      cfg_released_edges++;
  end

  always @(negedge clk_core) begin
    bit core_held;
    bit cfg_held;
    core_held = core_acted && (!rst_core_n || core_released_edges < 2);
    cfg_held = cfg_acted && (!rst_cfg_n || cfg_released_edges < 2);
    if (!scan_phase) begin
      for (int lane = 0; lane < 4; lane++) begin
        bit lane_held;
        lane_held = lane_reset_edges[lane] > 0 && (!rx_rst_n[lane] || lane_released_edges[lane] < 2);
        if ((core_held || lane_held) && rx_link[lane] !== 1'b0)
          fail($sformatf("rx_link%0d is high in reset or in the first cycle after it", lane));
        // The credit count clears with the link, one edge after a lane reset asserts
        if ((core_held || (lane_held && lane_reset_edges[lane] > 1)) && rx_credit[lane] !== 5'd0)
          fail($sformatf("rx_credit%0d is %b in reset or in the first cycle after it", lane, rx_credit[lane]));
      end
      for (int dest = 0; dest < 4; dest++)
        if (core_held && mem_valid[dest] !== 1'b0)
          fail($sformatf("mem%0d_valid is high in rst_core_n or in the first cycle after it", dest));
      if (cfg_held && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq} !== 6'b0)
        fail($sformatf("AXI ready, valid or irq (%b) high in rst_cfg_n or in the first clk_cfg cycle after it",
                       {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq}));
    end
  end

  // AXI HELPERS
  task automatic reg_write(logic [12:0] address, logic [31:0] data);
    logic [1:0] response;
    real accepted;
    real answered;
    bit completed;
    u_axi.write(address, data, 4'hF, $urandom_range(0, 2), response, accepted, answered, completed);
    if (!completed)
      fail($sformatf("AXI write of %h to %h did not complete", data, address));
    else if (response != 2'b00)
      fail($sformatf("AXI write of %h to %h answered %0d", data, address, response));
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    real accepted;
    real answered;
    bit completed;
    u_axi.read(address, data, response, accepted, answered, completed);
    if (!completed)
      fail($sformatf("AXI read of %h did not complete", address));
    else if (response != 2'b00)
      fail($sformatf("AXI read of %h answered %0d", address, response));
  endtask

  task automatic reg_expect(logic [12:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic tail_check(int dest, output logic [23:0] tail);
    logic [31:0] data;
    logic [1:0] response;
    real accepted;
    real answered;
    bit completed;
    u_axi.read(ring_reg(dest, RING_TAIL), data, response, accepted, answered, completed);
    tail = data[23:0];
    if (completed && !tail_valid(dest, data[23:0], answered))
      fail($sformatf("RING_TAIL of ring %0d is %h, not the end of a frame whose words were all accepted", dest, data[23:0]));
  endtask

  // A read-only register answers every write SLVERR and keeps its value, with whole strobes and partial ones
  task automatic read_only_check(logic [12:0] address, string name, logic [31:0] value);
    logic [3:0] strobes [4] = '{4'hF, 4'hF, 4'b0011, 4'b1100};
    logic [31:0] patterns [4];
    logic [31:0] data;
    logic [1:0] response;
    real accepted;
    real answered;
    bit completed;
    patterns = '{32'hFFFF_FFFF, ~value, ~value, 32'hFFFF_FFFF};
    foreach (strobes[i]) begin
      u_axi.write(address, patterns[i], strobes[i], i % 3, response, accepted, answered, completed);
      if (!completed || response != 2'b10)
        fail($sformatf("write of %h with wstrb %b to the read-only %s answered %0d, expected SLVERR", patterns[i],
                       strobes[i], name, response));
      u_axi.read(address, data, response, accepted, answered, completed);
      if (!completed || response != 2'b00 || data !== value)
        fail($sformatf("read of %s after a write of %h with wstrb %b answered %0d with %h, expected OKAY and %h", name,
                       patterns[i], strobes[i], response, data, value));
    end
  endtask

  // TABLE AND RINGS
  // Addresses 40h to 47h route to (address + shift) mod 4, and 7Eh has an invalid entry.
  localparam logic [7:0] NO_ROUTE_ADDRESS = 8'h7E;

  function automatic logic [15:0] table_entry(int shift, int address);
    if (address >= 'h40 && address < 'h48)
      return {1'b1, 13'd0, 2'((address - 'h40 + shift) % 4)};
    return 16'h0003;
  endfunction

  int route_shift = 0;             // the shift that both halves of every table hold

  function automatic logic [7:0] address_for(int dest);
    return 8'('h40 + (dest - route_shift + 4) % 4 + 4 * $urandom_range(0, 1));
  endfunction

  task automatic table_write(int part, int shift, int first = 'h40, int last = 'h47);
    for (int address = first; address <= last; address++)
      reg_write(table_reg(part, address), table_entry(shift, address));
    if (first == 'h40)
      reg_write(table_reg(part, NO_ROUTE_ADDRESS), table_entry(shift, NO_ROUTE_ADDRESS));
  endtask

  task automatic table_install(int shift);
    for (int part = 0; part < 4; part++)
      table_write(part, shift);
    reg_write(REG_TBL_CMD, 32'hF);
    for (int part = 0; part < 4; part++)
      table_write(part, shift);
    route_shift = shift;
  endtask

  // Reads which halves are live after a reset met a swap, so the model follows the design.
  task automatic table_sync();
    logic [31:0] data;
    reg_read(REG_TBL_CMD, data);
    for (int part = 0; part < 4; part++) begin
      live_half[part] = data[part];
      table_valid[part] = data[4 + part];
      epoch_open(part, $realtime, $realtime);
    end
  endtask

  function automatic logic [23:0] ring_base_of(int dest);
    return 24'h10_0000 * (dest + 1) + 24'h100 * dest;
  endfunction

  task automatic ring_program(int dest, logic [23:0] base, logic [23:0] size, logic [23:0] head);
    reg_write(ring_reg(dest, RING_CTRL), 0);
    reg_write(ring_reg(dest, RING_BASE), base);
    reg_write(ring_reg(dest, RING_SIZE), size);
    reg_write(ring_reg(dest, RING_HEAD), head);
    reg_write(ring_reg(dest, RING_CTRL), 1);
  endtask

  task automatic rings_default();
    for (int dest = 0; dest < 4; dest++)
      ring_program(dest, ring_base_of(dest), 24'h2000, 24'h0);
  endtask

  // TRAFFIC HELPERS
  function automatic frame send(int lane, int length, logic [7:0] address, injection_t kind = INJ_NONE, int where = 0);
    frame item;
    lane_job job;
    item = new(lane, length, address, kind, where);
    job = new(JOB_FRAME, item);
    jobs[lane].push_back(job);
    return item;
  endfunction

  function automatic void gap(int lane, int cycles);
    lane_job job;
    job = new(JOB_GAP, null, cycles);
    jobs[lane].push_back(job);
  endfunction

  function automatic void wait_full(int lane);
    lane_job job;
    job = new(JOB_WAIT_FULL);
    jobs[lane].push_back(job);
  endfunction

  function automatic void line_error(int lane, bit disparity);
    lane_job job;
    job = new(JOB_LINE_ERR);
    job.disparity = disparity;
    jobs[lane].push_back(job);
  endfunction

  function automatic frame forced_frame(int lane, int length, logic [7:0] address);
    frame item;
    lane_job job;
    item = new(lane, length, address);
    job = new(JOB_FORCED, item);
    jobs[lane].push_front(job);
    return item;
  endfunction

  function automatic int random_length();
    case ($urandom_range(0, 5))
      0:       return $urandom_range(8, 24);
      1:       return $urandom_range(500, 512);
      default: return $urandom_range(8, 512);
    endcase
  endfunction

  function automatic bit lanes_quiet();
    for (int lane = 0; lane < 4; lane++)
      if (jobs[lane].size() > 0 || lane_busy[lane])
        return 0;
    return 1;
  endfunction

  function automatic bit frames_open();
    for (int lane = 0; lane < 4; lane++)
      foreach (pending[lane][i])
        if (must_deliver(pending[lane][i]) && !pending[lane][i].delivered)
          return 1;
    return 0;
  endfunction

  task automatic wait_links(real limit = 8000.0);
    real start;
    bit up;
    start = $realtime;
    do begin
      #50;
      up = 1;
      for (int lane = 0; lane < 4; lane++)
        up &= rx_link[lane] === 1'b1 && lane_link_seen[lane];
      if ($realtime - start > limit) begin
        fail("the lane links did not come up");
        return;
      end
    end while (!up);
  endtask

  // Waits for every lane job and every frame that must arrive, then reports those that never did.
  task automatic drain(real limit = 120000.0);
    real start;
    start = $realtime;
    while (!lanes_quiet() && $realtime - start < limit)
      #100;
    while (frames_open() && $realtime - start < limit)
      #100;
    #600;
    for (int lane = 0; lane < 4; lane++) begin
      frame left [$];
      left = pending[lane];
      foreach (left[i])
        if (must_deliver(left[i]) && !left[i].delivered) begin
          logic [4:0] mask;
          mask = route_mask(left[i]);
          for (int dest = 0; dest < 4; dest++)
            if (mask == 5'(1 << dest))
              frame_missing(dest, left[i], "frame never delivered");
          foreach (pending[lane][j])
            if (pending[lane][j] == left[i]) begin
              pending[lane].delete(j);
              break;
            end
        end
    end
    if (!lanes_quiet()) begin
      fail("lane jobs still waiting at the end of a phase");
      for (int lane = 0; lane < 4; lane++)
        $display("lane %0d: %0d jobs, busy %0d, link %0d, %0d credits", lane, jobs[lane].size(), lane_busy[lane],
                 lane_link_seen[lane], lane_available[lane]);
    end
  endtask

  // COUNTERS, TAILS AND DROPS
  function automatic void measure_start();
    for (int lane = 0; lane < 4; lane++) begin
      history[lane].delete();
      lost_expected[lane] = 0;
      line_low[lane] = 0;
      line_high[lane] = 0;
    end
  endfunction

  task automatic counters_clear();
    for (int lane = 0; lane < 4; lane++)
      for (int kind = 0; kind < 8; kind++)
        reg_write(counter_reg(lane, kind), 32'h0);
    measure_start();
  endtask

  task automatic counters_check(string phase);
    int low [8];
    int high [8];
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      expected_counters(lane, low, high);
      for (int kind = 0; kind < 8; kind++) begin
        reg_read(counter_reg(lane, kind), data);
        if (data[31:16] != 0 || data[15:0] < low[kind] || data[15:0] > high[kind])
          fail($sformatf("%s: lane %0d counter %s is %0d, expected %0d to %0d", phase, lane, OUTCOME_NAME[kind],
                         data, low[kind], high[kind]));
      end
    end
  endtask

  task automatic rings_check(string phase);
    logic [23:0] tail;
    logic [31:0] data;
    for (int dest = 0; dest < 4; dest++) begin
      tail_check(dest, tail);
      if (ring_enabled[dest] && tail_offsets[dest].size() > 0 && tail != tail_offsets[dest][$])
        fail($sformatf("%s: RING_TAIL of ring %0d is %h once idle, the last frame ends at %h", phase, dest, tail,
                       tail_offsets[dest][$]));
      reg_read(ring_reg(dest, RING_DROPS), data);
      if (data != ring_drops[dest])
        fail($sformatf("%s: RING_DROPS of ring %0d is %0d, %0d frames were seen dropped", phase, dest, data, ring_drops[dest]));
    end
  endtask

  // RESETS
  task automatic power_on();
    if ($realtime == 0.0)
      #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      rx_rst_n[lane] = 1'b0;
    for (int part = 0; part < 4; part++)
      table_reset(part, 1, 0.0);
    ring_core_reset(0.0);
    #($urandom_range(200, 260));
    for (int lane = 0; lane < 4; lane++)
      rx_rst_n[lane] = 1'b1;
    rst_core_n = 1'b1;
    repeat (10)
      @(posedge clk_cfg_out);
    rst_cfg_n = 1'b1;
    repeat (2)
      @(posedge clk_cfg_out);
    powered = 1;
  endtask

  task automatic setup();
    power_on();
    reg_expect(REG_ID, ID_VALUE, "ID");
    table_install(0);
    rings_default();
    wait_links();
  endtask

  function automatic void cfg_model_reset(real now);
    ring_cfg_reset(now);
    for (int dest = 0; dest < 4; dest++) begin
      if (arbiter_round_robin[dest])
        arbiter_changed_at[dest] = now;
      arbiter_round_robin[dest] = 0;
    end
  endfunction

  // rst_core_n alone, or with rst_cfg_n, held for the given clk_core cycles.
  task automatic core_reset(bit with_cfg = 0, int cycles = 16);
    real now;
    now = $realtime;
    rst_core_n = 1'b0;
    if (with_cfg)
      rst_cfg_n = 1'b0;
    for (int part = 0; part < 4; part++)
      table_reset(part, with_cfg, now);
    ring_core_reset(now);
    for (int lane = 0; lane < 4; lane++)
      lane_frames_open(lane, 1.0e30);
    if (with_cfg)
      cfg_model_reset(now);
    #(cycles * clk_core_period);
    rst_core_n = 1'b1;
    if (with_cfg)
      rst_cfg_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles = 8);
    rst_cfg_n = 1'b0;
    cfg_model_reset($realtime);
    #(cycles * 2.0 * clk_core_period);
    rst_cfg_n = 1'b1;
  endtask

  // Frames not surely committed when the lane's reset asserts are open, since both sides of its FIFO flush.
  function automatic void lane_reset_begin(int lane);
    real now;
    now = $realtime;
    rx_rst_n[lane] = 1'b0;
    foreach (pending[lane][i])
      if (!pending[lane][i].ended || now - pending[lane][i].t_eof < commit_time)
        pending[lane][i].may_lost = 1;
  endfunction

  task automatic lane_reset(int lane, int cycles = 16);
    lane_reset_begin(lane);
    #(cycles * rx_period[lane]);
    rx_rst_n[lane] = 1'b1;
  endtask

  // After a reset the ring registers read as the model holds them, the tail at the head and the ring disabled.
  task automatic rings_expect(string what);
    for (int dest = 0; dest < 4; dest++) begin
      reg_expect(ring_reg(dest, RING_BASE), ring_base[dest], $sformatf("RING_BASE of ring %0d %s", dest, what));
      reg_expect(ring_reg(dest, RING_SIZE), ring_size[dest], $sformatf("RING_SIZE of ring %0d %s", dest, what));
      reg_expect(ring_reg(dest, RING_HEAD), ring_head[dest], $sformatf("RING_HEAD of ring %0d %s", dest, what));
      reg_expect(ring_reg(dest, RING_TAIL), ring_head[dest], $sformatf("RING_TAIL of ring %0d %s", dest, what));
      reg_expect(ring_reg(dest, RING_CTRL), 0, $sformatf("RING_CTRL of ring %0d %s", dest, what));
    end
  endtask

  // Moves each ring's head up to its tail, as software that has read every frame.
  task automatic rings_consume();
    logic [23:0] tail;
    for (int dest = 0; dest < 4; dest++)
      if (ring_enabled[dest]) begin
        tail_check(dest, tail);
        reg_write(ring_reg(dest, RING_HEAD), tail);
      end
  endtask

  // Software that frees a small ring by moving its head up to its tail, until every frame is in. A ring that
  // was full must take a word soon after its head moves.
  task automatic ring_consume(int dest, real limit);
    logic [23:0] tail;
    logic [23:0] head;
    int words_before;
    bit was_full;
    real start;
    start = $realtime;
    while ((!lanes_quiet() || frames_open()) && $realtime - start < limit) begin
      #2500;
      head = ring_head[dest];
      tail_check(dest, tail);
      words_before = words_written[dest];
      was_full = ring_pointer[dest] == ((head == 0) ? ring_size[dest] - 1 : head - 1);
      reg_write(ring_reg(dest, RING_HEAD), tail);
      repeat (24)
        @(posedge clk_core);
      if (was_full && (output_in_frame[dest] || frame_waiting(dest, $realtime)) && words_written[dest] == words_before &&
          tail != head)
        fail($sformatf("ring %0d was full and takes no word within 24 clk_core cycles after its head moved", dest));
    end
  endtask

  task automatic random_traffic(int frames, logic [3:0] dests = 4'hF, bit long_frames = 0);
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < frames; i++) begin
        int dest;
        do
          dest = $urandom_range(0, 3);
        while (!dests[dest]);
        void'(send(lane, long_frames ? $urandom_range(400, 512) : random_length(), address_for(dest)));
      end
  endtask

  task automatic wait_credit_step(int lane);
    logic [4:0] last_credit;
    real start;
    start = $realtime;
    @(negedge clk_core);
    last_credit = rx_credit[lane];
    while (rx_credit[lane] == last_credit && $realtime - start < 4000.0) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_frame_end(int lane);
    int seen;
    real start;
    seen = history[lane].size();
    start = $realtime;
    while ((history[lane].size() == seen || !history[lane][$].ended) && $realtime - start < 5000.0)
      @(posedge rx_clk[lane]);
  endtask

  // WORKLOAD
  // The workload measures three mixes: the long frames below, lengths uniform over 8 to 512 bytes, and bursts of
  // one 512-byte frame and sixteen 8-byte frames. Blocks return only when a frame's last word is read, so short
  // frames behind a long one can leave the lane waiting for credits.
  localparam int WORKLOAD_LENGTHS [16] = '{512, 480, 500, 511, 448, 512, 400, 509, 512, 464, 512, 430, 505, 512, 490, 512};
  localparam int MIXED_FRAMES = 40;
  localparam int BURST_GROUPS = 12;
  localparam int BURST_SHORT_FRAMES = 16;
  localparam logic [23:0] WORKLOAD_RING_SIZE = 24'h2_0000;
  bit rings_following = 0;

  task automatic rotating_traffic(int rounds, int fixed_length = 0);
    for (int lane = 0; lane < 4; lane++)
      for (int round = 0; round < rounds; round++) begin
        frame item;
        int length;
        length = fixed_length > 0 ? fixed_length : WORKLOAD_LENGTHS[round % 16];
        item = send(lane, length, address_for((lane + round) % 4));
        item.measured = round < rounds - 1;
      end
  endtask

  // Software that moves every ring's head up to its tail every few microseconds
  task automatic rings_follow();
    while (rings_following) begin
      rings_consume();
      for (int step = 0; step < 8 && rings_following; step++)
        #500;
    end
  endtask

  task automatic workload_start();
    counters_clear();
    credit_waits = '{default: 0};
  endtask

  task automatic workload_finish(string name, output real rate);
    rings_following = 1;
    fork
      rings_follow();
      begin
        drain();
        rings_following = 0;
      end
    join
    rate = lane_mbps();
    for (int lane = 0; lane < 4; lane++)
      $display("%s: lane %0d ran at %.1f Mb/s and waited %0d symbols for credits", name, lane, lane_rate(lane),
               credit_waits[lane]);
    counters_check(name);
    rings_check(name);
  endtask

  task automatic test_workload();
    real long_rate;
    real mixed_rate;
    real burst_rate;
    real lowest;
    setup();
    for (int dest = 0; dest < 4; dest++) begin
      ring_program(dest, ring_base_of(dest), WORKLOAD_RING_SIZE, 24'h0);
      ring_strict[dest] = 1;
    end

    // Long frames, each round into a permutation of the outputs
    workload_start();
    rotating_traffic(24);
    workload_finish("long", long_rate);

    // Uniform lengths, each lane into its own output, measured from the third frame
    workload_start();
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < MIXED_FRAMES + 3; i++) begin
        frame item;
        item = send(lane, $urandom_range(8, 512), address_for(lane));
        item.measured = i >= 2 && i < MIXED_FRAMES + 2;
      end
    workload_finish("mixed", mixed_rate);

    // Bursts, each lane into its own output, measured from the second burst
    workload_start();
    for (int lane = 0; lane < 4; lane++) begin
      for (int group = 0; group <= BURST_GROUPS; group++) begin
        frame item;
        item = send(lane, 512, address_for(lane));
        item.measured = group > 0;
        for (int i = 0; i < BURST_SHORT_FRAMES; i++) begin
          item = send(lane, 8, address_for(lane));
          item.measured = group > 0;
        end
      end
      void'(send(lane, 512, address_for(lane)));
    end
    workload_finish("burst", burst_rate);

    lowest = long_rate;
    if (mixed_rate < lowest)
      lowest = mixed_rate;
    if (burst_rate < lowest)
      lowest = burst_rate;
    $display("FIGURE lane_mbps_long %.1f", long_rate);
    $display("FIGURE lane_mbps_mixed %.1f", mixed_rate);
    $display("FIGURE lane_mbps_burst %.1f", burst_rate);
    $display("FIGURE lane_mbps %.1f", lowest);
  endtask

  // IDLE
  task automatic test_idle();
    setup();
    counters_clear();
    idle_window = 1;
    #20000;
    idle_window = 0;
    for (int dest = 0; dest < 4; dest++)
      if (words_written[dest] != 0)
        fail($sformatf("idle: output %0d wrote %0d words", dest, words_written[dest]));
    for (int lane = 0; lane < 4; lane++)
      if (lane_available[lane] != 16)
        fail($sformatf("idle: lane %0d holds %0d credits, not 16", lane, lane_available[lane]));
    counters_check("idle");
    reg_expect(REG_LINK, 32'hF, "LINK in idle");
  endtask

  // UNIFORM, SINGLE-DESTINATION, 16-BYTE AND STALLED TRAFFIC
  localparam int STALL_PERIODS [6] = '{40, 20, 10, 8, 5, 3};
  localparam int STALL_WINDOW_CYCLES = 2000;
  localparam int STALL_FRAMES = 6;
  localparam logic [23:0] STALL_RING_SIZE = 24'h2_0000;

  task automatic test_traffic();
    setup();
    for (int dest = 0; dest < 4; dest++)
      ring_strict[dest] = 1;

    counters_clear();
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 16; i++) begin
        frame item;
        item = send(lane, random_length(), address_for($urandom_range(0, 3)));
        item.measured = i < 15;
      end
    drain();
    $display("FIGURE uniform_mbps %.1f", lane_mbps());
    counters_check("uniform");

    // Every lane into output 0 by round robin, then into output 1 by fixed priority. Each crosspoint holds
    // two frames, so frames follow each other from two lanes and from two slots of one crosspoint.
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    measure_start();
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 10; i++) begin
        frame item;
        item = send(lane, random_length(), address_for(0));
        item.measured = i < 9;
      end
    drain();
    $display("FIGURE single_mbps %.1f", lane_mbps());
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 5; i++)
        void'(send(lane, $urandom_range(8, 512), address_for(1)));
    drain();

    // 16-byte frames
    measure_start();
    rotating_traffic(120, 16);
    drain();
    $display("FIGURE short_mbps %.1f", lane_mbps());

    // One-cycle stalls on output 0, which every lane feeds with 506-byte frames so that committed frames always
    // wait. A stall may hold a word back, but no ready cycle may pass without one.
    ring_program(0, ring_base_of(0), STALL_RING_SIZE, 24'h0);
    foreach (STALL_PERIODS[k]) begin
      ready_period[0] = STALL_PERIODS[k];
      ready_mode[0] = 3;
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < STALL_FRAMES; i++)
          void'(send(lane, 506, address_for(0)));
      #4000;
      window_ready[0] = 0;
      window_words[0] = 0;
      window_idle[0] = 0;
      stall_window[0] = 1;
      repeat (STALL_WINDOW_CYCLES)
        @(posedge clk_core);
      stall_window[0] = 0;
      $display("output 0 with mem0_ready low one cycle in %0d: %0d words in %0d ready cycles (%.3f), %0d ready cycles idle",
               STALL_PERIODS[k], window_words[0], window_ready[0], real'(window_words[0]) / window_ready[0],
               window_idle[0]);
      if (!frame_waiting(0, $realtime))
        fail($sformatf("stalls one cycle in %0d: no committed frame waits for output 0 at the end of the window",
                       STALL_PERIODS[k]));
      if (window_idle[0] != 0)
        fail($sformatf("output 0 with mem0_ready low one cycle in %0d: %0d ready cycles without a word while frames wait",
                       STALL_PERIODS[k], window_idle[0]));
      rings_consume();
    end
    ready_mode[0] = 0;
    drain();
    rings_check("traffic");
  endtask

  // ERROR CLASSES
  task automatic error_frame(int lane, int length, injection_t kind, int where = 0, logic [7:0] address = 8'h00);
    void'(send(lane, length, address == 0 ? address_for($urandom_range(0, 3)) : address, kind, where));
    void'(send(lane, $urandom_range(8, 300), address_for($urandom_range(0, 3))));
    wait_full(lane);
    gap(lane, 8);
  endtask

  task automatic test_errors();
    logic [31:0] data;
    setup();
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    counters_clear();

    // Every outcome on every lane, each error followed by a good frame that carries a trusted count
    for (int lane = 0; lane < 4; lane++) begin
      error_frame(lane, 100, INJ_CRC, lane * 7);
      error_frame(lane, lane * 2 + 1, INJ_SHORT);
      error_frame(lane, 7, INJ_SHORT);
      error_frame(lane, 300, INJ_ABORT, lane * 40);
      error_frame(lane, 520 + lane * 30, INJ_OVERSIZE);
      error_frame(lane, 200, INJ_INVALID, 2 + lane * 30);
      error_frame(lane, 200, INJ_DISPARITY, lane * 50);
      error_frame(lane, 64, INJ_IDLE_INSIDE, 1 + lane);
      error_frame(lane, 64, INJ_COUNT_INSIDE, 4 + lane * 10);
      error_frame(lane, 120, INJ_SOF_INSIDE, 20 + lane);
      error_frame(lane, 512, INJ_BAD_COUNT);
      error_frame(lane, 80, INJ_NONE, 0, NO_ROUTE_ADDRESS);
      error_frame(lane, 8, INJ_NONE);
      gap(lane, 40);
      line_error(lane, 0);
      gap(lane, 40);
      line_error(lane, 1);
      gap(lane, 40);
    end
    drain();
    counters_check("error classes");
    reg_read(REG_IRQ_STATUS, data);
    if (data[7:4] != 4'hF)
      fail($sformatf("IRQ_STATUS is %h, every lane discarded frames", data));
    if (irq !== 1'b1)
      fail("irq is low with IRQ_STATUS and IRQ_ENABLE set");
    reg_write(REG_IRQ_STATUS, 32'hFF);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");
    repeat (2)
      @(posedge clk_cfg_out);
    if (irq !== 1'b0)
      fail("irq stays high after IRQ_STATUS was cleared");

    // Corrupted SOFs. Lane 0 loses one frame, lane 1 spends all 16 credits on two lost frames and must get
    // them back from count sets in idle, lane 2 sends a COUNT byte with bit 4 flipped, lane 3 loses three.
    counters_clear();
    void'(send(0, 200, address_for(1), INJ_BAD_SOF));
    void'(send(1, 512, address_for(2), INJ_BAD_SOF));
    void'(send(1, 512, address_for(2), INJ_BAD_SOF));
    gap(1, 100);
    void'(send(2, 300, address_for(3)));
    void'(send(2, 512, address_for(3), INJ_BAD_COUNT));
    void'(send(3, 100, address_for(0), INJ_BAD_SOF));
    gap(3, 50);
    void'(send(3, 64, address_for(0), INJ_BAD_SOF));
    void'(send(3, 64, address_for(0), INJ_BAD_SOF));
    // The first good frame brings the lost blocks back only once its CRC is checked, so the rate is measured
    // from the third frame on.
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 12; i++) begin
        frame item;
        item = send(lane, WORKLOAD_LENGTHS[i], address_for((lane + i) % 4));
        item.measured = i >= 2 && i < 11;
      end
    end
    drain();
    for (int lane = 0; lane < 4; lane++)
      if (lane_rate(lane) < 1596.0)
        fail($sformatf("lane %0d ran at %.1f Mb/s after corrupted SOFs, not at full rate", lane, lane_rate(lane)));
    for (int lane = 0; lane < 4; lane++) begin
      int low [8];
      int high [8];
      expected_counters(lane, low, high);
      reg_expect(counter_reg(lane, LINE_ERR), line_low[lane], $sformatf("lane %0d line_err after corrupted SOFs", lane));
      reg_read(counter_reg(lane, LOST), data);
      if (data < low[LOST] || data > high[LOST])
        fail($sformatf("lane %0d lost is %0d after corrupted SOFs, expected %0d to %0d", lane, data, low[LOST], high[LOST]));
    end
    reg_expect(counter_reg(2, CRC_ERR), 1, "lane 2 crc_err after a corrupted COUNT");

    // A burst of code errors in idle counts once per four rx_clk cycles at most
    counters_clear();
    for (int i = 0; i < 8; i++)
      line_error(0, i[0]);
    gap(0, 60);
    drain();
    reg_read(counter_reg(0, LINE_ERR), data);
    if (data < 1 || data > 2)
      fail($sformatf("a burst of 8 code errors in 4 rx_clk cycles counted %0d line errors", data));

    // Counters and drops clear on a write
    reg_write(counter_reg(0, LINE_ERR), 32'h1234);
    reg_expect(counter_reg(0, LINE_ERR), 0, "line_err after a write");
    rings_check("errors");
  endtask

  // REGISTERS AND ROUTING TABLE
  task automatic register_checks();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    real accepted;
    real answered;
    real read_accepted;
    real read_answered;
    bit completed;
    bit read_completed;
    bit same_cycle;
    logic [12:0] unmapped [8] = '{13'h0018, 13'h001C, 13'h00FC, 13'h0118, 13'h013C, 13'h0180, 13'h0280, 13'h0FFC};

    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after a write of ones");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE after a write of ones");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_LINK, 32'hF, "LINK");
    reg_expect(REG_TBL_CMD, {24'd0, 4'hF, 1'(live_half[3]), 1'(live_half[2]), 1'(live_half[1]), 1'(live_half[0])}, "TBL_CMD");
    for (int dest = 0; dest < 4; dest++) begin
      reg_expect(ring_reg(dest, RING_BASE), ring_base[dest], "RING_BASE");
      reg_expect(ring_reg(dest, RING_SIZE), ring_size[dest], "RING_SIZE");
      reg_expect(ring_reg(dest, RING_HEAD), ring_head[dest], "RING_HEAD");
      reg_expect(ring_reg(dest, RING_CTRL), 1, "RING_CTRL");
    end

    foreach (unmapped[i]) begin
      u_axi.read(unmapped[i], data, response, accepted, answered, completed);
      if (!completed || response != 2'b10 || data != 0)
        fail($sformatf("read of unmapped %h answered %0d with %h, expected SLVERR and zero", unmapped[i], response, data));
      u_axi.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, response, accepted, answered, completed);
      if (!completed || response != 2'b10)
        fail($sformatf("write of unmapped %h answered %0d, expected SLVERR", unmapped[i], response));
    end
    u_axi.write(REG_ID, 32'h0, 4'hF, 0, response, accepted, answered, completed);
    if (!completed || response != 2'b10)
      fail($sformatf("write of the read-only ID answered %0d, expected SLVERR", response));
    u_axi.read(REG_ID | 13'h3, data, response, accepted, answered, completed);
    if (!completed || response != 2'b00 || data != ID_VALUE)
      fail($sformatf("read of ID with address bits 1:0 set answered %0d with %h", response, data));
    u_axi.read(table_reg(1, 'h41), data, response, accepted, answered, completed);
    if (!completed || response != 2'b00 || data != 0)
      fail($sformatf("read of a table entry answered %0d with %h, expected OKAY and zero", response, data));

    // Writes with a clear strobe bit change nothing
    u_axi.write(REG_CTRL, 32'h5, 4'b0111, 0, response, accepted, answered, completed);
    if (!completed || response != 2'b10)
      fail($sformatf("write with wstrb 0111 answered %0d, expected SLVERR", response));
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write with a clear strobe bit");
    u_axi.write(ring_reg(0, RING_HEAD), 32'h10, 4'b1110, 1, response, accepted, answered, completed);
    if (!completed || response != 2'b10)
      fail($sformatf("write with wstrb 1110 answered %0d, expected SLVERR", response));
    reg_expect(ring_reg(0, RING_HEAD), ring_head[0], "RING_HEAD after a write with a clear strobe bit");
    u_axi.write(table_reg(0, 'h40), 32'h0000_8003, 4'b0011, 2, response, accepted, answered, completed);
    if (!completed || response != 2'b10)
      fail($sformatf("table write with wstrb 0011 answered %0d, expected SLVERR", response));

    // Read-only registers. A frame into each ring first moves every tail away from its head.
    for (int dest = 0; dest < 4; dest++)
      void'(send(dest, 64 + 32 * dest, address_for(dest)));
    drain();
    rings_check("before the read-only writes");
    read_only_check(REG_ID, "ID", ID_VALUE);
    reg_read(REG_LINK, data);
    read_only_check(REG_LINK, "LINK", data);
    for (int dest = 0; dest < 4; dest++)
      read_only_check(ring_reg(dest, RING_TAIL), $sformatf("RING_TAIL of ring %0d", dest), 32'(tail_offsets[dest][$]));

    // Base and size are kept while the ring is enabled, and their writes are answered OKAY
    for (int dest = 0; dest < 4; dest++) begin
      u_axi.write(ring_reg(dest, RING_BASE), 32'h0012_3456, 4'hF, dest % 3, response, accepted, answered, completed);
      if (!completed || response != 2'b00)
        fail($sformatf("write of RING_BASE of the enabled ring %0d answered %0d, expected OKAY", dest, response));
      u_axi.write(ring_reg(dest, RING_SIZE), 32'h0000_0300, 4'hF, (dest + 1) % 3, response, accepted, answered,
                  completed);
      if (!completed || response != 2'b00)
        fail($sformatf("write of RING_SIZE of the enabled ring %0d answered %0d, expected OKAY", dest, response));
      reg_expect(ring_reg(dest, RING_BASE), ring_base[dest], "RING_BASE written while enabled");
      reg_expect(ring_reg(dest, RING_SIZE), ring_size[dest], "RING_SIZE written while enabled");
    end

    // A read and a write of CTRL, started together and then with the read one to three cycles later
    same_cycle = 0;
    for (int delay = 0; delay < 4; delay++) begin
      logic [31:0] prior_value;
      prior_value = 32'(delay);
      reg_write(REG_CTRL, prior_value);
      fork
        u_axi.write(REG_CTRL, 32'h0000_000A, 4'hF, 0, response, accepted, answered, completed);
        begin
          repeat (delay)
            @(posedge clk_cfg_out);
          u_axi.read(REG_CTRL, read_data, read_response, read_accepted, read_answered, read_completed);
        end
      join
      if (read_accepted == accepted) begin
        same_cycle = 1;
        if (read_data != prior_value)
          fail($sformatf("a read of CTRL accepted with its write returned %h, not the value before", read_data));
      end else if (read_accepted < accepted && read_data != prior_value) begin
        fail($sformatf("a read of CTRL accepted before its write returned %h", read_data));
      end else if (read_accepted > accepted + 4.0 * clk_core_period && read_data != 32'hA) begin
        fail($sformatf("a read of CTRL two cycles after its write returned %h", read_data));
      end
    end
    if (!same_cycle)
      note("the slave never accepted a read and a write of CTRL in one cycle");
    reg_write(REG_CTRL, 32'h0);
  endtask

  task automatic test_table();
    int target;
    setup();
    register_checks();

    // A table write reaches only its own partition: each partition swaps while the next one holds other routes
    // in its shadow half, and every entry of the swapped table still routes as before
    for (int part = 0; part < 4; part++) begin
      int other;
      other = (part + 1) % 4;
      table_write(other, route_shift + 1, 'h40, 'h47);
      reg_write(REG_TBL_CMD, 32'(1 << part));
      for (int address = 'h40; address <= 'h47; address++)
        void'(send(part, $urandom_range(8, 64), 8'(address)));
      drain();
      table_write(other, route_shift, 'h40, 'h47);
    end

    // Swaps in mid-traffic, with the entries being looked up written in the shadow half meanwhile
    counters_clear();
    random_traffic(14);
    #1500;
    for (int part = 0; part < 4; part++)
      table_write(part, 1);
    reg_write(REG_TBL_CMD, 32'hF);
    #1200;
    for (int part = 0; part < 4; part++)
      table_write(part, 2);
    reg_write(REG_TBL_CMD, 32'h5);
    #1200;
    reg_write(REG_TBL_CMD, 32'hA);
    drain();
    counters_check("swaps");
    for (int part = 0; part < 4; part++)
      table_write(part, 2);
    route_shift = 2;

    // rst_cfg_n alone half way through a rewrite
    target = 3;
    for (int part = 0; part < 4; part++)
      table_write(part, target, 'h40, 'h43);
    cfg_reset();
    rings_default();
    for (int part = 0; part < 4; part++)
      table_write(part, target, 'h44, 'h47);
    reg_write(REG_TBL_CMD, 32'hF);
    route_shift = target;
    random_traffic(3);
    drain();
    for (int part = 0; part < 4; part++)
      table_write(part, target);

    // rx_rst_n of one lane alone half way through a rewrite
    target = 0;
    for (int part = 0; part < 4; part++)
      table_write(part, target, 'h40, 'h43);
    lane_reset(1);
    for (int part = 0; part < 4; part++)
      table_write(part, target, 'h44, 'h47);
    reg_write(REG_TBL_CMD, 32'hF);
    route_shift = target;
    wait_links();
    random_traffic(3);
    drain();
    for (int part = 0; part < 4; part++)
      table_write(part, target);

    // rst_core_n alone half way through a rewrite: the shadow half keeps what was written, frames find no
    // route until the swap, and then every frame routes by the new table.
    target = 1;
    for (int part = 0; part < 4; part++)
      table_write(part, target, 'h40, 'h43);
    core_reset();
    reg_expect(REG_TBL_CMD, {24'd0, 4'h0, 1'(live_half[3]), 1'(live_half[2]), 1'(live_half[1]), 1'(live_half[0])},
               "TBL_CMD after rst_core_n alone");
    rings_expect("after rst_core_n alone");
    rings_default();
    wait_links();
    counters_clear();
    for (int lane = 0; lane < 4; lane++)
      void'(send(lane, 64, address_for(lane)));
    drain();
    for (int part = 0; part < 4; part++)
      table_write(part, target, 'h44, 'h47);
    reg_write(REG_TBL_CMD, 32'hF);
    route_shift = target;
    random_traffic(4);
    drain();
    counters_check("rst_core_n during a rewrite");
    for (int part = 0; part < 4; part++)
      table_write(part, target);

    // Both resets together half way through a rewrite set the live half to 0 with no table valid
    target = 2;
    for (int part = 0; part < 4; part++)
      table_write(part, target, 'h40, 'h43);
    core_reset(1);
    repeat (4)
      @(posedge clk_cfg_out);
    reg_expect(REG_TBL_CMD, 32'h0, "TBL_CMD after both resets");
    table_install(target);
    rings_default();
    wait_links();
    random_traffic(3);
    drain();
  endtask

  // RINGS
  task automatic test_ring();
    logic [23:0] tail;
    logic [31:0] data;
    int words_before;
    real start;
    setup();

    // Ready held low with frames in flight: RING_TAIL must not pass a word that was not accepted
    ready_mode[1] = 2;
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 3; i++)
        void'(send(lane, $urandom_range(100, 512), address_for(1)));
    start = $realtime;
    while ($realtime - start < 6000.0)
      tail_check(1, tail);
    ready_mode[1] = 1;
    ready_percent[1] = 30;
    start = $realtime;
    while ($realtime - start < 4000.0)
      tail_check(1, tail);
    ready_mode[1] = 0;
    drain();
    rings_check("ready held low");

    // Random ready on every output
    for (int dest = 0; dest < 4; dest++) begin
      ready_mode[dest] = 1;
      ready_percent[dest] = 40 + 15 * dest;
    end
    rotating_traffic(8);
    drain();
    for (int dest = 0; dest < 4; dest++)
      ready_mode[dest] = 0;

    // A ring of 256 words fills, and software frees it by moving the head to the tail
    ring_program(2, 24'hFF_FF00 - 24'h100, 24'd256, 24'd0);
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 3; i++)
        void'(send(lane, 512, address_for(2)));
    start = $realtime;
    ring_consume(2, 60000.0);
    drain();
    rings_check("full ring");

    // The enable cleared in mid-frame drops the rest of the frame, and the ring resumes with a header. The base
    // and size written while the ring is disabled leave RING_DROPS as it was; only a write to it clears it.
    for (int dest = 0; dest < 4; dest++) begin
      for (int lane = 0; lane < 2; lane++)
        for (int i = 0; i < 4; i++)
          void'(send(lane, 512, address_for(dest)));
      words_before = words_written[dest];
      while (words_written[dest] == words_before)
        @(posedge clk_core);
      repeat ($urandom_range(2, 40))
        @(posedge clk_core);
      reg_write(ring_reg(dest, RING_CTRL), 0);
      reg_write(ring_reg(dest, RING_BASE), 24'h20_0000 + 24'h1_0000 * dest);
      reg_write(ring_reg(dest, RING_SIZE), 24'h2000);
      #3000;
      words_before = words_written[dest];
      reg_write(ring_reg(dest, RING_CTRL), 1);
      repeat (24)
        @(posedge clk_core);
      if (words_written[dest] == words_before && frames_open())
        fail($sformatf("ring %0d takes no word within 24 clk_core cycles after it is enabled with frames waiting", dest));
      drain();
      rings_check("enable cleared in mid-frame");
      reg_read(ring_reg(dest, RING_DROPS), data);
      if (data == 0)
        note("the enable was cleared between two frames, so nothing was dropped");
      reg_write(ring_reg(dest, RING_DROPS), 32'hFFFF);
      ring_drops[dest] = 0;
      reg_expect(ring_reg(dest, RING_DROPS), 0, "RING_DROPS after a write");
    end
  endtask

  // RX CLOCKS AT BOTH ENDS OF THEIR TOLERANCE
  task automatic test_ppm();
    rx_period = '{9.998, 9.998, 10.002, 10.002};
    setup();
    counters_clear();
    rotating_traffic(12);
    drain();
    rx_period = '{10.002, 10.002, 9.998, 9.998};
    rotating_traffic(12);
    drain();
    counters_check("ppm");
  endtask

  // DELAYED CREDITS
  task automatic test_delayed();
    real figure;
    setup();
    counters_clear();
    for (int lane = 0; lane < 4; lane++)
      credit_delay[lane] = 200;
    rotating_traffic(16);
    drain();
    figure = lane_mbps();
    $display("FIGURE delayed_mbps %.1f", figure);
    if (figure >= 6399.0)
      fail($sformatf("credits delayed by 2 us still give %.1f Mb/s, the figure must fall", figure));
    counters_check("delayed credits");
  endtask

  // RESET RUNS
  // rst_core_n alone in mid-traffic, timed from a credit step and from an edge of clk_cfg_out, with an AXI
  // read waiting across it and an access on AXI and on a lane in the first cycle after it.
  task automatic test_reset_core();
    real offsets [8] = '{0.0, 1.0, 2.5, 4.2, 8.333, 9.0, 12.5, 16.0};
    for (int iteration = 0; iteration < 8; iteration++) begin
      logic [31:0] data;
      logic [1:0] response;
      real accepted;
      real answered;
      bit completed;
      int lane;
      lane = iteration % 4;
      if (iteration == 0)
        setup();
      random_traffic(3);
      #($urandom_range(800, 2500));
      rings_consume();
      wait_credit_step(lane);
      repeat (iteration / 2)
        @(posedge clk_core);
      if (iteration % 2 == 0)
        @(posedge clk_cfg_out);
      else
        @(negedge clk_cfg_out);
      #(offsets[iteration]);
      fork
        begin
          u_axi.read(REG_ID, data, response, accepted, answered, completed);
          if (!completed || data != ID_VALUE)
            fail($sformatf("a read of ID across rst_core_n returned %h", data));
        end
        begin
          #1;
          core_reset(0, iteration < 4 ? 16 : 16 + iteration);
          fork
            begin
              logic [1:0] first_response;
              real first_accepted;
              real first_answered;
              bit first_completed;
              u_axi.start_now = 1;
              u_axi.write(REG_IRQ_ENABLE, 32'h0000_005A, 4'hF, 0, first_response, first_accepted,
                          first_answered, first_completed);
              if (!first_completed || first_response != 0)
                fail("an AXI write in the first cycle after rst_core_n did not complete");
            end
            void'(forced_frame(lane, 40, address_for(lane)));
          join
        end
      join
      reg_expect(REG_IRQ_ENABLE, 32'h0000_005A, "IRQ_ENABLE written in the first cycle after rst_core_n");
      reg_write(REG_IRQ_ENABLE, 0);
      rings_expect("after rst_core_n alone");
      reg_expect(REG_TBL_CMD, {24'd0, 4'h0, 1'(live_half[3]), 1'(live_half[2]), 1'(live_half[1]), 1'(live_half[0])},
                 "TBL_CMD after rst_core_n alone");
      rings_default();
      reg_write(REG_TBL_CMD, 32'hF);
      wait_links();
      random_traffic(2);
      drain();
    end
    for (int lane = 0; lane < 4; lane++)
      if (lane_available[lane] != 16)
        fail($sformatf("lane %0d holds %0d credits at the end, not 16", lane, lane_available[lane]));
  endtask

  // rst_cfg_n alone at each clk_core cycle of an AXI write, an AXI write in the first cycle after it, and a
  // smaller ring programmed before the rings are enabled again.
  task automatic test_reset_cfg();
    setup();
    reg_write(REG_CTRL, 32'hF);
    for (int iteration = 0; iteration < 8; iteration++) begin
      logic [1:0] response;
      real accepted;
      real answered;
      real released;
      bit completed;
      logic [31:0] data;
      random_traffic(3, 4'hF, iteration % 4 == 3);
      #($urandom_range(600, 2000));
      reg_write(REG_IRQ_ENABLE, 32'h0F);
      fork
        u_axi.write(REG_IRQ_ENABLE, 32'hF0, 4'hF, iteration % 3, response, accepted, answered, completed);
        begin
          @(posedge clk_cfg_out);
          repeat (iteration)
            @(posedge clk_core);
          #0.5;
          cfg_reset();
        end
      join
      released = $realtime;
      u_axi.start_now = 1;
      u_axi.write(REG_IRQ_ENABLE, 32'h3C, 4'hF, 0, response, accepted, answered, completed);
      if (!completed || response != 0)
        fail("an AXI write in the first cycle after rst_cfg_n did not complete");
      else if (accepted - released > 5.0 * 2.0 * clk_core_period)
        fail($sformatf("an AXI write waited %.1f ns after rst_cfg_n", accepted - released));
      reg_expect(REG_IRQ_ENABLE, 32'h3C, "IRQ_ENABLE written in the first cycle after rst_cfg_n");
      reg_expect(REG_CTRL, 32'h0, "CTRL after rst_cfg_n");
      reg_read(REG_IRQ_STATUS, data);
      reg_expect(REG_TBL_CMD, {24'd0, 4'hF, 1'(live_half[3]), 1'(live_half[2]), 1'(live_half[1]), 1'(live_half[0])},
                 "TBL_CMD after rst_cfg_n alone");
      rings_expect("after rst_cfg_n alone");
      for (int dest = 0; dest < 4; dest++)
        reg_expect(ring_reg(dest, RING_DROPS), 0, "RING_DROPS after rst_cfg_n alone");
      if (iteration % 4 == 3) begin
        reg_write(ring_reg(3, RING_BASE), 32'h00E0_0000 + 32'h1000 * iteration);
        reg_write(ring_reg(3, RING_SIZE), 256);
        reg_write(ring_reg(3, RING_HEAD), 0);
        for (int dest = 0; dest < 3; dest++)
          ring_program(dest, ring_base_of(dest), 24'h2000, 24'h0);
        #1000;
        reg_write(ring_reg(3, RING_CTRL), 1);
        ring_consume(3, 40000.0);
        drain();
        ring_program(3, ring_base_of(3), 24'h2000, 24'h0);
      end else begin
        rings_default();
        drain();
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
    end
    rings_check("rst_cfg_n");
  endtask

  // rx_rst_n of each lane alone, timed from a credit step and from the end of a frame, with a frame sent in
  // the first cycle after it, and with the transmitter repeating count sets of its old count while the link is low.
  task automatic test_reset_lane();
    setup();
    for (int iteration = 0; iteration < 12; iteration++) begin
      int lane;
      lane = iteration % 4;
      random_traffic(3);
      #($urandom_range(500, 2000));
      if (iteration < 4) begin
        wait_credit_step(lane);
        repeat (iteration)
          @(posedge clk_core);
      end else if (iteration < 8) begin
        wait_frame_end(lane);
        repeat (iteration - 4)
          @(posedge rx_clk[lane]);
      end
      #($urandom_range(0, 9));
      lane_reset(lane);
      void'(forced_frame(lane, 24, address_for($urandom_range(0, 3))));
      wait_links();
      drain();
    end

    // A frame that arrives after the lane's reset, while a frame sent before it still waits behind a disabled
    // ring, is committed with the link low. The first frame leaves while the second arrives, and the link must
    // stay low until the second has left as well.
    for (int lane = 0; lane < 4; lane++) begin
      int first_dest;
      int held_dest;
      frame item;
      real released;
      first_dest = (lane + 1) % 4;
      held_dest = lane;
      reg_write(ring_reg(first_dest, RING_CTRL), 0);
      reg_write(ring_reg(held_dest, RING_CTRL), 0);
      item = send(lane, 64, address_for(first_dest));
      while (!item.ended)
        #20;
      #(commit_time);
      lane_reset(lane);
      released = $realtime;
      #300;
      item = forced_frame(lane, $urandom_range(193, 256), address_for(held_dest));
      while (!item.started)
        #20;
      #300;
      reg_write(ring_reg(first_dest, RING_CTRL), 1);
      while (!item.ended)
        #20;
      #(commit_time);
      if (rx_link[lane] !== 1'b0 || link_rose_at[lane] > released)
        fail($sformatf("lane %0d: rx_link rose while a frame committed after the lane reset waited behind ring %0d",
                       lane, held_dest));
      reg_write(ring_reg(held_dest, RING_CTRL), 1);
      wait_links();
      drain();
      if (!item.delivered)
        fail($sformatf("lane %0d: frame %0d, sent with the link low after the lane reset, was not delivered", lane,
                       item.serial));
    end

    // Each lane with every gap between its held count sets, and held counts of 1 to 3
    for (int round = 0; round < 4; round++)
      fork
        held_count_reset(0, round % 4, 1 + round % 3);
        held_count_reset(1, (round + 1) % 4, 1 + (round + 1) % 3);
        held_count_reset(2, (round + 2) % 4, 1 + (round + 2) % 3);
        held_count_reset(3, (round + 3) % 4, 1 + (round + 3) % 3);
      join
    drain();
    for (int lane = 0; lane < 4; lane++)
      if (lane_available[lane] != 16)
        fail($sformatf("lane %0d holds %0d credits at the end, not 16", lane, lane_available[lane]));
  endtask

  task automatic lane_link_wait(int lane, real limit = 8000.0);
    real start;
    start = $realtime;
    while (!(rx_link[lane] === 1'b1 && lane_link_seen[lane]) && $realtime - start < limit)
      #20;
    if (!lane_link_seen[lane])
      fail($sformatf("lane %0d: the link did not come up", lane));
  endtask

  task automatic lane_jobs_wait(int lane, real limit = 20000.0);
    real start;
    start = $realtime;
    while ((jobs[lane].size() > 0 || lane_busy[lane]) && $realtime - start < limit)
      #20;
  endtask

  // LANE RESET WITH HELD COUNTS
  // Once it sees the link low the transmitter repeats count sets with the count it held, a few IDLEs apart.
  // Those sets are ignored until the count window opens, so they must not hold the link low. After the release
  // the link waits for the reset and flush synchronizers, an empty FIFO, 8 settle cycles and its own register,
  // some 15 clk_core cycles; 40 leaves margin for the sets still in the FIFO.
  localparam int HELD_RISE_CYCLES = 40;
  localparam int HELD_RISE_LIMIT = 2000;

  task automatic held_count_reset(int lane, int held_gap, int count);
    frame sent [$];
    real start;
    int cycles;
    bit delivered;

    // A fresh link, bad frames worth the count, and the count set that returns them
    lane_reset(lane);
    lane_link_wait(lane);
    if (count > 1 && lane % 2 == 1) begin
      for (int i = 0; i < count; i++)
        void'(send(lane, $urandom_range(8, 64), address_for(lane), INJ_CRC, i));
    end else begin
      void'(send(lane, $urandom_range(64 * count - 56, 64 * count), address_for(lane), INJ_CRC, 3 * lane));
    end
    wait_full(lane);
    lane_jobs_wait(lane);

    // Lane reset with the count held
    held_count_gap[lane] = held_gap;
    lane_reset(lane);
    cycles = 0;
    while (rx_link[lane] !== 1'b1 && cycles < HELD_RISE_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (rx_link[lane] !== 1'b1)
      fail($sformatf("lane %0d: rx_link stays low %0d clk_core cycles after the lane reset, with held count %0d sent %0d IDLEs apart",
                     lane, cycles, count, held_gap));
    else if (cycles > HELD_RISE_CYCLES)
      fail($sformatf("lane %0d: rx_link rose %0d clk_core cycles after the lane reset, over %0d, with held count %0d sent %0d IDLEs apart",
                     lane, cycles, HELD_RISE_CYCLES, count, held_gap));
    else
      $display("lane %0d: rx_link rose %0d clk_core cycles after the lane reset, with held count %0d sent %0d IDLEs apart",
               lane, cycles, count, held_gap);
    held_count_gap[lane] = -1;

    // The lane works again
    lane_link_wait(lane);
    for (int i = 0; i < 3; i++)
      sent.push_back(send(lane, random_length(), address_for($urandom_range(0, 3))));
    lane_jobs_wait(lane);
    start = $realtime;
    do begin
      #50;
      delivered = 1;
      foreach (sent[i])
        delivered &= sent[i].delivered;
    end while (!(delivered && lane_available[lane] == 16) && $realtime - start < 20000.0);
    foreach (sent[i])
      if (!sent[i].delivered)
        fail($sformatf("lane %0d: frame %0d, sent after the lane reset with held counts, was not delivered", lane,
                       sent[i].serial));
    if (lane_available[lane] != 16)
      fail($sformatf("lane %0d holds %0d credits after the lane reset with held counts, not 16", lane,
                     lane_available[lane]));
  endtask

  task automatic lane_release(int lane, real delay);
    #(delay);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic lane_reset_maybe(int lane, bit chosen);
    if (chosen) begin
      #($urandom_range(0, 50));
      lane_reset(lane, 16 + $urandom_range(0, 10));
    end
  endtask

  // Resets together, from random states, and at each cycle of a transfer between clocks
  // SCAN MODE
  // With scan_mode high every root mux passes scan_clk and the resets are bypassed. The functional clocks stop,
  // rst_core_n, rst_cfg_n and the rx resets of lanes 2 and 3 are asserted, and each lane spends credits on a
  // frame whose SOF is lost. Only the count set after it brings them back, through the decoder, framer, FIFO,
  // ingress and credit return. Once rst_core_n is released the clk_cfg divider must run on scan_clk as well.
  // No SRAM is written or read on the way. The divider and the ring enables take rst_core_n as data, so the
  // rings are set up again afterwards.
  localparam int SCAN_CYCLES = 400;

  task automatic scan_check();
    int cycles;
    int cfg_rises;
    logic cfg_before;
    bit link_lost [4];
    bit returned;
    frame lost [4];
    drain();
    @(negedge clk_core);
    functional_stopped = 1;
    #(12.0);
    scan_mode = 1'b1;
    scan_phase = 1;
    scan_running = 1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int lane = 2; lane < 4; lane++)
      rx_rst_n[lane] = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      lost[lane] = send(lane, 70 + 60 * lane, address_for(lane), INJ_BAD_SOF);

    cycles = 0;
    link_lost = '{default: 0};
    do begin
      @(negedge scan_clk);
      cycles++;
      returned = 1;
      for (int lane = 0; lane < 4; lane++) begin
        returned &= lost[lane].ended && !lane_busy[lane] && lane_available[lane] == 16;
        if (rx_link[lane] !== 1'b1 && !link_lost[lane]) begin
          fail($sformatf("scan mode: rx_link%0d fell%s", lane, lane >= 2 ? " with its rx reset bypassed" : ""));
          link_lost[lane] = 1;
        end
      end
    end while (!returned && cycles < SCAN_CYCLES);
    if (!returned)
      for (int lane = 0; lane < 4; lane++)
        if (!lost[lane].ended || lane_available[lane] != 16)
          fail($sformatf("scan mode: lane %0d holds %0d credits after %0d scan_clk cycles, not 16", lane,
                         lane_available[lane], cycles));

    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int lane = 2; lane < 4; lane++)
      rx_rst_n[lane] = 1'b1;
    cfg_rises = 0;
    cfg_before = clk_cfg_out;
    repeat (16) begin
      @(negedge scan_clk);
      if (clk_cfg_out && !cfg_before)
        cfg_rises++;
      cfg_before = clk_cfg_out;
    end
    if (cfg_rises < 5)
      fail($sformatf("scan mode: clk_cfg_out rose %0d times in 16 scan_clk cycles after rst_core_n", cfg_rises));
    scan_running = 0;
    #(SCAN_PERIOD);
    scan_mode = 1'b0;
    scan_phase = 0;
    #(12.0);
    functional_stopped = 0;
    if (returned)
      note($sformatf("scan mode: credits of every lane back after %0d scan_clk cycles", cycles));
    ring_core_reset($realtime);
    rings_default();
  endtask

  task automatic test_reset_mix();
    logic [1:0] response;
    real accepted;
    real answered;
    bit completed;
    setup();
    scan_check();

    // All resets together, released together and then each at its own minimum
    for (int variant = 0; variant < 2; variant++) begin
      random_traffic(3);
      #($urandom_range(1000, 3000));
      for (int lane = 0; lane < 4; lane++)
        lane_reset_begin(lane);
      fork
        core_reset(1);
        lane_release(0, variant == 0 ? 16.0 * clk_core_period : 16.0 * rx_period[0]);
        lane_release(1, variant == 0 ? 16.0 * clk_core_period : 16.0 * rx_period[1]);
        lane_release(2, variant == 0 ? 16.0 * clk_core_period : 16.0 * rx_period[2]);
        lane_release(3, variant == 0 ? 16.0 * clk_core_period : 16.0 * rx_period[3]);
      join
      repeat (4)
        @(posedge clk_cfg_out);
      reg_expect(REG_TBL_CMD, 32'h0, "TBL_CMD after every reset together");
      reg_expect(REG_CTRL, 32'h0, "CTRL after every reset together");
      reg_expect(counter_reg(0, FRAME_OK), 0, "frame_ok after every reset together");
      rings_expect("after every reset together");
      table_install(route_shift);
      rings_default();
      wait_links();
      random_traffic(2);
      drain();
    end

    // A random mix of resets at random times and lengths
    for (int round = 0; round < 6; round++) begin
      logic [5:0] which;
      random_traffic(2);
      reg_write(REG_CTRL, $urandom_range(0, 15));
      #($urandom_range(200, 3000));
      which = 6'($urandom_range(1, 63));
      fork
        begin
          if (which[0])
            core_reset(which[1], 16 + $urandom_range(0, 20));
          else if (which[1])
            cfg_reset(8 + $urandom_range(0, 10));
        end
        lane_reset_maybe(0, which[2]);
        lane_reset_maybe(1, which[3]);
        lane_reset_maybe(2, which[4]);
        lane_reset_maybe(3, which[5]);
      join
      repeat (4)
        @(posedge clk_cfg_out);
      if (which[0]) begin
        if (which[1])
          table_install(route_shift);
        else
          reg_write(REG_TBL_CMD, 32'hF);
        rings_default();
      end else if (which[1]) begin
        rings_default();
      end
      wait_links();
      drain();
    end

    // rst_cfg_n and then rst_core_n at each clk_core cycle after a swap is accepted, which crosses from
    // clk_cfg into clk_core. The model reads back which half is live.
    for (int offset = 0; offset < 8; offset++) begin
      fork
        u_axi.write(REG_TBL_CMD, 32'hF, 4'hF, 0, response, accepted, answered, completed);
        begin
          @(posedge clk_cfg_out);
          while (!(axi_wvalid && axi_wready))
            @(posedge clk_core);
          repeat (offset % 4)
            @(posedge clk_core);
          #0.5;
          if (offset < 4)
            cfg_reset();
          else
            core_reset();
        end
      join
      repeat (4)
        @(posedge clk_cfg_out);
      table_sync();
      if (offset >= 4) begin
        reg_write(REG_TBL_CMD, 32'hF);
        rings_default();
      end else begin
        rings_default();
      end
      wait_links();
      random_traffic(1);
      drain();
    end

    // rx_rst_n at each rx_clk cycle after a frame ends, while its last words cross into clk_core
    for (int offset = 0; offset < 4; offset++) begin
      void'(send(offset, 64, address_for(offset)));
      wait_frame_end(offset);
      repeat (offset)
        @(posedge rx_clk[offset]);
      lane_reset(offset);
      wait_links();
      drain();
    end
  endtask

  // RUN
  initial begin : run
    string test;
    int seed;
    real limit;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    codec_self_test();
    limit = 400000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %.0f ns", test, limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test)
      "workload":    test_workload();
      "idle":        test_idle();
      "traffic":     test_traffic();
      "errors":      test_errors();
      "table":       test_table();
      "ring":        test_ring();
      "ppm":         test_ppm();
      "delayed":     test_delayed();
      "reset_core":  test_reset_core();
      "reset_cfg":   test_reset_cfg();
      "reset_lane":  test_reset_lane();
      "reset_mix":   test_reset_mix();
      default:       fail($sformatf("no test named %s", test));
    endcase
    if (restart_worst > 0)
      $display("clk_cfg_out restarted %0d clk_core cycles after rst_core_n at most", restart_worst);
    for (int dest = 0; dest < 4; dest++)
      if (idle_faults[dest] > 0)
        $display("output %0d had %0d idle cycles with a frame waiting", dest, idle_faults[dest]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
