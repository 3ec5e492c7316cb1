module report_check (
  input  logic       clk_fast,
  input  logic       clk_slow,
  input  logic       invert,
  input  logic       d,
  output logic       q,
  output logic [2:0] count
);

  // fast domain: a gray count and a level
  logic [2:0] binary_fast, gray_fast;
  logic       level_fast;

  always_ff @(posedge clk_fast) begin
    binary_fast <= binary_fast + 3'd1;
    gray_fast   <= (binary_fast + 3'd1) ^ ((binary_fast + 3'd1) >> 1);
    level_fast  <= d;
  end

  // slow domain and the way back
  logic clear, level_slow, echo;

  always_ff @(posedge clk_slow) clear <= !clear;

  gray_sync #(.WIDTH(3)) sync_count (
    .clk(clk_slow), .rst_n(1'b1), .clear(clear), .gray(gray_fast), .binary(count));

  sync_bit sync_level (.clk(clk_slow), .rst_n(1'b1), .d(level_fast), .q(level_slow));

  always_ff @(posedge clk_slow) echo <= level_slow;

`ifdef LATE_CLOCK
  // a copy of the fast clock through a lut that the placement script keeps far from the
  // flip-flops it clocks, so that it reaches them several nanoseconds late
  logic late_clock, late, late_echo;

  assign late_clock = clk_fast ^ invert;

  always_ff @(posedge late_clock) begin
    late      <= level_fast;
    late_echo <= late;
  end

  sync_bit sync_echo (.clk(clk_fast), .rst_n(1'b1), .d(echo ^ late_echo), .q(q));
`else
  sync_bit sync_echo (.clk(clk_fast), .rst_n(1'b1), .d(echo), .q(q));
`endif

endmodule
