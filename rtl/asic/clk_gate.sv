module clk_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic clock_enable
);

  logic enable_latched;

  // integrated clock gate: the enable is latched while the clock is low
  always_latch
    if (!clk)
      enable_latched = enable;

  assign gated_clk = clk & enable_latched;
  assign clock_enable = 1'b1;

endmodule
