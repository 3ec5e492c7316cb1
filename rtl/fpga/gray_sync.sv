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

  always_comb begin
    binary[WIDTH-1] = stage1[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) binary[i] = binary[i+1] ^ stage1[i];
  end

endmodule
