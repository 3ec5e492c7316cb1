module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stages <= 2'b00;
    else        stages <= {stages[0], 1'b1};
  end

  assign sync_rst_n = stages[1];

endmodule
