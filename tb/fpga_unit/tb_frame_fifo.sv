module tb_frame_fifo;

  // SPACED_MODE selects the readback request buffer configuration, frames of one word
`ifdef SPACED_MODE
  localparam int BEATS = 1;
  localparam int BEAT_BITS = 1;
  localparam bit SPACED = 1'b1;
`else
  localparam int BEATS = 73;
  localparam int BEAT_BITS = 7;
  localparam bit SPACED = 1'b0;
`endif

  // REPLAY selects the result buffer configuration
`ifdef REPLAY_MODE
  localparam bit REPLAY = 1'b1;
`else
  localparam bit REPLAY = 1'b0;
`endif

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst_n = 0, rd_rst_n = 0;
  logic wr_hold = 0, rd_hold = 0;
  logic wr_start, wr_en, wr_commit, wr_ready, wr_open, wr_lost;
  logic [64:0] wr_data;
  logic rd_next, rd_release, rd_busy, rd_valid, rd_first, rd_last, rd_replay, rd_closed;
  logic [64:0] rd_data;

  // drifting clocks: writer near 100 MHz, reader near 50 MHz
  real wr_half = 5.0, rd_half = 9.7;
  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;
  always #997 begin
    wr_half = 4.6 + ($urandom % 9) * 0.1;
    rd_half = 9.1 + ($urandom % 13) * 0.1;
  end

  // the sliced build keeps the words in memories of 7 bits, the last of 2
`ifdef SLICED
  localparam int SLICE = 7;
`else
  localparam int SLICE = 65;
