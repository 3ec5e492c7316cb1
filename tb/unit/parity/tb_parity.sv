module parity_bench #(
  parameter int unsigned GROUPS     = 12,
  parameter int unsigned GROUP_BITS = 32,
  parameter string       NAME       = "store word",
  parameter int unsigned RANDOM     = 20000
) (
  input  logic clk,
  output logic done,
  output int   errors,
  output int   checks
);

  localparam int unsigned WIDTH = GROUPS * GROUP_BITS;

  // words in the store layout, parity bit g just above group g
  typedef logic [GROUPS*(GROUP_BITS+1)-1:0] word_t;

  logic              rst_n = 1'b0;
  logic              enable = 1'b0;
  logic [WIDTH-1:0]  data = '0;
  logic [GROUPS-1:0] parity = '0;
  logic [GROUPS-1:0] made;
  logic [GROUPS-1:0] error_q;
  logic [GROUPS-1:0] held = '0;

  parity_gen #(.GROUPS(GROUPS), .GROUP_BITS(GROUP_BITS)) generator (.data(data), .parity(made));

  parity_check #(.GROUPS(GROUPS), .GROUP_BITS(GROUP_BITS)) check (
    .clk(clk), .rst_n(rst_n), .enable(enable), .data(data), .parity(parity), .error_q(error_q));

  initial begin
    done = 1'b0;
    errors = 0;
    checks = 0;
  end

  function automatic logic [GROUPS-1:0] odd_bits(input logic [WIDTH-1:0] value);
    logic [GROUPS-1:0] result;
    for (int g = 0; g < GROUPS; g++) begin
      int ones = 0;
      for (int b = 0; b < GROUP_BITS; b++)
        ones += int'(value[g*GROUP_BITS + b]);
      result[g] = ones % 2 == 0;
    end
    return result;
  endfunction

  function automatic word_t pack(input logic [WIDTH-1:0] value, input logic [GROUPS-1:0] bits);
    word_t result;
    for (int g = 0; g < GROUPS; g++)
      result[g*(GROUP_BITS+1) +: GROUP_BITS+1] = {bits[g], value[g*GROUP_BITS +: GROUP_BITS]};
    return result;
  endfunction

  function automatic word_t good(input logic [WIDTH-1:0] value);
    return pack(value, odd_bits(value));
  endfunction

  function automatic logic [WIDTH-1:0] random_data();
    logic [WIDTH-1:0] result;
    for (int i = 0; i < WIDTH; i += 32)
      result[i +: 32] = $urandom;
    return result;
  endfunction

  function automatic word_t flip(input word_t word, input int g, input int b);
    word[g*(GROUP_BITS+1) + b] = !word[g*(GROUP_BITS+1) + b];
    return word;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("FAIL %s (%0d x %0d): %s", NAME, GROUPS, GROUP_BITS, text);
  endtask

  // Inputs change after the falling edge. The output must keep its value until the next rising
  // edge and then show the groups of this word, so a path around the register fails too.
  task automatic settle(input logic [GROUPS-1:0] expected, input string what);
    #1;
    checks++;
    if (error_q !== held)
      fail($sformatf("%s: error %b before the clock edge, expected %b", what, error_q, held));
    @(posedge clk);
    #1;
    checks++;
    if (error_q !== expected)
      fail($sformatf("%s: error %b, expected %b", what, error_q, expected));
    held = expected;
  endtask

  task automatic apply(input word_t word, input logic on, input logic [GROUPS-1:0] expected,
                       input string what);
    @(negedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      data[g*GROUP_BITS +: GROUP_BITS] = word[g*(GROUP_BITS+1) +: GROUP_BITS];
      parity[g] = word[g*(GROUP_BITS+1) + GROUP_BITS];
    end
    enable = on;
    settle(expected, what);
  endtask

  // a correct word from the generator, its bits checked against an independent count
  task automatic generated(input logic [WIDTH-1:0] value, input string what);
    @(negedge clk);
    data = value;
    #1;
    checks++;
    if (made !== odd_bits(value))
      fail($sformatf("%s: generator gives %b, expected %b", what, made, odd_bits(value)));
    parity = made;
    enable = 1'b1;
    settle('0, what);
  endtask

  logic [WIDTH-1:0] bases [4];
  word_t            word;
  logic [GROUPS-1:0] expected;
  int               flips;

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    bases[0] = '0;
    bases[1] = '1;
    for (int i = 0; i < WIDTH; i++)
      bases[2][i] = i % 3 == 0;
    bases[3] = random_data();

    // correct words
    for (int i = 0; i < 4; i++)
      generated(bases[i], "correct word");
    for (int i = 0; i < 200; i++)
      generated(random_data(), "correct random word");

    // every single flip, data bits and parity bit, found in its own group only
    for (int i = 0; i < 4; i++)
      for (int g = 0; g < GROUPS; g++)
        for (int b = 0; b <= GROUP_BITS; b++)
          apply(flip(good(bases[i]), g, b), 1'b1, GROUPS'(1) << g,
                $sformatf("base %0d, group %0d, bit %0d flipped", i, g, b));

    // a group of zeros, parity bit included, in a word that is otherwise correct
    for (int g = 0; g < GROUPS; g++) begin
      word = good(bases[3]);
      word[g*(GROUP_BITS+1) +: GROUP_BITS+1] = '0;
      apply(word, 1'b1, GROUPS'(1) << g, $sformatf("group %0d all zero", g));
    end
    apply('0, 1'b1, '1, "word of zeros");

    // two flips in one group cancel: one parity bit per group cannot see them
    for (int g = 0; g < GROUPS; g++)
      for (int b0 = 0; b0 <= GROUP_BITS; b0++)
        for (int b1 = b0 + 1; b1 <= GROUP_BITS; b1++)
          apply(flip(flip(good(bases[3]), g, b0), g, b1), 1'b1, '0,
                $sformatf("group %0d, bits %0d and %0d flipped", g, b0, b1));

    // one flip in each of two groups: both groups fail
    for (int g0 = 0; g0 < GROUPS; g0++)
      for (int g1 = g0 + 1; g1 < GROUPS; g1++)
        apply(flip(flip(good(random_data()), g0, $urandom_range(GROUP_BITS)), g1,
                   $urandom_range(GROUP_BITS)), 1'b1, (GROUPS'(1) << g0) | (GROUPS'(1) << g1),
              $sformatf("one flip in groups %0d and %0d", g0, g1));

    // random words with random flips, the expected groups from a count of the flips
    for (int n = 0; n < RANDOM; n++) begin
      word = good(random_data());
      expected = '0;
      flips = $urandom_range(3 * GROUPS);
      for (int k = 0; k < flips; k++) begin
        int g, b;
        g = $urandom_range(GROUPS - 1);
        b = $urandom_range(GROUP_BITS);
        word = flip(word, g, b);
        expected[g] = !expected[g];
      end
      apply(word, 1'b1, expected, $sformatf("random vector %0d with %0d flips", n, flips));
    end

    // enable low: no error from any word
    for (int g = 0; g < GROUPS; g++)
      apply(flip(good(bases[3]), g, 0), 1'b0, '0, $sformatf("enable low, group %0d flipped", g));
    apply('0, 1'b0, '0, "enable low, word of zeros");
    apply('0, 1'b1, '1, "enable back high, word of zeros");
    apply(good(bases[3]), 1'b0, '0, "enable low, correct word");

    // the reset clears a held error at once and holds it cleared across an edge
    apply('0, 1'b1, '1, "word of zeros before the reset");
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    checks++;
    if (error_q !== '0)
      fail($sformatf("error %b while the reset is asserted", error_q));
    @(posedge clk);
    #1;
    checks++;
    if (error_q !== '0)
      fail($sformatf("error %b at an edge in reset", error_q));
    @(negedge clk);
    rst_n = 1'b1;
    held = '0;
    settle('1, "word of zeros at the first edge after the reset");

    done = 1'b1;
  end

endmodule

module tb_parity;

  logic clk;
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic done [3];
  int   errors [3];
  int   checks [3];
  string names [3] = '{"store word", "read-out beat", "microprogram word"};

  // store word, 64-bit read-out beat, microprogram word
  parity_bench #(.GROUPS(12), .GROUP_BITS(32), .NAME("store word"))
    store (.clk(clk), .done(done[0]), .errors(errors[0]), .checks(checks[0]));
  parity_bench #(.GROUPS(2), .GROUP_BITS(32), .NAME("read-out beat"))
    beat (.clk(clk), .done(done[1]), .errors(errors[1]), .checks(checks[1]));
  parity_bench #(.GROUPS(2), .GROUP_BITS(35), .NAME("microprogram word"))
    microprogram (.clk(clk), .done(done[2]), .errors(errors[2]), .checks(checks[2]));

  initial begin
    wait (done[0] && done[1] && done[2]);
    for (int i = 0; i < 3; i++)
      $display("%s: %0d checks, %0d failed", names[i], checks[i], errors[i]);
    if (errors[0] + errors[1] + errors[2] == 0)
      $display("PASS: %0d checks", checks[0] + checks[1] + checks[2]);
    else
      $display("FAIL: %0d of %0d checks", errors[0] + errors[1] + errors[2],
               checks[0] + checks[1] + checks[2]);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
