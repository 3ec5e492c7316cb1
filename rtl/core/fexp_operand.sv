module fexp_operand
  import fexp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    phase,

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
  input  logic [11:0]                   parity0_a,
  input  logic [11:0]                   parity0_b,
  input  logic [11:0]                   parity1_a,
  input  logic [11:0]                   parity1_b,
  input  logic [3:0]                    read_from_bank,
  output logic                          rom_enable,
  output logic [8:0]                    rom_addr,
  input  logic [STORE_BITS-1:0]         rom_data,

  // write position 0 is forwarded by the store
  input  logic [2:1]                    forward_valid,
  input  logic [2:1][8:0]               forward_addr,
  input  logic [2:1][FP_BITS-1:0]       forward_data,

  input  logic                          inv_done,
  input  logic [FP_BITS-1:0]            inv_result,
  input  logic [11:0]                   inv_result_parity,
  input  logic                          inv_inject,
  input  logic [3:0]                    inv_inject_group,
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
  output logic                          add_flag,

  // failing operands of the word issued five cycles ago, numbered 0a, 0b, 1a, 1b
  output logic [3:0]                    parity_operand_error,
  output logic [1:0]                    parity_operand_ctx,
  output logic [3:0][8:0]               parity_operand_addr,
  output logic [3:0][3:0]               parity_operand_group,
  output logic                          parity_operand_inv
);

  typedef struct packed {
    logic            valid;
    logic [1:0]      ctx;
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

  localparam int unsigned COLUMN_BITS = 32;
  localparam int unsigned COLUMNS = FP_BITS / COLUMN_BITS;

  packet_t                 issued, stage1, stage2;
  /* verilator lint_off UNUSEDSIGNAL */ packet_t stage3, stage4; /* verilator lint_on UNUSEDSIGNAL */  // only the event fields are left
  logic [FP_BITS-1:0]      hold_a, hold_b, rom_value;
  logic [1:0][FP_BITS-1:0] operand_a, operand_b, next_a, next_b;
  logic [2:0][FP_BITS-1:0] inv_ring;
  logic [11:0]             hold_parity_a, hold_parity_b;
  logic [1:0]              hold_from_bank;
  logic [1:0][11:0]        operand_parity_a, operand_parity_b, next_parity_a, next_parity_b;
  logic [2:0][11:0]        inv_parity_ring;
  logic [3:0]              check_next, check_q;
  logic [3:0][11:0]        group_error;

  always_comb begin
    issued.valid    = issue_valid;
    issued.ctx      = phase;
    issued.addr_a   = issue_addr_a;
    issued.addr_b   = issue_addr_b;
    issued.inv_a    = issue_inv_a;
    issued.rom_b    = issue_rom_b;
    issued.rom_addr = issue_rom_addr;
    issued.opcode   = issue_opcode;
    issued.add      = issue_add;
    issued.add_lane = issue_add_lane;
    issued.mul      = issue_mul;
    issued.mul_lane = issue_mul_lane;
    issued.inv      = issue_inv;
  end

  // reads: group 0 in the issue cycle, group 1 and the ROM one cycle later
  assign read0_enable = issued.valid;
  assign read0_addr_a = issued.addr_a[0];
  assign read0_addr_b = issued.addr_b[0];
  assign read1_enable = stage1.valid;
  assign read1_addr_a = stage1.addr_a[1];
  assign read1_addr_b = stage1.addr_b[1];
  assign rom_enable   = stage1.valid && |stage1.rom_b;
  assign rom_addr     = {2'b00, stage1.rom_addr};
  assign rom_value    = from_store(rom_data);

  // Operand selection per column. A write that lands in the issue slot after the operand was read
  // replaces the stale store data, and a later write position wins. The store has already replaced
  // the data of a write that landed at the edge of the read itself (position 0 for group 0, position
  // 1 for group 1). Group 0 never reads INV.
  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    localparam int unsigned LSB = j * COLUMN_BITS;
    logic                           live0_a, live0_b, rom0, live1_a, inv1, live1_b, rom1;
    logic [2:1]                     hit0_a, hit0_b;
    logic                           hit1_a, hit1_b;
    logic [2:1][COLUMN_BITS-1:0]    written;

    // The ROM and INV choices are known a cycle ahead and are registered here. Every column has
    // its own flip-flops, marked keep because Yosys merges equal flip-flops, and the live copies
    // gate the forward hits, so that the hit nets are split by column.
    (* keep *) always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        live0_a <= 1'b0;
        live0_b <= 1'b0;
        rom0    <= 1'b0;
        live1_a <= 1'b0;
        inv1    <= 1'b0;
        live1_b <= 1'b0;
        rom1    <= 1'b0;
      end else begin
        live0_a <= stage1.valid;
        live0_b <= stage1.valid && !stage1.rom_b[0];
        rom0    <= stage1.rom_b[0];
        live1_a <= stage1.valid && !stage1.inv_a[1];
        inv1    <= stage1.inv_a[1];
        live1_b <= stage1.valid && !stage1.rom_b[1];
        rom1    <= stage1.rom_b[1];
      end

    for (genvar k = 1; k < 3; k++) begin : g_position
      assign written[k] = forward_data[k][LSB +: COLUMN_BITS];
      assign hit0_a[k] = live0_a && forward_valid[k] && forward_addr[k] == stage2.addr_a[0];
      assign hit0_b[k] = live0_b && forward_valid[k] && forward_addr[k] == stage2.addr_b[0];
    end
    assign hit1_a = live1_a && forward_valid[2] && forward_addr[2] == stage2.addr_a[1];
    assign hit1_b = live1_b && forward_valid[2] && forward_addr[2] == stage2.addr_b[1];

    assign next_a[0][LSB +: COLUMN_BITS] = hit0_a[2] ? written[2] : hit0_a[1] ? written[1] :
                                           hold_a[LSB +: COLUMN_BITS];
    assign next_b[0][LSB +: COLUMN_BITS] = rom0 ? rom_value[LSB +: COLUMN_BITS] :
                                           hit0_b[2] ? written[2] : hit0_b[1] ? written[1] :
                                           hold_b[LSB +: COLUMN_BITS];
    assign next_a[1][LSB +: COLUMN_BITS] = inv1 ? inv_ring[1][LSB +: COLUMN_BITS] :
                                           hit1_a ? written[2] : data1_a[LSB +: COLUMN_BITS];
    assign next_b[1][LSB +: COLUMN_BITS] = rom1 ? rom_value[LSB +: COLUMN_BITS] :
                                           hit1_b ? written[2] : data1_b[LSB +: COLUMN_BITS];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
    end else begin
      stage1 <= issued;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
    end

  // Data registers have no reset: the operand registers are loaded in every cycle, and an INV
  // register is cleared at the start of its context's job before MULI can read it.
  always_ff @(posedge clk) begin
    hold_a    <= data0_a;
    hold_b    <= data0_b;
    operand_a <= next_a;
    operand_b <= next_b;

    // INV registers rotate with the phase, so position 0 belongs to context phase
    inv_ring[0] <= inv_ring[1];
    inv_ring[1] <= inv_ring[2];
    inv_ring[2] <= inv_done ? inv_result : job_start ? '0 : inv_ring[0];
  end

  // Parity beside the data. Forwarded and ROM values are never checked, so only bank and INV parity
  // is carried. A job start clears INV to zero with the parity of zero, which a MULI may read.
  always_comb begin
    next_parity_a[0] = hold_parity_a;
    next_parity_b[0] = hold_parity_b;
    next_parity_a[1] = stage2.inv_a[1] ? inv_parity_ring[1] : parity1_a;
    next_parity_b[1] = parity1_b;
  end

  always_ff @(posedge clk) begin
    hold_parity_a    <= parity0_a;
    hold_parity_b    <= parity0_b;
    operand_parity_a <= next_parity_a;
    operand_parity_b <= next_parity_b;

    inv_parity_ring[0] <= inv_parity_ring[1];
    inv_parity_ring[1] <= inv_parity_ring[2];
    inv_parity_ring[2] <= inv_done ? inv_result_parity ^ flip_mask(inv_inject, inv_inject_group) :
                          job_start ? '1 : inv_parity_ring[0];
  end

  // An operand is checked when the issued operation reads it and it came from a bank or the INV
  // register: not from the ROM, the store's landed copy or a forward compare in this cycle.
  function automatic logic reads_a(input logic [3:0] opcode);
    case (opcode)
      OP_MUL, OP_INV, OP_ADD, OP_SUB, OP_NEG, OP_DBL, OP_SEL, OP_TZ, OP_TZA, OP_MOV: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic reads_b(input logic [3:0] opcode);
    case (opcode)
      OP_MUL, OP_MULI, OP_ADD, OP_SUB, OP_SEL: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic forwarded(input logic [2:1] valid, input logic [2:1][8:0] addr,
                                     input logic [8:0] read_addr, input logic group);
    return (valid[2] && addr[2] == read_addr) || (!group && valid[1] && addr[1] == read_addr);
  endfunction

  always_comb begin
    check_next[0] = stage2.valid && reads_a(stage2.opcode[0]) && hold_from_bank[0] &&
                    !forwarded(forward_valid, forward_addr, stage2.addr_a[0], 1'b0);
    check_next[1] = stage2.valid && reads_b(stage2.opcode[0]) && !stage2.rom_b[0] && hold_from_bank[1] &&
                    !forwarded(forward_valid, forward_addr, stage2.addr_b[0], 1'b0);
    check_next[2] = stage2.valid && (stage2.inv_a[1] ||
                    reads_a(stage2.opcode[1]) && read_from_bank[2] &&
                    !forwarded(forward_valid, forward_addr, stage2.addr_a[1], 1'b1));
    check_next[3] = stage2.valid && reads_b(stage2.opcode[1]) && !stage2.rom_b[1] && read_from_bank[3] &&
                    !forwarded(forward_valid, forward_addr, stage2.addr_b[1], 1'b1);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold_from_bank <= '0;
      check_q        <= '0;
    end else begin
      hold_from_bank <= read_from_bank[1:0];
      check_q        <= check_next;
    end

  // checkers beside the operand registers
  parity_check u_check0_a (.clk, .rst_n, .enable(check_q[0]), .data(operand_a[0]), .parity(operand_parity_a[0]),
                           .error_q(group_error[0]));
  parity_check u_check0_b (.clk, .rst_n, .enable(check_q[1]), .data(operand_b[0]), .parity(operand_parity_b[0]),
                           .error_q(group_error[1]));
  parity_check u_check1_a (.clk, .rst_n, .enable(check_q[2]), .data(operand_a[1]), .parity(operand_parity_a[1]),
                           .error_q(group_error[2]));
  parity_check u_check1_b (.clk, .rst_n, .enable(check_q[3]), .data(operand_b[1]), .parity(operand_parity_b[1]),
                           .error_q(group_error[3]));

  // events: one per failing operand, with its lowest failing group
  logic [3:0]      operand_fail;
  logic [3:0][3:0] lowest_group;

  for (genvar o = 0; o < 4; o++) begin : g_operand_event
    always_comb begin
      logic [11:0] errors;
      errors = group_error[o];
      operand_fail[o] = |errors;
      lowest_group[o] = '0;
      for (int g = 11; g >= 0; g--)
        if (errors[g])
          lowest_group[o] = 4'(g);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      parity_operand_error <= '0;
    else
      parity_operand_error <= operand_fail;

  // The event fields are cleared by the clock, not by the reset, so that the clear maps to the
  // flip-flop's own reset input. Every field is zero one cycle after a reset.
  always_ff @(posedge clk) begin
    parity_operand_ctx     <= |operand_fail ? stage4.ctx : 2'd0;
    parity_operand_inv     <= operand_fail[2] && stage4.inv_a[1];
    parity_operand_group   <= lowest_group;
    parity_operand_addr[0] <= operand_fail[0] ? stage4.addr_a[0] : '0;
    parity_operand_addr[1] <= operand_fail[1] ? stage4.addr_b[0] : '0;
    parity_operand_addr[2] <= operand_fail[2] && !stage4.inv_a[1] ? stage4.addr_a[1] : '0;
    parity_operand_addr[3] <= operand_fail[3] ? stage4.addr_b[1] : '0;
  end

  // lane inputs: lanes 0 and 1 take group 0, lanes 2 and 3 group 1
  always_comb begin
    mul_start = '0;
    if (stage3.valid && stage3.mul)
      mul_start[stage3.mul_lane] = 1'b1;
    mul_a = operand_a[1];
    mul_b = operand_b[1];
    inv_start = stage3.valid && stage3.inv;

    add_start = '0;
    add_flag = flag;
    if (stage3.valid && stage3.add[0])
      add_start[stage3.add_lane[0]] = 1'b1;
    if (stage3.valid && stage3.add[1])
      add_start[stage3.add_lane[1]] = 1'b1;
  end

  for (genvar lane = 0; lane < ADD_LANES; lane++) begin : g_add_lane
    assign add_op[lane] = stage3.opcode[lane / 2];
    assign add_a[lane] = operand_a[lane / 2];
    assign add_b[lane] = operand_b[lane / 2];
  end

endmodule
