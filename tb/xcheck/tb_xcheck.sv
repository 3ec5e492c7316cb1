`timescale 1ns / 1ps

module tb_xcheck;

  localparam integer IDLE_WORDS = 200;
  localparam integer JOB_WORDS = 144;

  // 25 MHz oscillator, 100 MHz bridge clock
  reg clk_osc = 1'b0;
  reg usb_clk = 1'b0;
  always #20 clk_osc = ~clk_osc;
  always #5 usb_clk = ~usb_clk;

  wire [31:0] usb_data;
  wire [3:0] usb_be;
  reg usb_rxf_n = 1'b1;
  wire usb_txe_n = 1'b0;
  wire usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [12:0] sdram_a;
  wire [1:0] sdram_ba;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq;

  nandina_fexp_top dut (
    .clk_osc(clk_osc), .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be),
    .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n), .usb_wakeup_n(1'b1),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_a(sdram_a), .sdram_ba(sdram_ba), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

  // host words: idles, LINK_ACK where the link asks for it, a register read of ID, then one job
  // before any image is loaded
  reg [31:0] host_words [0:1023];
  integer host_count = 0;
  integer host_next = 0;
  integer ack_slot;

  function [7:0] crc8(input [23:0] value);
    integer i;
    reg [7:0] crc;
    begin
      crc = 8'h00;
      for (i = 23; i >= 0; i = i - 1)
        crc = (crc[7] ^ value[i]) ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
      crc8 = crc;
    end
  endfunction

  task push(input [31:0] word);
    begin
      host_words[host_count] = word;
      host_count = host_count + 1;
    end
  endtask

  task push_header(input [3:0] kind, input [15:0] tag);
    push({4'hA, kind, tag, crc8({4'hA, kind, tag})});
  endtask

  integer i;
  initial begin
    for (i = 0; i < IDLE_WORDS; i = i + 1)
      push(32'h0);
    ack_slot = host_count;
    push(32'h0);
    push_header(4'h3, 16'h0101);
    push(32'h0);
    for (i = 0; i < 8; i = i + 1)
      push(32'h0);
    // the element one: limb 0 is one, every other limb zero
    push_header(4'h1, 16'h0102);
    push(32'h1);
    for (i = 1; i < JOB_WORDS; i = i + 1)
      push(32'h0);
  end

  // bridge chip: data only after usb_oe_n has been low for an edge
  reg chip_drive = 1'b0;
  reg [31:0] chip_word = 32'h0;
  reg host_open = 1'b0;
  assign usb_data = chip_drive ? chip_word : 32'hz;
  assign usb_be = chip_drive ? 4'hF : 4'hz;

  always @(posedge usb_clk) begin
    if (host_open && !usb_oe_n && !usb_rd_n && !usb_rxf_n)
      host_next = host_next + 1;
    usb_rxf_n <= !(host_open && host_next < host_count);
    chip_drive <= !usb_oe_n;
    chip_word <= host_next < host_count ? host_words[host_next] : 32'h0;
  end

  // device words, split into frames by their payload lengths
  integer frame_left = 0;
  integer restarts = 0, answers = 0, results = 0, others = 0;
  reg [3:0] frame_kind;
  reg [6:0] restart_number;

  always @(posedge usb_clk) begin
    if (!usb_wr_n && !usb_txe_n) begin
      if (frame_left > 0) begin
        frame_left = frame_left - 1;
        if (frame_kind == 4'hC)
          restart_number = usb_data[14:8];
        if (frame_left == 0)
          case (frame_kind)
            4'h8: results = results + 1;
            4'h9: answers = answers + 1;
            4'hC: restarts = restarts + 1;
            default: ;
          endcase
      end else if (usb_data != 32'h0) begin
        frame_kind = usb_data[27:24];
        case (frame_kind)
          4'h8: frame_left = 146;
          4'h9: frame_left = 2;
          4'hB, 4'hC: frame_left = 1;
          default: others = others + 1;
        endcase
        if (frame_kind == 4'hB)
          others = others + 1;
      end
    end
  end

  // every output pin and the listed control signals
  wire [26:0] pins = {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n, sdram_clk, sdram_cke,
                      sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_a, sdram_ba};
  wire [3:0] pins_dqm = sdram_dqm;
  wire [7:0] resets = {dut.rst_osc_n, dut.rst_core_n, dut.keep_core_n, dut.rst_reg_n, dut.rst_sdram_n,
                       dut.rst_bridge_n, dut.keep_bridge_n, dut.pll_locked};
  wire [41:0] controls = {
    dut.reg_ce, dut.bridge_alive, dut.quiesce_request, dut.quiesce, dut.freeze, dut.builder_idle,
    dut.rx_valid, dut.rx_ready, dut.tx_frame, dut.tx_valid, dut.tx_taken,
    dut.job_ready, dut.job_start, dut.job_write, dut.job_commit, dut.core_reg_push, dut.local_reg_push,
    dut.error_push, dut.frame_error, dut.record_add, dut.job_frame_valid, dut.request_valid,
    dut.answer_push, dut.core_answer_valid, dut.result_valid, dut.result_start, dut.result_write,
    dut.result_commit, dut.result_next, dut.result_release, dut.answer_valid, dut.remove,
    dut.local_answer_valid, dut.restart_sent, dut.reset_valid, dut.core_event,
    dut.job_valid, dut.job_ready_core, dut.res_valid, dut.res_ready, dut.psel, dut.penable};
  wire [2:0] parser_state = dut.parser.state;
  wire [2:0] builder_kind = dut.builder.kind;
  wire [10:0] controls_more = {dut.pwrite, dut.pready, dut.pslverr, dut.trace_valid, dut.trace_enable,
                               parser_state, builder_kind};

  reg released = 1'b0;
  integer samples = 0, unknown = 0;

  task report_unknown(input [8*12-1:0] group, input [63:0] value);
    begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("%t FAIL unknown %0s %b", $time, group, value);
    end
  endtask

  task sample;
    begin
      samples = samples + 1;
      if (^pins === 1'bx || ^pins_dqm === 1'bx) report_unknown("output pin", {pins, pins_dqm});
      if (^resets === 1'bx || resets != 8'hFF) report_unknown("reset", resets);
      if (^controls === 1'bx) report_unknown("control", controls);
      if (^controls_more === 1'bx) report_unknown("control", controls_more);
      // the last flags belong to the beat, so they count only with their valid
      if (dut.job_valid && dut.job_last === 1'bx || dut.res_valid && dut.res_last === 1'bx)
        report_unknown("last flag", {dut.job_valid, dut.job_last, dut.res_valid, dut.res_last});
      // bidirectional pins: never contended, and driven while the device writes
      if (^usb_data === 1'bx && !(usb_data === 32'hz)) report_unknown("usb_data", usb_data);
      if (!usb_wr_n && (^usb_data === 1'bx || ^usb_be === 1'bx)) report_unknown("usb_data", usb_data);
      if (^sdram_dq === 1'bx && !(sdram_dq === 32'hz)) report_unknown("sdram_dq", sdram_dq);
    end
  endtask

  always @(negedge usb_clk) if (released) sample;
  always @(negedge dut.clk_core) if (released) sample;

  real release_limit_us, run_us;
  integer link_ack;
  initial begin
    if (!$value$plusargs("release_limit_us=%f", release_limit_us)) release_limit_us = 300.0;
    if (!$value$plusargs("run_us=%f", run_us)) run_us = 40.0;
    if (!$value$plusargs("link_ack=%d", link_ack)) link_ack = 0;
    $timeformat(-6, 3, " us", 12);
    while (resets !== 8'hFF && $realtime < release_limit_us * 1000.0)
      #10;
    released = resets === 8'hFF;
    if (released)
      $display("%t every reset released", $time);
    else begin
      $display("FAIL: resets %b not all released after %0.0f us", resets, release_limit_us);
      $finish;
    end
    // the acknowledgement carries the restart number of the LINK_RESTART frame
    if (link_ack) begin
      while (restarts == 0 && $realtime < release_limit_us * 1000.0)
        #10;
      host_words[ack_slot] = {4'hA, 4'h5, 9'h0, restart_number, crc8({4'hA, 4'h5, 9'h0, restart_number})};
    end
    host_open = 1'b1;
    #(run_us * 1000.0);
    $display("%0d samples, device frames: %0d LINK_RESTART, %0d REG_DATA, %0d RESULT, %0d other",
             samples, restarts, answers, results, others);
    if (restarts == 0 || answers == 0 || results == 0)
      $display("FAIL: the device did not answer with LINK_RESTART, REG_DATA and RESULT");
    else if (others != 0)
      $display("FAIL: unexpected frames from the device");
    else if (unknown != 0)
      $display("FAIL: %0d samples with an unknown value", unknown);
    else
      $display("PASS: %0d samples without an unknown value after the reset release", samples);
    $finish;
  end

endmodule
