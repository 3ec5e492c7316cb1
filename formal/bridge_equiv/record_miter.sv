module record_miter (
  input logic        clk, rst_n, freeze,
  input logic        add, add_marked,
  input logic [15:0] add_tag,
  input logic        remove,
  input logic [15:0] remove_tag,
  input logic        core_event, results_closed
);
  // every output of both records, in the same order
  logic [36:0] a, b;
  tag_record_old old_r (.clk, .rst_n, .freeze, .add, .add_marked, .add_tag, .room(a[0]), .remove,
    .remove_tag, .core_event, .core_event_ack(a[1]), .results_closed, .hold(a[2]), .event_seen(a[3]),
    .answer_valid(a[4]), .answer_tag(a[20:5]));
  tag_record new_r (.clk, .rst_n, .freeze, .add, .add_marked, .add_tag, .room(b[0]), .remove,
    .remove_tag, .core_event, .core_event_ack(b[1]), .results_closed, .hold(b[2]), .event_seen(b[3]),
    .answer_valid(b[4]), .answer_tag(b[20:5]));
  assign a[36:21] = old_r.valid;
  assign b[36:21] = new_r.valid;

  // reset in the first cycle, with the same power-up tags in both, since the tags take no reset;
  // the state is asserted equal so that the induction step starts only from states both share
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb begin
    if (!started) assume (!rst_n && old_r.tags == new_r.tags);
    if (started) begin
      assert (a == b);
      assert (old_r.marked == new_r.marked);
      assert (old_r.tags == new_r.tags);
      assert (old_r.free_slot == new_r.free_slot);
      assert (old_r.free_select == new_r.free_select);
      assert (old_r.answer_pending == new_r.answer_pending);
      assert (old_r.answer_slot == new_r.answer_slot);
      assert (old_r.removing == new_r.removing);
      assert (old_r.removed == new_r.removed);
      assert (old_r.state == new_r.state);
      assert (old_r.event_sync == new_r.event_sync);
      assert (old_r.closure_seen == new_r.closure_seen);
      assert (new_r.room == |new_r.free_select);
      assert (new_r.free_select == 16'(new_r.room) << new_r.free_slot);
      for (int i = 0; i < 16; i++)
        assert (!new_r.valid[i] || new_r.matched[i] == (new_r.tags[i] == old_r.removing_tag));
    end
  end
endmodule
