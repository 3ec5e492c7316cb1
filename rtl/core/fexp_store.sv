module fexp_store
  import fexp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            phase,

  // op0 operands of context phase, op1 operands of context phase - 1
  input  logic                  read0_enable,
  input  logic [8:0]            read0_addr_a,
  input  logic [8:0]            read0_addr_b,
  input  logic                  read1_enable,
  input  logic [8:0]            read1_addr_a,
  input  logic [8:0]            read1_addr_b,
  output logic [FP_BITS-1:0]    data0_a,
  output logic [FP_BITS-1:0]    data0_b,
  output logic [FP_BITS-1:0]    data1_a,
  output logic [FP_BITS-1:0]    data1_b,
  output logic [11:0]           parity0_a,
  output logic [11:0]           parity0_b,
  output logic [11:0]           parity1_a,
  output logic [11:0]           parity1_b,
  // reads numbered 0a, 0b, 1a, 1b: the data came from a bank, not from a landed copy
  output logic [3:0]            read_from_bank,

  // write position k serves context phase - k
  input  logic [2:0]            write_enable,
  input  logic [2:0][8:0]       write_addr,
  input  logic [2:0][FP_BITS-1:0] write_data,
  input  logic [2:0]            write_inject,
  input  logic [2:0][3:0]       write_inject_group,

  input  logic                  ext_we,
  input  logic [1:0]            ext_wctx,
  input  logic [8:0]            ext_waddr,
  input  logic [STORE_BITS-1:0] ext_wdata,
  input  logic                  ext_re,
  input  logic [1:0]            ext_rctx,
  input  logic [8:0]            ext_raddr,
  output logic [STORE_BITS-1:0] ext_rdata
);

  // one select copy per 36-bit EBR column of a bank
  localparam int unsigned COLUMN_BITS = 36;
  localparam int unsigned COLUMNS = STORE_BITS / COLUMN_BITS;

  logic [2:0]                  bank_we;
  logic [2:0][8:0]             bank_waddr;
  logic [2:0][STORE_BITS-1:0]  bank_wdata;
  logic [2:0]                  bank_re_a, bank_re_b;
  logic [2:0][8:0]             bank_raddr_a, bank_raddr_b;
  logic [2:0][STORE_BITS-1:0]  bank_rdata_a, bank_rdata_b;
  logic [2:0][STORE_BITS-1:0]  position_word;
  logic [2:0][11:0]            position_parity;
  logic [STORE_BITS-1:0]       landed0, landed1;
  logic [STORE_BITS-1:0]       read0_word_a, read0_word_b, read1_word_a, read1_word_b, ext_read_word;
  logic                        ext_pending;
  logic [1:0]                  ext_pending_ctx;
  logic [8:0]                  ext_pending_addr;
  logic [STORE_BITS-1:0]       ext_pending_word, ext_landed;
  logic [2:0]                  ext_take;

  // select codes for the next cycle, and their registered copies, one per column; reads are
  // numbered 0a, 0b, 1a, 1b
  logic [3:0][1:0]             read_code;
  logic [2:0][1:0]             write_code;
  logic [1:0]                  ext_read_code;
  logic [3:0][COLUMNS-1:0]     read_low, read_high_first, read_high_second;
  logic [2:0][COLUMNS-1:0]     write_low, write_high_first, write_high_second;
  logic [COLUMNS-1:0]          ext_low, ext_high_first, ext_high_second;

  function automatic logic [1:0] behind(input logic [1:0] value, input int unsigned steps);
    logic [1:0] result;
    result = value;
    for (int i = 0; i < int'(steps); i++)
      result = (result == 2'd0) ? 2'd2 : result - 2'd1;
    return result;
  endfunction

  // The external write is done one cycle late, so that its select can be registered like the
  // others. It only addresses an idle context, which has no write landing and no read of its own, and
  // an external read of the same word in the next cycle is served from the landed value.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ext_pending      <= 1'b0;
      ext_pending_ctx  <= 2'd0;
      ext_pending_addr <= '0;
    end else begin
      ext_pending      <= ext_we;
      ext_pending_ctx  <= ext_wctx;
      ext_pending_addr <= ext_waddr;
    end

  always_ff @(posedge clk) begin
    ext_pending_word <= ext_wdata;
    ext_landed       <= ext_pending_word;
  end

  // per-context enables and addresses
  always_comb
    for (int c = 0; c < 3; c++) begin
      ext_take[c] = ext_pending && ext_pending_ctx == 2'(c);
      bank_we[c] = ext_take[c];
      bank_waddr[c] = ext_pending_addr;
      for (int k = 0; k < 3; k++)
        if (behind(phase, k) == 2'(c) && write_enable[k] && !ext_take[c]) begin
          bank_we[c] = 1'b1;
          bank_waddr[c] = write_addr[k];
        end

      if (phase == 2'(c) && read0_enable) begin
        bank_re_a[c] = 1'b1;
        bank_re_b[c] = 1'b1;
        bank_raddr_a[c] = read0_addr_a;
        bank_raddr_b[c] = read0_addr_b;
      end else if (behind(phase, 1) == 2'(c) && read1_enable) begin
        bank_re_a[c] = 1'b1;
        bank_re_b[c] = 1'b1;
        bank_raddr_a[c] = read1_addr_a;
        bank_raddr_b[c] = read1_addr_b;
      end else begin
        bank_re_a[c] = ext_re && ext_rctx == 2'(c);
        bank_re_b[c] = 1'b0;
        bank_raddr_a[c] = ext_raddr;
        bank_raddr_b[c] = ext_raddr;
      end
    end

  // parity for the bank write ports, in the write cycle
  for (genvar k = 0; k < 3; k++) begin : g_position
    parity_gen u_parity (
      .data   (write_data[k]),
      .parity (position_parity[k])
    );

    assign position_word[k] = to_store_parity(write_data[k],
      position_parity[k] ^ flip_mask(write_inject[k], write_inject_group[k]));
  end

  // Read data for the next cycle: the bank of the context, or code 3 for the write that lands at the
  // edge of the read. That read returns undefined data, so the landed value is taken from a register.
  // Write position 0 belongs to the context of read 0 and position 1 to that of read 1.
  always_comb begin
    read_code[0] = (read0_enable && write_enable[0] && write_addr[0] == read0_addr_a) ? 2'd3 : phase;
    read_code[1] = (read0_enable && write_enable[0] && write_addr[0] == read0_addr_b) ? 2'd3 : phase;
    read_code[2] = (read1_enable && write_enable[1] && write_addr[1] == read1_addr_a) ? 2'd3 : behind(phase, 1);
    read_code[3] = (read1_enable && write_enable[1] && write_addr[1] == read1_addr_b) ? 2'd3 : behind(phase, 1);
  end

  always_ff @(posedge clk) begin
    landed0 <= position_word[0];
    landed1 <= position_word[1];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_from_bank <= '0;
    else
      for (int r = 0; r < 4; r++)
        read_from_bank[r] <= read_code[r] != 2'd3;

  // write data for the next cycle, whose phase is behind(phase, 2): the position of the context, or
  // code 3 for the external write
  always_comb
    for (int c = 0; c < 3; c++)
      write_code[c] = (ext_we && ext_wctx == 2'(c)) ? 2'd3 : behind(phase, c + 2);

  assign ext_read_code = (ext_pending && ext_rctx == ext_pending_ctx && ext_raddr == ext_pending_addr) ? 2'd3 :
                         ext_rctx;

  // code 0 to 3 picks d0 to d3 in two LUT levels: the first level passes the low bit on when the
  // high bit is set, and the second level takes its own copy of the high bit, because with one
  // shared net synthesis folds the two levels back into a three-LUT multiplexer
  function automatic logic [COLUMN_BITS-1:0] choose(input logic high_first, input logic high_second,
                                                    input logic low, input logic [COLUMN_BITS-1:0] d0,
                                                    input logic [COLUMN_BITS-1:0] d1,
                                                    input logic [COLUMN_BITS-1:0] d2,
                                                    input logic [COLUMN_BITS-1:0] d3);
    logic [COLUMN_BITS-1:0] first;
    first = high_first ? {COLUMN_BITS{low}} : low ? d1 : d0;
    return high_second ? (first & d3) | (~first & d2) : first;
  endfunction

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    localparam int unsigned LSB = j * COLUMN_BITS;

    // Each copy is a flip-flop of its own with keep, because Yosys merges equal flip-flops and
    // would put the select back on one net of several thousand loads.
    for (genvar r = 0; r < 4; r++) begin : g_read_code
      (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          read_low[r][j]         <= r >= 2;
          read_high_first[r][j]  <= r < 2;
          read_high_second[r][j] <= r < 2;
        end else begin
          read_low[r][j]         <= read_code[r][0];
          read_high_first[r][j]  <= read_code[r][1];
          read_high_second[r][j] <= read_code[r][1];
        end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        ext_low[j]         <= 1'b0;
        ext_high_first[j]  <= 1'b0;
        ext_high_second[j] <= 1'b0;
      end else if (ext_re) begin
        ext_low[j]         <= ext_read_code[0];
        ext_high_first[j]  <= ext_read_code[1];
        ext_high_second[j] <= ext_read_code[1];
      end

    for (genvar c = 0; c < 3; c++) begin : g_write
      (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          write_low[c][j]         <= behind(2'd0, c) == 2'd1;
          write_high_first[c][j]  <= behind(2'd0, c) == 2'd2;
          write_high_second[c][j] <= behind(2'd0, c) == 2'd2;
        end else begin
          write_low[c][j]         <= write_code[c][0];
          write_high_first[c][j]  <= write_code[c][1];
          write_high_second[c][j] <= write_code[c][1];
        end

      assign bank_wdata[c][LSB +: COLUMN_BITS] = choose(write_high_first[c][j], write_high_second[c][j],
        write_low[c][j], position_word[0][LSB +: COLUMN_BITS], position_word[1][LSB +: COLUMN_BITS],
        position_word[2][LSB +: COLUMN_BITS], ext_pending_word[LSB +: COLUMN_BITS]);
    end

    // read data, one cycle after the address
    assign read0_word_a[LSB +: COLUMN_BITS] = choose(read_high_first[0][j], read_high_second[0][j], read_low[0][j],
      bank_rdata_a[0][LSB +: COLUMN_BITS], bank_rdata_a[1][LSB +: COLUMN_BITS],
      bank_rdata_a[2][LSB +: COLUMN_BITS], landed0[LSB +: COLUMN_BITS]);
    assign read0_word_b[LSB +: COLUMN_BITS] = choose(read_high_first[1][j], read_high_second[1][j], read_low[1][j],
      bank_rdata_b[0][LSB +: COLUMN_BITS], bank_rdata_b[1][LSB +: COLUMN_BITS],
      bank_rdata_b[2][LSB +: COLUMN_BITS], landed0[LSB +: COLUMN_BITS]);
    assign read1_word_a[LSB +: COLUMN_BITS] = choose(read_high_first[2][j], read_high_second[2][j], read_low[2][j],
      bank_rdata_a[0][LSB +: COLUMN_BITS], bank_rdata_a[1][LSB +: COLUMN_BITS],
      bank_rdata_a[2][LSB +: COLUMN_BITS], landed1[LSB +: COLUMN_BITS]);
    assign read1_word_b[LSB +: COLUMN_BITS] = choose(read_high_first[3][j], read_high_second[3][j], read_low[3][j],
      bank_rdata_b[0][LSB +: COLUMN_BITS], bank_rdata_b[1][LSB +: COLUMN_BITS],
      bank_rdata_b[2][LSB +: COLUMN_BITS], landed1[LSB +: COLUMN_BITS]);
    assign ext_read_word[LSB +: COLUMN_BITS] = choose(ext_high_first[j], ext_high_second[j], ext_low[j],
      bank_rdata_a[0][LSB +: COLUMN_BITS], bank_rdata_a[1][LSB +: COLUMN_BITS],
      bank_rdata_a[2][LSB +: COLUMN_BITS], ext_landed[LSB +: COLUMN_BITS]);
  end

  for (genvar c = 0; c < 3; c++) begin : g_context
    sram_1r1w #(.WORDS(STORE_WORDS), .BITS(STORE_BITS)) u_bank_a (
      .clk          (clk),
      .write_enable (bank_we[c]),
      .write_addr   (bank_waddr[c]),
      .write_data   (bank_wdata[c]),
      .read_enable  (bank_re_a[c]),
      .read_addr    (bank_raddr_a[c]),
      .read_data    (bank_rdata_a[c])
    );

    sram_1r1w #(.WORDS(STORE_WORDS), .BITS(STORE_BITS)) u_bank_b (
      .clk          (clk),
      .write_enable (bank_we[c]),
      .write_addr   (bank_waddr[c]),
      .write_data   (bank_wdata[c]),
      .read_enable  (bank_re_b[c]),
      .read_addr    (bank_raddr_b[c]),
      .read_data    (bank_rdata_b[c])
    );
  end

  assign data0_a   = from_store(read0_word_a);
  assign data0_b   = from_store(read0_word_b);
  assign data1_a   = from_store(read1_word_a);
  assign data1_b   = from_store(read1_word_b);
  assign parity0_a = store_parity(read0_word_a);
  assign parity0_b = store_parity(read0_word_b);
  assign parity1_a = store_parity(read1_word_a);
  assign parity1_b = store_parity(read1_word_b);
  assign ext_rdata = ext_read_word;

endmodule
