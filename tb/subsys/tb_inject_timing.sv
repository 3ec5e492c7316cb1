`timescale 1ns/1ps

module tb_inject_timing;
  import fexp_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [63:0]  job_data = '0;
  logic         job_last = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         res_last;
  logic         reg_clk;
  logic         reg_ce;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         trace_valid;
  logic [31:0]  trace_data;

  always #5 clk = ~clk;

  fexp_subsystem dut (.*);

  localparam logic [11:0] R_CONTROL      = 12'h004;
  localparam logic [11:0] R_IMAGE_ID     = 12'h00C;
  localparam logic [11:0] R_UPROG_ADDR   = 12'h014;
  localparam logic [11:0] R_UPROG_DATA0  = 12'h018;
  localparam logic [11:0] R_UPROG_DATA1  = 12'h01C;
  localparam logic [11:0] R_UPROG_DATA2  = 12'h020;
  localparam logic [11:0] R_PARITY       = 12'h060;
  localparam logic [11:0] R_PAR_STATUS   = 12'h064;
  localparam logic [11:0] R_PAR_CAPTURE  = 12'h068;
  localparam logic [11:0] R_INJECT       = 12'h06C;
  localparam logic [11:0] R_INJECT_COUNT = 12'h070;

  // readable fields of PARITY_INJECT
  localparam logic [31:0] INJECT_FIELDS  = 32'h0FFF_0F77;

  int errors = 0;
  int case_errors = 0;

  function automatic void fail(string text);
    errors++;
    case_errors++;
    $display("FAIL %0t: %s", $time, text);
  endfunction

  // vectors from tb/subsys/inject_timing.py
  typedef logic [383:0] limbs_t [12];

  typedef struct {
    logic [15:0]  tag;
    limbs_t       limbs;
    logic [15:0]  plain_status;
    logic [31:0]  plain_cycles;
    logic [3:0]   plain_end;
    limbs_t       plain_limbs;
    logic [15:0]  keyed_status;
    logic [31:0]  keyed_cycles;
    logic [3:0]   keyed_end;
    logic [31:0]  keyed_errors;
    logic [31:0]  keyed_parity_status;
    logic [31:0]  keyed_capture;
  } vector_t;

  logic [31:0]  key_value;
  logic [15:0]  key_count;
  logic [7:0]   image_id;
  logic [71:0]  image_words [$];
  vector_t      vectors [$];
  int           next_vector = 0;

  task automatic read_vectors(string path);
    int fd, got, words, jobs;
    logic [71:0] word;
    vector_t v;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    got = $fscanf(fd, "%h %h %h %h %h", key_value, key_count, image_id, words, jobs);
    if (got != 5) begin
      $display("FAIL %s: bad header", path);
      $finish;
    end
    image_words = {};
    for (int k = 0; k < words; k++) begin
      if ($fscanf(fd, "%h", word) != 1) begin
        $display("FAIL %s: image word %0d missing", path, k);
        $finish;
      end
      image_words.push_back(word);
    end
    vectors = {};
    for (int j = 0; j < jobs; j++) begin
      got = $fscanf(fd, "%h", v.tag);
      for (int k = 0; k < 12; k++) got += $fscanf(fd, "%h", v.limbs[k]);
      got += $fscanf(fd, "%h %h %h", v.plain_status, v.plain_cycles, v.plain_end);
      for (int k = 0; k < 12; k++) got += $fscanf(fd, "%h", v.plain_limbs[k]);
      got += $fscanf(fd, "%h %h %h %h %h %h", v.keyed_status, v.keyed_cycles, v.keyed_end,
                     v.keyed_errors, v.keyed_parity_status, v.keyed_capture);
      if (got != 34) begin
        $display("FAIL %s: job %0d incomplete (%0d fields)", path, j, got);
        $finish;
      end
      vectors.push_back(v);
    end
    $fclose(fd);
    next_vector = 0;
  endtask

  // core cycle count, read at the falling edge
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // port observations, sampled after the drivers
  int last_beat_cycle = -1;
  int probe_start_cycle = -1;
  int start_record_cycle = -1;
  int first_issue_cycle = -1;
  int end_record_cycle = -1;
  logic [31:0] end_record = '0;
  int setup_execute_cycle = -1;
  int probe_write_cycle = -1;
  int bus_parity = -1;

  always @(negedge clk) begin
    #1;
    if (rst_n) begin
      if (job_valid && job_ready && job_last) last_beat_cycle = cycle;
      if (dut.ctx_start[0]) probe_start_cycle = cycle;
      if (dut.u_regs.inject_write) probe_write_cycle = cycle;
      if (reg_ce && !reg_clk && bus_parity < 0) bus_parity = cycle % 2;

      // a setup phase before a bus edge is executed in the cycle that the edge begins
      if (psel && !penable && pwrite && reg_ce && !reg_clk && (paddr == R_INJECT || paddr == R_INJECT_COUNT))
        setup_execute_cycle = cycle + 1;

      if (trace_valid && trace_data[29:28] == 2'd0)
        case (trace_data[31:30])
          2'b01: begin
            start_record_cycle = cycle;
            first_issue_cycle = -1;
          end
          2'b00: if (first_issue_cycle < 0 && start_record_cycle >= 0) begin
            first_issue_cycle = cycle;
            if (trace_data[27:16] != 12'd0)
              fail($sformatf("first issue after the start record is pc %h", trace_data[27:16]));
          end
          2'b10: begin
            end_record_cycle = cycle;
            end_record = trace_data;
          end
          default: ;
        endcase
    end
  end

  // result sink, never stalled
  typedef struct {
    logic [63:0] header;
    limbs_t      limbs;
  } result_t;

  result_t results [$];
  result_t partial;
  int      result_beat = 0;

  always @(negedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (res_last !== (result_beat == 72)) fail($sformatf("res_last %b at beat %0d", res_last, result_beat));
      if (result_beat == 0) partial.header = res_data;
      else partial.limbs[(result_beat - 1) / 6][((result_beat - 1) % 6) * 64 +: 64] = res_data;
      result_beat++;
      if (result_beat == 73) begin
        results.push_back(partial);
        result_beat = 0;
      end
    end
  end

  // register bus master, driven just before each bus clock edge
  task automatic bus_edge();
    do @(negedge clk); while (!(reg_ce && !reg_clk && rst_n));
  endtask

  // with execute >= 0 the setup phase is placed so that the write executes in that cycle
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, input int execute = -1);
    int waits = 0;
    if (execute < 0) bus_edge();
    else begin
      do @(negedge clk); while (cycle < execute - 1);
      if (cycle != execute - 1 || !(reg_ce && !reg_clk))
        fail($sformatf("setup for execute cycle %0d missed (cycle %0d, reg_ce %b, reg_clk %b)",
                       execute, cycle, reg_ce, reg_clk));
    end
    psel = 1'b1; penable = 1'b0; pwrite = write; paddr = address; pwdata = data;
    bus_edge();
    penable = 1'b1;
    while (!pready) begin
      bus_edge();
      if (++waits > 20) begin
        fail($sformatf("no pready for address %h", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    bus_edge();
    psel = 1'b0; penable = 1'b0; pwrite = 1'b0;
  endtask

  // key registers as last written
  logic [31:0] written_key = '0;
  logic [31:0] written_count = '0;

  task automatic reg_write(logic [11:0] address, logic [31:0] data, int execute = -1);
    logic [31:0] unused;
    bit error;
    apb(1, address, data, unused, error, execute);
    if (error) fail($sformatf("write %h to %h gave pslverr", data, address));
    if (address == R_INJECT) written_key = data & INJECT_FIELDS;
    if (address == R_INJECT_COUNT) written_count = {16'd0, data[15:0]};
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    bit error;
    apb(0, address, 0, data, error);
    if (error) fail($sformatf("read of %h gave pslverr", address));
    if (data !== value) fail($sformatf("%s: %h read %h, expected %h", what, address, data, value));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb(0, address, 0, data, error);
    if (error) fail($sformatf("read of %h gave pslverr", address));
  endtask

  task automatic load_image();
    reg_write(R_CONTROL, 32'h1);
    reg_write(R_IMAGE_ID, 32'(image_id));
    reg_write(R_UPROG_ADDR, 32'h0);
    foreach (image_words[k]) begin
      reg_write(R_UPROG_DATA0, image_words[k][31:0]);
      reg_write(R_UPROG_DATA1, image_words[k][63:32]);
      reg_write(R_UPROG_DATA2, 32'(image_words[k][71:64]));
    end
    reg_write(R_CONTROL, 32'h2);
  endtask

  // job driver: beat k in cycle first + k, no gaps
  task automatic drive_job(vector_t v, int first);
    do @(negedge clk); while (cycle < first);
    if (cycle != first) fail($sformatf("job %h planned for cycle %0d, driven in %0d", v.tag, first, cycle));
    for (int beat = 0; beat < 73; beat++) begin
      job_valid = 1'b1;
      job_data = beat == 0 ? {48'd0, v.tag} : v.limbs[(beat - 1) / 6][((beat - 1) % 6) * 64 +: 64];
      job_last = beat == 72;
      #1;
      if (!job_ready) fail($sformatf("job %h beat %0d not taken in cycle %0d", v.tag, beat, cycle));
      @(negedge clk);
    end
    job_valid = 1'b0;
    job_last = 1'b0;
    job_data = '0;
  endtask

  task automatic wait_result(output result_t r);
    int waited = 0;
    while (results.size() == 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (results.size() == 0) begin
      fail("time-out waiting for a result");
      r.header = '0;
      foreach (r.limbs[k]) r.limbs[k] = '0;
    end else r = results.pop_front();
  endtask

  // parity registers as the testbench expects them
  logic [31:0] tally_errors = '0;
  logic [31:0] expect_status = '0;
  logic [31:0] expect_capture = '0;

  task automatic check_result(result_t r, vector_t v, bit keyed, string what);
    logic [15:0] status = keyed ? v.keyed_status : v.plain_status;
    logic [31:0] cycles = keyed ? v.keyed_cycles : v.plain_cycles;
    logic [3:0]  code = keyed ? v.keyed_end : v.plain_end;
    if (r.header[15:0] !== v.tag) fail($sformatf("%s: result tag %h, expected %h", what, r.header[15:0], v.tag));
    if (r.header[31:16] !== status)
      fail($sformatf("%s: status %h (error %0d), expected %h (error %0d)", what, r.header[31:16],
                     r.header[23:20], status, status[7:4]));
    if (r.header[63:32] !== cycles)
      fail($sformatf("%s: cycle count %0d, expected %0d", what, r.header[63:32], cycles));
    for (int k = 0; k < 12; k++)
      if (r.limbs[k] !== (keyed ? 384'd0 : v.plain_limbs[k]))
        fail($sformatf("%s: limb %0d differs from the model", what, k));
    if (end_record !== {2'b10, 2'd0, code, 8'd0, v.tag})
      fail($sformatf("%s: end record %h, expected %h", what, end_record, {2'b10, 2'd0, code, 8'd0, v.tag}));
    if (keyed) begin
      tally_errors += v.keyed_errors;
      expect_status = v.keyed_parity_status;
      expect_capture = v.keyed_capture;
    end
  endtask

  task automatic check_registers(bit armed, string what);
    reg_check(R_INJECT, written_key | {armed, 31'd0}, {what, ", PARITY_INJECT"});
    reg_check(R_INJECT_COUNT, written_count, {what, ", INJECT_COUNT"});
    reg_check(R_PARITY, tally_errors, {what, ", PARITY_ERRORS"});
    reg_check(R_PAR_STATUS, expect_status, {what, ", PARITY_STATUS"});
    reg_check(R_PAR_CAPTURE, expect_capture, {what, ", PARITY_CAPTURE"});
    if (expect_status != 0) reg_write(R_PAR_STATUS, expect_status);
    if (expect_capture[31]) reg_write(R_PAR_CAPTURE, 32'h8000_0000);
    expect_status = '0;
    expect_capture = '0;
  endtask

  // context 0 issues in cycles whose phase is 0, learnt from the first start record
  int phase_anchor = -1;

  function automatic int first_issue_after(int t);
    int s = t + 1;
    while ((s - phase_anchor) % 3 != 0) s++;
    return s;
  endfunction

  // a good job to learn the phase and check the plain result
  task automatic calibrate();
    vector_t v = vectors[next_vector++];
    result_t r;
    int first = cycle + 20;
    case_errors = 0;
    drive_job(v, first);
    wait_result(r);
    if (last_beat_cycle != first + 72) fail($sformatf("calibration: last beat in %0d, expected %0d",
                                                      last_beat_cycle, first + 72));
    if (start_record_cycle - (first + 74) < 1 || start_record_cycle - (first + 74) > 3)
      fail($sformatf("calibration: start record %0d cycles after the verdict", start_record_cycle - first - 74));
    phase_anchor = start_record_cycle;
    check_result(r, v, 0, "calibration");
    check_registers(0, "calibration");
    $display("calibration: verdict in %0d, start record in %0d, bus setup cycles of parity %0d: %s",
             first + 74, start_record_cycle, bus_parity, case_errors == 0 ? "ok" : "FAIL");
  endtask

  // mode 1: PARITY_INJECT write, key not armed before the job
  // mode 2: INJECT_COUNT write, key armed before, placed against the verdict cycle
  // mode 3: as mode 2, placed against the issue of word 0
  int cases_run = 0;
  int cases_failed = 0;

  task automatic run_case(int mode, int offset);
    vector_t first_job, next_job;
    result_t r;
    int first, verdict, start, fire, execute;
    bit keyed, armed_after, next_keyed;
    logic [31:0] value;
    string what;
    case_errors = 0;
    first_job = vectors[next_vector++];
    next_job = vectors[next_vector++];

    // take the registers as they stand, so that a failing case does not spill into the next one
    reg_read(R_PARITY, tally_errors);
    reg_read(R_PAR_STATUS, value);
    if (value != 0) reg_write(R_PAR_STATUS, value);
    reg_read(R_PAR_CAPTURE, value);
    if (value[31]) reg_write(R_PAR_CAPTURE, 32'h8000_0000);
    reg_read(R_INJECT, value);
    if (value[31]) reg_write(R_INJECT, 32'h0);

    // key set-up before the job
    reg_write(R_INJECT_COUNT, 32'(key_count));
    if (mode != 1) reg_write(R_INJECT, key_value);
    check_registers(mode != 1, "before the job");

    // shift the job until the execute cycle falls on a bus setup. The start record is also placed at
    // its latest (V+3) in mode 1, so that V to V+2 lie before it, and at its earliest (V+1) in mode 2,
    // so that V+5 lies after the fire
    first = cycle + 40;
    for (int shift = 0; shift < 6; shift++) begin
      verdict = cycle + 114 + shift;
      start = first_issue_after(verdict);
      execute = (mode == 3 ? start + 3 : verdict) + offset;
      if ((execute - 1) % 2 == bus_parity && (mode != 1 || start == verdict + 3) &&
          (mode != 2 || start == verdict + 1)) begin
        first = verdict - 74;
        break;
      end
    end
    verdict = first + 74;
    start = first_issue_after(verdict);
    fire = start + 3;
    execute = (mode == 3 ? fire : verdict) + offset;
    what = $sformatf("kind %0d mode %0d %s%s%0d (V %0d, S %0d, F %0d, E %0d)", key_value[2:0], mode,
                     mode == 3 ? "F" : "V", offset < 0 ? "" : "+", offset, verdict, start, fire, execute);

    // outcome from the rules of the manuals
    if (execute < verdict) begin
      keyed = 1;
      armed_after = 0;
    end else if (mode == 1 || execute <= fire) begin
      keyed = 0;
      armed_after = 1;
    end else begin
      keyed = 1;
      armed_after = execute == fire + 1;
    end

    fork
      drive_job(first_job, first);
      reg_write(mode == 1 ? R_INJECT : R_INJECT_COUNT, mode == 1 ? key_value : 32'(key_count), execute);
    join
    wait_result(r);

    // where the job and the write fell
    if (last_beat_cycle != verdict - 2) fail($sformatf("%s: last beat in %0d", what, last_beat_cycle));
    if (start_record_cycle != start) fail($sformatf("%s: start record in %0d, expected %0d", what,
                                                    start_record_cycle, start));
    if (first_issue_cycle != fire) fail($sformatf("%s: word 0 issued in %0d", what, first_issue_cycle));
    if (setup_execute_cycle != execute) fail($sformatf("%s: write executed in %0d", what, setup_execute_cycle));
    if (probe_start_cycle != verdict) fail($sformatf("%s: probe sees ctx_start in %0d", what, probe_start_cycle));
    if (probe_write_cycle != execute) fail($sformatf("%s: probe sees inject_write in %0d", what, probe_write_cycle));

    check_result(r, first_job, keyed, {what, ", job"});
    check_registers(armed_after, {what, ", after the job"});

    // the next job in context 0 takes a key that is still armed
    next_keyed = armed_after;
    drive_job(next_job, cycle + 20);
    wait_result(r);
    check_result(r, next_job, next_keyed, {what, ", next job"});
    check_registers(0, {what, ", after the next job"});

    cases_run++;
    if (case_errors != 0) cases_failed++;
    $display("%s: job %s, armed %0d after it, next job %s: %s", what, keyed ? "PARITY" : "OK", armed_after,
             next_keyed ? "PARITY" : "OK", case_errors == 0 ? "ok" : "FAIL");
  endtask

  string sets [2] = '{"set1.vec", "set2.vec"};
  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL no +vectors folder");
      $finish;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    foreach (sets[s]) begin
      read_vectors({folder, "/", sets[s]});
      load_image();
      if (phase_anchor < 0) calibrate();
      for (int offset = -5; offset <= 5; offset++) run_case(1, offset);
      for (int offset = -5; offset <= 5; offset++) run_case(2, offset);
      for (int offset = -1; offset <= 2; offset++) run_case(3, offset);
    end

    $display("%0d cases, %0d failed, %0d errors", cases_run, cases_failed, errors);
    if (errors == 0 && cases_run == 52) $display("TEST PASSED");
    else $display("TEST FAILED");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL simulation time-out");
    $display("TEST FAILED");
    $finish;
  end

endmodule
