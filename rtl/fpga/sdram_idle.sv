module sdram_idle (
  input  logic        clk,
  input  logic        clk_forward,
  input  logic        rst_n,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // clock forwarded, CKE low, every command deselected, DQ not driven
  io_ddr_out pin_clk (.clk(clk_forward), .rst_n(1'b1), .d_rise(1'b1), .d_fall(1'b0), .pad(sdram_clk));

  io_out_reg #(.RESET_VALUE(1'b0)) pin_cke (.clk(clk), .rst_n(rst_n), .d(1'b0), .pad(sdram_cke));
  io_out_reg pin_cs  (.clk(clk), .rst_n(rst_n), .d(1'b1), .pad(sdram_cs_n));
  io_out_reg pin_ras (.clk(clk), .rst_n(rst_n), .d(1'b1), .pad(sdram_ras_n));
  io_out_reg pin_cas (.clk(clk), .rst_n(rst_n), .d(1'b1), .pad(sdram_cas_n));
  io_out_reg pin_we  (.clk(clk), .rst_n(rst_n), .d(1'b1), .pad(sdram_we_n));

  for (genvar i = 0; i < 13; i++) begin : g_a
    io_out_reg #(.RESET_VALUE(1'b0)) pin (.clk(clk), .rst_n(rst_n), .d(1'b0), .pad(sdram_a[i]));
  end
  for (genvar i = 0; i < 2; i++) begin : g_ba
    io_out_reg #(.RESET_VALUE(1'b0)) pin (.clk(clk), .rst_n(rst_n), .d(1'b0), .pad(sdram_ba[i]));
  end
  for (genvar i = 0; i < 4; i++) begin : g_dqm
    io_out_reg pin (.clk(clk), .rst_n(rst_n), .d(1'b1), .pad(sdram_dqm[i]));
  end

  logic [31:0] dq_unused;
  for (genvar i = 0; i < 32; i++) begin : g_dq
    io_bidir_reg pin (.clk(clk), .rst_n(rst_n), .d(1'b0), .drive(1'b0), .q(dq_unused[i]),
                      .pad(sdram_dq[i]));
  end

endmodule
