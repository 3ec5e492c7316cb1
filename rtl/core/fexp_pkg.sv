package fexp_pkg;

  // shared constants: each build uses only some of them
  /* verilator lint_off UNUSEDPARAM */

  // field
  localparam int unsigned FP_BITS = 384;
  localparam logic [383:0] P = 384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;
  localparam int unsigned DIGIT_BITS = 17;
  localparam int unsigned DIGITS = 23;
  localparam logic [16:0] P_PRIME = 17'h0fffd;

  // store and program sizes
  localparam int unsigned CONTEXTS = 3;
  localparam int unsigned STORE_WORDS = 512;
  localparam int unsigned STORE_BITS = 396;
  localparam int unsigned UPROG_WORDS = 4096;
  localparam int unsigned UPROG_BITS = 72;
  localparam int unsigned ROM_WORDS = 512;

  // unit timing in slots
  localparam int unsigned MUL_OCCUPANCY = 52;
  localparam int unsigned MUL_WRITE = 53;
  localparam int unsigned ADD_OCCUPANCY = 2;
  localparam int unsigned ADD_WRITE = 3;
  localparam int unsigned INV_OCCUPANCY = 762;
  localparam int unsigned INV_WRITE = 763;
  localparam int unsigned INV_STEPS = 762;
  localparam int unsigned MUL_LANES = 4;
  localparam int unsigned ADD_LANES = 4;
  // inverter clock enables: one per 128-bit slice of its data ring and one for its control
  localparam int unsigned INV_ENABLES = 4;

  // operation codes
  typedef enum logic [3:0] {
    OP_NOP  = 4'h0,
    OP_MUL  = 4'h1,
    OP_MULI = 4'h2,
    OP_INV  = 4'h3,
    OP_ADD  = 4'h4,
    OP_SUB  = 4'h5,
    OP_NEG  = 4'h6,
    OP_DBL  = 4'h7,
    OP_SEL  = 4'h8,
    OP_TZ   = 4'h9,
    OP_TZA  = 4'hA,
    OP_MOV  = 4'hB
  } opcode_e;

  // control codes
  typedef enum logic [3:0] {
    COP_JMP  = 4'h0,
    COP_CALL = 4'h1,
    COP_RET  = 4'h2,
    COP_LOOP = 4'h3,
    COP_DJNZ = 4'h4,
    COP_END  = 4'h5,
    COP_SETB = 4'h6
  } cop_e;

  // error codes
  localparam logic [3:0] ERR_OK           = 4'd0;
  localparam logic [3:0] ERR_LIMB_RANGE   = 4'd1;
  localparam logic [3:0] ERR_ZERO_ELEMENT = 4'd2;
  localparam logic [3:0] ERR_NO_IMAGE     = 4'd3;
  localparam logic [3:0] ERR_CYCLE_LIMIT  = 4'd4;
  localparam logic [3:0] ERR_ILLEGAL_WORD = 4'd5;
  localparam logic [3:0] ERR_STACK_FAULT  = 4'd6;
  localparam logic [3:0] ERR_INV_ZERO     = 4'd7;
  localparam logic [3:0] ERR_CORE_RESET   = 4'd8;
  localparam logic [3:0] ERR_PARITY       = 4'd9;

  /* verilator lint_on UNUSEDPARAM */

  // store word layout: one reserved bit after every 32 data bits
  function automatic logic [STORE_BITS-1:0] to_store(input logic [FP_BITS-1:0] value);
    logic [STORE_BITS-1:0] word;
    word = '0;
    for (int group = 0; group < 12; group++)
      word[group*33 +: 32] = value[group*32 +: 32];
    return word;
  endfunction

  function automatic logic [FP_BITS-1:0] from_store(input logic [STORE_BITS-1:0] word);
    logic [FP_BITS-1:0] value;
    for (int group = 0; group < 12; group++)
      value[group*32 +: 32] = word[group*33 +: 32];
    return value;
  endfunction

  // store word with its parity bits, one after each 32-bit group
  function automatic logic [STORE_BITS-1:0] to_store_parity(input logic [FP_BITS-1:0] value,
                                                            input logic [11:0] parity);
    logic [STORE_BITS-1:0] word;
    for (int group = 0; group < 12; group++)
      word[group*33 +: 33] = {parity[group], value[group*32 +: 32]};
    return word;
  endfunction

  function automatic logic [11:0] store_parity(input logic [STORE_BITS-1:0] word);
    logic [11:0] parity;
    for (int group = 0; group < 12; group++)
      parity[group] = word[group*33 + 32];
    return parity;
  endfunction

  // injection flip: one group's parity bit
  function automatic logic [11:0] flip_mask(input logic enable, input logic [3:0] group);
    logic [11:0] mask;
    for (int g = 0; g < 12; g++)
      mask[g] = enable && group == 4'(g);
    return mask;
  endfunction

endpackage
