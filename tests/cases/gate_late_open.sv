// Clock gate whose enable arrives one edge late, for the gate monitor's wake-up check.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_q = 1'b0;
  logic open_q;

  always_ff @(posedge clk)
    enable_q <= enable | test_enable;

  always_latch
    if (!clk)
      open_q = enable_q;

  assign gated_clk = clk & open_q;

endmodule
