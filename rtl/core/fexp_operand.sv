module fexp_operand
  import fexp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // word issued in this cycle by context phase; group 0 is read first and holds the first add-class
  // operation, group 1 holds the mul-class or inverter operation if there is one
  input  logic                          issue_valid,
  input  logic [1:0][8:0]               issue_addr_a,
  input  logic [1:0][8:0]               issue_addr_b,
  input  logic [1:0]                    issue_inv_a,
  input  logic [1:0]                    issue_rom_b,
  input  logic [6:0]                    issue_rom_addr,
  input  logic [1:0][3:0]               issue_opcode,
  input  logic [1:0]                    issue_add,
  input  logic [1:0][1:0]               issue_add_lane,
  input  logic                          issue_mul,
  input  logic [1:0]                    issue_mul_lane,
  input  logic                          issue_inv,

  // store and ROM reads
  output logic                          read0_enable,
  output logic [8:0]                    read0_addr_a,
  output logic [8:0]                    read0_addr_b,
  output logic                          read1_enable,
  output logic [8:0]                    read1_addr_a,
  output logic [8:0]                    read1_addr_b,
  input  logic [FP_BITS-1:0]            data0_a,
  input  logic [FP_BITS-1:0]            data0_b,
  input  logic [FP_BITS-1:0]            data1_a,
  input  logic [FP_BITS-1:0]            data1_b,
  output logic                          rom_enable,
  output logic [8:0]                    rom_addr,
  input  logic [STORE_BITS-1:0]         rom_data,

  input  logic [2:0]                    forward_valid,
  input  logic [2:0][8:0]               forward_addr,
  input  logic [2:0][FP_BITS-1:0]       forward_data,

  input  logic                          inv_done,
  input  logic [FP_BITS-1:0]            inv_result,
  input  logic                          job_start,
  input  logic                          flag,

  // unit starts, three cycles after issue
  output logic [MUL_LANES-1:0]          mul_start,
  output logic [FP_BITS-1:0]            mul_a,
  output logic [FP_BITS-1:0]            mul_b,
  output logic                          inv_start,
  output logic [ADD_LANES-1:0]          add_start,
  output logic [ADD_LANES-1:0][3:0]     add_op,
  output logic [ADD_LANES-1:0][FP_BITS-1:0] add_a,
  output logic [ADD_LANES-1:0][FP_BITS-1:0] add_b,
  output logic                          add_flag
);

  typedef struct packed {
    logic            valid;
    logic [1:0][8:0] addr_a;
    logic [1:0][8:0] addr_b;
    logic [1:0]      inv_a;
    logic [1:0]      rom_b;
    logic [6:0]      rom_addr;
    logic [1:0][3:0] opcode;
    logic [1:0]      add;
    logic [1:0][1:0] add_lane;
    logic            mul;
    logic [1:0]      mul_lane;
    logic            inv;
  } packet_t;

  packet_t                 issued, stage1, stage2;
  /* verilator lint_off UNUSEDSIGNAL */ packet_t stage3; /* verilator lint_on UNUSEDSIGNAL */  // addresses are spent by then
  logic [FP_BITS-1:0]      hold_a, hold_b;
  logic [1:0][FP_BITS-1:0] operand_a, operand_b;
  logic [2:0][FP_BITS-1:0] inv_ring;

  assign issued = '{
    valid:    issue_valid,
    addr_a:   issue_addr_a,
    addr_b:   issue_addr_b,
    inv_a:    issue_inv_a,
    rom_b:    issue_rom_b,
    rom_addr: issue_rom_addr,
    opcode:   issue_opcode,
    add:      issue_add,
    add_lane: issue_add_lane,
    mul:      issue_mul,
    mul_lane: issue_mul_lane,
    inv:      issue_inv
  };

  // reads: group 0 in the issue cycle, group 1 and the ROM one cycle later
  assign read0_enable = issued.valid;
  assign read0_addr_a = issued.addr_a[0];
  assign read0_addr_b = issued.addr_b[0];
  assign read1_enable = stage1.valid;
  assign read1_addr_a = stage1.addr_a[1];
  assign read1_addr_b = stage1.addr_b[1];
  assign rom_enable   = stage1.valid && |stage1.rom_b;
  assign rom_addr     = {2'b00, stage1.rom_addr};

  // a write landing in the issue slot replaces the stale store data; a later write position wins
  function automatic logic [FP_BITS-1:0] forwarded(input logic [FP_BITS-1:0] data, input logic [8:0] addr,
                                                    input logic [2:0] valid, input logic [2:0][8:0] waddr,
                                                    input logic [2:0][FP_BITS-1:0] wdata);
    logic [FP_BITS-1:0] result;
    result = data;
    for (int k = 0; k < 3; k++)
      if (valid[k] && waddr[k] == addr)
        result = wdata[k];
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage1    <= '0;
      stage2    <= '0;
      stage3    <= '0;
      hold_a    <= '0;
      hold_b    <= '0;
      operand_a <= '0;
      operand_b <= '0;
      inv_ring  <= '0;
    end else begin
      stage1 <= issued;
      stage2 <= stage1;
      stage3 <= stage2;

      hold_a <= data0_a;
      hold_b <= data0_b;

      // group 0 never reads INV; group 1 was read after the first write of the slot had landed
      operand_a[0] <= forwarded(hold_a, stage2.addr_a[0], forward_valid, forward_addr, forward_data);
      operand_b[0] <= stage2.rom_b[0] ? from_store(rom_data) :
                      forwarded(hold_b, stage2.addr_b[0], forward_valid, forward_addr, forward_data);
      operand_a[1] <= stage2.inv_a[1] ? inv_ring[1] :
                      forwarded(data1_a, stage2.addr_a[1], forward_valid & 3'b110, forward_addr, forward_data);
      operand_b[1] <= stage2.rom_b[1] ? from_store(rom_data) :
                      forwarded(data1_b, stage2.addr_b[1], forward_valid & 3'b110, forward_addr, forward_data);

      // INV registers rotate with the phase, so position 0 belongs to context phase; a job starts with INV = 0
      inv_ring[0] <= inv_ring[1];
      inv_ring[1] <= inv_ring[2];
      inv_ring[2] <= inv_done ? inv_result : job_start ? '0 : inv_ring[0];
    end

  // lane inputs: lane 0 only ever takes the first add-class operation and lane 3 only the second
  always_comb begin
    mul_start = '0;
    if (stage3.valid && stage3.mul)
      mul_start[stage3.mul_lane] = 1'b1;
    mul_a = operand_a[1];
    mul_b = operand_b[1];
    inv_start = stage3.valid && stage3.inv;

    add_start = '0;
    add_flag = flag;
    for (int lane = 0; lane < ADD_LANES; lane++) begin
      add_op[lane] = stage3.opcode[0];
      add_a[lane] = operand_a[0];
      add_b[lane] = operand_b[0];
    end
    for (int lane = 1; lane < ADD_LANES; lane++)
      if (lane == ADD_LANES - 1 || (stage3.add[1] && stage3.add_lane[1] == 2'(lane))) begin
        add_op[lane] = stage3.opcode[1];
        add_a[lane] = operand_a[1];
        add_b[lane] = operand_b[1];
      end
    for (int g = 0; g < 2; g++)
      if (stage3.valid && stage3.add[g])
        add_start[stage3.add_lane[g]] = 1'b1;
  end

endmodule
