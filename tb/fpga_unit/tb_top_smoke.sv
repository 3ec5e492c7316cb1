`timescale 1ns / 1ps

module tb_top_smoke;

  // clocks
  logic clk_osc = 0, usb_clk = 0;
  bit   usb_clock_on = 1;
  real  usb_half = 5.0;

  always #20ns clk_osc = ~clk_osc;
  always begin
    #(usb_half * 1ns);
    if (usb_clock_on) usb_clk = ~usb_clk;
  end
  always #3us usb_half = 4.9 + ($urandom % 3) * 0.1;

  // pins
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_rxf_n, usb_txe_n;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  wire  [31:0] sdram_dq;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire  [3:0]  sdram_dqm;

  nandina_fexp_top dut (
    .clk_osc(clk_osc), .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be),
    .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n),
    .usb_wakeup_n(1'b1),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_a(sdram_a), .sdram_ba(sdram_ba), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

  // sdram part behind the board's nominal delays: every line to the part 3.7 ns, dq back 0.45 ns
  logic        part_clk, part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n;
  logic [12:0] part_a;
  logic [1:0]  part_ba;
  logic [3:0]  part_dqm;
  wire  [31:0] part_dq;
  logic        part_driving, fpga_driving;
  logic [31:0] to_part, to_fpga;
  logic        to_part_on = 0, to_fpga_on = 0;

  // transport delays, because Verilator loses edges of an intra-assignment delay longer than a pulse
  task automatic later_to_part(input logic [23:0] lines, input logic [31:0] data, input logic drive);
    fork
      begin
        #3.7ns;
        {part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_a, part_ba, part_dqm} = lines;
        to_part    = data;
        to_part_on = drive;
      end
    join_none
  endtask

  task automatic later_clock(input logic level);
    fork begin #3.7ns; part_clk = level; end join_none
  endtask

  task automatic later_to_fpga(input logic [31:0] data, input logic drive);
    fork
      begin
        #0.45ns;
        to_fpga    = data;
        to_fpga_on = drive;
      end
    join_none
  endtask

  assign fpga_driving = dut.store.controller.g_dq[0].pin.drive_q;

  always @(sdram_clk) later_clock(sdram_clk);
  always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_a or sdram_ba
           or sdram_dqm or sdram_dq or fpga_driving)
    later_to_part({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_a, sdram_ba, sdram_dqm},
                  sdram_dq, fpga_driving);
  always @(part_dq or part_driving) later_to_fpga(part_dq, part_driving);

  assign part_dq  = to_part_on ? to_part : 32'hz;
  assign sdram_dq = to_fpga_on ? to_fpga : 32'hz;

  sdram_part part (
    .clk(part_clk), .cke(part_cke), .cs_n(part_cs_n), .ras_n(part_ras_n), .cas_n(part_cas_n),
    .we_n(part_we_n), .ba(part_ba), .a(part_a), .dqm(part_dqm), .dq(part_dq), .driving(part_driving));

  int errors = 0;
  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("%t FAIL: %s", $time, text);
  endfunction

  always @(posedge sdram_clk) if (to_part_on && to_fpga_on) fail("both ends drive DQ");

  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] value = 0;
    for (int i = 23; i >= 0; i--)
      value = (value[7] ^ data[i]) ? ({value[6:0], 1'b0} ^ 8'h07) : {value[6:0], 1'b0};
    return value;
  endfunction

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [15:0] tag);
    return {4'hA, kind, tag, crc8({4'hA, kind, tag})};
  endfunction

  // host model of the bridge chip
  logic [31:0] to_device [$];
  logic [31:0] from_device [$];
  bit          host_full = 0;
  logic [31:0] presented;

  assign presented = to_device.size() > 0 ? to_device[0] : 32'h0;
  assign usb_data  = !usb_oe_n ? presented : 32'hz;
  assign usb_be    = !usb_oe_n ? 4'hF : 4'hz;

  always @(posedge usb_clk) begin
    if (!usb_oe_n && !usb_rd_n && !usb_rxf_n && to_device.size() > 0) void'(to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) begin
      if ($isunknown(usb_data)) fail("unknown word written by the device");
      from_device.push_back(usb_data);
    end
    usb_rxf_n <= 1'b0;
    usb_txe_n <= host_full || ($urandom % 6) == 0;
  end

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  // no two drivers on the data bus
  always @(posedge usb_clk) if (!usb_oe_n && dut.pins.g_data[0].pin.drive_q) fail("bus driven by both sides");

  // registered flags in the bridge domain: the record's hold is exact, the registers' ready
  // may only be late
  always @(negedge usb_clk) begin
    if (dut.record.hold != (dut.record.state != dut.record.IDLE)) fail("record hold differs from its state");
    if (dut.registers.ready && (dut.registers.pending || dut.registers.answer_valid ||
                                dut.registers.reset_valid || dut.registers.reset_ack_seen))
      fail("register target ready while busy");
  end

  // received frames
  typedef struct {
    logic [3:0]  kind;
    logic [15:0] tag;
    logic [31:0] payload [$];
  } frame_t;

  frame_t frames [$];

  function automatic int payload_length(input logic [3:0] kind);
    case (kind)
      4'h8: return 146;
      4'h9: return 2;
      4'hA: return 257;
      4'hB, 4'hC: return 1;
      default: return -1;
    endcase
  endfunction

  always @(posedge usb_clk) begin
    if (from_device.size() > 0) begin
      logic [31:0] first;
      int length;
      first = from_device[0];
      length = payload_length(first[27:24]);
      if (first[31:28] != 4'hA || first[7:0] != crc8(first[31:8]) || length < 0) begin
        fail($sformatf("bad header %08h from the device", first));
        void'(from_device.pop_front());
      end else if (from_device.size() > length) begin
        frame_t frame;
        frame.payload.delete();
        frame.kind = first[27:24];
        frame.tag  = first[23:8];
        void'(from_device.pop_front());
        for (int i = 0; i < length; i++) frame.payload.push_back(from_device.pop_front());
        frames.push_back(frame);
      end
    end
  end

  // host actions
  logic [31:0] jobs [int];

  task automatic send_idle(input int count);
    repeat (count) to_device.push_back(32'h0);
  endtask

  task automatic send_job(input logic [15:0] tag);
    to_device.push_back(header(4'h1, tag));
    for (int i = 0; i < 144; i++) begin
      jobs[tag * 256 + i] = $urandom;
      to_device.push_back(jobs[tag * 256 + i]);
    end
  endtask

  task automatic send_register(input logic [15:0] tag, input bit write, input logic [11:0] address,
                               input logic [31:0] data);
    to_device.push_back(header(write ? 4'h2 : 4'h3, tag));
    to_device.push_back({20'h0, address});
    if (write) to_device.push_back(data);
  endtask

  task automatic wait_frames(input int count, input time limit);
    time start;
    start = $time;
    while (frames.size() < count && $time - start < limit) @(posedge clk_osc);
    if (frames.size() < count) fail($sformatf("%0d frames after %0t, %0d expected", frames.size(), limit, count));
  endtask

  // the restart word is checked whole, then acknowledged after an idle run
  task automatic acknowledge(input logic [31:0] word);
    send_idle(200);
    to_device.push_back(header(4'h5, {9'h0, word[14:8]}));
  endtask

  task automatic expect_restart(input logic [31:0] word);
    frame_t frame;
    if (frames.size() == 0) begin
      fail("no LINK_RESTART");
      return;
    end
    frame = frames.pop_front();
    if (frame.kind != 4'hC || frame.payload[0] != word)
      fail($sformatf("frame type %h payload %08h, LINK_RESTART %08h expected",
                     frame.kind, frame.payload[0], word));
    acknowledge(frame.payload[0]);
  endtask

  task automatic expect_register(input logic [15:0] tag, input logic [11:0] address,
                                 input logic [31:0] data, input bit error);
    frame_t frame;
    int index = -1;
    foreach (frames[i]) if (frames[i].kind == 4'h9 && frames[i].tag == tag && index < 0) index = i;
    if (index < 0) begin
      fail($sformatf("no REG_DATA for tag %04h", tag));
      return;
    end
    frame = frames[index];
    frames.delete(index);
    if (frame.payload[0] != {error, 19'h0, address} || frame.payload[1] != data)
      fail($sformatf("REG_DATA tag %04h: %08h %08h, expected %08h %08h", tag, frame.payload[0],
                     frame.payload[1], {error, 19'h0, address}, data));
  endtask

  // returns the status of the result for tag, or -1
  function automatic int take_result(input logic [15:0] tag);
    frame_t frame;
    int index = -1;
    foreach (frames[i]) if (frames[i].kind == 4'h8 && frames[i].tag == tag && index < 0) index = i;
    if (index < 0) return -1;
    frame = frames[index];
    frames.delete(index);
    if (frame.payload[0][7:4] == 4'd0) begin
      if (frame.payload[1] != 32'd300) fail($sformatf("result %04h cycle count %0d", tag, frame.payload[1]));
      for (int i = 0; i < 144; i++)
        if (frame.payload[2 + i] != jobs[tag * 256 + i]) begin
          fail($sformatf("result %04h word %0d is %08h, expected %08h", tag, i, frame.payload[2 + i],
                         jobs[tag * 256 + i]));
          break;
        end
    end else begin
      for (int i = 0; i < 145; i++)
        if (frame.payload[1 + i] != 0) fail($sformatf("error result %04h has a nonzero word", tag));
    end
    return int'(frame.payload[0][15:0]);
  endfunction

  task automatic expect_result(input logic [15:0] tag, input logic [15:0] status);
    int seen;
    seen = take_result(tag);
    if (seen < 0) fail($sformatf("no RESULT for tag %04h", tag));
    else if (seen[15:0] != status) fail($sformatf("RESULT %04h status %04h, expected %04h", tag, seen, status));
  endtask

  // trace readback
  task automatic read_register(input logic [15:0] tag, input logic [11:0] address,
                               output logic [31:0] data);
    int index = -1;
    time start;
    send_register(tag, 0, address, 0);
    start = $time;
    while (index < 0 && $time - start < 50us) begin
      @(posedge clk_osc);
      foreach (frames[i]) if (frames[i].kind == 4'h9 && frames[i].tag == tag && index < 0) index = i;
    end
    data = 'x;
    if (index < 0) begin
      fail($sformatf("no REG_DATA for tag %04h", tag));
      return;
    end
    data = frames[index].payload[1];
    frames.delete(index);
  endtask

  logic [15:0] status_tag = 16'h0800;

  task automatic wait_trace_ready(input time limit);
    logic [31:0] status;
    time start;
    start = $time;
    do begin
      read_register(status_tag, 12'h81C, status);
      status_tag++;
      if (!status[27]) #10us;
    end while (!status[27] && $time - start < limit);
    if (!status[27]) fail($sformatf("TRACE_STATUS %08h, READY not set after %0t", status, limit));
  endtask

  task automatic send_trace_read(input logic [15:0] tag, input logic [31:0] address,
                                 input logic [31:0] count);
    to_device.push_back(header(4'h4, tag));
    to_device.push_back(address);
    to_device.push_back(count);
  endtask

  int          trace_frames = 0;
  logic [31:0] ring_status, ring_first;

  // takes the TRACE_DATA frames of one read in order and checks their addresses
  task automatic expect_trace(input logic [15:0] tag, input logic [23:0] address, input int count,
                              ref logic [31:0] words [$]);
    int index;
    for (int chunk = 0; chunk < count; chunk++) begin
      index = -1;
      foreach (frames[i]) if (frames[i].kind == 4'hA && frames[i].tag == tag && index < 0) index = i;
      if (index < 0) begin
        fail($sformatf("TRACE_DATA %0d of %0d for tag %04h missing", chunk + 1, count, tag));
        return;
      end
      if (frames[index].payload[0] != {8'h0, address[23:8] + 16'(chunk), 8'h0})
        fail($sformatf("TRACE_DATA tag %04h chunk %0d at %08h, expected %06h", tag, chunk,
                       frames[index].payload[0], {address[23:8] + 16'(chunk), 8'h0}));
      for (int i = 1; i < 257; i++) words.push_back(frames[index].payload[i]);
      frames.delete(index);
      trace_frames++;
    end
    foreach (frames[i]) if (frames[i].kind == 4'hA && frames[i].tag == tag)
      fail($sformatf("more than %0d TRACE_DATA frames for tag %04h", count, tag));
  endtask

  // the frames of a cut read: the first chunks in order, as many as were sent
  function automatic int count_trace(input logic [15:0] tag);
    int count = 0;
    foreach (frames[i]) if (frames[i].kind == 4'hA && frames[i].tag == tag) count++;
    return count;
  endfunction

  task automatic expect_error(input logic [7:0] reason, input logic [15:0] tag);
    int index = -1;
    foreach (frames[i]) if (frames[i].kind == 4'hB && index < 0) index = i;
    if (index < 0) begin
      fail($sformatf("no ERROR reason %0d for tag %04h", reason, tag));
      return;
    end
    if (frames[index].payload[0][7:0] != reason || frames[index].tag != tag)
      fail($sformatf("ERROR tag %04h word %08h, reason %0d tag %04h expected", frames[index].tag,
                     frames[index].payload[0], reason, tag));
    acknowledge(frames[index].payload[0]);
    frames.delete(index);
  endtask

  // scenario
  initial begin
    // power-on: the link restarts once the bridge clock has run for 100 us
    wait_frames(1, 200us);
    expect_restart(32'h00000101);

`ifdef REAL_SUBSYSTEM
    // the subsystem itself, with no microprogram image: ports and register bus only
    send_register(16'h0001, 0, 12'h000, 0);
    send_register(16'h0002, 0, 12'h008, 0);
    send_job(16'h0100);
    send_idle(20);
    wait_frames(3, 200us);
    expect_register(16'h0001, 12'h000, 32'h4E460001, 0);
    expect_register(16'h0002, 12'h008, 32'h0, 0);
    // random limbs are not below p, and LIMB_RANGE comes before NO_IMAGE
    expect_result(16'h0100, 16'h0010);
    if (frames.size() != 0) fail($sformatf("%0d unexpected frames", frames.size()));
    if (part.violations != 0) fail($sformatf("%0d SDRAM rule violations", part.violations));
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: top-level smoke test with the subsystem");
    $finish;
`endif

    // normal path: jobs, core and prototype registers
    send_job(16'h0100);
    send_register(16'h0001, 0, 12'h000, 0);
    send_register(16'h0002, 1, 12'h00C, 32'h5A5A0001);
    send_register(16'h0003, 0, 12'h00C, 0);
    send_register(16'h0004, 0, 12'h804, 0);
    send_register(16'h000D, 1, 12'h810, 32'h12345A03);
    send_register(16'h000E, 0, 12'h810, 0);
    send_register(16'h0005, 1, 12'h810, 32'h1);
    send_job(16'h0101);
    send_job(16'h0102);
    send_idle(20);
    wait_frames(10, 100us);
    expect_register(16'h0001, 12'h000, 32'h4E460001, 0);
    expect_register(16'h0002, 12'h00C, 32'h5A5A0001, 0);
    expect_register(16'h0003, 12'h00C, 32'h5A5A0001, 0);
    expect_register(16'h0004, 12'h804, 32'h0, 0);
    expect_register(16'h000D, 12'h810, 32'h12345A03, 0);
    expect_register(16'h000E, 12'h810, 32'h00001A03, 0);
    expect_register(16'h0005, 12'h810, 32'h1, 0);
    expect_result(16'h0100, 16'h0001);
    expect_result(16'h0101, 16'h0001);
    expect_result(16'h0102, 16'h0001);
    if (frames.size() != 0) begin
      fail($sformatf("%0d unexpected frames", frames.size()));
      foreach (frames[i]) $display("  frame type %h tag %04h word0 %08h", frames[i].kind, frames[i].tag, frames[i].payload[0]);
    end

    // a bad header gives an ERROR frame, and the parser waits for idle words and LINK_ACK
    to_device.push_back(32'hA1000000);
    to_device.push_back(header(4'h3, 16'h0EEE));
    to_device.push_back(32'h000);
    wait_frames(1, 50us);
    if (frames.size() > 0 && frames[0].kind == 4'hB && frames[0].payload[0] == 32'h01028201) begin
      acknowledge(frames[0].payload[0]);
      void'(frames.pop_front());
    end else begin
      fail("no ERROR frame with restart word 01028201 after a bad header");
    end
    send_register(16'h0006, 0, 12'h80C, 0);
    wait_frames(1, 50us);
    expect_register(16'h0006, 12'h80C, 32'h1, 0);

    // a prototype register answer and an ERROR waiting together: both are sent
    send_register(16'h000F, 0, 12'h804, 0);
    to_device.push_back(32'hA1000000);
    wait_frames(2, 50us);
    begin
      int index = -1;
      foreach (frames[i]) if (frames[i].kind == 4'hB && index < 0) index = i;
      if (index >= 0 && frames[index].payload[0] == 32'h01028301) begin
        acknowledge(frames[index].payload[0]);
        frames.delete(index);
      end else begin
        fail("no ERROR frame with restart word 01028301 beside a register answer");
      end
    end
    expect_register(16'h000F, 12'h804, 32'h0, 0);

    // bridge clock stops while results wait at the host: they come again flagged
    host_full = 1;
    send_job(16'h0200);
    send_job(16'h0201);
    send_idle(10);
    #40us;
    usb_clock_on = 0;
    #20us;
    to_device.delete();
    usb_clock_on = 1;
    host_full = 0;
    wait_frames(1, 300us);
    expect_restart(32'h02018402);
    send_register(16'h0007, 0, 12'h800, 0);
    send_register(16'h0008, 0, 12'h804, 0);
    wait_frames(4, 100us);
    expect_result(16'h0200, 16'h0003);
    expect_result(16'h0201, 16'h0001);
    expect_register(16'h0007, 12'h800, 32'h2, 0);
    expect_register(16'h0008, 12'h804, 32'h1, 0);
    send_register(16'h000C, 1, 12'h800, 32'h3);
    wait_frames(1, 100us);
    expect_register(16'h000C, 12'h800, 32'h3, 0);
    if (frames.size() != 0) fail($sformatf("%0d unexpected frames after the clock loss", frames.size()));

    // core reset alone while jobs run: each gets a CORE_RESET result
    send_job(16'h0300);
    send_job(16'h0301);
    send_idle(10);
    #3us;
    send_register(16'h0009, 1, 12'h818, 32'h1);
    send_idle(10);
    wait_frames(3, 100us);
    expect_register(16'h0009, 12'h818, 32'h1, 0);
    expect_result(16'h0300, 16'h0080);
    expect_result(16'h0301, 16'h0080);
    send_register(16'h000A, 0, 12'h800, 0);
    send_register(16'h000B, 0, 12'h808, 0);
    send_job(16'h0302);
    wait_frames(3, 100us);
    expect_register(16'h000A, 12'h800, 32'h1, 0);
    expect_register(16'h000B, 12'h808, 32'h1, 0);
    expect_result(16'h0302, 16'h0001);

    // core reset by a PLL lock loss while a result waits half sent at the pins: it
    // completes whole, and the job behind it gets CORE_RESET
    host_full = 1;
    send_job(16'h0500);
    send_job(16'h0501);
    send_idle(10);
    wait (dut.builder.kind == dut.builder.RESULT);
    #2us;
    dut.pll.unlock = 1'b1;
    #3us;
    dut.pll.unlock = 1'b0;
    #10us;
    host_full = 0;
    wait_frames(2, 100us);
    expect_result(16'h0500, 16'h0001);
    expect_result(16'h0501, 16'h0080);

    // bridge reset by request: LINK_RESTART with reason 3
    send_register(16'h000C, 1, 12'h818, 32'h4);
    send_idle(10);
    wait_frames(1, 300us);
    while (frames.size() > 0 && frames[0].kind == 4'h9) void'(frames.pop_front());
    wait_frames(1, 300us);
    expect_restart(32'h05018503);
    send_job(16'h0400);
    wait_frames(1, 100us);
    expect_result(16'h0400, 16'h0001);

    // a short capture of one job into a ring of 4,096 words, which starts with a timestamp
    begin
      logic [31:0] first [$], second [$], unused [$];
      logic [31:0] status;
      int          sent;
      wait_trace_ready(400us);
      send_register(16'h0010, 1, 12'h810, 32'h0);
      send_register(16'h0012, 1, 12'h810, 32'h00000C01);
      send_job(16'h0410);
      wait_frames(3, 100us);
      expect_register(16'h0010, 12'h810, 32'h0, 0);
      expect_register(16'h0012, 12'h810, 32'h00000C01, 0);
      expect_result(16'h0410, 16'h0001);
      send_register(16'h0013, 1, 12'h810, 32'h00000C00);
      wait_frames(1, 50us);
      expect_register(16'h0013, 12'h810, 32'h00000C00, 0);
      #10us;
      read_register(16'h0014, 12'h81C, status);
      if (status[27:24] != 4'b1000 || status[23:0] == '0 || status[2:0] != '0)
        fail($sformatf("TRACE_STATUS %08h after a capture", status));

      // read back with capture off: addresses wrap modulo 2^24, and a second read of the same
      // chunks gives the same words
      send_trace_read(16'h0700, 32'h00FFFF80, 32'd3);
      wait_frames(3, 100us);
      expect_trace(16'h0700, 24'hFFFF00, 3, first);
      send_trace_read(16'h0701, 32'h7FFFFF00, 32'd3);
      wait_frames(3, 100us);
      expect_trace(16'h0701, 24'hFFFF00, 3, second);
      if (first != second) fail("two reads of the same chunks differ");
      if (first.size() == 768 && first[256][15:12] != 4'hC)
        fail($sformatf("ring word 0 is %08h, not a timestamp", first[256]));
      ring_status = status;
      ring_first  = first.size() == 768 ? first[256] : 'x;

      // refused: a zero count, and a read while another has chunks to send
      send_trace_read(16'h0702, 32'h0, 32'd0);
      wait_frames(1, 50us);
      expect_error(8'd2, 16'h0702);
      host_full = 1;
      send_trace_read(16'h0703, 32'h200, 32'd2);
      send_trace_read(16'h0704, 32'h0, 32'd1);
      #20us;
      host_full = 0;
      wait_frames(3, 100us);
      expect_error(8'd2, 16'h0704);
      expect_trace(16'h0703, 24'h000200, 2, unused);

      // an sdram reset while chunks remain: the frame being sent completes, ERROR reason 4
      // follows and the rest of the read is dropped
      host_full = 1;
      send_trace_read(16'h0705, 32'h1000, 32'd6);
      #20us;
      send_register(16'h0011, 1, 12'h818, 32'h2);
      #20us;
      host_full = 0;
      wait_frames(3, 100us);
      sent = count_trace(16'h0705);
      if (sent < 1 || sent > 5) fail($sformatf("%0d TRACE_DATA frames of 6 before the cut", sent));
      expect_trace(16'h0705, 24'h001000, sent, unused);
      expect_error(8'd4, 16'h0705);
      expect_register(16'h0011, 12'h818, 32'h2, 0);
      wait_trace_ready(400us);
      send_trace_read(16'h0706, 32'h0, 32'd1);
      wait_frames(1, 100us);
      expect_trace(16'h0706, 24'h000000, 1, unused);
    end

    // a prototype register answer and an ERROR both waiting while the builder is held inside a
    // frame: the ERROR goes first and the answer must not be lost
    host_full = 1;
    send_register(16'h0710, 0, 12'h804, 0);
    send_register(16'h0711, 0, 12'h804, 0);
    to_device.push_back(32'hA1000000);
    #5us;
    host_full = 0;
    wait_frames(3, 50us);
    expect_error(8'd1, 16'h0000);
    expect_register(16'h0710, 12'h804, 32'h1, 0);
    expect_register(16'h0711, 12'h804, 32'h1, 0);

    if (frames.size() != 0) begin
      fail($sformatf("%0d unexpected frames at the end", frames.size()));
      foreach (frames[i]) $display("  frame type %h tag %04h word0 %08h", frames[i].kind, frames[i].tag, frames[i].payload[0]);
    end
    if (part.violations != 0) fail($sformatf("%0d SDRAM rule violations", part.violations));
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: top-level smoke test, %0d TRACE_DATA frames, TRACE_STATUS %08h and ring word 0 %08h after the capture, ended at %0t",
             trace_frames, ring_status, ring_first, $time);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
