module trace_sink (
  input  logic        clk,
  input  logic        keep_rst_n,
  input  logic        capture_enable,
  input  logic        trace_valid,
  input  logic [31:0] trace_data,
  output logic [31:0] dropped_gray
);

  // with no sdram controller every record offered during capture is dropped
  logic        enable;
  logic [31:0] dropped;
  logic [31:0] record_unused;

  sync_bit sync_enable (.clk(clk), .rst_n(keep_rst_n), .d(capture_enable), .q(enable));

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      dropped      <= '0;
      dropped_gray <= '0;
    end else if (enable && trace_valid) begin
      dropped      <= dropped + 1'b1;
      dropped_gray <= (dropped + 1'b1) ^ ((dropped + 1'b1) >> 1);
    end
  end

  assign record_unused = trace_data;

endmodule
