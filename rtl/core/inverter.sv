module inverter import fexp_pkg::*; (
  input  logic         clk,
  input  logic [INV_ENABLES-1:0] ce,
  input  logic         rst_n,
  input  logic         start,
  input  logic [383:0] a,
  output logic         done,
  output logic [383:0] result,
  output logic [11:0]  result_parity,
  output logic         zero
);

  localparam int unsigned S = 128;
  localparam int unsigned LAST_STEP = INV_STEPS - 1;
  // -(p + 1) / 2 in two's complement
  localparam logic [383:0] HALF = ~((P >> 1) + 384'd1) + 384'd1;

  // Almost inverse from u = p, v = a, r = 0, s = 1, with v held as
  // w = -v - delta so that one adder gives e = u - v for both subtractions.
  // Stage k owns bits 128k to 128k+127. It first applies the previous step's
  // choice to its slice, since that choice waits for the sign of e at the end
  // of stage 2, and then forms its slices of e = u + w + delta and t = r + s.
  // Once (u, v) reaches (1, 1) the remaining steps double s modulo p.

  typedef struct packed {
    logic u_keep, u_shift, u_diff, u_init;
    logic w_keep, w_shift, w_diff, w_init;
    logic r_keep, r_shift, r_sum, r_half;
    logic s_keep, s_shift, s_sum, s_sum_shift, s_one;
  } select_t;

  typedef struct packed {
    logic       active;
    logic       last;
    logic [9:0] step;
    select_t    choice;
    logic       delta;
    logic       post;
    logic       zero;
    logic       u_odd;
    logic       v_odd;
    logic [1:0] u_low;
    logic [1:0] v_low;
    logic       u_small;
    logic       v_small;
    logic       e_carry;
    logic       t_carry;
    logic       r_edge;
    logic       s_edge;
    logic       t_edge;
  } control_t;

  control_t [2:0] control;
  logic [383:0] u [3];
  logic [383:0] w [3];
  logic [383:0] r [3];
  logic [383:0] s [3];
  logic [383:0] e [3];
  logic [383:0] t [3];
  logic [383:128] a_high;
  logic [383:256] a_top;

  // ring entry
  control_t entering;
  logic     entry_ring;

  assign entry_ring = control[2].active && !control[2].last;

  always_comb begin
    entering = control[2];
    entering.step = control[2].step + 10'd1;
    if (!entry_ring) begin
      entering = '0;
      if (start) begin
        entering.active        = 1'b1;
        entering.choice.u_init = 1'b1;
        entering.choice.w_init = 1'b1;
        entering.choice.s_one  = 1'b1;
        entering.delta         = 1'b1;
      end
    end
  end

  // slice resolution and sums, one slice per stage
  control_t [2:0] from;
  logic [383:0] u_in [3], w_in [3], r_in [3], s_in [3], e_in [3], t_in [3];
  logic [S-1:0] a_slice [3];
  logic [S-1:0] u_new [3], w_new [3], r_new [3], s_new [3], e_new [3], t_new [3];
  logic         e_out [3], t_out [3];

  always_comb begin
    from[0] = entering;
    from[1] = control[0];
    from[2] = control[1];
    for (int k = 0; k < 3; k++) begin
      u_in[k] = u[(k + 2) % 3];
      w_in[k] = w[(k + 2) % 3];
      r_in[k] = r[(k + 2) % 3];
      s_in[k] = s[(k + 2) % 3];
      e_in[k] = e[(k + 2) % 3];
      t_in[k] = t[(k + 2) % 3];
    end
    a_slice[0] = a[S-1:0];
    a_slice[1] = a_high[2*S-1:S];
    a_slice[2] = a_top;

    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < S; j++) begin
        int   i;
        logic u_up, w_up, e_up, r_down, s_down, t_down;
        i      = k * S + j;
        u_up   = i == 383 ? 1'b0 : u_in[k][(i + 1) % 384];
        w_up   = i == 383 ? w_in[k][383] : w_in[k][(i + 1) % 384];
        e_up   = i == 383 ? e_in[k][383] : e_in[k][(i + 1) % 384];
        if (j == 0) begin
          r_down = k == 0 ? 1'b0 : from[k].r_edge;
          s_down = k == 0 ? 1'b0 : from[k].s_edge;
          t_down = k == 0 ? 1'b1 : from[k].t_edge;
        end else begin
          r_down = r_in[k][i - 1];
          s_down = s_in[k][i - 1];
          t_down = t_in[k][i - 1];
        end
        u_new[k][j] = from[k].choice.u_keep  & u_in[k][i] | from[k].choice.u_shift & u_up
                    | from[k].choice.u_diff  & e_up       | from[k].choice.u_init  & P[i];
        w_new[k][j] = from[k].choice.w_keep  & w_in[k][i] | from[k].choice.w_shift & w_up
                    | from[k].choice.w_diff  & e_up       | from[k].choice.w_init  & !a_slice[k][j];
        r_new[k][j] = from[k].choice.r_keep  & r_in[k][i] | from[k].choice.r_shift & r_down
                    | from[k].choice.r_sum   & t_in[k][i] | from[k].choice.r_half  & HALF[i];
        s_new[k][j] = from[k].choice.s_keep  & s_in[k][i] | from[k].choice.s_shift & s_down
                    | from[k].choice.s_sum   & t_in[k][i] | from[k].choice.s_sum_shift & t_down
                    | from[k].choice.s_one   & (i == 0);
      end
      {e_out[k], e_new[k]} = {1'b0, u_new[k]} + {1'b0, w_new[k]}
                           + (S+1)'(k == 0 ? from[0].delta : from[k].e_carry);
      {t_out[k], t_new[k]} = {1'b0, r_new[k]} + {1'b0, s_new[k]} + (S+1)'(k == 0 ? 1'b0 : from[k].t_carry);
    end
  end

  // parity, low bits and size of the resolved (u, v)
  logic [1:0] w_low;
  logic       u_high_zero [3], w_high_ones [3];

  assign w_low = w_new[0][1:0];

  always_comb begin
    u_high_zero[0] = ~|u_new[0][S-1:2];
    w_high_ones[0] = &w_new[0][S-1:2];
    for (int k = 1; k < 3; k++) begin
      u_high_zero[k] = ~|u_new[k];
      w_high_ones[k] = &w_new[k];
    end
  end

  // choice for the next step, made once the top slice is known
  //
  // The sign of e arrives last, at the end of the stage 2 carry chain. The
  // switch to the doubling phase is therefore worked out from the low bits
  // alone (for u, v < 4 the sign of u - v follows from them), so that the
  // sign only enters the last lut of each choice bit.
  control_t   decided;
  logic       u_odd, v_odd, both_odd, main, e_sign, t_sign;
  logic [1:0] u_low, v_low, u_after, v_after;
  logic       both_small, enter_post, enter_zero, enter;

  always_comb begin
    u_odd    = control[1].u_odd;
    v_odd    = control[1].v_odd;
    both_odd = u_odd && v_odd;
    main     = !control[1].post;
    e_sign   = e_new[2][S-1];
    t_sign   = t_new[2][S-1];
    u_low    = control[1].u_low;
    v_low    = control[1].v_low;

    u_after = u_low;
    v_after = v_low;
    if (!u_odd)
      u_after = u_low >> 1;
    else if (!v_odd)
      v_after = v_low >> 1;
    else if (u_low >= v_low)
      u_after = 2'(u_low - v_low) >> 1;
    else
      v_after = 2'(v_low - u_low) >> 1;

    both_small = control[1].u_small && u_high_zero[2] && control[1].v_small && w_high_ones[2];
    enter_zero = main && control[1].v_small && w_high_ones[2] && v_low == 2'd0;
    enter_post = main && both_small && u_after == 2'd1 && v_after == 2'd1;
    enter      = enter_post || enter_zero;

    decided        = control[1];
    decided.last   = control[1].step == 10'(LAST_STEP);
    decided.choice.u_keep      = !main || u_odd && (!v_odd || e_sign);
    decided.choice.u_shift     = main && !u_odd;
    decided.choice.u_diff      = main && both_odd && !e_sign;
    decided.choice.u_init      = 1'b0;
    decided.choice.w_keep      = !main || !u_odd || both_odd && !e_sign;
    decided.choice.w_shift     = main && u_odd && !v_odd;
    decided.choice.w_diff      = main && both_odd && e_sign;
    decided.choice.w_init      = 1'b0;
    decided.choice.r_keep      = !main || !u_odd && !enter;
    decided.choice.r_shift     = main && !enter && u_odd && (!v_odd || e_sign);
    decided.choice.r_sum       = main && !enter && both_odd && !e_sign;
    decided.choice.r_half      = enter;
    decided.choice.s_keep      = main && !enter_zero && u_odd && !v_odd;
    decided.choice.s_shift     = main ? !enter_zero && (!u_odd || both_odd && !e_sign) : t_sign;
    decided.choice.s_sum       = main && !enter_zero && both_odd && e_sign;
    decided.choice.s_sum_shift = !main && !t_sign;
    decided.choice.s_one       = 1'b0;
    decided.delta = control[1].delta && !(main && both_odd && e_sign);
    decided.post  = control[1].post || enter;
    decided.zero  = control[1].zero || enter_zero;
  end

  // control ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control[0] <= '0;
      control[1] <= '0;
      control[2] <= '0;
    end else if (ce[3]) begin
      control[0]         <= entering;
      control[0].u_odd   <= u_new[0][0];
      control[0].v_odd   <= w_new[0][0] ^ entering.delta;
      control[0].u_low   <= u_new[0][1:0];
      control[0].v_low   <= entering.delta ? ~w_low : {w_low[1] ^ w_low[0], w_low[0]};
      control[0].u_small <= u_high_zero[0];
      // -4 also has every high bit set, so v = 4 is excluded by its low bits
      control[0].v_small <= w_high_ones[0] && (entering.delta || |w_low);
      control[0].e_carry <= e_out[0];
      control[0].t_carry <= t_out[0];
      control[0].r_edge  <= r_in[0][S-1];
      control[0].s_edge  <= s_in[0][S-1];
      control[0].t_edge  <= t_in[0][S-1];

      control[1]         <= control[0];
      control[1].u_small <= control[0].u_small && u_high_zero[1];
      control[1].v_small <= control[0].v_small && w_high_ones[1];
      control[1].e_carry <= e_out[1];
      control[1].t_carry <= t_out[1];
      control[1].r_edge  <= r_in[1][2*S-1];
      control[1].s_edge  <= s_in[1][2*S-1];
      control[1].t_edge  <= t_in[1][2*S-1];

      control[2] <= decided;
    end
  end

  // data ring, one enable per slice: stage k takes the new values of its own slice
  always_ff @(posedge clk) begin
    if (ce[1]) a_high[2*S-1:S] <= a[2*S-1:S];
    if (ce[2]) begin
      a_high[383:2*S] <= a[383:2*S];
      a_top           <= a_high[383:2*S];
    end
    for (int j = 0; j < 3; j++)
      if (ce[j])
        for (int k = 0; k < 3; k++) begin
          u[k][j*S +: S] <= j == k ? u_new[k] : u_in[k][j*S +: S];
          w[k][j*S +: S] <= j == k ? w_new[k] : w_in[k][j*S +: S];
          r[k][j*S +: S] <= j == k ? r_new[k] : r_in[k][j*S +: S];
          s[k][j*S +: S] <= j == k ? s_new[k] : s_in[k][j*S +: S];
          e[k][j*S +: S] <= j == k ? e_new[k] : e_in[k][j*S +: S];
          t[k][j*S +: S] <= j == k ? t_new[k] : t_in[k][j*S +: S];
        end
  end

  // Each step at least halves u * v < 2^762, so (1, 1) is reached within 761
  // steps and every job ends in the doubling phase (or with a zero input).
  // Only the doubling choices are therefore resolved at the output.
  assign result = {s[2][382:0], 1'b0} & {384{control[2].choice.s_shift}}
                | {t[2][382:0], 1'b1} & {384{control[2].choice.s_sum_shift}};

  parity_gen u_result_parity (
    .data   (result),
    .parity (result_parity)
  );

  assign done = ce[3] && control[2].active && control[2].last;
  assign zero = control[2].zero;

endmodule
