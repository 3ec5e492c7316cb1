// the inverter behind its FPGA clock gate, so that out-of-context timing covers the enable copies
module ooc_inverter_gated import fexp_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable_next,
  input  logic         start,
  input  logic [383:0] a,
  output logic         done,
  output logic [383:0] result,
  output logic         zero
);

  logic                   inv_clk;
  logic [INV_ENABLES-1:0] inv_ce;

  clk_gate #(.COPIES(INV_ENABLES)) u_inv_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable_next  (enable_next),
    .gated_clk    (inv_clk),
    .clock_enable (inv_ce)
  );

  inverter u_inverter (
    .clk    (inv_clk),
    .ce     (inv_ce),
    .rst_n  (rst_n),
    .start  (start),
    .a      (a),
    .done   (done),
    .result (result),
    .zero   (zero)
  );

endmodule
