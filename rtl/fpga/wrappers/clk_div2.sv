module clk_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic clock_enable
);

  logic toggle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      toggle <= 1'b0;
    else
      toggle <= !toggle;

  // high in the cycle before each edge at which the divided clock of the ASIC rises
  assign divided_clk = clk;
  assign clock_enable = !toggle;

endmodule
