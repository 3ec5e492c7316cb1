module power_on_reset (
  input  logic clk,
  output logic rst_n
);

  // the prototype has no reset pin: this counter has no reset and relies on
  // every ECP5 flip-flop starting at zero after configuration
  logic [3:0] count;

`ifndef SYNTHESIS
  initial count = '0;
`endif

  always_ff @(posedge clk) begin
    if (count != 4'hF) count <= count + 1'b1;
  end

  assign rst_n = count == 4'hF;

endmodule
