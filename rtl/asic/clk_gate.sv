module clk_gate #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable_next,
  output logic              gated_clk,
  output logic [COPIES-1:0] clock_enable
);

  logic enable, enable_latched;

  // the enable arrives a cycle early and is registered ahead of the gate
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) enable <= 1'b0;
    else        enable <= enable_next;

  // integrated clock gate: the enable is latched while the clock is low
  always_latch
    if (!clk)
      enable_latched = enable;

  assign gated_clk = clk & enable_latched;
  assign clock_enable = '1;

endmodule
