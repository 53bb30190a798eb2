// Clock gate that passes every edge, for the gate monitor's idle check.
module clock_gate (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic enable,
  input  logic test_enable,
  // verilator lint_on UNUSEDSIGNAL
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
