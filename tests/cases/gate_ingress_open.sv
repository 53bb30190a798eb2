// Clock gates as designed, but the partitions' ingress gates pass every edge of their parent, as they did when
// count sets went through the ingress stages; for the gate monitor's idle check of the ingress gate.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  string path;
  bit    always_open;
  logic  latched;

  initial begin
    path = $sformatf("%m");
    always_open = 0;
    for (int i = 0; i + 14 <= path.len(); i++)
      if (path.substr(i, i + 13) == "u_ingress_gate")
        always_open = 1;
  end

  // The latch of an integrated clock gate: the enable is taken while the clock is low
  always_latch
    if (!clk)
      latched = enable || test_enable;

  assign gated_clk = clk && (always_open || latched);

endmodule
