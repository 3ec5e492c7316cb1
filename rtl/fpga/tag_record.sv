module tag_record #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        freeze,

  // jobs passed to the core
  input  logic        add,
  input  logic        add_marked,
  input  logic [15:0] add_tag,
  output logic        room,

  // results written to the pins
  input  logic        remove,
  input  logic [15:0] remove_tag,

  // core reset event from the oscillator domain
  input  logic        core_event,
  output logic        core_event_ack,
  input  logic        results_closed,
  output logic        hold,
  output logic        event_seen,

  // jobs owed a CORE_RESET result
  output logic        answer_valid,
  output logic [15:0] answer_tag
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid, marked;
  logic [15:0]        tags [ENTRIES];

  // free and marked entries: lowest one isolated with a carry, then or-encoded
  logic [INDEX_BITS-1:0] free_index, free_slot, answer_index;
  logic [ENTRIES-1:0]    free_onehot, answer_set, answer_onehot;
  logic                  any_free, any_marked;

  assign free_onehot   = ~valid & (valid + 1'b1);
  assign answer_set    = valid & marked;
  assign answer_onehot = answer_set & (~answer_set + 1'b1);
  assign any_free      = ~&valid;
  assign any_marked    = |answer_set;

  always_comb begin
    free_index   = '0;
    answer_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (free_onehot[i])   free_index   = free_index | INDEX_BITS'(i);
      if (answer_onehot[i]) answer_index = answer_index | INDEX_BITS'(i);
    end
  end

  // registered for timing: only the parser allocates, at most one job in 145 words. A
  // removal reaches the entries a cycle after the builder asks for it, the next answer is
  // found in the cycle after that and its tag read in the next, so answer_valid is held low
  // for the three cycles after a removal, until every stage shows the entries without it.
  // The tags are compared with the builder's tag in the cycle of the request, and an entry
  // filled in that cycle is compared through the tag it takes
  logic [INDEX_BITS-1:0] answer_slot;
  logic [ENTRIES-1:0]    free_select, adding, matched;
  logic                  answer_pending, removing, removed, added_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) adding[i] = add && room && free_select[i] && !freeze;
  end
  assign added_match = add_tag == remove_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room           <= 1'b0;
      free_slot      <= '0;
      free_select    <= '0;
      answer_pending <= 1'b0;
      answer_slot    <= '0;
      removing       <= 1'b0;
      matched        <= '0;
      removed        <= 1'b0;
      answer_valid   <= 1'b0;
      answer_tag     <= '0;
    end else begin
      room           <= any_free;
      free_slot      <= free_index;
      free_select    <= free_onehot;
      answer_pending <= any_marked;
      answer_slot    <= answer_index;
      removing       <= remove && !freeze;
      for (int i = 0; i < ENTRIES; i++)
        matched[i] <= adding[i] ? added_match : valid[i] && tags[i] == remove_tag;
      removed        <= removing;
      answer_valid   <= answer_pending && !remove && !removing && !removed;
      answer_tag     <= tags[answer_slot];
    end
  end

  // core reset handling
  typedef enum logic [1:0] {IDLE, WAIT, ANSWER, ACK} state_e;
  state_e state;
  logic   event_sync, closure_seen, closed, mark_all;

  sync_bit sync_event (.clk(clk), .rst_n(rst_n), .d(core_event), .q(event_sync));

  // the event arrives an oscillator cycle after the core reset, and a bridge clock stop or freeze
  // in that gap can keep the state in IDLE until the closure has ended. The closure is therefore
  // kept once seen with the event, also under freeze, which is safe because its inputs are all
  // kept state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) closure_seen <= 1'b0;
    else        closure_seen <= (state == WAIT || state == IDLE && event_sync) &&
                                (closure_seen || results_closed);
  end

  // results already in the pins' path are sent before the marking, so no job gets two answers
  assign closed     = results_closed || closure_seen;
  assign mark_all   = state == WAIT && closed;
  assign event_seen = state == IDLE && event_sync && !freeze;

  // hold is state != IDLE, registered from the next state because it feeds the parser's take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       hold <= 1'b0;
    else if (!freeze) hold <= state == IDLE ? event_sync : !(state == ACK && !event_sync);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      core_event_ack <= 1'b0;
    end else if (!freeze) begin
      case (state)
        IDLE:    if (event_sync) state <= WAIT;
        WAIT:    if (closed) state <= ANSWER;
        ANSWER:  if (!any_marked) begin
                   state          <= ACK;
                   core_event_ack <= 1'b1;
                 end
        ACK:     if (!event_sync) begin
                   state          <= IDLE;
                   core_event_ack <= 1'b0;
                 end
        default: state <= IDLE;
      endcase
    end
  end

  // entries. A removal is taken in the cycle of the release and completes even if freeze has
  // risen since, because a result whose last word meets the quiesce time-out is released
  // while its removal is still on the way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid  <= '0;
      marked <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (removing && valid[i] && matched[i]) begin
          valid[i]  <= 1'b0;
          marked[i] <= 1'b0;
        end else if (mark_all && valid[i] && !freeze) begin
          marked[i] <= 1'b1;
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (adding[i]) begin
          valid[i]  <= 1'b1;
          marked[i] <= add_marked;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add && room && !freeze) tags[free_slot] <= add_tag;
  end

endmodule
