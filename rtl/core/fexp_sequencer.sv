module fexp_sequencer
  import fexp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            ctx_start,
  input  logic [15:0]           start_tag,
  input  logic [31:0]           cycle_limit,
  input  logic                  uprog_we,
  input  logic [11:0]           uprog_waddr,
  input  logic [71:0]           uprog_wdata,

  // unit outputs for context phase
  input  logic [ADD_LANES-1:0]  add_flag,
  input  logic                  inv_done,
  input  logic                  inv_zero,
  // an operand of the word that context phase + 1 issued five cycles ago failed its check
  input  logic                  operand_parity_error,

  // injection key from the register target
  input  logic                  inject_armed,
  input  logic [2:0]            inject_kind,
  input  logic [1:0]            inject_ctx,
  input  logic                  inject_op,
  input  logic [3:0]            inject_group,
  input  logic [11:0]           inject_addr,
  input  logic [15:0]           inject_count,
  input  logic                  inject_write,

  output logic [1:0]            phase,

  // word issued by context phase, by read group
  output logic                  issue_valid,
  output logic [1:0][8:0]       issue_addr_a,
  output logic [1:0][8:0]       issue_addr_b,
  output logic [1:0]            issue_inv_a,
  output logic [1:0]            issue_rom_b,
  output logic [6:0]            issue_rom_addr,
  output logic [1:0][3:0]       issue_opcode,
  output logic [1:0]            issue_add,
  output logic [1:0][1:0]       issue_add_lane,
  output logic                  issue_mul,
  output logic [1:0]            issue_mul_lane,
  output logic                  issue_inv,

  // store writes landing in the current slot of context phase
  output logic [1:0]            land_add_we,
  output logic [1:0][8:0]       land_add_addr,
  output logic [1:0][1:0]       land_add_lane,
  output logic                  land_mul_we,
  output logic [8:0]            land_mul_addr,
  output logic [1:0]            land_mul_lane,
  output logic [1:0]            land_add_inject,
  output logic                  land_mul_inject,
  output logic                  land_inv_inject,
  output logic [3:0]            land_inject_group,

  output logic                  flag,
  output logic                  inv_busy_next,
  output logic                  job_start,

  output logic [2:0]            ctx_done,
  output logic [3:0]            done_error,
  output logic [31:0]           done_cycles,
  output logic                  trace_valid,
  output logic [31:0]           trace_data,

  output logic                  parity_word_error,
  output logic [1:0]            parity_word_ctx,
  output logic [11:0]           parity_word_pc,
  output logic                  parity_word_group,
  output logic                  inject_clear
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] FINISH = 2'd2;

  typedef struct packed {
    logic       valid;
    logic       to_flag;
    logic [8:0] addr;
    logic [1:0] lane;
  } add_write_t;

  // add_write[0] was issued one slot ago, the last entry lands in this slot
  typedef struct packed {
    logic [1:0]                 state;
    logic [15:0]                tag;
    logic [3:0]                 error;
    logic                       end_record;
    logic [33:0]                cycles;
    logic [1:0][11:0]           counter;
    logic [3:0][11:0]           return_stack;
    logic [2:0]                 depth;
    logic [2:0][8:0]            base;
    logic                       flag;
    logic                       inv_zero;
    add_write_t [ADD_WRITE-1:0][1:0] add_write;
    logic [MUL_LANES-1:0][5:0]  mul_count;
    logic [MUL_LANES-1:0][8:0]  mul_addr;
    logic                       mul_land;
    logic [8:0]                 mul_land_addr;
    logic [1:0]                 mul_land_lane;
    logic [9:0]                 inv_count;
    logic                       inv_land;
  } context_t;

  typedef struct packed {
    logic            valid;
    logic            aborted;
    logic [3:0]      abort_error;
    logic [11:0]     pc;
    logic [11:0]     fetch_pc;
    logic [71:0]     word;
    logic [1:0][8:0] addr_a;
    logic [1:0][8:0] addr_b;
    logic [1:0][8:0] addr_dst;
    logic [1:0]      inv_a;
    logic [1:0]      rom_b;
    logic [1:0]      add;
    logic [1:0]      writes_dst;
    logic [1:0]      to_flag;
    logic [1:0][1:0] add_lane;
    logic            mul;
    logic            mul_op;
    logic [1:0]      mul_lane;
    logic            inv;
  } check_t;

  // writes that carry the injection flip, aged like the scoreboard entries they belong to
  typedef struct packed {
    logic [ADD_WRITE-1:0][1:0]  add;
    logic [MUL_LANES-1:0]       mul;
    logic                       mul_land;
    logic                       inv;
    logic                       inv_land;
    logic [3:0]                 group;
  } mark_t;

  // Array fields of a record are copied to plain variables before a variable index or a part
  // write, because Icarus takes a variable index only as the last select of a plain variable and
  // writes a part of an array field of a record to the wrong bits.

  // ring position 0 holds the context of the current phase, 1 the next, 2 the one before
  context_t [2:0] ring;
  context_t       updated;
  check_t         check;
  check_t         check_q;
  logic [1:0]     phase_q;
  logic [2:0]     start_pending;
  logic [2:0][15:0] start_tag_q;
  logic [11:0]    fetch_addr, fetch_addr_q;
  logic [71:0]    uprog_data;
  logic [71:0]    decode_word;
  logic [11:0]    decode_pc;
  logic [1:0][8:0] decode_addr_a, decode_addr_b, decode_addr_dst;
  logic [1:0][8:0] decode_addr_a_q, decode_addr_b_q, decode_addr_dst_q;
  logic           issue_now, start_now;
  mark_t [2:0]    mark;
  mark_t          marked;
  logic [1:0]     word_error;
  logic           word_abort;
  logic           key_active, key_inv, key_op;
  logic [1:0]     key_ctx;
  logic [3:0]     key_group;
  logic [11:0]    key_addr;
  logic [15:0]    key_left;
  logic           key_counted, key_fire, key_take, key_end;

  assign phase = phase_q;

  function automatic logic [8:0] resolve(input logic [9:0] operand, input logic [2:0][8:0] base);
    case (operand[9:7])
      3'b100:  return base[0] + 9'(operand[6:0]);
      3'b101:  return base[1] + 9'(operand[6:0]);
      3'b110:  return base[2] + 9'(operand[6:0]);
      default: return operand[8:0];
    endcase
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */ function automatic logic no_writes_left(input context_t ctx); /* verilator lint_on UNUSEDSIGNAL */  // looks at the in-flight fields only
    add_write_t [2*ADD_WRITE-1:0] writes;
    /* verilator lint_off UNUSEDSIGNAL */ add_write_t entry; /* verilator lint_on UNUSEDSIGNAL */  // valid only
    logic [MUL_LANES-1:0][5:0] mul_count;
    logic busy;
    writes = ctx.add_write;
    mul_count = ctx.mul_count;
    busy = ctx.mul_land || ctx.inv_land || ctx.inv_count != '0;
    for (int n = 0; n < 2 * ADD_WRITE; n++) begin
      entry = writes[n];
      busy |= entry.valid;
    end
    for (int lane = 0; lane < MUL_LANES; lane++)
      busy |= mul_count[lane] != '0;
    return !busy;
  endfunction

  // microprogram store

  sram_1r1w #(.WORDS(UPROG_WORDS), .BITS(UPROG_BITS)) u_uprog (
    .clk          (clk),
    .write_enable (uprog_we),
    .write_addr   (uprog_waddr),
    .write_data   (uprog_wdata),
    .read_enable  (1'b1),
    .read_addr    (fetch_addr),
    .read_data    (uprog_data)
  );

  // decode: context phase - 1, word fetched in the previous cycle

  always_comb
    for (int k = 0; k < 2; k++) begin
      decode_addr_dst[k] = resolve(uprog_data[34*k+20 +: 10], ring[2].base);
      decode_addr_a[k]   = resolve(uprog_data[34*k+10 +: 10], ring[2].base);
      decode_addr_b[k]   = resolve(uprog_data[34*k +: 10], ring[2].base);
    end

  // word parity, registered with the word
  parity_check #(.GROUPS(2), .GROUP_BITS(35)) u_word_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .data    (uprog_data[69:0]),
    .parity  (uprog_data[71:70]),
    .error_q (word_error)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_addr_q      <= '0;
      decode_word       <= '0;
      decode_pc         <= '0;
      decode_addr_a_q   <= '0;
      decode_addr_b_q   <= '0;
      decode_addr_dst_q <= '0;
      check_q           <= '0;
    end else begin
      fetch_addr_q      <= fetch_addr;
      decode_word       <= uprog_data;
      decode_pc         <= fetch_addr_q;
      decode_addr_a_q   <= decode_addr_a;
      decode_addr_b_q   <= decode_addr_b;
      decode_addr_dst_q <= decode_addr_dst;
      check_q           <= check;
    end

  // hazard check: context phase + 1, registered for its issue cycle

  always_comb begin
    context_t   ctx;
    add_write_t [2*ADD_WRITE-1:0] writes;
    add_write_t entry;
    logic [MUL_LANES-1:0][5:0] mul_count;
    logic [MUL_LANES-1:0][8:0] mul_addr;
    logic [3:0][11:0] return_stack;
    logic       control;
    logic [3:0] cop;
    logic [1:0][3:0] code;
    logic [1:0] reads_a, reads_b, uses_flag, uses_inv;
    logic [1:0] writes_dst, to_flag, add, inv_a, rom_b;
    logic [1:0][1:0] add_lane;
    logic       illegal, stack_fault, limit, hazard, end_ok;
    logic [MUL_LANES-1:0] mul_free;
    logic [ADD_LANES-1:0] add_free;
    logic [11:0] next_pc, count_next;
    logic       flag_pending;
    logic       found;
    logic       group;

    ctx = ring[1];
    writes = ctx.add_write;
    mul_count = ctx.mul_count;
    mul_addr = ctx.mul_addr;
    return_stack = ctx.return_stack;
    check = '0;
    check.valid = ctx.state == RUN;
    check.pc = decode_pc;
    check.word = decode_word;
    check.addr_a = decode_addr_a_q;
    check.addr_b = decode_addr_b_q;
    check.addr_dst = decode_addr_dst_q;

    control = decode_word[69];
    cop = decode_word[68:65];
    reads_a = '0;
    reads_b = '0;
    uses_flag = '0;
    uses_inv = '0;
    writes_dst = '0;
    to_flag = '0;
    add = '0;
    inv_a = '0;
    rom_b = '0;
    add_lane = '0;
    illegal = 1'b0;
    for (int k = 0; k < 2; k++) begin
      code[k] = decode_word[34*k+30 +: 4];
      case (code[k])
        OP_NOP: ;
        OP_MUL: begin
          reads_a[k] = 1'b1;
          reads_b[k] = 1'b1;
          writes_dst[k] = 1'b1;
          check.mul = 1'b1;
          check.mul_op = 1'(k);
        end
        OP_MULI: begin
          reads_b[k] = 1'b1;
          uses_inv[k] = 1'b1;
          inv_a[k] = 1'b1;
          writes_dst[k] = 1'b1;
          check.mul = 1'b1;
          check.mul_op = 1'(k);
        end
        OP_INV: begin
          reads_a[k] = 1'b1;
          uses_inv[k] = 1'b1;
          check.inv = 1'b1;
          check.mul_op = 1'(k);
        end
        OP_ADD, OP_SUB: begin
          reads_a[k] = 1'b1;
          reads_b[k] = 1'b1;
          writes_dst[k] = 1'b1;
          add[k] = 1'b1;
        end
        OP_NEG, OP_DBL, OP_MOV: begin
          reads_a[k] = 1'b1;
          writes_dst[k] = 1'b1;
          add[k] = 1'b1;
        end
        OP_SEL: begin
          reads_a[k] = 1'b1;
          reads_b[k] = 1'b1;
          uses_flag[k] = 1'b1;
          writes_dst[k] = 1'b1;
          add[k] = 1'b1;
        end
        OP_TZ, OP_TZA: begin
          reads_a[k] = 1'b1;
          uses_flag[k] = 1'b1;
          to_flag[k] = 1'b1;
          add[k] = 1'b1;
        end
        default: illegal = 1'b1;
      endcase
      rom_b[k] = reads_b[k] && decode_word[34*k+7 +: 3] == 3'b111;
    end
    if (control)
      illegal = cop > COP_SETB;

    // pending writes
    hazard = 1'b0;
    flag_pending = 1'b0;
    for (int n = 0; n < 2 * (ADD_WRITE - 1); n++) begin
      entry = writes[n];
      if (entry.valid && entry.to_flag)
        flag_pending = 1'b1;
      if (entry.valid && !entry.to_flag)
        for (int k = 0; k < 2; k++)
          if ((reads_a[k] && entry.addr == decode_addr_a_q[k]) ||
              (reads_b[k] && !rom_b[k] && entry.addr == decode_addr_b_q[k]) ||
              (writes_dst[k] && entry.addr == decode_addr_dst_q[k]))
            hazard = 1'b1;
    end
    for (int lane = 0; lane < MUL_LANES; lane++)
      if (mul_count[lane] != '0)
        for (int k = 0; k < 2; k++)
          if ((reads_a[k] && mul_addr[lane] == decode_addr_a_q[k]) ||
              (reads_b[k] && !rom_b[k] && mul_addr[lane] == decode_addr_b_q[k]) ||
              (writes_dst[k] && mul_addr[lane] == decode_addr_dst_q[k]))
            hazard = 1'b1;
    if (|uses_flag && flag_pending)
      hazard = 1'b1;
    if (|uses_inv && ctx.inv_count != '0)
      hazard = 1'b1;
    if (check.inv && ctx.inv_count >= 10'(INV_WRITE - INV_OCCUPANCY + 1))
      hazard = 1'b1;

    // multiplier lane: the lowest free one
    for (int lane = 0; lane < MUL_LANES; lane++)
      mul_free[lane] = mul_count[lane] < 6'(MUL_WRITE - MUL_OCCUPANCY + 1);
    found = 1'b0;
    for (int lane = 0; lane < MUL_LANES; lane++)
      if (mul_free[lane] && !found) begin
        check.mul_lane = 2'(lane);
        found = 1'b1;
      end
    if (check.mul && !found)
      hazard = 1'b1;

    add_free = '1;
    for (int n = 0; n < 2 * (ADD_OCCUPANCY - 1); n++) begin
      entry = writes[n];
      if (entry.valid)
        add_free[entry.lane] = 1'b0;
    end
    // The first add-class operation takes lane 0 or 1 and the second lane 2 or 3, so each lane sees
    // one operand group only. One of each pair is always free, because a lane is busy only in the
    // slot after it was taken and each group takes at most one lane per slot.
    group = 1'b0;
    for (int k = 0; k < 2; k++)
      if (add[k]) begin
        add_lane[k] = {group, !add_free[{group, 1'b0}]};
        group = 1'b1;
      end

    // control flow
    end_ok = no_writes_left(ctx);
    stack_fault = control && ((cop == COP_CALL && ctx.depth == 3'd4) || (cop == COP_RET && ctx.depth == 3'd0));
    limit = ctx.cycles > {2'b00, cycle_limit};
    count_next = (decode_word[52] ? ctx.counter[1] : ctx.counter[0]) - 12'd1;
    next_pc = decode_pc + 12'd1;
    if (control)
      case (cop)
        COP_JMP, COP_CALL: next_pc = decode_word[64:53];
        COP_RET:           next_pc = return_stack[ctx.depth[1:0] - 2'd1];
        COP_DJNZ:          if (count_next != '0) next_pc = decode_word[64:53];
        COP_END:           next_pc = decode_pc;
        default: ;
      endcase

    check.writes_dst = writes_dst;
    check.to_flag = to_flag;
    check.add = add;
    check.inv_a = inv_a;
    check.rom_b = rom_b;
    check.add_lane = add_lane;
    // a damaged word counts only where it would issue otherwise
    word_abort = check.valid && |word_error && !(limit || operand_parity_error || illegal || stack_fault) &&
                 !(control ? (cop == COP_END && !end_ok) : hazard);
    check.aborted = limit || operand_parity_error || word_abort || illegal || stack_fault;
    check.abort_error = limit ? ERR_CYCLE_LIMIT : (operand_parity_error || word_abort) ? ERR_PARITY :
                        illegal ? ERR_ILLEGAL_WORD : ERR_STACK_FAULT;
    if (check.aborted || (control ? (cop == COP_END && !end_ok) : hazard))
      check.valid = 1'b0;
    check.fetch_pc = check.valid ? next_pc : decode_pc;
    if (control) begin
      check.add = '0;
      check.writes_dst = '0;
      check.to_flag = '0;
      check.rom_b = '0;
      check.inv_a = '0;
      check.mul = 1'b0;
      check.inv = 1'b0;
    end
  end

  // issue: context phase

  assign start_now = ring[0].state == IDLE && start_pending[phase_q];
  assign issue_now = ring[0].state == RUN && check_q.valid;

  always_comb begin
    add_write_t [ADD_WRITE-1:0][1:0] add_write;
    add_write_t [1:0] landing;
    /* verilator lint_off UNUSEDSIGNAL */ add_write_t entry; /* verilator lint_on UNUSEDSIGNAL */  // the address lands through land_add_addr
    logic [MUL_LANES-1:0][5:0] mul_count;
    logic [MUL_LANES-1:0][8:0] mul_addr;
    logic [1:0][11:0] counter;
    logic [3:0][11:0] return_stack;
    logic [2:0][8:0] base, base_field;
    logic [3:0] cop;
    logic [2:0] mask;

    updated = ring[0];
    add_write = ring[0].add_write;
    landing = ring[0].add_write[ADD_WRITE-1];
    mul_count = ring[0].mul_count;
    mul_addr = ring[0].mul_addr;
    counter = ring[0].counter;
    return_stack = ring[0].return_stack;
    base = ring[0].base;
    base_field = check_q.word[36:10];
    cop = check_q.word[68:65];
    mask = check_q.word[39:37];

    // writes landing in this slot
    for (int k = 0; k < 2; k++) begin
      entry = landing[k];
      if (entry.valid && entry.to_flag)
        updated.flag = add_flag[entry.lane];
    end
    if (inv_done && inv_zero)
      updated.inv_zero = 1'b1;

    // age the in-flight writes
    for (int age = ADD_WRITE - 1; age > 0; age--)
      add_write[age] = add_write[age-1];
    add_write[0] = '0;
    updated.mul_land = 1'b0;
    updated.mul_land_addr = '0;
    updated.mul_land_lane = '0;
    for (int lane = 0; lane < MUL_LANES; lane++) begin
      if (mul_count[lane] == 6'd1) begin
        updated.mul_land = 1'b1;
        updated.mul_land_addr = mul_addr[lane];
        updated.mul_land_lane = 2'(lane);
      end
      if (mul_count[lane] != '0)
        mul_count[lane] = mul_count[lane] - 6'd1;
    end
    updated.inv_land = ring[0].inv_count == 10'd1;
    if (ring[0].inv_count != '0)
      updated.inv_count = ring[0].inv_count - 10'd1;

    case (ring[0].state)
      IDLE:
        if (start_now) begin
          updated.state = RUN;
          updated.tag = start_tag_q[phase_q];
          updated.error = ERR_OK;
          updated.cycles = 34'd3;
          updated.counter = '0;
          updated.depth = '0;
          updated.base = '0;
          updated.flag = 1'b0;
          updated.inv_zero = 1'b0;
        end

      RUN:
        if (check_q.aborted) begin
          updated.state = FINISH;
          updated.error = check_q.abort_error;
          updated.end_record = 1'b1;
        end else begin
          if (check_q.valid && check_q.word[69]) begin
            for (int b = 0; b < 3; b++)
              if (mask[b])
                base[b] = base_field[b];
            case (cop)
              COP_CALL: begin
                return_stack[ring[0].depth[1:0]] = check_q.pc + 12'd1;
                updated.depth = ring[0].depth + 3'd1;
              end
              COP_RET:  updated.depth = ring[0].depth - 3'd1;
              COP_LOOP: counter[check_q.word[52]] = check_q.word[51:40];
              COP_DJNZ: counter[check_q.word[52]] = counter[check_q.word[52]] - 12'd1;
              COP_END: begin
                updated.state = FINISH;
                updated.error = (ring[0].inv_zero || updated.inv_zero) ? ERR_INV_ZERO : ERR_OK;
                updated.end_record = 1'b1;
              end
              default: ;
            endcase
            updated.base = base;
            updated.counter = counter;
            updated.return_stack = return_stack;
          end
          if (check_q.valid && !check_q.word[69]) begin
            // entry 0 is the first add-class operation of the word, entry 1 the second
            if (check_q.add[1])
              add_write[0][0] = {1'b1, check_q.to_flag[1], check_q.addr_dst[1], check_q.add_lane[1]};
            if (check_q.add[0]) begin
              add_write[0][1] = add_write[0][0];
              add_write[0][0] = {1'b1, check_q.to_flag[0], check_q.addr_dst[0], check_q.add_lane[0]};
            end
            if (check_q.mul) begin
              mul_count[check_q.mul_lane] = 6'(MUL_WRITE - 1);
              mul_addr[check_q.mul_lane] = check_q.mul_op ? check_q.addr_dst[1] : check_q.addr_dst[0];
            end
            if (check_q.inv)
              updated.inv_count = 10'(INV_WRITE - 1);
          end
          if (!(check_q.valid && check_q.word[69] && cop == COP_END))
            updated.cycles = ring[0].cycles + 34'd3;
        end

      FINISH: begin
        updated.end_record = 1'b0;
        if (no_writes_left(ring[0]))
          updated.state = IDLE;
      end

      default: updated.state = IDLE;
    endcase
    updated.add_write = add_write;
    updated.mul_count = mul_count;
    updated.mul_addr = mul_addr;
  end

  // injection key: taken in the cycle of ctx_start for its context, counted at the issues of that
  // job; a key write drops the key in its cycle, so it neither counts nor fires then

  assign key_take = |(ctx_start & (3'b001 << inject_ctx)) && inject_armed &&
                    (inject_kind == 3'd1 || inject_kind == 3'd2) && !inject_write && !key_active;
  assign key_counted = issue_now && key_active && !inject_write && key_ctx == phase_q && key_left != '0 &&
                       (key_inv ? check_q.inv : check_q.pc == key_addr);
  assign key_fire = key_counted && key_left == 16'd1;
  assign key_end = key_active && ctx_done[key_ctx];

  always_comb begin
    logic [ADD_WRITE-1:0][1:0] add;
    logic [MUL_LANES-1:0] mul;
    logic [MUL_LANES-1:0][5:0] mul_count;
    logic [1:0] writes_dst, add_ops;
    logic mul_write, add_write;

    marked = mark[0];
    add = mark[0].add;
    mul = mark[0].mul;
    mul_count = ring[0].mul_count;
    writes_dst = check_q.writes_dst;
    add_ops = check_q.add;
    for (int age = ADD_WRITE - 1; age > 0; age--)
      add[age] = add[age-1];
    add[0] = '0;
    marked.mul_land = 1'b0;
    for (int lane = 0; lane < MUL_LANES; lane++)
      if (mul_count[lane] == 6'd1) begin
        marked.mul_land = mul[lane];
        mul[lane] = 1'b0;
      end
    marked.inv_land = mark[0].inv && ring[0].inv_count == 10'd1;
    if (ring[0].inv_count == 10'd1)
      marked.inv = 1'b0;

    // only an operation that writes a store word is flipped; add-class writes are numbered in word order
    mul_write = check_q.mul && check_q.mul_op == key_op && writes_dst[key_op];
    add_write = add_ops[key_op] && writes_dst[key_op];
    if (issue_now && !check_q.word[69]) begin
      if (check_q.mul)
        mul[check_q.mul_lane] = key_fire && !key_inv && mul_write;
      if (check_q.inv)
        marked.inv = key_fire && key_inv;
      if (key_fire && !key_inv && add_write)
        add[0][key_op && add_ops[0]] = 1'b1;
    end
    if (key_fire)
      marked.group = key_group;
    marked.add = add;
    marked.mul = mul;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mark       <= '0;
      key_active <= 1'b0;
      key_inv    <= 1'b0;
      key_op     <= 1'b0;
      key_ctx    <= '0;
      key_group  <= '0;
      key_addr   <= '0;
      key_left   <= '0;
    end else begin
      mark[0] <= mark[1];
      mark[1] <= mark[2];
      mark[2] <= marked;
      if (inject_write || key_fire || key_end)
        key_active <= 1'b0;
      else if (key_take) begin
        key_active <= 1'b1;
        key_inv    <= inject_kind == 3'd2;
        key_op     <= inject_op;
        key_ctx    <= inject_ctx;
        key_group  <= inject_group;
        key_addr   <= inject_addr;
        key_left   <= inject_count;
      end
      if (key_counted)
        key_left <= key_left - 16'd1;
    end

  // events, registered for the cycle of the slot in which the word would have issued
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parity_word_error <= 1'b0;
      parity_word_ctx   <= '0;
      parity_word_pc    <= '0;
      parity_word_group <= 1'b0;
      inject_clear      <= 1'b0;
    end else begin
      parity_word_error <= word_abort;
      parity_word_ctx   <= word_abort ? (phase_q == 2'd2 ? 2'd0 : phase_q + 2'd1) : 2'd0;
      parity_word_pc    <= word_abort ? decode_pc : '0;
      parity_word_group <= word_abort && !word_error[0];
      inject_clear      <= (key_fire || key_end) && !inject_write;
    end

  // fetch for the next slot of context phase
  assign fetch_addr = start_now ? 12'd0 : check_q.fetch_pc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase_q       <= 2'd0;
      ring          <= '0;
      start_pending <= '0;
      start_tag_q   <= '0;
    end else begin
      phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
      ring[0] <= ring[1];
      ring[1] <= ring[2];
      ring[2] <= updated;
      for (int c = 0; c < 3; c++)
        if (ctx_start[c]) begin
          start_pending[c] <= 1'b1;
          start_tag_q[c] <= start_tag;
        end else if (start_now && phase_q == 2'(c)) begin
          start_pending[c] <= 1'b0;
        end
    end

  // packet for the operand pipeline, by read group: group 0 holds the first add-class operation and
  // group 1 the other one, so the mul-class operation is always in group 1
  always_comb begin
    logic swap;
    swap = ((check_q.mul || check_q.inv) && !check_q.mul_op) || (!check_q.add[0] && check_q.add[1]);
    issue_valid    = issue_now && !check_q.word[69];
    issue_rom_addr = check_q.rom_b[1] ? check_q.word[34+6:34] : check_q.word[6:0];
    issue_mul      = check_q.mul;
    issue_mul_lane = check_q.mul_lane;
    issue_inv      = check_q.inv;
    issue_addr_a   = swap ? {check_q.addr_a[0], check_q.addr_a[1]} : check_q.addr_a;
    issue_addr_b   = swap ? {check_q.addr_b[0], check_q.addr_b[1]} : check_q.addr_b;
    issue_inv_a    = swap ? {check_q.inv_a[0], check_q.inv_a[1]} : check_q.inv_a;
    issue_rom_b    = swap ? {check_q.rom_b[0], check_q.rom_b[1]} : check_q.rom_b;
    issue_opcode   = swap ? {check_q.word[33:30], check_q.word[67:64]} : {check_q.word[67:64], check_q.word[33:30]};
    issue_add      = swap ? {check_q.add[0], check_q.add[1]} : check_q.add;
    issue_add_lane = swap ? {check_q.add_lane[0], check_q.add_lane[1]} : check_q.add_lane;
  end

  always_comb begin
    add_write_t [1:0] landing;
    add_write_t entry;
    landing = ring[0].add_write[ADD_WRITE-1];
    for (int k = 0; k < 2; k++) begin
      entry = landing[k];
      land_add_we[k]   = entry.valid && !entry.to_flag;
      land_add_addr[k] = entry.addr;
      land_add_lane[k] = entry.lane;
    end
  end
  assign land_mul_we   = ring[0].mul_land;
  assign land_mul_addr = ring[0].mul_land_addr;
  assign land_mul_lane = ring[0].mul_land_lane;

  assign land_add_inject   = mark[0].add[ADD_WRITE-1];
  assign land_mul_inject   = mark[0].mul_land;
  assign land_inv_inject   = mark[0].inv_land;
  assign land_inject_group = mark[0].group;

  assign flag = ring[0].flag;
  assign job_start = start_now;

  // an inversion in flight in the ring as it stands after this edge; the clock gate registers it
  always_comb begin
    inv_busy_next = updated.inv_count != '0 || updated.inv_land ||
                    ring[1].inv_count != '0 || ring[1].inv_land ||
                    ring[2].inv_count != '0 || ring[2].inv_land;
  end

  // job end and trace
  always_comb begin
    ctx_done = '0;
    if (ring[0].state == FINISH && no_writes_left(ring[0]))
      ctx_done[phase_q] = 1'b1;
    done_error = ring[0].error;
    done_cycles = ring[0].cycles[31:0];

    trace_valid = 1'b0;
    trace_data = '0;
    if (start_now) begin
      trace_valid = 1'b1;
      trace_data = {2'b01, phase_q, 12'h000, start_tag_q[phase_q]};
    end else if (issue_now) begin
      trace_valid = 1'b1;
      trace_data = {2'b00, phase_q, check_q.pc, 16'h0000};
    end else if (ring[0].state == FINISH && ring[0].end_record) begin
      trace_valid = 1'b1;
      trace_data = {2'b10, phase_q, ring[0].error, 8'h00, ring[0].tag};
    end
  end

endmodule
