module tb_sdram_model;

  localparam logic [3:0] DESELECT = 4'b1111;
  localparam logic [3:0] NOP = 4'b0111;
  localparam logic [3:0] ACTIVE = 4'b0011;
  localparam logic [3:0] READ = 4'b0101;
  localparam logic [3:0] WRITE = 4'b0100;
  localparam logic [3:0] TERMINATE = 4'b0110;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH = 4'b0001;
  localparam logic [3:0] MODE = 4'b0000;

  localparam int ALL = 1 << 10;
  localparam int AUTO = 1 << 10;
  localparam logic [31:0] UNWRITTEN = 32'hDEADDEAD;

  // a tRC check needs a tighter figure, because tRAS + tRP already cover 60 ns
`ifdef STRICT_RC
  localparam realtime T_RC = 80.0;
`else
  localparam realtime T_RC = 60.0;
`endif
`ifdef CKE_RESETS
  localparam bit CKE_LOW_RESETS = 1'b1;
`else
  localparam bit CKE_LOW_RESETS = 1'b0;
`endif

  string fault;
  int errors;

  logic clk = 1'b0;
  bit clock_run = 1'b1;
  realtime half_period = 5.0;

  always begin
    #(half_period);
    if (clock_run || clk)
      clk = ~clk;
  end

  logic cke = 1'b0;
  logic cke_next = 1'b0;
  logic cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [12:0] a = '0;
  logic [1:0] ba = '0;
  logic [3:0] dqm = 4'hF;
  logic [31:0] dq_out = '0;
  logic dq_drive = 1'b0;
  wire [31:0] dq;

  assign dq = dq_drive ? dq_out : 'z;

  sdram_model #(.T_RC(T_RC), .CKE_LOW_RESETS(CKE_LOW_RESETS)) memory (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .a, .ba, .dqm, .dq
  );

  // controller view
  int cas_latency;
  int burst_length;
  int open_row[4];
  longint edge_number;
  logic [31:0] shadow[int unsigned];
  logic [31:0] expect_data[longint];
  logic [3:0] expect_mask[longint];
  int beats_checked;

  task automatic fail(input string what);
    errors++;
    $display("%0.1f ns tb ERROR %s", $realtime, what);
  endtask

  function automatic int unsigned location(input int bank, input int row, input int column);
    return {8'h00, 2'(bank), 13'(row), 9'(column)};
  endfunction

  function automatic logic [31:0] stored(input int bank, input int row, input int column);
    int unsigned key = location(bank, row, column);
    return shadow.exists(key) ? shadow[key] : UNWRITTEN;
  endfunction

  function automatic int burst_column(input int start, input int length, input int index);
    return (start & ~(length - 1)) | ((start + index) & (length - 1));
  endfunction

  // one clock edge: the pins change half a cycle ahead of it
  task automatic cycle(input logic [3:0] code, input int bank = 0, input int address = 0,
                       input logic [3:0] mask = 4'h0, input logic [31:0] data = '0, input bit drive = 1'b0,
                       input realtime late = 0.0);
    if (late > 0.0) begin
      @(posedge clk);
      #(late);
    end else begin
      @(negedge clk);
    end
    cke = cke_next;
    {cs_n, ras_n, cas_n, we_n} = code;
    ba = 2'(bank);
    a = 13'(address);
    dqm = mask;
    dq_out = data;
    dq_drive = drive;
    if (late == 0.0)
      @(posedge clk);
    edge_number++;
    if (expect_data.exists(edge_number) && drive) begin
      // read data under a write is the model's contention check
      expect_data.delete(edge_number);
      expect_mask.delete(edge_number);
    end else if (expect_data.exists(edge_number)) begin
      for (int lane = 0; lane < 4; lane++)
        if (!expect_mask[edge_number][lane] && dq[8*lane +: 8] !== expect_data[edge_number][8*lane +: 8])
          fail($sformatf("read data %08h at edge %0d, expected %08h (lane %0d)", dq, edge_number,
                         expect_data[edge_number], lane));
      if (memory.drive_enable != ~expect_mask[edge_number])
        fail($sformatf("read lanes %b driven at edge %0d, expected %b", memory.drive_enable, edge_number,
                       ~expect_mask[edge_number]));
      expect_data.delete(edge_number);
      expect_mask.delete(edge_number);
      beats_checked++;
    end else if (memory.drive_enable != 4'h0 && !dq_drive) begin
      fail($sformatf("read data driven at edge %0d with no read due", edge_number));
    end
  endtask

  task automatic idle(input int count);
    repeat (count) cycle(NOP);
  endtask

  task automatic activate(input int bank, input int row);
    cycle(ACTIVE, bank, row);
    open_row[bank] = row;
  endtask

  task automatic expect_beat(input longint at, input int bank, input int column, input logic [3:0] mask = 4'h0);
    expect_data[at] = stored(bank, open_row[bank], column);
    expect_mask[at] = mask;
  endtask

  task automatic read(input int bank, input int column, input int flags = 0);
    cycle(READ, bank, column | flags);
    for (int index = 0; index < burst_length; index++)
      expect_beat(edge_number + cas_latency + index, bank, burst_column(column, burst_length, index));
  endtask

  // a burst with one byte lane masked in beat masked_beat (none when negative)
  task automatic write(input int bank, input int column, input logic [31:0] seed, input int flags = 0,
                       input int masked_beat = -1, input int length = -1);
    if (length < 0)
      length = burst_length;
    for (int index = 0; index < length; index++) begin
      int column_now = burst_column(column, length, index);
      logic [31:0] data = seed ^ (32'h01010101 * (index + 1)) ^ {16'(column_now), 16'(bank)};
      logic [3:0] mask = (index == masked_beat) ? 4'b0100 : 4'b0000;
      int unsigned key = location(bank, open_row[bank], column_now);
      logic [31:0] word = stored(bank, open_row[bank], column_now);
      cycle(index == 0 ? WRITE : NOP, bank, index == 0 ? column | flags : 0, mask, data, 1'b1);
      for (int lane = 0; lane < 4; lane++)
        if (!mask[lane])
          word[8*lane +: 8] = data[8*lane +: 8];
      shadow[key] = word;
    end
  endtask

  task automatic refresh();
    cycle(REFRESH);
    idle(5);
  endtask

  task automatic load_mode(input int latency, input int length, input bit single = 1'b0);
    int code = (length == 1) ? 0 : (length == 2) ? 1 : (length == 4) ? 2 : 3;
    cycle(MODE, 0, (single ? 1 << 9 : 0) | latency << 4 | code);
    cas_latency = latency;
    burst_length = length;
    idle(1);
  endtask

  // idle with a refresh every 7.8 us
  task automatic idle_refreshing(input int microseconds);
    repeat (microseconds * 100 / 780) begin
      refresh();
      idle(774);
    end
  endtask

  task automatic power_up();
    cke_next = 1'b0;
    idle(100);
    cke_next = 1'b1;
    idle(fault == "init_wait" ? 15000 : 20000);
    if (fault == "init_order") begin
      activate(0, 1);
    end
    cycle(PRECHARGE, 0, ALL);
    idle(1);
    refresh();
    if (fault != "init_refresh")
      refresh();
    if (fault == "mode_bad") begin
      cycle(MODE, 0, 7'b0100111);
      idle(1);
    end
    if (fault == "cl_bad") begin
      cycle(MODE, 0, 7'b0010011);
      idle(1);
    end
    load_mode(2, 8);
  endtask

  task automatic bursts();
    // write two rows, read them back
    activate(0, 5);
    if (fault == "trcd") begin
      read(0, 0);
    end
    if (fault == "trrd") begin
      activate(1, 7);
    end else begin
      idle(1);
      activate(1, 7);
    end
    write(0, 0, 32'h11110000, 0, 3);
    write(1, 8, 32'h22220000);
    write(0, 16, 32'h33330000, 0, 6);
    read(0, 0);
    if (fault == "suspend") begin
      cke_next = 1'b0;
    end
    idle(7);
    read(1, 8);
    idle(1);
    read(0, 16);
    if (fault == "data") begin
      expect_data[edge_number + cas_latency] ^= 32'h00000100;
    end
    idle(9);

    // a burst starting inside its block wraps within it
    write(1, 37, 32'h44440000);
    if (fault == "twr") begin
      cycle(PRECHARGE, 1);
    end
    idle(1);
    read(1, 35);
    idle(9);
    cycle(PRECHARGE, 0, ALL);
    if (fault == "trp") begin
      activate(0, 5);
    end
    idle(1);

    // auto precharge in both directions, then reopen the bank
    activate(2, 100);
    if (fault == "tras") begin
      idle(1);
      cycle(PRECHARGE, 2);
    end
    idle(1);
    write(2, 64, 32'h55550000, AUTO);
    if (fault == "precharge_auto") begin
      cycle(PRECHARGE, 2);
    end
    idle(1);
    if (fault == "act_open") begin
      activate(3, 9);
      idle(1);
      activate(3, 9);
    end
    idle(2);
    activate(2, 100);
    idle(1);
    read(2, 64, AUTO);
    idle(13);
    activate(2, 100);
    if (fault == "refresh_open") begin
      cycle(REFRESH);
    end
    idle(4);
    cycle(PRECHARGE, 2);
    idle(1);

    // burst terminate and a write that interrupts a read, masked two edges ahead
    activate(3, 12);
    idle(1);
    write(3, 0, 32'h66660000);
    idle(1);
    read(3, 0);
    cycle(TERMINATE);
    for (longint at = edge_number + cas_latency; at < edge_number + 16; at++) begin
      expect_data.delete(at);
      expect_mask.delete(at);
    end
    idle(3);
    cycle(READ, 3, 0);
    expect_beat(edge_number + 2, 3, 0);
    expect_beat(edge_number + 3, 3, 1);
    expect_beat(edge_number + 4, 3, 2, fault == "contention" ? 4'h0 : 4'hF);
    if (fault == "contention") begin
      idle(3);
    end else begin
      cycle(NOP);
      cycle(NOP, 0, 0, 4'hF);
      cycle(NOP);
    end
    write(3, 8, 32'h77770000);
    idle(1);
    read(3, 2);
    idle(9);
    cycle(PRECHARGE, 0, ALL);
    idle(1);

    // timing corner cases at exactly the minimum figures
    if (fault == "read_idle") begin
      read(1, 0);
    end
    if (fault == "self_refresh") begin
      cke_next = 1'b0;
    end
    cycle(REFRESH);
    if (fault == "trfc") begin
      activate(0, 1);
    end
    idle(5);
    if (fault == "tmrd") begin
      cycle(MODE, 0, 7'b0100011);
      activate(0, 1);
    end
    load_mode(2, 8);
    idle(1);
    activate(0, 1);
    idle(4);
    cycle(PRECHARGE, 0);
    idle(1);
    activate(0, 1);
    idle(1);
    activate(1, 1);
    idle(1);
    if (fault == "hold") begin
      cycle(NOP, 0, 1, 4'h0, '0, 1'b0, 0.5);
    end
    if (fault == "setup") begin
      cycle(NOP, 0, 2, 4'h0, '0, 1'b0, 9.0);
    end
    if (fault == "tck") begin
      half_period = 4.5;
    end
    idle(4);
    half_period = 5.0;
    cycle(PRECHARGE, 0);
    idle(1);
    cycle(PRECHARGE, 1);
    idle(1);
    if (fault == "cke_exit") begin
      cke_next = 1'b0;
      idle(10);
      cke_next = 1'b1;
      activate(0, 1);
    end
  endtask

  task automatic refresh_limits();
    // eight refreshes postponed, then caught up
    idle_refreshing(20);
    idle(fault == "refresh" ? 8000 : 6100);
    repeat (8) refresh();
    idle_refreshing(10);

    // eight refreshes ahead, then a row left open for 90 us, the longest the refresh debt allows
    repeat (8) refresh();
    activate(0, 3);
    idle(fault == "tras_max" ? 10050 : 9000);
    cycle(PRECHARGE, 0);
    idle(1);
    repeat (8) refresh();
    idle_refreshing(10);
  endtask

  task automatic latency_three();
    load_mode(3, 4);
    activate(1, 77);
    idle(1);
    write(1, 4, 32'h88880000, 0, 1);
    read(1, 4);
    idle(2);
    read(1, 6);
    idle(6);
    cycle(PRECHARGE, 0, ALL);
    idle(1);

    // single location writes
    load_mode(3, 4, 1'b1);
    activate(1, 77);
    idle(1);
    write(1, 9, 32'h99990000, 0, -1, 1);
    idle(1);
    read(1, 8);
    idle(6);
    cycle(PRECHARGE, 0, ALL);
    idle(2);

    // power-down with every bank idle
    cke_next = 1'b0;
    idle(200);
    cke_next = 1'b1;
    idle(1);
    refresh();
  endtask

  // the clock stops, as in a controller reset: the model wants the power-up sequence again
  task automatic clock_stop();
    cke_next = 1'b0;
    idle(2);
    clock_run = 1'b0;
    #2000;
    clock_run = 1'b1;
    power_up();
    activate(0, 5);
    idle(1);
    read(0, 0);
    idle(9);
    cycle(PRECHARGE, 0, ALL);
    idle(1);
    refresh();
  endtask

  // CKE dropped as in a controller reset, with the clock running: the power-up sequence again
  task automatic cke_reset();
    activate(1, 20);
    idle(1);
    write(1, 0, 32'hAAAA0000);
    idle(1);
    cke_next = 1'b0;
    idle(50);
    shadow.delete();
    if (fault == "cke_reinit") begin
      cke_next = 1'b1;
      idle(10);
      activate(1, 20);
    end
    power_up();
    activate(1, 20);
    idle(1);
    read(1, 0);
    idle(9);
    cycle(PRECHARGE, 0, ALL);
    idle(1);
    refresh();
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    $display("fault %s", fault);
    power_up();
`ifdef CKE_RESETS
    cke_reset();
`else
    bursts();
    refresh_limits();
    latency_three();
    shadow.delete();
    clock_stop();
`endif
    idle(20);
    if (expect_data.size() != 0)
      fail($sformatf("%0d read beats never seen", expect_data.size()));
    if (errors == 0 && memory.violations == 0 && memory.state_losses == 1) begin
      $display("PASS %0d beats checked, %0d refreshes, %0.1f us", beats_checked, memory.refreshes,
               $realtime / 1000.0);
      $finish;
    end else begin
      $fatal(1, "FAIL %0d testbench errors, %0d model violations, %0d state losses", errors,
             memory.violations, memory.state_losses);
    end
  end

endmodule
