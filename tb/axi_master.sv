`timescale 1ns/1ps

module axi_master
  import rtr_tb_pkg::*;
(
  input  logic        clk_cfg_out,
  input  logic        rst_cfg_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [12:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [12:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        irq
);

  // Outputs of the slave change on the rising edge, so their value at the falling edge is what the next rising
  // edge samples. The master drives 1 ns after a rising edge.
  logic        awready_seen = '0;
  logic        wready_seen = '0;
  logic        bvalid_seen = '0;
  logic [1:0]  bresp_seen = '0;
  logic        arready_seen = '0;
  logic        rvalid_seen = '0;
  logic [31:0] rdata_seen = '0;
  logic [1:0]  rresp_seen = '0;
  logic        irq_seen = '0;
  int          reset_generation = 0;
  bit          write_open = 0;
  bit          read_open = 0;
  bit          bready_at_edge = 0;
  bit          rready_at_edge = 0;
  int          cfg_reset_cycles = 0;
  int          response_delay_max = 2;
  bit          start_now = 0;               // the next request drives at once, not after the next edge
  semaphore    write_guard = new(1);
  semaphore    read_guard = new(1);

  initial begin
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
  end

  always @(posedge clk_cfg_out) begin
    bready_at_edge = axi_bready;
    rready_at_edge = axi_rready;
  end

  always @(negedge clk_cfg_out) begin
    if (bvalid_seen && !bready_at_edge && (!axi_bvalid || axi_bresp != bresp_seen) && rst_cfg_n)
      fail("AXI: bvalid or bresp changed before the response was taken");
    if (rvalid_seen && !rready_at_edge && (!axi_rvalid || axi_rdata != rdata_seen) && rst_cfg_n)
      fail("AXI: rvalid or rdata changed before the response was taken");
    awready_seen = axi_awready;
    wready_seen = axi_wready;
    bvalid_seen = axi_bvalid;
    bresp_seen = axi_bresp;
    arready_seen = axi_arready;
    rvalid_seen = axi_rvalid;
    rdata_seen = axi_rdata;
    rresp_seen = axi_rresp;
    irq_seen = irq;
    if (!rst_cfg_n)
      cfg_reset_cycles++;
    else
      cfg_reset_cycles = 0;
    if (cfg_reset_cycles > 1 && (axi_awready || axi_wready || axi_arready) && !scan_phase)
      fail("AXI: a ready is high while rst_cfg_n is asserted");
    if (rst_cfg_n && axi_bvalid && !write_open)
      fail("AXI: bvalid with no write accepted");
    if (rst_cfg_n && axi_rvalid && !read_open)
      fail("AXI: rvalid with no read accepted");
  end

  // The master shares rst_cfg_n, so it drops every request when the reset asserts.
  always @(negedge rst_cfg_n) begin
    reset_generation++;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    write_open = 0;
    read_open = 0;
  end

  task automatic write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order,
                       output logic [1:0] response, output real accepted_at, output real answered_at, output bit completed);
    bit address_done;
    bit data_done;
    int generation;
    int delay;

    write_guard.get(1);
    completed = 0;
    response = 2'bxx;
    address_done = 0;
    data_done = 0;
    wait (rst_cfg_n);
    generation = reset_generation;
    if (start_now)
      start_now = 0;
    else begin
      @(posedge clk_cfg_out);
      #1;
    end
    if (order != 2) begin
      axi_awvalid = 1;
      axi_awaddr = address;
    end
    if (order != 1) begin
      axi_wvalid = 1;
      axi_wdata = data;
      axi_wstrb = strobe;
    end
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg_out);
      if (generation != reset_generation || !rst_cfg_n) begin
        write_guard.put(1);
        return;
      end
      if (axi_awvalid && awready_seen)
        address_done = 1;
      if (axi_wvalid && wready_seen)
        data_done = 1;
      accepted_at = $realtime;
      #1;
      if (address_done)
        axi_awvalid = 0;
      if (data_done)
        axi_wvalid = 0;
      if (order == 1 && address_done && !data_done && !axi_wvalid) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      if (order == 2 && data_done && !address_done && !axi_awvalid) begin
        axi_awvalid = 1;
        axi_awaddr = address;
      end
    end
    write_open = 1;
    write_accepted(address, data, strobe, accepted_at);

    delay = $urandom_range(0, response_delay_max);
    repeat (delay)
      @(posedge clk_cfg_out);
    #1;
    axi_bready = 1;
    forever begin
      @(posedge clk_cfg_out);
      if (generation != reset_generation) begin
        write_guard.put(1);
        return;
      end
      if (bvalid_seen)
        break;
    end
    response = bresp_seen;
    answered_at = $realtime;
    write_open = 0;
    #1;
    axi_bready = 0;
    write_answered(address, data, strobe, answered_at);
    completed = 1;
    write_guard.put(1);
  endtask

  task automatic read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response,
                      output real accepted_at, output real answered_at, output bit completed);
    int generation;
    int delay;

    read_guard.get(1);
    completed = 0;
    data = 'x;
    response = 2'bxx;
    wait (rst_cfg_n);
    generation = reset_generation;
    if (start_now)
      start_now = 0;
    else begin
      @(posedge clk_cfg_out);
      #1;
    end
    axi_arvalid = 1;
    axi_araddr = address;
    forever begin
      @(posedge clk_cfg_out);
      if (generation != reset_generation || !rst_cfg_n) begin
        read_guard.put(1);
        return;
      end
      if (arready_seen)
        break;
    end
    accepted_at = $realtime;
    read_open = 1;
    #1;
    axi_arvalid = 0;

    delay = $urandom_range(0, response_delay_max);
    repeat (delay)
      @(posedge clk_cfg_out);
    #1;
    axi_rready = 1;
    forever begin
      @(posedge clk_cfg_out);
      if (generation != reset_generation) begin
        read_guard.put(1);
        return;
      end
      if (rvalid_seen)
        break;
    end
    data = rdata_seen;
    response = rresp_seen;
    answered_at = $realtime;
    read_open = 0;
    #1;
    axi_rready = 0;
    completed = 1;
    read_guard.put(1);
  endtask

endmodule
