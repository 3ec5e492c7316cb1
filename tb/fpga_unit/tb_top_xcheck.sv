`timescale 1ns / 1ps

module tb_top_xcheck;

  // four-state check: no unknown value on any output pin once the resets are released
  logic clk_osc = 0, usb_clk = 0;
  always #20 clk_osc = ~clk_osc;
  always #5  usb_clk = ~usb_clk;

  wire  [31:0] usb_data, sdram_dq;
  wire  [3:0]  usb_be;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire  [3:0]  sdram_dqm;

  // the host sends idle words whenever the device reads
  assign usb_data = !usb_oe_n ? 32'h0 : 32'hz;
  assign usb_be   = !usb_oe_n ? 4'hF : 4'hz;

  nandina_fexp_top dut (
    .clk_osc(clk_osc), .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be),
    .usb_rxf_n(1'b0), .usb_txe_n(1'b0), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n),
    .usb_wakeup_n(1'b1),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_a(sdram_a), .sdram_ba(sdram_ba), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

  wire [63:0] controls = {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n, sdram_clk,
                          sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_a,
                          sdram_ba, sdram_dqm};
  integer unknown = 0, samples = 0, words = 0;

  always @(posedge usb_clk) if (!usb_wr_n) words = words + 1;

  initial begin
    #3000;
    repeat (12000) begin
      @(negedge usb_clk);
      samples = samples + 1;
      if ((^controls) === 1'bx || (!usb_wr_n && (^usb_data) === 1'bx)) begin
        unknown = unknown + 1;
        if (unknown < 5) $display("%t FAIL: unknown output %b", $time, controls);
      end
    end
    if (words == 0) begin
      $display("FAIL: no word written by the device");
      $finish;
    end
    if (unknown != 0) $display("FAIL: %0d samples with an unknown output", unknown);
    else $display("PASS: %0d samples without an unknown output, %0d words written", samples, words);
    $finish;
  end

endmodule
