`timescale 1ns / 1ps

module mul_lane_x_tb;

  localparam int LATENCY = 156;
  localparam int COUNT = 9;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [383:0] a, b;
  logic         done;
  logic [383:0] result;

  mul_lane lane (.*);

  always #5 clk = ~clk;

  logic [383:0] operand_a [COUNT];
  logic [383:0] operand_b [COUNT];
  logic [383:0] expected [COUNT];
  int           start_cycle [COUNT];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int issued = 0;
  bit running = 1'b0;

  // a known done and, with it, a known and correct result in every cycle after reset
  always @(posedge clk) begin
    if (running) begin
      cycle <= cycle + 1;
      if ($isunknown(done)) begin
        $display("FAIL: cycle %0d: done is unknown", cycle);
        errors++;
      end else if (done) begin
        if (checked >= issued || start_cycle[checked] + LATENCY != cycle) begin
          $display("FAIL: cycle %0d: unexpected done (next start %0d)", cycle, start_cycle[checked]);
          errors++;
        end else if ($isunknown(result) || result !== expected[checked]) begin
          $display("FAIL: cycle %0d: result %h, expected %h", cycle, result, expected[checked]);
          errors++;
          checked++;
        end else begin
          checked++;
        end
      end
    end
  end

  initial begin
    int file, fields;
    string path;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL: no +vectors= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL: cannot open %s", path);
    for (int i = 0; i < COUNT; i++) begin
      fields = $fscanf(file, "%h %h %h\n", operand_a[i], operand_b[i], expected[i]);
      if (fields != 3) $fatal(1, "FAIL: vector line %0d unparsed", i + 1);
    end
    $fclose(file);

    a = 'x;
    b = 'x;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    running = 1'b1;

    // idle after reset, then three residues in a row, then each residue again
    // exactly one latency later, then a lone start after a gap
    repeat (200) @(posedge clk);
    for (int i = 0; i < COUNT; i++) begin
      if (i == 3) repeat (LATENCY - 3) @(posedge clk);
      if (i == 6) repeat (LATENCY - 3 + 40) @(posedge clk);
      if (i == 7) repeat (3) @(posedge clk);
      #1;
      start = 1'b1;
      a = operand_a[i];
      b = operand_b[i];
      start_cycle[i] = cycle;
      issued++;
      @(posedge clk);
      #1;
      start = 1'b0;
      a = 'x;
      b = 'x;
    end
    repeat (LATENCY + 20) @(posedge clk);

    if (errors != 0 || checked != COUNT) begin
      $display("mul_lane four-state: FAIL (%0d errors, %0d of %0d results)", errors, checked, COUNT);
      $fatal(1);
    end
    $display("mul_lane four-state: PASS (%0d results)", checked);
    $finish;
  end

endmodule
