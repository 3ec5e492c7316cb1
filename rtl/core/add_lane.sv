module add_lane import fexp_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [3:0]   op,
  input  logic [383:0] a,
  input  logic [383:0] b,
  input  logic         flag_in,
  output logic         done,
  output logic [383:0] result,
  output logic         flag_out
);

  localparam int unsigned S = 128;

  typedef enum logic [1:0] {
    CORR_NONE = 2'd0,
    CORR_ADD  = 2'd1,
    CORR_SUB  = 2'd2
  } corr_e;

  typedef struct packed {
    logic  valid;
    logic  second;
    corr_e corr;
    logic  carry;
    logic  overflow;
    logic  keep;
    logic  flag;
  } control_t;

  // Index k holds the context that has just left stage k. The first pass
  // forms x + y, the second adds -p after an add or +p after a subtract, and
  // the end of the second pass keeps one of the two sums.

  control_t [2:0] control;
  logic [383:0] x [3];
  logic [383:0] y [2];

  // operand decode
  typedef enum logic [1:0] {X_A, X_NOT_A, X_ZERO} x_select_e;
  typedef enum logic [1:0] {Y_B, Y_NOT_B, Y_A, Y_ZERO} y_select_e;

  x_select_e x_select;
  y_select_e y_select;
  logic      carry_in;
  corr_e     corr_in;
  logic      keep_in;

  always_comb begin
    x_select = X_A;
    y_select = Y_ZERO;
    carry_in = 1'b0;
    corr_in  = CORR_NONE;
    keep_in  = 1'b1;
    case (opcode_e'(op))
      OP_ADD: begin
        y_select = Y_B;
        corr_in  = CORR_ADD;
      end
      OP_SUB: begin
        y_select = Y_NOT_B;
        carry_in = 1'b1;
        corr_in  = CORR_SUB;
      end
      OP_NEG: begin
        x_select = X_NOT_A;
        carry_in = 1'b1;
        corr_in  = CORR_SUB;
      end
      OP_DBL: begin
        y_select = Y_A;
        corr_in  = CORR_ADD;
      end
      OP_SEL:
        if (flag_in) begin
          x_select = X_ZERO;
          y_select = Y_B;
        end
      // 2^384 - a carries out of 384 bits only when a is zero
      OP_TZ: begin
        x_select = X_NOT_A;
        carry_in = 1'b1;
      end
      OP_TZA: begin
        x_select = X_NOT_A;
        carry_in = 1'b1;
        keep_in  = flag_in;
      end
      default: ;
    endcase
  end

  // ring entry: a first pass coming round has priority over a start
  logic entry_ring, entry_new;
  assign entry_ring = control[2].valid && !control[2].second;
  assign entry_new  = start && !entry_ring;

  // Each operand bit is written as a mux on two shared select bits, so that
  // it maps to one lut4 instead of an and-or over decoded selects.
  logic [1:0] x_code, y_code;

  always_comb begin
    if (entry_ring)
      x_code = 2'b00;
    else
      case (x_select)
        X_A:     x_code = 2'b01;
        X_NOT_A: x_code = 2'b10;
        default: x_code = 2'b11;
      endcase
    case (y_select)
      Y_B:     y_code = 2'b00;
      Y_NOT_B: y_code = 2'b01;
      Y_A:     y_code = 2'b10;
      default: y_code = 2'b11;
    endcase
  end

  logic [383:0] x_in, y_port;

  always_comb begin
    for (int i = 0; i < 384; i++) begin
      x_in[i]   = x_code[1] ? !x_code[0] && !a[i] : (x_code[0] ? a[i] : x[2][i]);
      y_port[i] = y_code[1] ? !y_code[0] && a[i] : b[i] ^ y_code[0];
    end
  end

  // correction constant of the second pass
  function automatic logic [S-1:0] correction(input corr_e corr, input int unsigned slice);
    return corr == CORR_ADD ? ~P[slice*S +: S] : P[slice*S +: S];
  endfunction

  // stage 0
  logic [S-1:0] y_operand0, sum0;
  logic         carry0;

  always_comb begin
    y_operand0 = entry_ring ? correction(control[2].corr, 0) : y_port[S-1:0];
    {carry0, sum0} = {1'b0, x_in[S-1:0]} + {1'b0, y_operand0}
                   + (S+1)'(entry_ring ? control[2].corr == CORR_ADD : carry_in);
  end

  // stage 1
  logic [S-1:0] y_operand1, sum1;
  logic         carry1;

  always_comb begin
    y_operand1 = control[0].second ? correction(control[0].corr, 1) : y[0][S +: S];
    {carry1, sum1} = {1'b0, x[0][S +: S]} + {1'b0, y_operand1} + (S+1)'(control[0].carry);
  end

  // stage 2 and the choice between the two sums
  logic [S-1:0] y_operand2, sum2;
  logic         carry2, reduce;

  always_comb begin
    y_operand2 = control[1].second ? correction(control[1].corr, 2) : y[1][2*S +: S];
    {carry2, sum2} = {1'b0, x[1][2*S +: S]} + {1'b0, y_operand2} + (S+1)'(control[1].carry);
    case (control[1].corr)
      CORR_ADD: reduce = control[1].overflow || carry2;
      CORR_SUB: reduce = !control[1].overflow;
      default:  reduce = 1'b0;
    endcase
  end

  logic pick_sum, keep_sum;
  assign pick_sum = control[1].second && reduce;
  assign keep_sum = control[1].second && !reduce;

  // control ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control[0] <= '0;
      control[1] <= '0;
      control[2] <= '0;
    end else begin
      if (entry_ring) begin
        control[0]        <= control[2];
        control[0].second <= 1'b1;
        control[0].carry  <= carry0;
        control[0].keep   <= 1'b0;
      end else begin
        control[0]       <= '0;
        control[0].valid <= entry_new;
        control[0].corr  <= corr_in;
        control[0].carry <= carry0;
        control[0].keep  <= keep_in;
      end

      control[1]       <= control[0];
      control[1].carry <= carry1;

      control[2] <= control[1];
      if (!control[1].second) begin
        control[2].overflow <= carry2;
        control[2].flag     <= control[1].keep && carry2;
      end
    end
  end

  // data ring
  always_ff @(posedge clk) begin
    x[0]          <= x_in;
    x[0][0 +: S]  <= entry_ring ? x[2][0 +: S] : sum0;
    y[0]          <= y_port;
    y[0][0 +: S]  <= sum0;

    x[1]          <= x[0];
    x[1][S +: S]  <= control[0].second ? x[0][S +: S] : sum1;
    y[1]          <= y[0];
    y[1][S +: S]  <= sum1;

    x[2][0 +: 2*S] <= pick_sum ? y[1][0 +: 2*S] : x[1][0 +: 2*S];
    x[2][2*S +: S] <= keep_sum ? x[1][2*S +: S] : sum2;
  end

  assign done     = control[2].valid && control[2].second;
  assign result   = x[2];
  assign flag_out = control[2].flag;

endmodule