`endif

  frame_fifo #(.WIDTH(65), .SLOT_BITS(2), .BEAT_BITS(BEAT_BITS), .FRAME_BEATS(BEATS), .REPLAY(REPLAY),
               .DEFER(REPLAY), .SPACED(SPACED), .SLICE(SLICE)) dut (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_freeze(1'b0), .wr_hold(wr_hold),
    .wr_start(wr_start), .wr_en(wr_en), .wr_data(wr_data), .wr_commit(wr_commit),
    .wr_ready(wr_ready), .wr_open(wr_open), .wr_lost(wr_lost),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_freeze(1'b0), .rd_hold(rd_hold),
    .rd_next(rd_next), .rd_release(rd_release), .rd_busy(rd_busy),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_first(rd_first), .rd_last(rd_last),
    .rd_replay(rd_replay), .rd_closed(rd_closed));

  int errors = 0;
  int frames_written = 0, frames_read = 0, resets = 0, rollbacks = 0, rewinds = 0;
  int replays_seen = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("%t FAIL: %s", $time, text);
  endtask

  function automatic logic [64:0] word(input int seq, input int beat);
    logic [39:0] mix;
    mix = 40'(seq * 40503 + beat * 977 + 12345);
    return {beat == BEATS - 1, 16'(seq), 8'(beat), mix};
  endfunction

  // writer
  int  seq = 1;
  bit  stop = 0;

  // the writer drives on the falling edge; disturbances change on the rising edge
  initial begin
    wr_start = 0; wr_en = 0; wr_commit = 0; wr_data = '0;
    wait (wr_rst_n);
    while (!stop) begin
      int beat;
      bit broken;
      @(negedge wr_clk);
      wr_start = 0; wr_en = 0; wr_commit = 0;
      if (!wr_ready || wr_hold || ($urandom % 4) == 0) continue;
      broken = 0;
      for (beat = 0; beat < BEATS; beat++) begin
        if (beat != 0) @(negedge wr_clk);
        while (($urandom % 5) == 0) begin
          wr_start = 0; wr_en = 0; wr_commit = 0;
          if (wr_hold) broken = 1;
          @(negedge wr_clk);
        end
        if (wr_hold) broken = 1;
        wr_start  = beat == 0;
        wr_en     = 1;
        wr_data   = word(seq, beat);
        wr_commit = beat == BEATS - 1 && !wr_lost && !broken;
      end
      if (wr_commit) begin
        seq++;
        frames_written++;
      end
    end
    @(negedge wr_clk);
    wr_start = 0; wr_en = 0; wr_commit = 0;
  end

  // writer-side checks: full while the writer side is reset
  always @(negedge wr_clk) if (!wr_rst_n) #1 if (!wr_rst_n && wr_ready) fail("wr_ready while the writer is reset");
  always @(negedge rd_clk) if (!rd_rst_n) #1 if (!rd_rst_n && rd_valid) fail("rd_valid while the reader is reset");

  // full and empty while any of the four reset levels is up
  always @(negedge wr_clk) if (wr_ready && !wr_open) fail("wr_ready while the buffer is closed");
  always @(negedge rd_clk) if (rd_valid && rd_closed) fail("rd_valid while the buffer is closed");

  // a spaced buffer shows no frame in the cycle after a take, even with another one waiting
  bit took = 0;
  int spaced_waits = 0;

  always @(posedge rd_clk) took <= rd_next && rd_rst_n;
  always @(negedge rd_clk) if (SPACED && took && rd_rst_n) begin
    if (rd_valid) fail("rd_valid in the cycle after a take");
    if (!rd_closed && dut.rd_send != dut.rd_written) spaced_waits++;
  end

  // synchronized counts only understate: the writer never sees more room, the reader never
  // more frames, than there are
  localparam int SLOTS = 4;
  localparam logic [2:0] FULL = 3'(SLOTS);
  int  stale_checks = 0;

  // each side is checked while it is open and the far side's counts are not being cleared
  task automatic check_counts();
    logic [2:0] used_seen, used_true, ready_seen, ready_true;
    used_seen  = dut.wr_frames - dut.wr_released;
    used_true  = dut.wr_frames - dut.rd_frames;
    ready_seen = dut.rd_written - dut.rd_send;
    ready_true = dut.wr_frames - dut.rd_send;
    if (wr_open && !dut.rd_request && !dut.rd_ack) begin
      stale_checks++;
      if (used_seen > FULL || used_seen < used_true)
        fail($sformatf("writer sees %0d of %0d slots used, %0d are", used_seen, SLOTS, used_true));
      if ((dut.wr_free || wr_ready) && used_true == FULL) fail("writer sees room in a full buffer");
    end
    if (!rd_closed && !dut.wr_request && !dut.wr_ack) begin
      stale_checks++;
      if (ready_true > FULL || ready_seen > ready_true)
        fail($sformatf("reader sees %0d frames, %0d are written", ready_seen, ready_true));
      if (rd_valid && ready_true == 0) fail("reader sees a frame in an empty buffer");
    end
  endtask

  always @(negedge wr_clk) check_counts();
  always @(negedge rd_clk) check_counts();

  // a count reaches the far side's decoded register at the third edge after the change (two
  // synchronizer stages, then the decode); the check reads it at the fourth. The writer's count
  // is compared as published, since one-word frames can be committed faster than it crosses.
  int wr_edges = 0, rd_edges = 0, late = 0;
  logic [2:0] last_wr_gray = '0, last_rd_gray = '0;

  function automatic logic [2:0] from_gray(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  always @(posedge rd_clk) begin
    if (dut.wr_gray != last_wr_gray) begin
      last_wr_gray = dut.wr_gray;
      rd_edges = 0;
    end
    rd_edges++;
    if (rd_edges == 4 && wr_open && !rd_closed && dut.rd_written != from_gray(last_wr_gray)) late++;
  end

  always @(posedge wr_clk) begin
    if (dut.rd_gray != last_rd_gray) begin
      last_rd_gray = dut.rd_gray;
      wr_edges = 0;
    end
    wr_edges++;
    if (wr_edges == 4 && wr_open && !rd_closed && dut.wr_released != dut.rd_frames) late++;
  end

  // reader
  int  expect_next = 1;      // next frame expected, or any later one after a reset
  int  released = 1;         // oldest frame not yet released
  int  started = 1;          // frames below this were started at least once
  bit  reset_gap = 0;
  int  current = -1;
  int  current_resets = 0;   // resets that had closed the buffer when the current frame started
  int  closed_at = 0;        // resets counted when the reader last saw the buffer closed
  int  beat_seen = 0;
  int  pending_release [$];

  initial begin
    rd_next = 0; rd_release = 0; rd_busy = 0;
    wait (rd_rst_n);
    forever begin
      @(negedge rd_clk);
      rd_next = 0;
      rd_release = 0;
      if (!rd_rst_n || rd_closed) closed_at = resets;
      // without deferral a reset from the far side ends the frame being read
      if (!rd_rst_n || rd_hold || (!REPLAY && rd_closed && current >= 0)) begin
        if (!REPLAY && current >= 0) reset_gap = 1;
        current = -1;
        rd_busy = 0;
        continue;
      end
      if (REPLAY && pending_release.size() > 0 && ($urandom % 8) == 0) begin
        rd_release = 1;
        released = pending_release.pop_front() + 1;
      end
      if (current < 0 && !(rd_valid && rd_first)) continue;
      if (($urandom % 3) == 0) continue;
      begin
        int s, b;
        s = int'(rd_data[63:48]);
        b = int'(rd_data[47:40]);
        if (rd_data !== word(s, b)) fail($sformatf("corrupt word seq %0d beat %0d", s, b));
        if (current < 0) begin
          if (b != 0) fail($sformatf("frame starts at beat %0d", b));
          if (REPLAY) begin
            if (s != expect_next) fail($sformatf("frame %0d read, %0d expected", s, expect_next));
            if (rd_replay != (s < started)) fail($sformatf("frame %0d replay flag %0b", s, rd_replay));
            if (rd_replay) replays_seen++;
          end else begin
            if (s < expect_next || (s != expect_next && !reset_gap))
              fail($sformatf("frame %0d read, %0d expected", s, expect_next));
          end
          current = s;
          current_resets = closed_at;
          beat_seen = 0;
          rd_busy = 1;
          if (s + 1 > started) started = s + 1;
        end else begin
          if (s != current || b != beat_seen + 1)
            fail($sformatf("beat %0d of frame %0d inside frame %0d", b, s, current));
          beat_seen = b;
        end
        rd_next = 1;
        if (b == BEATS - 1) begin
          if (rd_last !== 1'b1) fail("rd_last low on the last beat");
          frames_read++;
          if ($test$plusargs("trace")) $display("%t frame %0d read", $time, s);
          expect_next = s + 1;
          // a frame read across a far-side reset, or before the reset has closed the buffer,
          // leaves the frames behind it lost
          if (current_resets == resets) reset_gap = 0;
          current = -1;
          rd_busy = 0;
          if (REPLAY) pending_release.push_back(s);
        end
      end
    end
  end

  // disturbances: holds are requested between edges and change just after a rising edge, so
  // the dut and the testbench see them from the same edge on
  logic wr_hold_next = 0, rd_hold_next = 0;

  always @(posedge wr_clk) wr_hold <= wr_hold_next;
  always @(posedge rd_clk) rd_hold <= rd_hold_next;

  initial begin
    #100;
    wr_rst_n = 1;
    rd_rst_n = 1;
    repeat (400) begin
      int choice;
      #($urandom_range(2000, 9000));
      choice = $urandom % 10;
      if (!REPLAY && choice < 2) begin
        // one side alone reset in mid traffic, released between its edges as by a reset synchronizer
        if (choice == 0) wr_rst_n = 0; else rd_rst_n = 0;
        if ($test$plusargs("trace")) $display("%t reset %0d", $time, choice);
        resets++;
        reset_gap = 1;
        #($urandom_range(20, 400));
        if (choice == 0) @(negedge wr_clk) wr_rst_n = 1;
        else             @(negedge rd_clk) rd_rst_n = 1;
      end else if (choice == 2) begin
        @(negedge wr_clk) wr_hold_next = 1;
        rollbacks++;
        if ($test$plusargs("trace")) $display("%t rollback", $time);
        repeat ($urandom_range(1, 6)) @(posedge wr_clk);
        @(negedge wr_clk) wr_hold_next = 0;
      end else if (REPLAY && choice == 3) begin
        // link restart: everything not released is sent again
        @(negedge rd_clk) rd_hold_next = 1;
        rewinds++;
        repeat ($urandom_range(1, 6)) @(posedge rd_clk);
        expect_next = released;
        pending_release.delete();
        @(negedge rd_clk) rd_hold_next = 0;
      end
    end
    stop = 1;
    #20000;
    if (frames_read < 200) fail($sformatf("only %0d frames read", frames_read));
    if (REPLAY && replays_seen == 0) fail("no replayed frame seen");
    if (late != 0) fail($sformatf("%0d counts seen late by the far side", late));
    if (stale_checks == 0) fail("synchronized counts never checked");
    if (SPACED && spaced_waits == 0) fail("no frame waited behind a take");
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: frames written %0d read %0d, resets %0d, rollbacks %0d, rewinds %0d, replays %0d, %0d count checks, %0d spaced waits",
             frames_written, frames_read, resets, rollbacks, rewinds, replays_seen, stale_checks, spaced_waits);
    $finish;
  end

endmodule
