module frame_parser #(
  parameter int RESYNC_IDLES = 160
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        freeze,
  input  logic        keep_rst_n,
  input  logic        keep_freeze,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_ready,

  // job frames
  input  logic        job_ready,
  input  logic        job_lost,
  output logic        job_start,
  output logic        job_write,
  output logic [64:0] job_data,
  output logic        job_commit,

  // unanswered tags
  input  logic        record_room,
  input  logic        record_hold,
  output logic        record_add,
  output logic        record_marked,
  output logic [15:0] record_tag,

  // register requests: {write, address, data, tag}
  input  logic        core_reg_ready_next,
  output logic        core_reg_push,
  input  logic        local_reg_ready,
  output logic        local_reg_push,
  output logic [60:0] reg_request,

  // error frames
  input  logic        error_ready,
  output logic        error_push,
  output logic [7:0]  error_reason,
  output logic [15:0] error_tag,
  output logic        frame_error,

  // trace reads
  input  logic        trace_available,
  input  logic        trace_busy,
  output logic        trace_read,
  output logic [15:0] trace_read_tag,
  output logic [15:0] trace_chunk,
  output logic [31:0] trace_count,
  input  logic        trace_cut,
  input  logic [15:0] trace_tag,
  output logic        trace_cut_taken,

  // restart word bits 31:8: {last committed tag, committed flag, restart number}
  output logic [23:0] link_state,
  output logic        link_counted
);

  localparam logic [3:0] SYNC        = 4'hA;
  localparam logic [3:0] TYPE_JOB    = 4'h1;
  localparam logic [3:0] TYPE_WRITE  = 4'h2;
  localparam logic [3:0] TYPE_READ   = 4'h3;
  localparam logic [3:0] TYPE_TRACE  = 4'h4;
  localparam logic [3:0] TYPE_ACK    = 4'h5;
  localparam logic [7:0] BAD_HEADER  = 8'd1;
  localparam logic [7:0] NO_TRACE    = 8'd2;
  localparam logic [7:0] STRAY_ACK   = 8'd3;
  localparam logic [7:0] TRACE_CUT   = 8'd4;

  typedef enum logic [2:0] {
    RESYNC, HEADER, JOB, REG_ADDRESS, REG_DATA, TRACE
  } state_e;

  state_e      state;
  logic [7:0]  count;
  logic [3:0]  frame_type;
  logic [15:0] tag;
  logic [31:0] low_word;
  logic [11:0] address;

  // header check on the way into the input register, to keep the crc off the take path
  logic [7:0]  crc;
  logic        known_type, header_valid;
  logic        held, word_idle, word_good, word_job, word_ack;
  logic [31:0] word;
  logic        take;

  header_crc check (.data(rx_data[31:8]), .crc(crc));

  assign header_valid = rx_data[31:28] == SYNC && rx_data[7:0] == crc;
  assign known_type = rx_data[27:24] == TYPE_JOB || rx_data[27:24] == TYPE_WRITE ||
                      rx_data[27:24] == TYPE_READ || rx_data[27:24] == TYPE_TRACE ||
                      rx_data[27:24] == TYPE_ACK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= 1'b0;
      word      <= '0;
      word_idle <= 1'b0;
      word_good <= 1'b0;
      word_job  <= 1'b0;
      word_ack  <= 1'b0;
    end else if (rx_ready) begin
      held      <= 1'b1;
      word      <= rx_data;
      word_idle <= rx_data == '0;
      word_good <= header_valid && known_type;
      word_job  <= header_valid && rx_data[27:24] == TYPE_JOB;
      word_ack  <= header_valid && rx_data[27:24] == TYPE_ACK;
    end else if (take) begin
      held <= 1'b0;
    end
  end

  // the core's register ready comes as the next value of the request buffer's ready and the
  // record's room together, registered here, so the take decision sees one flip-flop for both
  logic core_reg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_reg_ready <= 1'b0;
    else        core_reg_ready <= core_reg_ready_next;
  end

  // kept through bridge resets, under the same freeze as the buffers
  logic [6:0]  restart_number;
  logic        committed;
  logic [15:0] committed_tag;
  logic        running, counted, restart_event;

  assign link_state   = {committed_tag, committed, restart_number};
  assign link_counted = counted;

  // the state and count tests of the take decision are registered with the frame state
  logic at_header, at_job, at_read, at_data, at_count_word, frame_done;

  // a word is taken only when everything it needs is free
  logic job_header, ack_header, header_error, stuck, to_core;
  logic add_next, marked_next, ack_match, trace_accept, read_next;

  assign job_header   = word_job;
  assign ack_header   = word_ack;
  assign header_error = (!word_good && !word_idle) || ack_header;
  assign ack_match    = ack_header && word[23:8] == {9'h0, restart_number} &&
                        count == 8'(RESYNC_IDLES);
  assign to_core      = !address[11];
  assign trace_accept = trace_available && !trace_busy && !word_idle;

  // a word held back by its port; the trace side can still take a TRACE_READ count word
  assign stuck = (at_header && job_header && !(job_ready && record_room && !record_hold)) ||
                 (at_header && header_error && !error_ready) ||
                 (at_data && !(to_core ? core_reg_ready : local_reg_ready)) ||
                 (at_read && !(word[11] ? local_reg_ready : core_reg_ready)) ||
                 (at_count_word && !error_ready);

  // the trace reader's availability settles last, so every other term is formed first and the
  // reader's two signals enter at the last level; keep stops synthesis from merging them back
  (* keep *) logic take_now, take_on_trace, pass_now, pass_on_trace;

  assign take_now      = held && !freeze && !stuck;
  assign take_on_trace = held && !freeze && at_count_word && !word_idle;
  assign take          = take_now || (take_on_trace && trace_available && !trace_busy);
  assign pass_now      = rx_valid && (!held || take_now);
  assign pass_on_trace = rx_valid && take_on_trace;
  assign rx_ready      = pass_now || (pass_on_trace && trace_available && !trace_busy);

  // a read cut by an sdram reset asks for LINK_ACK like any ERROR. The frame being received
  // is dropped, and the host sends it again after LINK_ACK. The ERROR waits only where the
  // word held could queue an ERROR of its own or change the frame state.
  logic cut_blocked, cut_push;

  assign cut_blocked = held && ((at_header && !word_idle) || at_count_word);
  assign cut_push    = trace_cut && error_ready && !freeze && !cut_blocked;
  assign trace_cut_taken = cut_push;


  // outputs; the data do not wait for the take decision, since only the strobes use it
  assign job_data     = at_header ? {1'b0, 48'h0, word[23:8]} : {frame_done, word, low_word};
  assign reg_request  = state == REG_DATA ? {1'b1, address, word, tag}
                                          : {1'b0, word[11:0], 32'h0, tag};

  // the reason and tag follow from the state alone, which keeps the take decision out of them
  always_comb begin
    if (cut_push) begin
      error_reason = TRACE_CUT;
      error_tag    = trace_tag;
    end else if (state == TRACE) begin
      error_reason = NO_TRACE;
      error_tag    = tag;
    end else begin
      error_reason = ack_header ? STRAY_ACK : BAD_HEADER;
      error_tag    = '0;
    end
  end

  // each strobe is formed from the ready of its own port only. The shared take decision muxes
  // every ready, and the synthesis of one module keeps that mux on the way to every port even
  // where the state makes it a constant; that put a register ready on the path to another
  // buffer's write counters. These give the same values as take && <state and word terms>.
  logic go, in_header, in_job, in_address, in_data, trace_count_word;

  assign go               = held && !freeze;
  assign in_header        = go && at_header;
  assign in_job           = go && at_job;
  assign in_address       = go && at_read;
  assign in_data          = go && at_data;
  assign trace_count_word = go && at_count_word;

  assign job_start      = in_header && job_header && job_ready && record_room && !record_hold;
  assign job_write      = job_start || (in_job && count[0] && !job_lost);
  assign job_commit     = in_job && frame_done && !job_lost;
  assign add_next       = in_job && frame_done;
  assign marked_next    = in_job && frame_done && job_lost;
  assign core_reg_push  = ((in_address && !word[11]) || (in_data && to_core)) && core_reg_ready;
  assign local_reg_push = ((in_address && word[11]) || (in_data && !to_core)) && local_reg_ready;
  assign frame_error    = in_header && header_error && error_ready;
  assign read_next      = trace_count_word && trace_accept;
  assign error_push     = cut_push || frame_error ||
                          (trace_count_word && !trace_accept && error_ready);

  // the record is written a cycle after the last word, well before the next job can end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_add    <= 1'b0;
      record_marked <= 1'b0;
      record_tag    <= '0;
    end else begin
      record_add    <= add_next;
      record_marked <= marked_next;
      record_tag    <= tag;
    end
  end

  // restart number and last committed job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      counted <= 1'b0;
    end else begin
      running <= 1'b1;
      if (running && !keep_freeze) counted <= 1'b1;
    end
  end

  // the count steps once per bridge reset and once per ERROR frame queued
  assign restart_event = (running && !counted) || error_push;

  // a job cut by a core reset counts as committed, because it is answered with CORE_RESET
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      restart_number <= '0;
      committed      <= 1'b0;
      committed_tag  <= '0;
    end else if (!keep_freeze) begin
      if (restart_event) restart_number <= restart_number + 1'b1;
      if (add_next) begin
        committed     <= 1'b1;
        committed_tag <= tag;
      end
    end
  end

  // frame state after the word held is taken
  state_e     state_taken;
  logic [7:0] count_taken;
  logic [3:0] type_taken;

  always_comb begin
    state_taken = state;
    count_taken = count;
    type_taken  = frame_type;
    case (state)
      // idle words saturate the count, and only the expected LINK_ACK may follow them
      RESYNC: begin
        if (word_idle) begin
          if (count != 8'(RESYNC_IDLES)) count_taken = count + 1'b1;
        end else begin
          count_taken = '0;
          if (ack_match) state_taken = HEADER;
        end
      end
      HEADER: begin
        count_taken = '0;
        if (header_error) begin
          state_taken = RESYNC;
        end else if (word_good) begin
          type_taken = word[27:24];
          case (word[27:24])
            TYPE_JOB:   state_taken = JOB;
            TYPE_TRACE: state_taken = TRACE;
            default:    state_taken = REG_ADDRESS;
          endcase
        end
      end
      JOB: begin
        count_taken = count + 1'b1;
        if (frame_done) state_taken = HEADER;
      end
      REG_ADDRESS: state_taken = state_e'(frame_type == TYPE_WRITE ? REG_DATA : HEADER);
      REG_DATA:    state_taken = HEADER;
      // every ERROR asks the host for LINK_ACK, so the parser resynchronizes after a refusal
      TRACE: begin
        if (at_count_word) begin
          count_taken = '0;
          state_taken = state_e'(trace_accept ? HEADER : RESYNC);
        end else begin
          count_taken = count + 1'b1;
        end
      end
      default: state_taken = RESYNC;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= RESYNC;
      count         <= '0;
      frame_type    <= '0;
      at_header     <= 1'b0;
      at_job        <= 1'b0;
      at_read       <= 1'b0;
      at_data       <= 1'b0;
      at_count_word <= 1'b0;
      frame_done    <= 1'b0;
    end else if (cut_push) begin
      state         <= RESYNC;
      count         <= '0;
      at_header     <= 1'b0;
      at_job        <= 1'b0;
      at_read       <= 1'b0;
      at_data       <= 1'b0;
      at_count_word <= 1'b0;
      frame_done    <= 1'b0;
    end else if (take) begin
      state         <= state_taken;
      count         <= count_taken;
      frame_type    <= type_taken;
      at_header     <= state_taken == HEADER;
      at_job        <= state_taken == JOB;
      at_read       <= state_taken == REG_ADDRESS && type_taken == TYPE_READ;
      at_data       <= state_taken == REG_DATA;
      at_count_word <= state_taken == TRACE && count_taken == 8'd1;
      frame_done    <= count_taken == 8'd143;
    end
  end

  // frame contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag      <= '0;
      low_word <= '0;
      address  <= '0;
    end else if (take && !cut_push) begin
      if (state == HEADER && !header_error && word_good) tag <= word[23:8];
      if (state == JOB || (state == TRACE && !at_count_word)) low_word <= word;
      if (state == REG_ADDRESS) address <= word[11:0];
    end
  end

  // the read is passed on a cycle after its count word, which keeps the reader's loads off the
  // take decision; the tag and address registers change only at a later header or frame word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_read  <= 1'b0;
      trace_count <= '0;
    end else begin
      trace_read  <= read_next;
      trace_count <= word;
    end
  end

  assign trace_read_tag = tag;
  assign trace_chunk    = low_word[23:8];

endmodule
