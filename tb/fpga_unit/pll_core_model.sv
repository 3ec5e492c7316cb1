`timescale 1ns / 1ps

module pll_core (
  input  logic clk_in,
  output logic clk_core,
  output logic clk_sdram,
  output logic locked
);

  // free-running model: 50 and 100 MHz, lock 2 us after start; a testbench can
  // set unlock to take the lock away
  logic input_seen = 1'b0;
  logic lock_state = 1'b0;
  bit   unlock = 1'b0;

  assign locked = lock_state && !unlock;

  initial begin
    clk_core  = 1'b0;
    clk_sdram = 1'b0;
    #2us lock_state = 1'b1;
  end

  always #10ns clk_core = ~clk_core;
  always #5ns  clk_sdram = ~clk_sdram;
  always @(posedge clk_in) input_seen <= 1'b1;

endmodule
