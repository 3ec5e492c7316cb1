module fexp_intake import fexp_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_data,
  // framing is by beat count, since the bridge only passes whole jobs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         job_last,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [2:0]   ctx_idle,
  input  logic         load_mode,
  input  logic         image_valid,

  input  logic         inject_armed,
  input  logic [2:0]   inject_kind,
  input  logic [1:0]   inject_ctx,
  input  logic [3:0]   inject_group,
  input  logic [3:0]   inject_limb,
  input  logic         inject_write,
  output logic         inject_clear,

  output logic         claim_valid,
  output logic [1:0]   claim_ctx,
  output logic [15:0]  claim_tag,

  output logic         ext_we,
  output logic [1:0]   ext_wctx,
  output logic [8:0]   ext_waddr,
  output logic [STORE_BITS-1:0] ext_wdata,

  output logic         start_valid,
  output logic         reject_valid,
  output logic [1:0]   job_ctx,
  output logic [15:0]  job_tag,
  output logic [3:0]   reject_error,

  output logic         busy,
  output logic         beat_taken
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    RECEIVE = 2'd1,
    FINISH  = 2'd2,
    START   = 2'd3
  } state_e;

  state_e       state_q;
  logic         alive_q;
  logic [1:0]   ctx_q;
  logic [15:0]  tag_q;
  logic [3:0]   limb_q;
  logic [2:0]   part_q;
  logic [383:0] shift_q;
  logic [11:0]  parity_q;
  logic         keyed_q;
  logic         below_q;
  logic         range_bad_q;
  logic         nonzero_q;
  logic         write_q;
  logic [3:0]   write_limb_q;

  // beat acceptance
  assign job_ready  = alive_q && ((state_q == IDLE && |ctx_idle) || state_q == RECEIVE);
  assign beat_taken = job_valid && job_ready;
  assign busy       = state_q != IDLE;

  // lowest idle context
  logic [1:0] free_ctx;
  always_comb begin
    free_ctx = 2'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (ctx_idle[c]) free_ctx = 2'(c);
  end

  assign claim_valid = beat_taken && state_q == IDLE;
  assign claim_ctx   = free_ctx;
  assign claim_tag   = job_data[15:0];

  // range check, least significant part first
  logic [63:0] p_part;
  logic        below_next;
  logic        limb_beat;
  logic        last_part;
  always_comb begin
    p_part = '0;
    for (int k = 0; k < 6; k++)
      if (part_q == 3'(k)) p_part = P[k*64 +: 64];
  end
  assign below_next = (job_data < p_part) || (job_data == p_part && part_q != 3'd0 && below_q);
  assign limb_beat  = beat_taken && state_q == RECEIVE;
  assign last_part  = part_q == 3'd5;

  // parity of the two groups in each beat
  logic [1:0] beat_parity;
  parity_gen #(.GROUPS(2), .GROUP_BITS(32)) u_beat_parity (
    .data   (job_data),
    .parity (beat_parity)
  );

  // limb injection, keyed at beat 0 of the next job for the context
  logic keyed_next;
  logic inject_fire;
  assign keyed_next  = claim_valid && inject_armed && inject_kind == 3'd3 && inject_ctx == free_ctx;
  assign inject_fire  = keyed_q && !inject_write && write_q && write_limb_q == inject_limb;
  assign inject_clear = inject_fire || (keyed_q && !inject_write && state_q == START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      alive_q      <= 1'b0;
      ctx_q        <= '0;
      tag_q        <= '0;
      limb_q       <= '0;
      part_q       <= '0;
      shift_q      <= '0;
      parity_q     <= '0;
      keyed_q      <= 1'b0;
      below_q      <= 1'b0;
      range_bad_q  <= 1'b0;
      nonzero_q    <= 1'b0;
      write_q      <= 1'b0;
      write_limb_q <= '0;
    end else begin
      alive_q <= 1'b1;
      write_q <= 1'b0;

      case (state_q)
        IDLE: if (claim_valid) begin
          state_q     <= RECEIVE;
          ctx_q       <= free_ctx;
          tag_q       <= job_data[15:0];
          limb_q      <= '0;
          part_q      <= '0;
          range_bad_q <= 1'b0;
          nonzero_q   <= 1'b0;
        end
        RECEIVE: if (limb_beat) begin
          shift_q   <= {job_data, shift_q[383:64]};
          parity_q  <= {beat_parity, parity_q[11:2]};
          below_q   <= below_next;
          nonzero_q <= nonzero_q || |job_data;
          if (last_part) begin
            part_q       <= '0;
            limb_q       <= limb_q + 4'd1;
            write_q      <= 1'b1;
            write_limb_q <= limb_q;
            if (!below_next) range_bad_q <= 1'b1;
            if (limb_q == 4'd11) state_q <= FINISH;
          end else begin
            part_q <= part_q + 3'd1;
          end
        end
        FINISH:  state_q <= START;
        default: state_q <= IDLE;
      endcase

      if (keyed_next)
        keyed_q <= 1'b1;
      else if (inject_write || inject_clear)
        keyed_q <= 1'b0;
    end
  end

  // store write of each completed limb
  assign ext_we    = write_q;
  assign ext_wctx  = ctx_q;
  assign ext_waddr = {5'd0, write_limb_q};
  always_comb begin
    ext_wdata = to_store(shift_q);
    for (int g = 0; g < 12; g++)
      ext_wdata[33*g + 32] = parity_q[g] ^ (inject_fire && inject_group == 4'(g));
  end

  // verdict, the cycle after the last limb is written
  always_comb begin
    if (range_bad_q)                   reject_error = ERR_LIMB_RANGE;
    else if (load_mode || !image_valid) reject_error = ERR_NO_IMAGE;
    else if (!nonzero_q)               reject_error = ERR_ZERO_ELEMENT;
    else                               reject_error = ERR_OK;
  end

  assign start_valid  = state_q == START && reject_error == ERR_OK;
  assign reject_valid = state_q == START && reject_error != ERR_OK;
  assign job_ctx      = ctx_q;
  assign job_tag      = tag_q;

endmodule
