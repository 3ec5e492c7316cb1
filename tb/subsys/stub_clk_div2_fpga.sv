module clk_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic clock_enable
);
  assign divided_clk = clk;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) clock_enable <= 1'b0;
    else        clock_enable <= ~clock_enable;
endmodule
