`timescale 1ns / 1ps

`define SEQ_OUTPUTS(s) {s.phase, s.issue_valid, s.issue_addr_a, s.issue_addr_b, s.issue_inv_a, s.issue_rom_b, \
  s.issue_rom_addr, s.issue_opcode, s.issue_add, s.issue_add_lane, s.issue_mul, s.issue_mul_lane, s.issue_inv, \
  s.land_add_we, s.land_add_addr, s.land_add_lane, s.land_mul_we, s.land_mul_addr, s.land_mul_lane, s.flag, \
  s.inv_busy_next, s.job_start, s.ctx_done, s.done_error, s.done_cycles, s.trace_valid, s.trace_data, s.fetch_addr}

module seq_lockstep;
  import fexp_pkg::*;

  localparam integer PROGRAM_WORDS = 256;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [2:0] ctx_start = 3'b000;
  reg [15:0] start_tag = 16'h0000;
  reg [31:0] cycle_limit = 32'd4000;
  reg [3:0] add_flag = 4'h0;
  reg inv_done = 1'b0;
  reg inv_zero = 1'b0;

  always #5 clk = ~clk;

  // the ports are compared through hierarchical names, so the outputs are left open
  fexp_sequencer_ref ref_seq (
    .clk(clk), .rst_n(rst_n), .ctx_start(ctx_start), .start_tag(start_tag), .cycle_limit(cycle_limit),
    .uprog_we(1'b0), .uprog_waddr(12'h000), .uprog_wdata(72'h0), .add_flag(add_flag),
    .inv_done(inv_done), .inv_zero(inv_zero));

  fexp_sequencer new_seq (
    .clk(clk), .rst_n(rst_n), .ctx_start(ctx_start), .start_tag(start_tag), .cycle_limit(cycle_limit),
    .uprog_we(1'b0), .uprog_waddr(12'h000), .uprog_wdata(72'h0), .add_flag(add_flag),
    .inv_done(inv_done), .inv_zero(inv_zero), .operand_parity_error(1'b0), .inject_armed(1'b0),
    .inject_kind(3'd0), .inject_ctx(2'd0), .inject_op(1'b0), .inject_group(4'd0), .inject_addr(12'h000),
    .inject_count(16'h0000), .inject_write(1'b0));

  // random program: operands in a small window so that hazards are frequent, a few undefined codes
  function [33:0] operation();
    reg [3:0] code;
    integer pick;
    begin
      pick = $urandom_range(399, 0);
      if (pick < 100)
        code = OP_NOP;
      else if (pick < 340)
        code = OP_ADD + pick % 8;
      else if (pick < 396)
        code = pick % 2 ? OP_MULI : OP_MUL;
      else if (pick < 398)
        code = OP_INV;
      else
        code = 4'hC + pick % 4;
      operation = {code, 3'b000, 7'($urandom_range(47, 0)), 3'b000, 7'($urandom_range(47, 0)), 3'b000,
                   7'($urandom_range(47, 0))};
      if ($urandom_range(3, 0) == 0)
        operation[29:27] = 3'b100 + $urandom_range(2, 0);
      if ($urandom_range(3, 0) == 0)
        operation[19:17] = 3'b100 + $urandom_range(2, 0);
      if ($urandom_range(3, 0) == 0)
        operation[9:7] = 3'b111;
    end
  endfunction

  function [71:0] program_word(input integer address);
    reg [3:0] cop;
    integer pick;
    begin
      program_word = 72'h0;
      program_word[67:34] = operation();
      program_word[33:0] = operation();
      if ($urandom_range(5, 0) == 0) begin
        pick = $urandom_range(99, 0);
        if (pick < 10)
          cop = COP_END;
        else if (pick < 12)
          cop = COP_SETB + 1 + pick % 9;
        else if (pick < 20)
          cop = COP_RET;
        else
          case (pick % 5)
            0: cop = COP_JMP;
            1: cop = COP_CALL;
            2: cop = COP_SETB;
            3: cop = COP_LOOP;
            default: cop = COP_DJNZ;
          endcase
        program_word = 72'h0;
        program_word[69] = 1'b1;
        program_word[68:65] = cop;
        program_word[64:53] = $urandom_range(PROGRAM_WORDS - 1, 0);
        program_word[52] = $urandom_range(1, 0);
        program_word[51:40] = 1 + $urandom_range(3, 0);
        program_word[39:37] = $urandom_range(7, 0);
        program_word[36:10] = {9'($urandom_range(31, 0)), 9'($urandom_range(31, 0)), 9'($urandom_range(31, 0))};
      end
      if (address == 0)
        program_word = 72'h0;
    end
  endfunction

  // Both stores are loaded behind the port, because a read of the word written in the same cycle
  // is unknown and the two codings need not spread an unknown value alike. Control flow does not
  // depend on the inputs, so the program is replaced every thousand cycles to vary the paths. Every
  // word gets good parity.
  task load_program(input integer words);
    reg [71:0] word;
    for (integer address = 0; address < words; address = address + 1) begin
      word = address < PROGRAM_WORDS ? program_word(address) : 72'h0;
      word[70] = ~^word[34:0];
      word[71] = ~^word[69:35];
      ref_seq.u_uprog.memory[address] = word;
      new_seq.u_uprog.memory[address] = word;
    end
  endtask

  integer cycles = 0, mismatches = 0, issues = 0, starts = 0;
  integer ends [0:15];
  integer limit;

  initial begin
    if (!$value$plusargs("cycles=%d", limit))
      limit = 30000;
    for (integer code = 0; code < 16; code = code + 1)
      ends[code] = 0;
    load_program(4096);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (cycles < limit) begin
      @(negedge clk);
      ctx_start = {$urandom_range(39, 0) == 0, $urandom_range(39, 0) == 0, $urandom_range(39, 0) == 0};
      start_tag = $urandom;
      add_flag = $urandom;
      inv_done = $urandom_range(99, 0) == 0;
      inv_zero = $urandom_range(7, 0) == 0;
      if (cycles % 1000 == 0) begin
        load_program(PROGRAM_WORDS);
        cycle_limit = 200 + $urandom_range(3999, 0);
      end
      // one reset in the middle of traffic
      rst_n = cycles != limit / 2;
    end
    $display("%0d cycles, %0d words issued, %0d jobs started, ends: %0d ok, %0d cycle limit, %0d illegal, %0d stack, %0d inversion of zero",
             cycles, issues, starts, ends[0], ends[4], ends[5], ends[6], ends[7]);
    if (mismatches == 0 && issues > 0 && ends[0] > 0 && ends[4] > 0 && ends[5] > 0 && ends[6] > 0)
      $display("PASS: outputs equal in every cycle");
    else
      $display("FAIL: %0d cycles with different outputs, or an end kind never reached", mismatches);
    $finish;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && `SEQ_OUTPUTS(ref_seq) !== `SEQ_OUTPUTS(new_seq)) begin
      mismatches <= mismatches + 1;
      if (mismatches < 5)
        $display("%0d: outputs differ\n  ref %h\n  new %h", cycles, `SEQ_OUTPUTS(ref_seq), `SEQ_OUTPUTS(new_seq));
    end
    if (rst_n && (new_seq.parity_word_error !== 1'b0 || new_seq.inject_clear !== 1'b0)) begin
      mismatches <= mismatches + 1;
      $display("%0d: parity event without a damaged word", cycles);
    end
    if (ref_seq.issue_valid)
      issues <= issues + 1;
    if (ref_seq.job_start)
      starts <= starts + 1;
    if (ref_seq.ctx_done != 3'b000)
      ends[ref_seq.done_error] <= ends[ref_seq.done_error] + 1;
  end

endmodule
