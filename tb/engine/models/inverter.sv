// behavioural model: a^-1 * 2^762 mod p after 2,286 enabled cycles, zero for a = 0
module inverter
  import fexp_pkg::*;
(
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

  localparam int LATENCY = 2286;
  localparam int ENTRIES = 6;

  logic [31:0]  now;
  logic         valid [ENTRIES];
  logic [31:0]  due [ENTRIES];
  logic [383:0] value [ENTRIES];
  logic         is_zero [ENTRIES];

  function automatic logic [383:0] mulmod(input logic [383:0] x, input logic [383:0] y);
    logic [767:0] t;
    t = 768'(x) * 768'(y);
    t = t % 768'(P);
    return t[383:0];
  endfunction

  function automatic logic [383:0] invert(input logic [383:0] x);
    logic [383:0] base, acc, exponent, scale;
    base = x;
    acc = 384'd1;
    exponent = P - 384'd2;
    for (int i = 0; i < 384; i++) begin
      if (exponent[i])
        acc = mulmod(acc, base);
      base = mulmod(base, base);
    end
    scale = 384'd1;
    for (int i = 0; i < 762; i++) begin
      scale = scale << 1;
      if (scale >= P)
        scale = scale - P;
    end
    return mulmod(acc, scale);
  endfunction

  always_comb begin
    done = 1'b0;
    result = '0;
    zero = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      if (valid[i] && due[i] == now) begin
        done = 1'b1;
        result = value[i];
        zero = is_zero[i];
      end
  end

  for (genvar g = 0; g < 12; g++) begin : g_parity
    assign result_parity[g] = ~^result[32*g +: 32];
  end

  // the copies of the clock enable come from one register each and must agree
  always_ff @(posedge clk)
    if (rst_n && ce != '0 && ce != '1)
      $fatal(1, "inverter model: clock enable copies differ (%b)", ce);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      now <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        valid[i] <= 1'b0;
        due[i] <= '0;
        value[i] <= '0;
        is_zero[i] <= 1'b0;
      end
    end else if (ce[0]) begin
      automatic logic placed = 1'b0;
      now <= now + 1;
      for (int i = 0; i < ENTRIES; i++) begin
        if (valid[i] && due[i] == now)
          valid[i] <= 1'b0;
        if (start && !placed && !valid[i]) begin
          valid[i] <= 1'b1;
          due[i] <= now + LATENCY;
          value[i] <= (a == '0) ? '0 : invert(a);
          is_zero[i] <= a == '0;
          placed = 1'b1;
        end
      end
      if (start && !placed)
        $fatal(1, "inverter model: too many operations in flight");
    end

endmodule
