module gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage0;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= '0;
      stage1 <= '0;
    end else if (clear) begin
      stage0 <= '0;
      stage1 <= '0;
    end else begin
      stage0 <= gray;
      stage1 <= stage0;
    end
  end

  // each bit is its own reduction, because the tools map a running xor as a chain
  always_comb begin
    for (int i = 0; i < WIDTH; i++) binary[i] = ^(stage1 >> i);
  end

endmodule
