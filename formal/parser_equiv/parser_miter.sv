module parser_miter (
  input logic clk, rst_n, freeze, keep_rst_n, keep_freeze, rx_valid,
  input logic [31:0] rx_data,
  input logic job_ready, job_lost, record_room, record_hold, core_reg_ready_next, local_reg_ready,
  input logic error_ready, trace_available, trace_busy, trace_cut,
  input logic [15:0] trace_tag
);
  // the old parser takes the core register ready as the top gave it then, a register of its
  // next value (the request buffer's ready and the record's room), which the new one holds
  logic core_reg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_reg_ready <= 1'b0;
    else        core_reg_ready <= core_reg_ready_next;
  end

  // every output of both parsers, in the same order
  logic [255:0] a, b;
  frame_parser_old old_p (.clk, .rst_n, .freeze, .keep_rst_n, .keep_freeze, .rx_valid, .rx_data,
    .rx_ready(a[0]), .job_ready, .job_lost, .job_start(a[1]), .job_write(a[2]), .job_data(a[67:3]),
    .job_commit(a[68]), .record_room, .record_hold, .record_add(a[69]), .record_marked(a[70]),
    .record_tag(a[86:71]), .core_reg_ready, .core_reg_push(a[87]), .local_reg_ready,
    .local_reg_push(a[88]), .reg_request(a[149:89]), .error_ready, .error_push(a[150]),
    .error_reason(a[158:151]), .error_tag(a[174:159]), .frame_error(a[175]), .trace_available,
    .trace_busy, .trace_read(a[176]), .trace_read_tag(a[192:177]), .trace_chunk(a[208:193]),
    .trace_count(a[240:209]), .trace_cut, .trace_tag, .trace_cut_taken(a[241]),
    .link_state(a[250:242]), .link_counted(a[251]));
  frame_parser new_p (.clk, .rst_n, .freeze, .keep_rst_n, .keep_freeze, .rx_valid, .rx_data,
    .rx_ready(b[0]), .job_ready, .job_lost, .job_start(b[1]), .job_write(b[2]), .job_data(b[67:3]),
    .job_commit(b[68]), .record_room, .record_hold, .record_add(b[69]), .record_marked(b[70]),
    .record_tag(b[86:71]), .core_reg_ready_next, .core_reg_push(b[87]), .local_reg_ready,
    .local_reg_push(b[88]), .reg_request(b[149:89]), .error_ready, .error_push(b[150]),
    .error_reason(b[158:151]), .error_tag(b[174:159]), .frame_error(b[175]), .trace_available,
    .trace_busy, .trace_read(b[176]), .trace_read_tag(b[192:177]), .trace_chunk(b[208:193]),
    .trace_count(b[240:209]), .trace_cut, .trace_tag, .trace_cut_taken(b[241]),
    .link_state(b[250:242]), .link_counted(b[251]));
  assign a[255:252] = '0;
  assign b[255:252] = '0;
  // reset in the first cycle; the state registers are asserted equal so that the induction
  // step starts only from states that both parsers share
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb begin
    if (!started) assume (!rst_n && !keep_rst_n);
    if (started) begin
      assert (a == b);
      assert (old_p.held == new_p.held);
      assert (old_p.word == new_p.word);
      assert (old_p.word_idle == new_p.word_idle);
      assert (old_p.word_good == new_p.word_good);
      assert (old_p.word_job == new_p.word_job);
      assert (old_p.word_ack == new_p.word_ack);
      assert (old_p.state == new_p.state);
      assert (old_p.count == new_p.count);
      assert (old_p.frame_type == new_p.frame_type);
      assert (old_p.tag == new_p.tag);
      assert (old_p.low_word == new_p.low_word);
      assert (old_p.address == new_p.address);
      assert (old_p.record_add == new_p.record_add);
      assert (old_p.record_marked == new_p.record_marked);
      assert (old_p.record_tag == new_p.record_tag);
      assert (old_p.restart_number == new_p.restart_number);
      assert (old_p.committed == new_p.committed);
      assert (old_p.committed_tag == new_p.committed_tag);
      assert (old_p.running == new_p.running);
      assert (old_p.counted == new_p.counted);
      assert (old_p.trace_read == new_p.trace_read);
      assert (old_p.trace_count == new_p.trace_count);
      assert (core_reg_ready == new_p.core_reg_ready);
      // the new parser's registered state tests (HEADER 1, JOB 2, REG_ADDRESS 3, REG_DATA 4,
      // TRACE 5, READ type 3)
      assert (new_p.at_header == (new_p.state == 3'd1));
      assert (new_p.at_job == (new_p.state == 3'd2));
      assert (new_p.at_read == (new_p.state == 3'd3 && new_p.frame_type == 4'h3));
      assert (new_p.at_data == (new_p.state == 3'd4));
      assert (new_p.at_count_word == (new_p.state == 3'd5 && new_p.count == 8'd1));
      assert (new_p.frame_done == (new_p.count == 8'd143));
      assert (!old_p.word_job || (old_p.word_good && !old_p.word_ack));
      assert (!new_p.word_job || (new_p.word_good && !new_p.word_ack));
    end
  end
endmodule
