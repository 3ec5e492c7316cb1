module clk_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic clock_enable
);

  // the gate becomes a clock enable on the core clock
  assign gated_clk = clk;
  assign clock_enable = enable;

endmodule
