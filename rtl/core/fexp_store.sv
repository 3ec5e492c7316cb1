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

  // write position k serves context phase - k
  input  logic [2:0]            write_enable,
  input  logic [2:0][8:0]       write_addr,
  input  logic [2:0][FP_BITS-1:0] write_data,

  input  logic                  ext_we,
  input  logic [1:0]            ext_wctx,
  input  logic [8:0]            ext_waddr,
  input  logic [FP_BITS-1:0]    ext_wdata,
  input  logic                  ext_re,
  input  logic [1:0]            ext_rctx,
  input  logic [8:0]            ext_raddr,
  output logic [FP_BITS-1:0]    ext_rdata
);

  logic [2:0]                  bank_we;
  logic [2:0][8:0]             bank_waddr;
  logic [2:0][STORE_BITS-1:0]  bank_wdata;
  logic [2:0]                  bank_re_a, bank_re_b;
  logic [2:0][8:0]             bank_raddr_a, bank_raddr_b;
  logic [2:0][STORE_BITS-1:0]  bank_rdata_a, bank_rdata_b;
  logic [1:0]                  ext_rctx_q;

  function automatic logic [1:0] behind(input logic [1:0] value, input int unsigned steps);
    logic [1:0] result;
    result = value;
    for (int i = 0; i < int'(steps); i++)
      result = (result == 2'd0) ? 2'd2 : result - 2'd1;
    return result;
  endfunction

  // per-context port steering
  always_comb
    for (int c = 0; c < 3; c++) begin
      bank_we[c] = 1'b0;
      bank_waddr[c] = ext_waddr;
      bank_wdata[c] = to_store(ext_wdata);
      for (int k = 0; k < 3; k++)
        if (behind(phase, k) == 2'(c) && write_enable[k]) begin
          bank_we[c] = 1'b1;
          bank_waddr[c] = write_addr[k];
          bank_wdata[c] = to_store(write_data[k]);
        end
      if (!bank_we[c] && ext_we && ext_wctx == 2'(c))
        bank_we[c] = 1'b1;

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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ext_rctx_q <= 2'd0;
    else if (ext_re)
      ext_rctx_q <= ext_rctx;

  // read data one cycle after the address
  assign data0_a = from_store(bank_rdata_a[behind(phase, 1)]);
  assign data0_b = from_store(bank_rdata_b[behind(phase, 1)]);
  assign data1_a = from_store(bank_rdata_a[behind(phase, 2)]);
  assign data1_b = from_store(bank_rdata_b[behind(phase, 2)]);
  assign ext_rdata = from_store(bank_rdata_a[ext_rctx_q]);

endmodule
