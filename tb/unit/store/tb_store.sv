module tb_store;
  import fexp_pkg::*;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [1:0]               phase = 2'd0;
  logic                     read0_enable = 1'b0, read1_enable = 1'b0;
  logic [8:0]               read0_addr_a = '0, read0_addr_b = '0, read1_addr_a = '0, read1_addr_b = '0;
  logic [FP_BITS-1:0]       data0_a, data0_b, data1_a, data1_b;
  logic [11:0]              parity0_a, parity0_b, parity1_a, parity1_b;
  logic [3:0]               read_from_bank;
  logic [2:0]               write_enable = '0;
  logic [2:0][8:0]          write_addr = '0;
  logic [2:0][FP_BITS-1:0]  write_data = '0;
  logic [2:0]               write_inject = '0;
  logic [2:0][3:0]          write_inject_group = '0;
  logic                     ext_we = 1'b0;
  logic [1:0]               ext_wctx = '0;
  logic [8:0]               ext_waddr = '0;
  logic [STORE_BITS-1:0]    ext_wdata = '0;
  logic                     ext_re = 1'b0;
  logic [1:0]               ext_rctx = '0;
  logic [8:0]               ext_raddr = '0;
  logic [STORE_BITS-1:0]    ext_rdata;

  fexp_store dut (.*);

  always #5 clk = !clk;

  // the phase turns as in the engine, so every context meets every phase
  always @(posedge clk)
    phase <= rst_n ? (phase == 2'd2 ? 2'd0 : phase + 2'd1) : 2'd0;

  int errors = 0;
  int checks = 0;
  int forwards = 0;

  // contents as the ports must show them once a write has landed
  logic [STORE_BITS-1:0] shadow [3][8];
  int version = 0;

  // a new value for every write, different in every limb, with its parity bits
  function automatic logic [STORE_BITS-1:0] fresh(input int ctx, input int addr);
    logic [FP_BITS-1:0] value;
    logic [11:0] parity;
    version++;
    for (int limb = 0; limb < 6; limb++)
      value[64*limb +: 64] = {8'(ctx + 1), 8'(addr), 16'(version), 8'(limb), 24'hC30F69};
    for (int g = 0; g < 12; g++)
      parity[g] = ~^value[32*g +: 32];
    return to_store_parity(value, parity);
  endfunction

  // inputs change after the falling edge, and a read's data is checked after the next one
  task automatic step();
    @(negedge clk);
    ext_we = 1'b0;
    ext_re = 1'b0;
  endtask

  task automatic write(input int ctx, input int addr);
    ext_we    = 1'b1;
    ext_wctx  = 2'(ctx);
    ext_waddr = 9'(addr);
    ext_wdata = fresh(ctx, addr);
    shadow[ctx][addr] = ext_wdata;
  endtask

  task automatic read(input int ctx, input int addr);
    ext_re    = 1'b1;
    ext_rctx  = 2'(ctx);
    ext_raddr = 9'(addr);
  endtask

  task automatic expect_data(input string name, input logic [STORE_BITS-1:0] expected);
    checks++;
    if (ext_rdata !== expected) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s: bits 65:0 %h, expected %h", name, ext_rdata[65:0], expected[65:0]);
    end
  endtask

  initial begin
    logic [STORE_BITS-1:0] old;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // every word that the cases read starts with a known value in every context
    for (int ctx = 0; ctx < 3; ctx++)
      for (int addr = 0; addr < 8; addr++) begin
        write(ctx, addr);
        step();
      end
    step();
    for (int ctx = 0; ctx < 3; ctx++)
      for (int addr = 0; addr < 8; addr++) begin
        read(ctx, addr);
        step();
        expect_data("initial contents", shadow[ctx][addr]);
      end

    // nine rounds, so that every case meets every phase in every context
    for (int round = 0; round < 9; round++) begin
      int ctx, other;
      ctx = round % 3;
      other = (ctx + 1) % 3;

      // the write of one cycle read in the next: served from the landed value
      write(ctx, 1);
      step();
      read(ctx, 1);
      step();
      expect_data("read in the cycle after the write", shadow[ctx][1]);
      forwards++;

      // read in the cycle of the write: the old word
      old = shadow[ctx][2];
      write(ctx, 2);
      read(ctx, 2);
      step();
      expect_data("read in the cycle of the write", old);

      // two cycles after the write: the bank
      step();
      read(ctx, 2);
      step();
      expect_data("read two cycles after the write", shadow[ctx][2]);

      // same word of another context, and another word of the same context: no forward
      write(ctx, 3);
      step();
      read(other, 3);
      step();
      expect_data("same word, other context", shadow[other][3]);
      write(ctx, 4);
      step();
      read(ctx, 5);
      step();
      expect_data("other word, same context", shadow[ctx][5]);

      // two writes of one word back to back, each read in the cycle after it
      write(ctx, 6);
      step();
      old = shadow[ctx][6];
      write(ctx, 6);
      read(ctx, 6);
      step();
      expect_data("first of two writes, next cycle", old);
      forwards++;
      read(ctx, 6);
      step();
      expect_data("second of two writes, next cycle", shadow[ctx][6]);
      forwards++;

      // the forwarded words have landed in the bank
      step();
      read(ctx, 1);
      step();
      expect_data("forwarded word from the bank", shadow[ctx][1]);
      read(ctx, 6);
      step();
      expect_data("last of two writes from the bank", shadow[ctx][6]);
      step();

      // a round is 17 cycles, so one more after every third moves each context to a new phase
      if (ctx == 2)
        step();
    end

    if (errors == 0)
      $display("PASS: %0d reads checked, %0d of them of a word written in the cycle before",
               checks, forwards);
    else
      $display("FAIL: %0d of %0d reads wrong", errors, checks);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
