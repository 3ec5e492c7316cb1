module request_record #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // register requests passed to the core
  input  logic        push,
  input  logic [15:0] push_tag,
  input  logic [11:0] push_address,
  output logic        room_next,

  // answers from the core, taken by the builder
  input  logic        core_taken,
  input  logic [15:0] core_tag,

  // the core side of the request and answer buffers is in its unit reset
  input  logic        core_closed,

  // requests lost in a core reset, answered by the builder
  output logic        lost_valid,
  output logic [15:0] lost_tag,
  output logic [11:0] lost_address,
  input  logic        lost_taken
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // requests and answers keep their order through both buffers and the master, so the
  // record is a queue and an answer always belongs to its head
  logic [27:0]         entries [ENTRIES];
  logic [INDEX_BITS:0] head, tail, marked;
  logic [27:0]         head_entry;
  logic                pop_core, pop, empty;
  (* keep *) logic [INDEX_BITS:0] held, held_popped, head_after;

  assign empty    = head == tail;
  assign pop_core = core_taken && !empty && head_entry[27:12] == core_tag;
  assign pop      = pop_core || lost_taken;

  // the count of held requests is worked out for both outcomes of the tag match, which only
  // picks one, to keep the match off the subtraction; keep stops synthesis from merging them
  assign held        = tail - head;
  assign held_popped = tail - head - 1'b1;
  assign head_after  = head + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      marked     <= '0;
      lost_valid <= 1'b0;
    end else begin
      if (push) tail <= tail + 1'b1;
      if (pop)  head <= head_after;

      // every request still held is lost while both buffers are closed, and none can
      // enter meanwhile because the request buffer shows full
      if (core_closed)     marked <= pop ? held_popped : held;
      else if (lost_taken) marked <= marked - 1'b1;

      lost_valid <= marked != '0 && !lost_taken;
    end
  end

  // lost requests stay until the builder has answered them while new ones come in, so the
  // parser waits when the queue is nearly full; it registers this level together with the
  // request buffer's ready, and one entry covers the push in flight
  assign room_next = held < (INDEX_BITS+1)'(ENTRIES - 1);

  always_ff @(posedge clk) begin
    if (push) entries[tail[INDEX_BITS-1:0]] <= {push_tag, push_address};
  end

  // registered for timing: the builder starts at most one frame in four cycles, and an
  // answer takes longer than that to come back after its request enters
  always_ff @(posedge clk) head_entry <= entries[head[INDEX_BITS-1:0]];

  assign lost_tag     = head_entry[27:12];
  assign lost_address = head_entry[11:0];

endmodule
