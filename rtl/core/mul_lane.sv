module mul_lane import fexp_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  // operands are below p, so bits 383:381 are zero and not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [383:0] a,
  input  logic [383:0] b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         done,
  output logic [383:0] result
);

  localparam int unsigned W = DIGIT_BITS;
  localparam int unsigned N = DIGITS;
  localparam int unsigned OPERAND_BITS = 381;
  localparam int unsigned TOP_BITS = 9;
  localparam int unsigned DIGIT_STEPS = 2 * N;
  // steps 46 to 49 only wait, so that the result leaves 156 cycles after the start
  localparam int unsigned LAST_STEP = 49;
  localparam int unsigned CHUNK = 128;
  localparam logic [N*W-1:0] MODULUS = (N*W)'(P);

  // per-context state sits in three-register rings that rotate every cycle,
  // so index k always holds the context in pipeline stage k and a start needs
  // no phase input. datapath registers have no reset, because a start loads
  // or clears every one that its context reads.

  logic [2:0] active;
  logic       finish;
  logic [5:0] step [3];

  logic [OPERAND_BITS-1:0] operand_a [3];
  logic [OPERAND_BITS-1:0] operand_b [3];

  logic [N:0][W-1:0] sum   [3];
  logic [N:0][1:0]   carry [3];

  logic [W-1:0]        multiplier;
  logic [N-1:0][W-1:0] multiplicand;
  logic [N-1:0][2*W-1:0] product;

  // step decode
  logic digit_step0, quotient_step0, operand_step0, shift_step2;

  always_comb begin
    digit_step0    = active[0] && step[0] < 6'(DIGIT_STEPS);
    quotient_step0 = digit_step0 && step[0][0];
    operand_step0  = digit_step0 && !step[0][0];
    shift_step2    = active[2] && step[2] < 6'(DIGIT_STEPS) && step[2][0];
  end

  // control ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      finish <= 1'b0;
      for (int k = 0; k < 3; k++)
        step[k] <= '0;
    end else begin
      active[2:1] <= active[1:0];
      step[1] <= step[0];
      step[2] <= step[1];
      finish  <= 1'b0;
      if (start) begin
        active[0] <= 1'b1;
        step[0]   <= '0;
      end else if (active[2] && step[2] == 6'(LAST_STEP)) begin
        active[0] <= 1'b0;
        finish    <= 1'b1;
        step[0]   <= '0;
      end else begin
        active[0] <= active[2];
        step[0]   <= step[2] + 6'(active[2]);
      end
    end
  end

  // operand rings
  always_ff @(posedge clk) begin
    operand_a[0] <= start ? a[OPERAND_BITS-1:0] : operand_a[2];
    operand_a[1] <= operand_step0 ? operand_a[0] >> W : operand_a[0];
    operand_a[2] <= operand_a[1];

    operand_b[0] <= start ? b[OPERAND_BITS-1:0] : operand_b[2];
    operand_b[1] <= operand_b[0];
    operand_b[2] <= operand_b[1];
  end

  // stage 0: quotient digit and row operands
  // only the low digit of the quotient product is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*W-1:0] quotient_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign quotient_product = sum[0][0] * P_PRIME;

  always_ff @(posedge clk) begin
    if (quotient_step0)
      multiplier <= quotient_product[W-1:0];
    else if (operand_step0)
      multiplier <= operand_a[0][W-1:0];
    else
      multiplier <= '0;

    for (int j = 0; j < int'(N); j++)
      multiplicand[j] <= quotient_step0 ? MODULUS[j*W +: W] : W'(operand_b[0] >> (j*W));
  end

  // stage 1: row products
  always_ff @(posedge clk) begin
    for (int j = 0; j < int'(N); j++)
      product[j] <= multiplier * multiplicand[j];
  end

  // stage 2: carry-save accumulate
  // every digit keeps a two-bit carry into the next digit instead of
  // rippling it, and quotient steps move all digits down by one
  logic [N:0][W+1:0] digit_total;
  logic [N:0][W-1:0] sum_next;
  logic [N:0][1:0]   carry_next;

  for (genvar j = 0; j <= N; j++) begin : g_digit
    logic [W+1:0] low_part, high_part;

    if (j < N) begin : g_low
      assign low_part = (W+2)'(product[j][W-1:0]);
    end else begin : g_no_low
      assign low_part = '0;
    end

    if (j > 0) begin : g_high
      assign high_part = (W+2)'(product[j-1][2*W-1:W]);
    end else begin : g_no_high
      assign high_part = '0;
    end

    assign digit_total[j] = (W+2)'(sum[2][j]) + (W+2)'(carry[2][j]) + low_part + high_part;

    if (j < N) begin : g_move
      assign sum_next[j]     = shift_step2 ? digit_total[j+1][W-1:0] : digit_total[j][W-1:0];
      assign carry_next[j+1] = shift_step2 ? digit_total[j+1][W+1:W] : digit_total[j][W+1:W];
    end
  end

  // the top digit never exceeds nine bits for operands below p
  assign sum_next[N]   = shift_step2 ? '0 : {(W-TOP_BITS)'(0), digit_total[N][TOP_BITS-1:0]};
  assign carry_next[0] = shift_step2 ? digit_total[0][W+1:W] : '0;

  always_ff @(posedge clk) begin
    if (start) begin
      sum[0]   <= '0;
      carry[0] <= '0;
    end else begin
      sum[0]   <= sum_next;
      carry[0] <= carry_next;
    end
    sum[1]   <= sum[0];
    sum[2]   <= sum[1];
    carry[1] <= carry[0];
    carry[2] <= carry[1];
  end

  // final resolve
  // the carries and the subtraction of p go in three chunks, one carry chain
  // per cycle, starting in the cycle after the last accumulate
  logic [381:0] final_sum, final_carry;

  always_comb begin
    final_carry = '0;
    for (int j = 0; j < int'(N) - 1; j++) begin
      final_sum[j*W +: W] = sum[0][j];
      final_carry[j*W +: 2] = carry[0][j];
    end
    final_sum[381:(N-1)*W] = sum[0][N-1][381-(N-1)*W:0];
    final_carry[(N-1)*W +: 2] = carry[0][N-1];
  end

  logic [4:0] resolve_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      resolve_valid <= '0;
    else
      resolve_valid <= {resolve_valid[3:0], finish};
  end

  assign done = resolve_valid[4];

  // value, chunk 0
  logic [CHUNK-1:0]     value0_a;
  logic                 carry0_a;
  logic [2*CHUNK-1:CHUNK] sum1_a, carry1_a;
  logic [381:2*CHUNK]   sum2_a, carry2_a;

  always_ff @(posedge clk) begin
    {carry0_a, value0_a} <= (CHUNK+1)'(final_sum[CHUNK-1:0]) + (CHUNK+1)'(final_carry[CHUNK-1:0]);
    sum1_a   <= final_sum[2*CHUNK-1:CHUNK];
    carry1_a <= final_carry[2*CHUNK-1:CHUNK];
    sum2_a   <= final_sum[381:2*CHUNK];
    carry2_a <= final_carry[381:2*CHUNK];
  end

  // value, chunk 1, and value - p, chunk 0
  logic [2*CHUNK-1:0]   value_b;
  logic                 carry1_b;
  logic [CHUNK-1:0]     reduced0_b;
  logic                 borrow0_b;
  logic [381:2*CHUNK]   sum2_b, carry2_b;

  always_ff @(posedge clk) begin
    {carry1_b, value_b[2*CHUNK-1:CHUNK]} <= (CHUNK+1)'(sum1_a) + (CHUNK+1)'(carry1_a) + (CHUNK+1)'(carry0_a);
    value_b[CHUNK-1:0] <= value0_a;
    {borrow0_b, reduced0_b} <= {1'b0, value0_a} - {1'b0, P[CHUNK-1:0]};
    sum2_b   <= sum2_a;
    carry2_b <= carry2_a;
  end

  // value, chunk 2, and value - p, chunk 1
  logic [381:0]         value_c;
  logic [2*CHUNK-1:0]   reduced_c;
  logic                 borrow1_c;

  always_ff @(posedge clk) begin
    value_c <= {sum2_b + carry2_b + (382-2*CHUNK)'(carry1_b), value_b};
    {borrow1_c, reduced_c[2*CHUNK-1:CHUNK]} <= {1'b0, value_b[2*CHUNK-1:CHUNK]} - {1'b0, P[2*CHUNK-1:CHUNK]}
                                             - (CHUNK+1)'(borrow0_b);
    reduced_c[CHUNK-1:0] <= reduced0_b;
  end

  // value - p, chunk 2
  // value - p is below 2^381 whenever it is not negative, so its bit 381 is not kept
  logic [380:0] value, reduced;
  logic         negative;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [382-2*CHUNK:0] high_difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign high_difference = {1'b0, value_c[381:2*CHUNK]} - {1'b0, P[381:2*CHUNK]}
                         - (383-2*CHUNK)'(borrow1_c);

  always_ff @(posedge clk) begin
    value    <= value_c[380:0];
    reduced  <= {high_difference[380-2*CHUNK:0], reduced_c};
    negative <= high_difference[382-2*CHUNK];
  end

  always_ff @(posedge clk) begin
    result <= {3'b000, negative ? value : reduced};
  end

endmodule
