module clk_gate #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable_next,
  output logic              gated_clk,
  output logic [COPIES-1:0] clock_enable
);

  // the gate becomes a clock enable on the core clock
  assign gated_clk = clk;

  // The enable arrives a cycle early and reaches several thousand flip-flops, so it is
  // registered in copies, each driving a part of them over ordinary routing that nextpnr
  // times. keep stops synthesis from merging the copies back into one register.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) clock_enable[i] <= 1'b0;
      else        clock_enable[i] <= enable_next;
  end

endmodule
