module tb_frame_parser;

  logic clk = 0, rst_n = 0, keep_rst_n = 0;
  logic freeze = 0, keep_freeze = 0;
  always #5 clk = ~clk;

  logic        rx_valid, rx_ready;
  logic [31:0] rx_data;
  logic        job_ready, job_lost, job_start, job_write, job_commit;
  logic [64:0] job_data;
  logic        record_add, record_marked;
  logic [15:0] record_tag;
  logic        core_reg_ready_next, core_reg_push, local_reg_ready, local_reg_push;
  logic [60:0] reg_request;
  logic        error_ready, error_push, frame_error;
  logic [7:0]  error_reason;
  logic [15:0] error_tag;
  logic [23:0] link_state;
  logic        link_counted;
  logic        trace_available = 0, trace_busy = 0, trace_cut = 0;
  logic        trace_read, trace_cut_taken;
  logic [15:0] trace_read_tag, trace_chunk, trace_tag = '0;
  logic [31:0] trace_count;

  frame_parser dut (
    .clk(clk), .rst_n(rst_n), .freeze(freeze), .keep_rst_n(keep_rst_n), .keep_freeze(keep_freeze),
    .rx_valid(rx_valid), .rx_data(rx_data), .rx_ready(rx_ready),
    .job_ready(job_ready), .job_lost(job_lost), .job_start(job_start), .job_write(job_write),
    .job_data(job_data), .job_commit(job_commit),
    .record_room(1'b1), .record_hold(1'b0), .record_add(record_add),
    .record_marked(record_marked), .record_tag(record_tag),
    .core_reg_ready_next(core_reg_ready_next), .core_reg_push(core_reg_push),
    .local_reg_ready(local_reg_ready), .local_reg_push(local_reg_push), .reg_request(reg_request),
    .error_ready(error_ready), .error_push(error_push), .error_reason(error_reason),
    .error_tag(error_tag), .frame_error(frame_error),
    .trace_available(trace_available), .trace_busy(trace_busy), .trace_read(trace_read),
    .trace_read_tag(trace_read_tag), .trace_chunk(trace_chunk), .trace_count(trace_count),
    .trace_cut(trace_cut), .trace_tag(trace_tag), .trace_cut_taken(trace_cut_taken),
    .link_state(link_state), .link_counted(link_counted));

  int errors = 0;
  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("%t FAIL: %s", $time, text);
  endtask

  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] value = 0;
    for (int i = 23; i >= 0; i--)
      value = (value[7] ^ data[i]) ? ({value[6:0], 1'b0} ^ 8'h07) : {value[6:0], 1'b0};
    return value;
  endfunction

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [15:0] tag);
    return {4'hA, kind, tag, crc8({4'hA, kind, tag})};
  endfunction

  // stimulus and expected events
  logic [31:0] words [$];
  string       expected [$];
  string       observed [$];
  string       expected_records [$];
  string       observed_records [$];

  task automatic idle(input int count);
    repeat (count) words.push_back(32'h0);
  endtask

  task automatic job(input logic [15:0] tag, input bit lost);
    logic [31:0] payload [144];
    words.push_back(header(4'h1, tag));
    for (int i = 0; i < 144; i++) begin
      payload[i] = $urandom;
      words.push_back(payload[i]);
    end
    if (!lost) begin
      expected.push_back($sformatf("beat %016h last 0", {48'h0, tag}));
      for (int i = 0; i < 72; i++)
        expected.push_back($sformatf("beat %016h last %0d", {payload[2*i+1], payload[2*i]}, i == 71));
      expected.push_back($sformatf("commit"));
    end
    commit_event(tag);
    expected_records.push_back($sformatf("record %04h marked %0d", tag, lost));
  endtask

  task automatic reg_write(input logic [15:0] tag, input logic [11:0] address, input logic [31:0] data);
    words.push_back(header(4'h2, tag));
    words.push_back({20'h0, address});
    words.push_back(data);
    if (address[11]) expected.push_back($sformatf("local %015h", {1'b1, address, data, tag}));
    else             expected.push_back($sformatf("core %015h", {1'b1, address, data, tag}));
  endtask

  task automatic reg_read(input logic [15:0] tag, input logic [11:0] address);
    words.push_back(header(4'h3, tag));
    words.push_back({20'h0, address});
    if (address[11]) expected.push_back($sformatf("local %015h", {1'b0, address, 32'h0, tag}));
    else             expected.push_back($sformatf("core %015h", {1'b0, address, 32'h0, tag}));
  endtask

  // restart number and last committed job that the parser should hold
  int          number = 0;
  bit          committed = 0;
  logic [15:0] committed_tag = '0;

  function automatic string link_event();
    return $sformatf("link %02h %0d %04h", number, committed, committed_tag);
  endfunction

  task automatic restart_event();
    number = (number + 1) % 128;
    expected.push_back(link_event());
  endtask

  task automatic commit_event(input logic [15:0] tag);
    committed     = 1;
    committed_tag = tag;
    expected.push_back(link_event());
  endtask

  task automatic bad_header(input logic [31:0] word);
    words.push_back(word);
    expected.push_back("frame error");
    expected.push_back("error 01 tag 0000");
    restart_event();
  endtask

  task automatic trace_read_frame(input logic [15:0] tag, input logic [31:0] address,
                                  input logic [31:0] count);
    words.push_back(header(4'h4, tag));
    words.push_back(address);
    words.push_back(count);
  endtask

  // the tracker's cut: the parser queues ERROR reason 4 and resynchronizes
  task automatic cut_read(input logic [15:0] tag);
    trace_tag = tag;
    trace_cut = 1;
    expected.push_back($sformatf("error 04 tag %04h", tag));
    restart_event();
  endtask

  // cuts placed at a point of the frame being received
  typedef enum {CUT_NONE, CUT_IN_JOB, CUT_AT_COUNT} cut_point_e;
  cut_point_e cut_point = CUT_NONE;

  always @(negedge clk) begin
    if (cut_point == CUT_IN_JOB && dut.state == dut.JOB && dut.count == 8'd40) begin
      cut_point = CUT_NONE;
      cut_read(16'h0028);
    end
    if (cut_point == CUT_AT_COUNT && dut.state == dut.TRACE && dut.count == 8'd1 && dut.held) begin
      cut_point = CUT_NONE;
      trace_busy = 1;
      cut_read(16'h002B);
    end
  end

  task automatic wait_cut();
    int cycles = 0;
    while (trace_cut && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    if (trace_cut) fail("cut never taken");
    trace_busy = 0;
  endtask

  task automatic link_ack(input int restart);
    words.push_back(header(4'h5, 16'(restart)));
  endtask

  // idle run and LINK_ACK that end the resynchronizing state
  task automatic resync(input int idles = 160);
    idle(idles);
    link_ack(number);
  endtask

  // a register push only with the ready of its port, the core's registered from its next value
  logic core_reg_ready = 0;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n && core_reg_push && !core_reg_ready) fail("core register push without ready");
    if (rst_n && local_reg_push && !local_reg_ready) fail("local register push without ready");
    core_reg_ready <= rst_n && core_reg_ready_next;
  end

  // the pin buffer pops on rx_ready alone
  always @(negedge clk) if (rx_ready && !rx_valid) fail("rx_ready without rx_valid");

  // monitor
  logic [23:0] link_seen = '0;

  always @(posedge clk) begin
    if (keep_rst_n && link_state != link_seen) begin
      observed.push_back($sformatf("link %02h %0d %04h", link_state[6:0], link_state[7], link_state[23:8]));
      link_seen = link_state;
    end
    if (rst_n) begin
    // beats of the job cut by a reset land in a cleared buffer and are not compared
    if (job_write && !(job_start ? dut.word[23:8] inside {16'h0BAD, 16'h0CCC}
                                 : current_tag inside {16'h0BAD, 16'h0CCC}))
      observed.push_back($sformatf("beat %016h last %0d", job_data[63:0], job_data[64]));
    if (job_commit) observed.push_back("commit");
    if (record_add) observed_records.push_back($sformatf("record %04h marked %0d", record_tag, record_marked));
    if (core_reg_push) observed.push_back($sformatf("core %015h", reg_request));
    if (local_reg_push) observed.push_back($sformatf("local %015h", reg_request));
    if (frame_error) observed.push_back("frame error");
    if (error_push) observed.push_back($sformatf("error %02h tag %04h", error_reason, error_tag));
    if (trace_read)
      observed.push_back($sformatf("trace read tag %04h chunk %04h count %08h", trace_read_tag,
                                   trace_chunk, trace_count));
    if (trace_read && (!trace_available || trace_busy)) fail("TRACE_READ taken while unavailable or busy");
    if (trace_cut_taken && !trace_cut) fail("cut taken with none pending");
    if (trace_cut_taken) trace_cut <= 0;
    end
  end

  // downstream readiness stalls at random
  always @(negedge clk) begin
    job_ready       <= ($urandom % 4) != 0;
    core_reg_ready_next <= ($urandom % 3) != 0;
    local_reg_ready <= ($urandom % 3) != 0;
    error_ready     <= ($urandom % 3) != 0;
  end

  // cut the job tagged 16'h0BAD by a core reset in its middle
  int taken = 0;
  logic [15:0] current_tag;
  always @(posedge clk) if (rst_n && dut.take && dut.word_good && dut.state == dut.HEADER)
    current_tag <= dut.word[23:8];
  always @(negedge clk) job_lost <= dut.state == dut.JOB && current_tag == 16'h0BAD && dut.count > 8'd40;

  task automatic feed();
    while (words.size() > 0) begin
      @(negedge clk);
      if (($urandom % 5) == 0) begin
        rx_valid = 0;
        continue;
      end
      rx_valid = 1;
      rx_data  = words[0];
      #1;
      if (rx_ready) void'(words.pop_front());
    end
    @(negedge clk);
    rx_valid = 0;
    repeat (20) @(posedge clk);
  endtask

  // bridge reset alone: the kept state survives and the restart number steps once
  task automatic bridge_reset(input int frozen_cycles);
    @(negedge clk);
    if (frozen_cycles > 0) begin
      freeze      = 1;
      keep_freeze = 1;
    end
    rst_n = 0;
    repeat (5) @(negedge clk);
    rst_n = 1;
    if (frozen_cycles > 0) begin
      repeat (frozen_cycles) @(negedge clk);
      if (link_counted) fail("link_counted set while frozen");
      observed.push_back("freeze lifted");
      expected.push_back("freeze lifted");
      freeze      = 0;
      keep_freeze = 0;
    end
    restart_event();
    repeat (4) @(negedge clk);
    if (!link_counted) fail("link_counted not set after a bridge reset");
  endtask

  initial begin
    rx_valid = 0;
    rx_data  = 0;
    restart_event();

    // wrong ways out of the resynchronizing state, each followed by a frame that must be dropped
    idle(159);
    link_ack(1);
    reg_read(16'h0100, 12'h000);
    void'(expected.pop_back());
    idle(160);
    link_ack(0);
    link_ack(1);
    idle(160);
    link_ack(2);
    idle(160);
    words.push_back(header(4'h3, 16'h0101));
    idle(10);
    link_ack(1);
    idle(100);
    words.push_back(32'h1);
    idle(60);
    link_ack(1);
    idle(160);
    words.push_back(header(4'h5, 16'h0001) ^ 32'h1);
    link_ack(1);
    resync(200);

    // trace unavailable before any job: committed flag still clear
    words.push_back(header(4'h4, 16'h0005));
    words.push_back(32'h100);
    words.push_back(32'h2);
    expected.push_back("error 02 tag 0005");
    restart_event();
    resync();

    job(16'h1234, 0);
    reg_write(16'h0001, 12'h00C, 32'hCAFE0001);
    reg_read(16'h0002, 12'h804);
    reg_write(16'h0003, 12'h818, 32'h0);
    reg_read(16'h0004, 12'h000);
    idle(3);
    job(16'h1235, 0);

    // bad crc, then the rest of a broken frame holding a word that looks like a header
    bad_header(header(4'h1, 16'h7777) ^ 32'h1);
    idle(20);
    words.push_back(header(4'h2, 16'h6666));
    words.push_back(32'h00C);
    words.push_back(32'h5);
    idle(159);
    words.push_back(32'h9);
    resync();
    reg_write(16'h0010, 12'h010, 32'h12345678);

    // wrong sync and unknown type
    begin
      logic [31:0] wrong_sync;
      wrong_sync = header(4'h1, 16'h1);
      wrong_sync[31:28] = 4'h5;
      bad_header(wrong_sync);
    end
    resync();
    bad_header({4'hA, 4'h7, 16'h4444, crc8({4'hA, 4'h7, 16'h4444})});
    resync();

    // LINK_ACK while synchronized, even with the current number
    link_ack(number);
    expected.push_back("frame error");
    expected.push_back("error 03 tag 0000");
    restart_event();
    resync(161);
    reg_read(16'h0012, 12'h004);

    // a job one word short swallows the next header, and the parser resynchronizes
    words.push_back(header(4'h1, 16'h2001));
    for (int i = 0; i < 143; i++) words.push_back(32'hFFFF0000 + i);
    words.push_back(header(4'h3, 16'h2002));
    begin
      expected.push_back($sformatf("beat %016h last 0", 64'h2001));
      for (int i = 0; i < 71; i++)
        expected.push_back($sformatf("beat %016h last 0", {32'hFFFF0000 + 2*i+1, 32'hFFFF0000 + 2*i}));
      expected.push_back($sformatf("beat %016h last 1", {header(4'h3, 16'h2002), 32'hFFFF0000 + 142}));
      expected.push_back("commit");
      commit_event(16'h2001);
      expected_records.push_back("record 2001 marked 0");
    end
    bad_header(32'h00000800);
    resync();

    job(16'h0BAD, 1);
    job(16'h1236, 0);
    reg_read(16'h0011, 12'h8FC);

    #20;
    rst_n      = 1;
    keep_rst_n = 1;
    feed();

    // bridge reset, then the same behind a freeze
    bridge_reset(0);
    resync();
    job(16'h1237, 0);
    feed();
    bridge_reset(50);
    resync();
    reg_read(16'h0013, 12'h800);
    feed();

    // TRACE_READ taken while the sdram side is ready and no read is outstanding, without
    // resynchronization; refused for a zero count and while a read is outstanding
    trace_available = 1;
    trace_read_frame(16'h0020, 32'hA5123456, 32'h3);
    expected.push_back("trace read tag 0020 chunk 1234 count 00000003");
    reg_read(16'h0021, 12'h004);
    trace_read_frame(16'h0022, 32'h0, 32'hFFFFFFFF);
    expected.push_back("trace read tag 0022 chunk 0000 count ffffffff");
    trace_read_frame(16'h0023, 32'h100, 32'h0);
    expected.push_back("error 02 tag 0023");
    restart_event();
    resync();
    feed();
    trace_busy = 1;
    trace_read_frame(16'h0024, 32'h100, 32'h1);
    expected.push_back("error 02 tag 0024");
    restart_event();
    resync();
    reg_read(16'h0025, 12'h008);
    feed();
    trace_busy = 0;

    // a cut read between frames
    cut_read(16'h0026);
    if (cut_point != CUT_NONE) fail("cut point never reached");
    wait_cut();
    resync();
    reg_read(16'h0027, 12'h00C);
    feed();

    // a cut read in the middle of a job: the job is dropped and sent again after LINK_ACK
    cut_point = CUT_IN_JOB;
    words.push_back(header(4'h1, 16'h0CCC));
    for (int i = 0; i < 144; i++) words.push_back(32'hC0000000 + i);
    feed();
    if (cut_point != CUT_NONE) fail("cut point never reached");
    wait_cut();
    resync();
    job(16'h1238, 0);
    feed();

    // a cut read while resynchronizing after a framing error: two numbers step
    bad_header(header(4'h2, 16'h5555) ^ 32'h100);
    idle(60);
    feed();
    cut_read(16'h0029);
    if (cut_point != CUT_NONE) fail("cut point never reached");
    wait_cut();
    resync();
    reg_read(16'h002A, 12'h010);
    feed();

    // the cut arrives while the count of a TRACE_READ is held: the read is refused first
    // (the tracker is busy while a cut is pending) and ERROR reason 4 follows
    cut_point = CUT_AT_COUNT;
    trace_read_frame(16'h002C, 32'h0, 32'h2);
    expected.push_back("error 02 tag 002c");
    restart_event();
    feed();
    if (cut_point != CUT_NONE) fail("cut point never reached");
    wait_cut();
    resync();
    reg_read(16'h002D, 12'h014);
    feed();

    if (observed.size() != expected.size())
      fail($sformatf("%0d events seen, %0d expected", observed.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < observed.size(); i++)
      if (observed[i] != expected[i]) begin
        fail($sformatf("event %0d: saw '%s', expected '%s'", i, observed[i], expected[i]));
        for (int j = i - 3; j < i + 4 && j < observed.size(); j++) $display("  seen %0d: %s | expected %s", j, observed[j], j < expected.size() ? expected[j] : "-");
        break;
      end
    if (observed_records.size() != expected_records.size())
      fail($sformatf("%0d record entries, %0d expected", observed_records.size(), expected_records.size()));
    foreach (expected_records[i])
      if (i < observed_records.size() && observed_records[i] != expected_records[i])
        fail($sformatf("record entry %0d: '%s', expected '%s'", i, observed_records[i], expected_records[i]));
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d parser events, %0d record entries", expected.size(), expected_records.size());
    $finish;
  end

endmodule
