// Counts clk_core event pulses, up to two of each per clk_cfg cycle, and hands them to clk_cfg.
module event_capture #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_phase,
  input  logic [WIDTH-1:0] pulse,
  output logic [WIDTH-1:0] pending,         // at least one pulse in the last clk_cfg cycle
  output logic [WIDTH-1:0] pending_second,  // two pulses in the last clk_cfg cycle
  output logic             active           // pulses held; arriving ones are the caller's to add
);

  // A clk_cfg cycle spans two clk_core cycles. The first pulse waits in gather, and both
  // move to pending on the clk_core edge where clk_cfg falls. Pending then holds across
  // the next rising clk_cfg edge, so each pulse is counted exactly once and no capture
  // depends on the order of coincident clk_core and clk_cfg edges.
  logic [WIDTH-1:0] gather;
  logic             handover_clk;

  clock_gate u_handover_gate (
    .clk(clk),
    .enable(cfg_phase),
    .test_enable(scan_en),
    .gated_clk(handover_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather <= '0;
    end else if (cfg_phase) begin
      gather <= '0;
    end else begin
      gather <= gather | pulse;
    end
  end

  always_ff @(posedge handover_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_second <= '0;
    end else begin
      pending <= gather | pulse;
      pending_second <= gather & pulse;
    end
  end

  // CLOCK ENABLE
  // With no pulse held or arriving, gather and pending hold their zeros
  assign active = !rst_n || gather != '0 || pending != '0;

  // ASSERTIONS
  // Gather covers more than one clk_core cycle only while rst_core_n stops clk_cfg,
  // when the partitions send no events.
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // checking starts at a random value where the state does, so the checks also wait for rst_n
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (cfg_phase || (gather & pulse) == '0)
        else $error("event_capture: a pulse merged with one already gathered");
    end
  end

endmodule
