module builder_miter (
  input logic clk, rst_n,
  input logic freeze,
  input logic [1:0] restart_reason,
  input logic [23:0] link_state,
  input logic link_counted,
  input logic error_push,
  input logic [7:0] error_reason,
  input logic [15:0] error_tag,
  input logic local_valid,
  input logic [60:0] local_answer,
  input logic core_valid,
  input logic [60:0] core_answer,
  input logic lost_valid,
  input logic [15:0] lost_tag,
  input logic [11:0] lost_address,
  input logic answer_valid,
  input logic [15:0] answer_tag,
  input logic result_valid,
  input logic [63:0] result_data,
  input logic result_replay,
  input logic trace_valid,
  input logic [31:0] trace_data,
  input logic [15:0] trace_tag,
  input logic tx_taken
);
  // every output of both builders, in the same order
  logic [64:0] a, b;
  frame_builder_old old_b (
    .clk, .rst_n, .freeze, .restart_reason, .link_state, .link_counted, .error_push, .error_reason,
    .error_tag, .local_valid, .local_answer, .core_valid, .core_answer, .lost_valid, .lost_tag,
    .lost_address, .answer_valid, .answer_tag, .result_valid, .result_data, .result_replay,
    .trace_valid, .trace_data, .trace_tag, .tx_taken, .restart_sent(a[0]), .restart_sent_reason(a[2:1]),
    .error_ready(a[3]), .local_taken(a[4]), .core_taken(a[5]), .lost_taken(a[6]), .result_next(a[7]),
    .result_release(a[8]), .result_busy(a[9]), .trace_next(a[10]), .trace_busy(a[11]),
    .trace_started(a[12]), .remove(a[13]), .remove_tag(a[29:14]), .idle(a[30]), .tx_frame(a[31]),
    .tx_valid(a[32]), .tx_data(a[64:33]));
  frame_builder new_b (
    .clk, .rst_n, .freeze, .restart_reason, .link_state, .link_counted, .error_push, .error_reason,
    .error_tag, .local_valid, .local_answer, .core_valid, .core_answer, .lost_valid, .lost_tag,
    .lost_address, .answer_valid, .answer_tag, .result_valid, .result_data, .result_replay,
    .trace_valid, .trace_data, .trace_tag, .tx_taken, .restart_sent(b[0]), .restart_sent_reason(b[2:1]),
    .error_ready(b[3]), .local_taken(b[4]), .core_taken(b[5]), .lost_taken(b[6]), .result_next(b[7]),
    .result_release(b[8]), .result_busy(b[9]), .trace_next(b[10]), .trace_busy(b[11]),
    .trace_started(b[12]), .remove(b[13]), .remove_tag(b[29:14]), .idle(b[30]), .tx_frame(b[31]),
    .tx_valid(b[32]), .tx_data(b[64:33]));

  // reset in the first cycle; the state is asserted equal so that the induction step starts only
  // from states both builders share, and the word never passes the frame's last word
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb begin
    if (!started) assume (!rst_n);
    if (started) begin
      assert (a == b);
      assert (old_b.kind == new_b.kind);
      assert (old_b.word == new_b.word);
      assert (old_b.word <= old_b.last_word);
      assert (old_b.select_header == new_b.select_header);
      assert (old_b.select_first == new_b.select_first);
      assert (old_b.select_second == new_b.select_second);
      assert (old_b.select_low == new_b.select_low);
      assert (old_b.select_high == new_b.select_high);
      assert (old_b.select_trace == new_b.select_trace);
      assert (old_b.frame_type == new_b.frame_type);
      assert (old_b.tag == new_b.tag);
      assert (old_b.small_payload[0] == new_b.small_payload[0]);
      assert (old_b.small_payload[1] == new_b.small_payload[1]);
      assert (old_b.restart_pending == new_b.restart_pending);
      assert (old_b.error_pending == new_b.error_pending);
      assert (old_b.error_held == new_b.error_held);
      assert (old_b.error_tag_held == new_b.error_tag_held);
      assert (old_b.error_arrived == new_b.error_arrived);
      assert (old_b.error_reason_in == new_b.error_reason_in);
      assert (old_b.error_tag_in == new_b.error_tag_in);
      assert (old_b.changed == new_b.changed);
      assert (old_b.settle == new_b.settle);
      assert (old_b.recent == new_b.recent);
      assert (old_b.advanced == new_b.advanced);
      assert (old_b.advance == new_b.advance);
      assert (old_b.trace_turn == new_b.trace_turn);
      assert (old_b.take_local == new_b.take_local);
      assert (old_b.take_core == new_b.take_core);
      assert (old_b.take_lost == new_b.take_lost);
      assert (old_b.trace_pause == new_b.trace_pause);
      assert (old_b.trace_word == new_b.trace_word);
      assert (old_b.result_word == new_b.result_word);
      assert (old_b.tx_data == new_b.tx_data);
    end
  end
endmodule
