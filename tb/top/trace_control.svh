  // STOP and SIZE of TRACE_CONTROL against the capture that uses them

`ifdef TOP_PROBES
  // the held STOP and SIZE change only in the write that starts a capture, so never while that
  // capture's start mark is on its way. A mark taken within a few SDRAM cycles of a change can only
  // belong to an earlier capture, and it may take the old or the new value, but never a mixed one.
  localparam real MARK_SETTLE_NS = 60.0;

  logic [5:0] held_control;
  logic [5:0] held_previous;
  logic       enable_previous;
  bit         held_known;
  bit         mark_in_flight;
  realtime    held_changed_at;
  realtime    capture_started_at;
  realtime    mark_latency_least;
  bit         mark_taken;
  bit         mark_settled;
  logic [5:0] mark_expected;
  logic [5:0] mark_alternative;

  function automatic logic [21:0] mark_values(input logic [5:0] control);
    return {control[5], 21'(ring_words(int'(control[4:0])) / 8 - 1)};
  endfunction

  initial begin
    held_known = 1'b0;
    mark_in_flight = 1'b0;
    mark_taken = 1'b0;
    mark_latency_least = 0.0;
  end

  always @(posedge dut.clk_bridge) begin
    if (dut.keep_bridge_n !== 1'b1) begin
      held_known = 1'b0;
    end else begin
      if (held_known && {dut.registers.trace_stop, dut.registers.trace_size} != held_control) begin
        if (enable_previous || !dut.registers.trace_enable) begin
          if (mark_in_flight)
            fail($sformatf("held STOP %0d SIZE %0d changed to STOP %0d SIZE %0d outside a capture start, with the start mark in flight",
                           held_control[5], held_control[4:0], dut.registers.trace_stop, dut.registers.trace_size));
          else
            fail($sformatf("held STOP %0d SIZE %0d changed to STOP %0d SIZE %0d outside a capture start",
                           held_control[5], held_control[4:0], dut.registers.trace_stop, dut.registers.trace_size));
        end
        held_previous = held_control;
        held_changed_at = $realtime;
      end
      if (held_known && !enable_previous && dut.registers.trace_enable) begin
        mark_in_flight = 1'b1;
        capture_started_at = $realtime;
      end
      if (!held_known) begin
        held_previous = {dut.registers.trace_stop, dut.registers.trace_size};
        held_changed_at = 0.0;
      end
      held_control = {dut.registers.trace_stop, dut.registers.trace_size};
      enable_previous = dut.registers.trace_enable;
      held_known = 1'b1;
    end
  end

  // the ring writer loads stop_mode and frame_mask at the edge that takes a start mark
  always @(posedge dut.clk_sdram) begin
    if (mark_taken && dut.rst_sdram_n === 1'b1) begin
      if ({dut.store.stop_mode, dut.store.frame_mask} != mark_values(mark_expected) &&
          (mark_settled || {dut.store.stop_mode, dut.store.frame_mask} != mark_values(mark_alternative)))
        fail($sformatf("start mark took STOP %0d and ring mask %06h, held STOP %0d SIZE %0d (or STOP %0d SIZE %0d within %0.0f ns of a change)",
                       dut.store.stop_mode, dut.store.frame_mask, mark_expected[5], mark_expected[4:0],
                       mark_alternative[5], mark_alternative[4:0], MARK_SETTLE_NS));
    end
    mark_taken = 1'b0;
    if (dut.rst_sdram_n === 1'b1 && held_known && dut.store.write_push && dut.store.start_held) begin
      mark_taken = 1'b1;
      mark_expected = held_control;
      mark_alternative = held_previous;
      mark_settled = $realtime - held_changed_at >= MARK_SETTLE_NS;
      if (mark_in_flight) begin
        $display("%t start mark taken %0.0f ns after the capture start", $time, $realtime - capture_started_at);
        if (mark_latency_least == 0.0 || $realtime - capture_started_at < mark_latency_least)
          mark_latency_least = $realtime - capture_started_at;
        mark_in_flight = 1'b0;
      end
    end
  end
`endif

  // end a capture with the given write; the ring is read back only when its flags are the expected ones
  task automatic trace_end_control(input logic [31:0] control, input logic [2:0] flags, input int size_log2,
                                   input string name, input string compare_options);
    logic [31:0] status;
    logic [31:0] dropped;
    trace_control_write(control);
    trace_settled(status);
    reg_read(A_TRACE_DROPPED, dropped);
    $display("%t capture ended: TRACE_STATUS %08h, TRACE_DROPPED %0d", $time, status, dropped);
    if (dropped != 0)
      fail($sformatf("capture %s: TRACE_DROPPED %0d", name, dropped));
    if (status[26:24] != flags) begin
      fail($sformatf("capture %s: TRACE_STATUS %08h, expected CUT, FULL, WRAPPED %03b for SIZE %0d", name, status,
                     flags, size_log2));
      return;
    end
    read_ring(status, size_log2);
    check_trace(name, status, size_log2, compare_options);
  endtask

  // STOP and SIZE written while the start mark waits behind HOLD and again while jobs run: the capture
  // keeps the 512-word ring in wrap mode, and the next start takes the values it writes
  task automatic scenario_trace_control_live();
    int image;
    int tag;
    trace_setup(8'h02, image);
    if (image < 0)
      return;

    trace_control_write(trace_control(1'b1, 9, 1'b0, 1'b1));
    trace_control_write(trace_control(1'b1, 8, 1'b1, 1'b1));
    reg_expect(A_TRACE_CONTROL, trace_control(1'b1, 8, 1'b1, 1'b1));
`ifdef TOP_PROBES
    if (!mark_in_flight)
      fail("the start mark was taken before STOP and SIZE were written");
`endif
    trace_control_write(trace_control(1'b1, 8, 1'b1));
    for (int i = 0; i < images[image].count; i++) begin
      wait_jobs(2, job_timeout_us);
      send_vector(images[image].first + i, 0, tag);
      if (i == 0)
        trace_control_write(trace_control(1'b1, 24));
    end
    wait_jobs(0, job_timeout_us);
    trace_end_control(trace_control(1'b0, 8, 1'b1), 3'b001, 9, "kept", "--dropped 0");

    trace_control_write(trace_control(1'b1, 8, 1'b1));
    run_image_jobs(image, 3);
    trace_end_control(trace_control(1'b0, 8, 1'b1), 3'b010, 8, "next", "--allow-tail");
  endtask

  // STOP and SIZE in the very write that starts a capture, every held bit changing at once, after an
  // ENABLE = 0 write with values that no capture uses
  task automatic scenario_trace_control_start();
    int image;
    trace_setup(8'h02, image);
    if (image < 0)
      return;

    trace_control_write(trace_control(1'b1, 23));
    run_image_jobs(image, 3);
    trace_end_control(trace_control(1'b0, 23), 3'b000, 23, "size23", "--dropped 0");

    trace_control_write(trace_control(1'b0, 12));
    trace_control_write(trace_control(1'b1, 8, 1'b1));
    run_image_jobs(image, 3);
    trace_end_control(trace_control(1'b0, 8, 1'b1), 3'b010, 8, "size8", "--allow-tail");

    trace_control_write(trace_control(1'b1, 9));
    run_image_jobs(image, 3);
    trace_end_control(trace_control(1'b0, 9), 3'b001, 9, "size9", "--dropped 0");
`ifdef TOP_PROBES
    $display("%t least time from a capture start to its mark: %0.0f ns", $time, mark_latency_least);
`endif
  endtask

  initial begin
    wait (scenario_go);
    if (scenario == "trace_control_live") begin
      scenario_trace_control_live();
      scenario_done = 1'b1;
    end
  end

  initial begin
    wait (scenario_go);
    if (scenario == "trace_control_start") begin
      scenario_trace_control_start();
      scenario_done = 1'b1;
    end
  end
