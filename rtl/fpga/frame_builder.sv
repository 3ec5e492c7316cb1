module frame_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        freeze,

  // link restart reason from the reset sequencer
  input  logic [1:0]  restart_reason,
  output logic        restart_sent,
  output logic [1:0]  restart_sent_reason,

  // restart word bits 31:8 from the parser, and its step for this bridge reset
  input  logic [23:0] link_state,
  input  logic        link_counted,

  // error frames
  input  logic        error_push,
  input  logic [7:0]  error_reason,
  input  logic [15:0] error_tag,
  output logic        error_ready,

  // register answers: {tag, error, address, data}
  input  logic        local_valid,
  input  logic [60:0] local_answer,
  output logic        local_taken,
  input  logic        core_valid,
  input  logic [60:0] core_answer,
  output logic        core_taken,

  // register requests lost in a core reset
  input  logic        lost_valid,
  input  logic [15:0] lost_tag,
  input  logic [11:0] lost_address,
  output logic        lost_taken,

  // CORE_RESET results
  input  logic        answer_valid,
  input  logic [15:0] answer_tag,

  // result buffer
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        result_replay,
  output logic        result_next,
  output logic        result_release,
  output logic        result_busy,

  // readback buffer, frames of one chunk
  input  logic        trace_valid,
  input  logic [31:0] trace_data,
  input  logic [15:0] trace_tag,
  output logic        trace_next,
  output logic        trace_busy,
  output logic        trace_started,

  // record
  output logic        remove,
  output logic [15:0] remove_tag,

  // pins
  output logic        idle,
  output logic        tx_frame,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  input  logic        tx_taken
);

  localparam logic [3:0] TYPE_RESULT   = 4'h8;
  localparam logic [3:0] TYPE_REG_DATA = 4'h9;
  localparam logic [3:0] TYPE_TRACE    = 4'hA;
  localparam logic [3:0] TYPE_ERROR    = 4'hB;
  localparam logic [3:0] TYPE_RESTART  = 4'hC;
  localparam logic [15:0] STATUS_CORE_RESET = 16'h0080;

  typedef enum logic [2:0] {
    NONE, RESTART, ERROR, REGISTER, CORE_RESET, RESULT, TRACE
  } kind_e;

  kind_e       kind;
  logic        advance, take_local, take_core, take_lost;
  logic        done, start_result, start_local, start_core, start_lost, start_trace;
  logic [8:0]  word;
  logic [3:0]  frame_type;
  logic [15:0] tag;
  logic [31:0] small_payload [2];

  // pending single-word frames
  logic       restart_pending;
  logic       error_pending;
  logic [7:0] error_held;
  logic [15:0] error_tag_held;

  // an error is taken a cycle after the parser raises it, which keeps the parser's take
  // decision out of the frame choice; error_ready is low in that cycle as well
  logic        error_arrived;
  logic [7:0]  error_reason_in;
  logic [15:0] error_tag_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) error_arrived <= 1'b0;
    else        error_arrived <= error_push;
  end

  always_ff @(posedge clk) begin
    error_reason_in <= error_reason;
    error_tag_in    <= error_tag;
  end

  assign error_ready = !error_pending && !error_arrived;

  // header and frame length
  logic [7:0]  crc;
  logic [8:0]  last_word;

  header_crc make_crc (.data({4'hA, frame_type, tag}), .crc(crc));

  always_comb begin
    case (kind)
      REGISTER:              last_word = 9'd2;
      CORE_RESET, RESULT:    last_word = 9'd146;
      TRACE:                 last_word = 9'd257;
      default:               last_word = 9'd1;
    endcase
  end

  // word to send, registered: it settles in the cycle after a change of word or beat.
  // The sources are chosen by one-hot selects registered with the word, so the buffer data
  // pass a single and-or level on their way to the pins.
  logic [31:0] next_data, trace_word;
  logic [63:0] result_word;
  logic        changed, settle, recent, advanced;
  logic        select_header, select_first, select_second, select_low, select_high, select_trace;

  // the readback buffer may be placed far from the builder, so its words are registered once
  // more here and a trace word settles a cycle later than the others
  always_ff @(posedge clk) trace_word <= trace_data;

  // the result buffer's block RAM output is slow as well, so its words are registered the same
  // way; a result starts from that copy, so not in the two cycles after a read
  always_ff @(posedge clk) result_word <= result_data;

  always_comb begin
    next_data = ({32{select_header}} & {4'hA, frame_type, tag, crc}) |
                ({32{select_first}}  & small_payload[0]) |
                ({32{select_second}} & small_payload[1]) |
                ({32{select_low}}    & result_word[31:0]) |
                ({32{select_high}}   & result_word[63:32]) |
                ({32{select_trace}}  & trace_word);
  end

  // selects for the word of the next cycle, within the frame of this one. The next word is the
  // present one or the one after it, so each select is found for both from the present word and
  // tx_taken, which arrives late, only picks one; the frame end clears every select but the header
  logic       ending, at_last;
  logic       word_zero, word_one, word_two, word_above_one, word_above_two, word_above_three;

  assign at_last          = word == last_word;
  assign ending           = kind == NONE || (tx_taken && at_last);
  assign word_zero        = word == 9'd0;
  assign word_one         = word == 9'd1;
  assign word_two         = word == 9'd2;
  assign word_above_one   = word >= 9'd2;
  assign word_above_two   = word >= 9'd3;
  assign word_above_three = word >= 9'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_header <= 1'b1;
      select_first  <= 1'b0;
      select_second <= 1'b0;
      select_low    <= 1'b0;
      select_high   <= 1'b0;
      select_trace  <= 1'b0;
    end else begin
      select_header <= ending || (!tx_taken && word_zero);
      select_first  <= !ending && kind != TRACE && (tx_taken ? word_zero : word_one);
      select_second <= !ending && kind != TRACE && kind != CORE_RESET && (tx_taken ? word_one : word_two);
      select_low    <= !ending && kind == RESULT &&
                       (tx_taken ? word_above_one && !word[0] : word_above_two && word[0]);
      select_high   <= !ending && kind == RESULT &&
                       (tx_taken ? word_above_two && word[0] : word_above_three && !word[0]);
      select_trace  <= !ending && kind == TRACE && (tx_taken || !word_zero);
    end
  end

  // no frame starts while a bridge reset is pending, and the frame in progress completes
  assign tx_frame    = kind != NONE;
  assign tx_valid    = kind != NONE && !advance && !changed && !settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data  <= '0;
      changed  <= 1'b1;
      settle   <= 1'b0;
      recent   <= 1'b0;
      advanced <= 1'b0;
    end else begin
      tx_data  <= next_data;
      changed  <= kind == NONE || tx_taken || advance;
      settle   <= changed && (kind == TRACE || kind == RESULT);
      recent   <= done;
      advanced <= advance;
    end
  end
  assign idle        = kind == NONE;
  assign result_busy = kind == RESULT;
  assign trace_busy  = kind == TRACE;


  assign start_result = !restart_pending && !error_pending && !local_valid && !lost_valid &&
                        !core_valid && !(answer_valid && !recent) && result_valid && !freeze &&
                        !advance && !advanced;
  assign done = tx_taken && at_last;

  // trace data go last, and only when no other frame waits. The pins receive only between
  // frames, so a pause after each TRACE_DATA frame lets the host's frames in during a long read.
  logic [4:0] trace_pause;

  assign start_trace = !restart_pending && !error_pending && !local_valid && !lost_valid && !core_valid &&
                       !answer_valid && !result_valid && trace_valid && !freeze && !advance &&
                       trace_pause == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                     trace_pause <= '0;
    else if (done && kind == TRACE) trace_pause <= '1;
    else if (trace_pause != '0)     trace_pause <= trace_pause - 1'b1;
  end

  // buffer reads are issued a cycle late to keep them off the read address path
  logic trace_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance    <= 1'b0;
      trace_turn <= 1'b0;
      take_local <= 1'b0;
      take_core  <= 1'b0;
      take_lost  <= 1'b0;
    end else begin
      advance    <= (kind == RESULT && tx_taken && word >= 9'd4 && !word[0]) ||
                    (kind == TRACE && tx_taken && word != '0) ||
                    (kind == NONE && start_result);
      trace_turn <= kind == TRACE;
      take_local <= kind == NONE && start_local;
      take_core  <= kind == NONE && start_core;
      take_lost  <= kind == NONE && start_lost;
    end
  end

  assign result_next   = advance && !trace_turn;
  assign trace_next    = advance && trace_turn;
  assign trace_started = kind == NONE && start_trace;
  assign local_taken = take_local;
  assign core_taken  = take_core;
  assign lost_taken  = take_lost;

  always_comb begin
    result_release = 1'b0;
    remove         = 1'b0;
    remove_tag     = tag;
    if (done && (kind == RESULT || kind == CORE_RESET)) begin
      remove         = 1'b1;
      result_release = kind == RESULT;
    end
  end

  // frame choice, in priority order
  assign start_local = !freeze && !restart_pending && !error_pending && local_valid;
  assign start_lost  = !freeze && !restart_pending && !error_pending && !local_valid && lost_valid;
  assign start_core  = !freeze && !restart_pending && !error_pending && !local_valid &&
                       !lost_valid && core_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind            <= NONE;
      word            <= '0;
      frame_type      <= '0;
      tag             <= '0;
      small_payload[0] <= '0;
      small_payload[1] <= '0;
      restart_pending <= 1'b1;
      error_pending   <= 1'b0;
      error_held      <= '0;
      error_tag_held  <= '0;
    end else begin
      if (error_arrived && !error_pending) begin
        error_pending  <= 1'b1;
        error_held     <= error_reason_in;
        error_tag_held <= error_tag_in;
      end

      if (kind == NONE) begin
        word <= '0;
        if (freeze || (restart_pending && !link_counted)) begin
          kind <= NONE;
        // the restart word is taken here, after the parser has stepped the number
        end else if (restart_pending) begin
          kind             <= RESTART;
          frame_type       <= TYPE_RESTART;
          tag              <= '0;
          small_payload[0] <= {link_state, 6'h0, restart_reason};
          restart_pending  <= 1'b0;
        end else if (error_pending) begin
          kind             <= ERROR;
          frame_type       <= TYPE_ERROR;
          tag              <= error_tag_held;
          small_payload[0] <= {link_state, error_held};
          error_pending    <= 1'b0;
        end else if (local_valid) begin
          kind             <= REGISTER;
          frame_type       <= TYPE_REG_DATA;
          tag              <= local_answer[60:45];
          small_payload[0] <= {local_answer[44], 19'h0, local_answer[43:32]};
          small_payload[1] <= local_answer[31:0];
        // answered with the error and lost bits ahead of the core's own answers, which come
        // only from requests passed in after the reset
        end else if (lost_valid) begin
          kind             <= REGISTER;
          frame_type       <= TYPE_REG_DATA;
          tag              <= lost_tag;
          small_payload[0] <= {2'b11, 18'h0, lost_address};
          small_payload[1] <= '0;
        end else if (core_valid) begin
          kind             <= REGISTER;
          frame_type       <= TYPE_REG_DATA;
          tag              <= core_answer[60:45];
          small_payload[0] <= {core_answer[44], 19'h0, core_answer[43:32]};
          small_payload[1] <= core_answer[31:0];
        end else if (answer_valid && !recent) begin
          kind             <= CORE_RESET;
          frame_type       <= TYPE_RESULT;
          tag              <= answer_tag;
          small_payload[0] <= {16'h0, STATUS_CORE_RESET};
        end else if (result_valid && !advance && !advanced) begin
          kind             <= RESULT;
          frame_type       <= TYPE_RESULT;
          tag              <= result_word[15:0];
          small_payload[0] <= {16'h0, result_word[31:16] | {14'h0, result_replay, 1'b0}};
          small_payload[1] <= result_word[63:32];
        end else if (start_trace) begin
          kind       <= TRACE;
          frame_type <= TYPE_TRACE;
          tag        <= trace_tag;
        end
      end else if (tx_taken) begin
        if (word == last_word) begin
          kind <= NONE;
          word <= '0;
        end else begin
          word <= word + 1'b1;
        end
      end
    end
  end

  assign restart_sent        = kind == RESTART && done;
  assign restart_sent_reason = small_payload[0][1:0];

endmodule
