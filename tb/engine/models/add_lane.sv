// behavioural model: modular add-class operations after 6 cycles
module add_lane
  import fexp_pkg::*;
(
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

  localparam int LATENCY = 6;
  localparam int ENTRIES = 6;

  logic [31:0]  now;
  logic         valid [ENTRIES];
  logic [31:0]  due [ENTRIES];
  logic [383:0] value [ENTRIES];
  logic         flag [ENTRIES];

  function automatic logic [383:0] reduce(input logic [385:0] x);
    logic [385:0] t;
    t = x;
    if (t >= 386'(P))
      t = t - 386'(P);
    return t[383:0];
  endfunction

  always_comb begin
    done = 1'b0;
    result = '0;
    flag_out = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      if (valid[i] && due[i] == now) begin
        done = 1'b1;
        result = value[i];
        flag_out = flag[i];
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      now <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        valid[i] <= 1'b0;
        due[i] <= '0;
        value[i] <= '0;
        flag[i] <= 1'b0;
      end
    end else begin
      automatic logic placed = 1'b0;
      automatic logic [383:0] r = '0;
      automatic logic f = 1'b0;
      case (op)
        OP_ADD: r = reduce(386'(a) + 386'(b));
        OP_SUB: r = reduce(386'(a) + 386'(P) - 386'(b));
        OP_NEG: r = reduce(386'(P) - 386'(a));
        OP_DBL: r = reduce(386'(a) + 386'(a));
        OP_SEL: r = flag_in ? b : a;
        OP_TZ:  f = a == '0;
        OP_TZA: f = flag_in && a == '0;
        OP_MOV: r = a;
        default: ;
      endcase
      now <= now + 1;
      for (int i = 0; i < ENTRIES; i++) begin
        if (valid[i] && due[i] == now)
          valid[i] <= 1'b0;
        if (start && !placed && !valid[i]) begin
          valid[i] <= 1'b1;
          due[i] <= now + LATENCY;
          value[i] <= r;
          flag[i] <= f;
          placed = 1'b1;
        end
      end
      if (start && !placed)
        $fatal(1, "add_lane model: too many operations in flight");
    end

endmodule
