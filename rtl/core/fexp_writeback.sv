module fexp_writeback
  import fexp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // writes landing in the current slot of context phase
  input  logic [1:0]                    add_we,
  input  logic [1:0][8:0]               add_addr,
  // lane numbers: the first result comes from lane 0 or 1 and the second from lane 2 or 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][1:0]               add_lane,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          mul_we,
  input  logic [8:0]                    mul_addr,
  // injection flip on a landing write, with the group of its context's key
  input  logic [1:0]                    add_inject,
  input  logic                          mul_inject,
  input  logic [3:0]                    inject_group,
  input  logic [ADD_LANES-1:0][FP_BITS-1:0] add_result,
  input  logic [FP_BITS-1:0]            mul_result,

  // store write positions 0, 1 and 2 of the slot
  output logic [2:0]                    write_enable,
  output logic [2:0][8:0]               write_addr,
  output logic [2:0][FP_BITS-1:0]       write_data,
  output logic [2:0]                    write_inject,
  output logic [2:0][3:0]               write_inject_group,

  // writes 1 and 2 again, write 1 a cycle later, for the context at phase - 2
  output logic [2:1]                    forward_valid,
  output logic [2:1][8:0]               forward_addr,
  output logic [2:1][FP_BITS-1:0]       forward_data
);

  logic               op1_we_q, mul_we_q, mul_we_qq;
  logic [8:0]         op1_addr_q, mul_addr_q, mul_addr_qq;
  logic [FP_BITS-1:0] op1_data_q, mul_data_q, mul_data_qq;
  logic               fwd1_we_q;
  logic [8:0]         fwd1_addr_q;
  logic [FP_BITS-1:0] fwd1_data_q;
  logic               op1_inject_q, mul_inject_q, mul_inject_qq;
  logic [3:0]         op1_group_q, mul_group_q, mul_group_qq;

  // the first result goes to the store in the cycle it leaves its lane
  assign write_enable[0] = add_we[0];
  assign write_addr[0]   = add_addr[0];
  assign write_data[0]   = add_lane[0][0] ? add_result[1] : add_result[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      op1_we_q    <= 1'b0;
      op1_addr_q  <= '0;
      mul_we_q    <= 1'b0;
      mul_addr_q  <= '0;
      mul_we_qq   <= 1'b0;
      mul_addr_qq <= '0;
      fwd1_we_q   <= 1'b0;
      fwd1_addr_q <= '0;
      op1_inject_q  <= 1'b0;
      op1_group_q   <= '0;
      mul_inject_q  <= 1'b0;
      mul_group_q   <= '0;
      mul_inject_qq <= 1'b0;
      mul_group_qq  <= '0;
    end else begin
      op1_we_q    <= add_we[1];
      op1_addr_q  <= add_addr[1];
      mul_we_q    <= mul_we;
      mul_addr_q  <= mul_addr;
      mul_we_qq   <= mul_we_q;
      mul_addr_qq <= mul_addr_q;
      fwd1_we_q   <= op1_we_q;
      fwd1_addr_q <= op1_addr_q;
      op1_inject_q  <= add_we[1] && add_inject[1];
      op1_group_q   <= inject_group;
      mul_inject_q  <= mul_we && mul_inject;
      mul_group_q   <= inject_group;
      mul_inject_qq <= mul_inject_q;
      mul_group_qq  <= mul_group_q;
    end

  // data without reset, because a write enable is never raised before its data are loaded
  always_ff @(posedge clk) begin
    op1_data_q  <= add_lane[1][0] ? add_result[3] : add_result[2];
    mul_data_q  <= mul_result;
    mul_data_qq <= mul_data_q;
    fwd1_data_q <= op1_data_q;
  end

  assign write_enable[1] = op1_we_q;
  assign write_addr[1]   = op1_addr_q;
  assign write_data[1]   = op1_data_q;
  assign write_enable[2] = mul_we_qq;
  assign write_addr[2]   = mul_addr_qq;
  assign write_data[2]   = mul_data_qq;

  assign write_inject       = {mul_inject_qq, op1_inject_q, add_we[0] && add_inject[0]};
  assign write_inject_group = {mul_group_qq, op1_group_q, inject_group};

  assign forward_valid = {mul_we_qq, fwd1_we_q};
  assign forward_addr  = {mul_addr_qq, fwd1_addr_q};
  assign forward_data  = {mul_data_qq, fwd1_data_q};

endmodule
