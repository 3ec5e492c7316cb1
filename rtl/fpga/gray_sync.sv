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
  logic [WIDTH-1:0] decoded;

  // prefix form, so a wide count decodes in log2(WIDTH) levels instead of a chain
  always_comb begin
    decoded = stage1;
    for (int shift = 1; shift < WIDTH; shift *= 2) decoded = decoded ^ (decoded >> shift);
  end

  // the decode is registered to keep it out of the compare that follows; the count it gives
  // lags by one more cycle, which only understates what the far side has done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= '0;
      stage1 <= '0;
      binary <= '0;
    end else if (clear) begin
      stage0 <= '0;
      stage1 <= '0;
      binary <= '0;
    end else begin
      stage0 <= gray;
      stage1 <= stage0;
      binary <= decoded;
    end
  end

endmodule
