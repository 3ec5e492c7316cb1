module clk_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic clock_enable
);
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) divided_clk <= 1'b0;
    else        divided_clk <= ~divided_clk;
  assign clock_enable = 1'b1;
endmodule
