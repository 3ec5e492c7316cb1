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
  localparam logic [3:0] TYPE_ERROR    = 4'hB;
  localparam logic [3:0] TYPE_RESTART  = 4'hC;
  localparam logic [15:0] STATUS_CORE_RESET = 16'h0080;

  typedef enum logic [2:0] {
    NONE, RESTART, ERROR, REGISTER, CORE_RESET, RESULT
  } kind_e;

  kind_e       kind;
  logic        advance, take_local, take_core;
  logic        done, start_result, start_local, start_core;
  logic [7:0]  word;
  logic [3:0]  frame_type;
  logic [15:0] tag;
  logic [63:16] first;
  logic [31:0] small_payload [2];
  logic        replay;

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
  logic [7:0]  last_word;

  header_crc make_crc (.data({4'hA, frame_type, tag}), .crc(crc));

  always_comb begin
    case (kind)
      REGISTER:              last_word = 8'd2;
      CORE_RESET, RESULT:    last_word = 8'd146;
      default:               last_word = 8'd1;
    endcase
  end

  // word to send, registered: it settles in the cycle after a change of word, and two cycles
  // after a change of beat, because the beat is registered once more on its way from the
  // buffer; a result starts from that copy as well, so not in the two cycles after a read
  logic [31:0] next_data;
  logic [63:0] result_held;
  logic        changed, recent, advanced;

  always_comb begin
    next_data = '0;
    if (word == '0) begin
      next_data = {4'hA, frame_type, tag, crc};
    end else begin
      case (kind)
        RESTART, ERROR, REGISTER: next_data = small_payload[word[1:0] == 2'd2];
        CORE_RESET:               next_data = word == 8'd1 ? {16'h0, STATUS_CORE_RESET} : 32'h0;
        RESULT: begin
          if (word == 8'd1)      next_data = {16'h0, first[31:16] | {14'h0, replay, 1'b0}};
          else if (word == 8'd2) next_data = first[63:32];
          else                   next_data = word[0] ? result_held[31:0] : result_held[63:32];
        end
        default: next_data = '0;
      endcase
    end
  end

  // no frame starts while a bridge reset is pending, and the frame in progress completes
  assign tx_frame    = kind != NONE;
  assign tx_valid    = kind != NONE && !advance && !changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data  <= '0;
      changed  <= 1'b1;
      recent   <= 1'b0;
      advanced <= 1'b0;
    end else begin
      tx_data  <= next_data;
      changed  <= kind == NONE || tx_taken || advance || advanced;
      recent   <= done;
      advanced <= advance;
    end
  end

  always_ff @(posedge clk) result_held <= result_data;

  assign idle        = kind == NONE;
  assign result_busy = kind == RESULT;


  assign start_result = !restart_pending && !error_pending && !local_valid && !core_valid &&
                        !(answer_valid && !recent) && result_valid && !freeze && !advance && !advanced;
  assign done = tx_taken && word == last_word;

  // buffer reads are issued a cycle late to keep them off the read address path

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance    <= 1'b0;
      take_local <= 1'b0;
      take_core  <= 1'b0;
    end else begin
      advance    <= (kind == RESULT && tx_taken && word >= 8'd4 && !word[0]) ||
                    (kind == NONE && start_result);
      take_local <= kind == NONE && start_local;
      take_core  <= kind == NONE && start_core;
    end
  end

  assign result_next = advance;
  assign local_taken = take_local;
  assign core_taken  = take_core;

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
  assign start_core  = !freeze && !restart_pending && !error_pending && !local_valid && core_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind            <= NONE;
      word            <= '0;
      frame_type      <= '0;
      tag             <= '0;
      first           <= '0;
      replay          <= 1'b0;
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
        end else if (local_valid || core_valid) begin
          kind             <= REGISTER;
          frame_type       <= TYPE_REG_DATA;
          tag              <= local_valid ? local_answer[60:45] : core_answer[60:45];
          small_payload[0] <= local_valid ? {local_answer[44], 19'h0, local_answer[43:32]}
                                          : {core_answer[44], 19'h0, core_answer[43:32]};
          small_payload[1] <= local_valid ? local_answer[31:0] : core_answer[31:0];
        end else if (answer_valid && !recent) begin
          kind       <= CORE_RESET;
          frame_type <= TYPE_RESULT;
          tag        <= answer_tag;
        end else if (result_valid && !advance && !advanced) begin
          kind       <= RESULT;
          frame_type <= TYPE_RESULT;
          tag        <= result_held[15:0];
          first      <= result_held[63:16];
          replay     <= result_replay;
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
