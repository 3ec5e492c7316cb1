// the bridge domain wired as in nandina_fexp_top, for out-of-context timing
module bridge_ooc (
  input  logic        usb_clk,
  input  logic        clk_core,
  input  logic        reg_clk,

  input  logic        rst_bridge_n,
  input  logic        keep_bridge_n,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // oscillator domain
  input  logic        quiesce_request,
  output logic        quiesce_ack,
  input  logic [1:0]  restart_reason,
  input  logic        core_event,
  output logic        core_event_ack,
  output logic        reset_valid,
  output logic [2:0]  reset_domains,
  input  logic        reset_ack,

  // core domain
  input  logic        job_next,
  output logic        job_frame_valid,
  output logic        job_first,
  output logic [64:0] job_word_out,
  input  logic        result_start,
  input  logic        result_write,
  input  logic        result_commit,
  input  logic [63:0] result_word_in,
  output logic        result_slot_ready,
  output logic        result_open,
  output logic        result_lost,
  input  logic [31:0] trace_dropped_gray,
  output logic        trace_enable,

  // register clock domain
  input  logic        request_next,
  output logic        request_valid,
  output logic [60:0] request_word,
  input  logic        answer_push,
  input  logic [60:0] answer_word,
  output logic        answer_ready
);

  logic clk_bridge;

  assign clk_bridge = usb_clk;

  // quiesce and freeze
  logic quiesce, freeze, builder_idle;

  sync_bit sync_quiesce (.clk(clk_bridge), .rst_n(keep_bridge_n), .d(quiesce_request), .q(quiesce));

  always_ff @(posedge clk_bridge or negedge keep_bridge_n) begin
    if (!keep_bridge_n) freeze <= 1'b0;
    else                freeze <= quiesce && (freeze || builder_idle);
  end

  assign quiesce_ack = freeze;

  logic [1:0] restart_reason_bridge;

  sync_bit sync_reason0 (.clk(clk_bridge), .rst_n(keep_bridge_n), .d(restart_reason[0]),
                         .q(restart_reason_bridge[0]));
  sync_bit sync_reason1 (.clk(clk_bridge), .rst_n(keep_bridge_n), .d(restart_reason[1]),
                         .q(restart_reason_bridge[1]));

  // bridge pins
  logic        rx_valid, rx_ready, tx_frame, tx_valid, tx_taken;
  logic [31:0] rx_data, tx_data;

  bridge_pins pins (
    .clk(clk_bridge), .rst_n(rst_bridge_n),
    .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .rx_valid(rx_valid), .rx_data(rx_data), .rx_ready(rx_ready),
    .tx_frame(tx_frame), .tx_valid(tx_valid), .tx_data(tx_data), .tx_taken(tx_taken));

  // frame parser
  logic        job_ready, job_lost, job_start, job_write, job_commit;
  logic [64:0] job_word_in;
  logic        record_room, record_hold, record_add, record_marked;
  logic [15:0] record_tag;
  logic        core_reg_ready, core_reg_push, local_reg_ready, local_reg_push;
  logic [60:0] reg_request;
  logic        error_ready, error_push, frame_error;
  logic [7:0]  error_reason;
  logic [15:0] error_tag;
  logic [23:0] link_state;
  logic        link_counted;

  frame_parser parser (
    .clk(clk_bridge), .rst_n(rst_bridge_n), .freeze(quiesce),
    .keep_rst_n(keep_bridge_n), .keep_freeze(freeze),
    .rx_valid(rx_valid), .rx_data(rx_data), .rx_ready(rx_ready),
    .job_ready(job_ready), .job_lost(job_lost), .job_start(job_start), .job_write(job_write),
    .job_data(job_word_in), .job_commit(job_commit),
    .record_room(record_room), .record_hold(record_hold), .record_add(record_add),
    .record_marked(record_marked), .record_tag(record_tag),
    .core_reg_ready(core_reg_ready), .core_reg_push(core_reg_push),
    .local_reg_ready(local_reg_ready), .local_reg_push(local_reg_push), .reg_request(reg_request),
    .error_ready(error_ready), .error_push(error_push), .error_reason(error_reason),
    .error_tag(error_tag), .frame_error(frame_error),
    .link_state(link_state), .link_counted(link_counted));

  // verilator lint_off PINCONNECTEMPTY

  // crossing buffers
  frame_fifo #(.WIDTH(65), .SLOT_BITS(2), .BEAT_BITS(7), .FRAME_BEATS(73)) job_buffer (
    .wr_clk(clk_bridge), .wr_rst_n(keep_bridge_n), .wr_freeze(freeze), .wr_hold(!rst_bridge_n),
    .wr_start(job_start), .wr_en(job_write), .wr_data(job_word_in), .wr_commit(job_commit),
    .wr_ready(job_ready), .wr_open(), .wr_lost(job_lost),
    .rd_clk(clk_core), .rd_rst_n(rst_core_n), .rd_freeze(1'b0), .rd_hold(1'b0),
    .rd_next(job_next), .rd_release(1'b0), .rd_busy(1'b0),
    .rd_valid(job_frame_valid), .rd_data(job_word_out), .rd_first(job_first), .rd_last(),
    .rd_replay(), .rd_closed());

  frame_fifo #(.WIDTH(61), .SLOT_BITS(3), .BEAT_BITS(1), .FRAME_BEATS(1)) request_buffer (
    .wr_clk(clk_bridge), .wr_rst_n(keep_bridge_n), .wr_freeze(freeze), .wr_hold(!rst_bridge_n),
    .wr_start(core_reg_push), .wr_en(core_reg_push), .wr_data(reg_request),
    .wr_commit(core_reg_push), .wr_ready(core_reg_ready), .wr_open(), .wr_lost(),
    .rd_clk(reg_clk), .rd_rst_n(rst_reg_n), .rd_freeze(1'b0), .rd_hold(1'b0),
    .rd_next(request_next), .rd_release(1'b0), .rd_busy(1'b0),
    .rd_valid(request_valid), .rd_data(request_word), .rd_first(), .rd_last(),
    .rd_replay(), .rd_closed());

  logic        core_answer_valid, core_answer_taken;
  logic [60:0] core_answer;

  frame_fifo #(.WIDTH(61), .SLOT_BITS(3), .BEAT_BITS(1), .FRAME_BEATS(1)) answer_buffer (
    .wr_clk(reg_clk), .wr_rst_n(rst_reg_n), .wr_freeze(1'b0), .wr_hold(1'b0),
    .wr_start(answer_push), .wr_en(answer_push), .wr_data(answer_word), .wr_commit(answer_push),
    .wr_ready(answer_ready), .wr_open(), .wr_lost(),
    .rd_clk(clk_bridge), .rd_rst_n(rst_bridge_n), .rd_freeze(1'b0), .rd_hold(1'b0),
    .rd_next(core_answer_taken), .rd_release(1'b0), .rd_busy(1'b0),
    .rd_valid(core_answer_valid), .rd_data(core_answer), .rd_first(), .rd_last(),
    .rd_replay(), .rd_closed());

  logic        result_valid, result_replay, result_next, result_release, result_busy;
  logic        results_closed;
  logic [63:0] result_word_out;

  frame_fifo #(.WIDTH(64), .SLOT_BITS(2), .BEAT_BITS(7), .FRAME_BEATS(73), .REPLAY(1'b1),
               .DEFER(1'b1)) result_buffer (
    .wr_clk(clk_core), .wr_rst_n(rst_core_n), .wr_freeze(1'b0), .wr_hold(1'b0),
    .wr_start(result_start), .wr_en(result_write), .wr_data(result_word_in),
    .wr_commit(result_commit), .wr_ready(result_slot_ready), .wr_open(result_open),
    .wr_lost(result_lost),
    .rd_clk(clk_bridge), .rd_rst_n(keep_bridge_n), .rd_freeze(freeze), .rd_hold(!rst_bridge_n),
    .rd_next(result_next), .rd_release(result_release), .rd_busy(result_busy),
    .rd_valid(result_valid), .rd_data(result_word_out), .rd_first(), .rd_last(),
    .rd_replay(result_replay), .rd_closed(results_closed));

  // verilator lint_on PINCONNECTEMPTY

  // unanswered tags
  logic        remove;
  logic [15:0] remove_tag, answer_tag;
  logic        answer_valid, core_reset_seen;

  tag_record record (
    .clk(clk_bridge), .rst_n(keep_bridge_n), .freeze(freeze),
    .add(record_add), .add_marked(record_marked), .add_tag(record_tag), .room(record_room),
    .remove(remove), .remove_tag(remove_tag),
    .core_event(core_event), .core_event_ack(core_event_ack), .results_closed(results_closed),
    .hold(record_hold), .event_seen(core_reset_seen),
    .answer_valid(answer_valid), .answer_tag(answer_tag));

  // prototype registers
  logic        local_answer_valid, local_answer_taken, restart_sent;
  logic [60:0] local_answer;
  logic [1:0]  restart_sent_reason;

  proto_regs registers (
    .clk(clk_bridge), .rst_n(rst_bridge_n), .keep_rst_n(keep_bridge_n), .freeze(freeze),
    .push(local_reg_push), .request(reg_request), .ready(local_reg_ready),
    .answer_valid(local_answer_valid), .answer(local_answer), .answer_taken(local_answer_taken),
    .frame_error(frame_error), .restart_sent(restart_sent), .restart_reason(restart_sent_reason),
    .core_reset_seen(core_reset_seen), .trace_dropped_gray(trace_dropped_gray),
    .trace_enable(trace_enable),
    .reset_valid(reset_valid), .reset_domains(reset_domains), .reset_ack(reset_ack));

  // frame builder
  frame_builder builder (
    .clk(clk_bridge), .rst_n(rst_bridge_n), .freeze(quiesce), .idle(builder_idle),
    .restart_reason(restart_reason_bridge), .restart_sent(restart_sent),
    .restart_sent_reason(restart_sent_reason),
    .link_state(link_state), .link_counted(link_counted),
    .error_push(error_push), .error_reason(error_reason), .error_tag(error_tag),
    .error_ready(error_ready),
    .local_valid(local_answer_valid), .local_answer(local_answer), .local_taken(local_answer_taken),
    .core_valid(core_answer_valid), .core_answer(core_answer), .core_taken(core_answer_taken),
    .answer_valid(answer_valid), .answer_tag(answer_tag),
    .result_valid(result_valid), .result_data(result_word_out), .result_replay(result_replay),
    .result_next(result_next), .result_release(result_release), .result_busy(result_busy),
    .remove(remove), .remove_tag(remove_tag),
    .tx_frame(tx_frame), .tx_valid(tx_valid), .tx_data(tx_data), .tx_taken(tx_taken));

endmodule
