`timescale 1ns / 1ps

// behavioural 16M x 32 SDR SDRAM that checks the part's rules; every broken rule is an $error
module sdram_part #(
  parameter realtime T_AC_CL2 = 6.0,
  parameter realtime T_AC_CL3 = 5.4,
  parameter realtime T_OH     = 2.5,
  parameter realtime T_IS     = 1.5,
  parameter realtime T_IH     = 0.8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  output logic        driving
);

  localparam realtime T_RCD = 18.0, T_RP = 18.0, T_RAS = 42.0, T_RAS_MAX = 100000.0, T_RC = 60.0;
  localparam realtime T_RRD = 12.0, T_RFC = 60.0, T_POWER_UP = 200000.0;
  localparam realtime T_REFRESH_MAX = 9 * 7812.5;
  localparam int      T_WR_CYCLES = 2, T_MRD_CYCLES = 2;

  localparam logic [3:0] MODE = 4'b0000, REFRESH = 4'b0001, PRECHARGE = 4'b0010, ACTIVATE = 4'b0011;
  localparam logic [3:0] WRITE = 4'b0100, READ = 4'b0101, NOP = 4'b0111, DESELECT = 4'b1111;

  logic [31:0] memory [int unsigned];

  int violations = 0;
  task automatic violation(input string text);
    violations++;
    $error("SDRAM rule: %s", text);
  endtask

  // part state
  bit          powered = 0, precharged = 0, moded = 0;
  int          init_refreshes = 0;
  realtime     cke_rise = 0, last_refresh = 0, refresh_at = -1.0e9;
  longint      cycle = 0, mode_cycle = -100;
  int          cas_latency = 3, burst_length = 8;
  bit          open [4];
  logic [12:0] open_row [4];
  realtime     activated [4], precharged_at [4], last_activate = -1.0e9;
  longint      last_write_data [4], last_read [4];
  longint      column_busy_until = 0, last_read_command = -100;
  int          refreshes = 0;
  realtime     longest_refresh_gap = 0;

  // write burst in progress
  bit          write_on = 0;
  int          write_beat;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [8:0]  write_column;

  // read beats waiting for their edge
  typedef struct {
    longint      due;
    logic [31:0] key;
  } beat_t;
  beat_t read_queue [$];

  // input timing
  realtime last_edge = -1.0e9, period = 10.0, last_input_change = -1.0e9, last_dq_change = -1.0e9;
  bit      write_edge = 0;

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    if (powered && $realtime - last_edge < T_IH)
      violation($sformatf("hold: command or address changed %.3f ns after the edge", $realtime - last_edge));
    last_input_change = $realtime;
  end

  always @(dq) begin
    if (!driving) begin
      if (write_edge && $realtime - last_edge < T_IH)
        violation($sformatf("hold: write data changed %.3f ns after the edge", $realtime - last_edge));
      last_dq_change = $realtime;
    end
  end

  // output driver
  logic [31:0] out_value = '0;
  logic        out_on = 1'b0;
  int          beats_driven = 0;

  assign dq      = out_on ? out_value : 32'hz;
  assign driving = out_on;

  function automatic logic [31:0] address_word(input logic [12:0] row, input logic [1:0] bank,
                                               input logic [8:0] column);
    return {11'b0, row, bank, column} & 32'h00FF_FFFF;
  endfunction

  function automatic logic [8:0] burst_column(input logic [8:0] start, input int beat);
    logic [8:0] mask;
    mask = 9'(burst_length - 1);
    return (start & ~mask) | ((start + 9'(beat)) & mask);
  endfunction

  task automatic take_write_beat();
    logic [31:0] key, word;
    if ($realtime - last_dq_change < T_IS)
      violation($sformatf("setup: write data %.3f ns before the edge", $realtime - last_dq_change));
    write_edge = 1;
    key = address_word(write_row, write_bank, burst_column(write_column, write_beat));
    word = memory.exists(key) ? memory[key] : 32'h0;
    for (int i = 0; i < 4; i++) if (!dqm[i]) word[8*i +: 8] = dq[8*i +: 8];
    memory[key] = word;
    last_write_data[write_bank] = cycle;
    write_beat++;
    if (write_beat == burst_length) write_on = 0;
  endtask

  // a beat is valid from tAC after the edge before its own to tOH after it, and the bus carries
  // the inverse in between so that a capture at the wrong time is seen
  task automatic drive_beat(input logic [31:0] value, input bit enabled);
    realtime access;
    access = cas_latency == 2 ? T_AC_CL2 : T_AC_CL3;
    beats_driven++;
    fork
      begin
        #(access);
        out_value = value;
        out_on    = enabled;
        #(period - access + T_OH);
        beats_driven--;
        if (beats_driven == 0) out_on = 1'b0;
        else out_value = ~value;
      end
    join_none
  endtask

  logic [3:0] dqm_history [2];

  always @(posedge clk) begin
    realtime now;
    logic [3:0] command;
    now = $realtime;
    if (powered && now - last_input_change < T_IS)
      violation($sformatf("setup: command or address %.3f ns before the edge", now - last_input_change));
    if (last_edge > 0) period = now - last_edge;
    last_edge = now;
    write_edge = 0;
    cycle++;
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;

    if (!cke) begin
      if (powered && !cs_n) violation("command while CKE is low");
      powered = 0;
      precharged = 0;
      moded = 0;
      init_refreshes = 0;
      write_on = 0;
      read_queue.delete();
      for (int b = 0; b < 4; b++) open[b] = 0;
    end else begin
      if (!powered) begin
        powered = 1;
        cke_rise = now;
      end
      command = cs_n ? DESELECT : {1'b0, ras_n, cas_n, we_n};

      if (command != DESELECT && command != NOP) begin
        if (cycle - mode_cycle < T_MRD_CYCLES) violation("command inside tMRD");
        if (now - refresh_at < T_RFC) violation("command inside tRFC");
      end

      if (write_on) begin
        if (command == READ || command == WRITE) violation("write burst interrupted");
        take_write_beat();
      end

      case (command)
        ACTIVATE: begin
          if (!moded) violation("ACTIVE before initialization");
          if (open[ba]) violation($sformatf("ACTIVE to open bank %0d", ba));
          if (now - precharged_at[ba] < T_RP) violation("tRP");
          if (now - activated[ba] < T_RC) violation("tRC");
          if (now - last_activate < T_RRD) violation("tRRD");
          open[ba] = 1;
          open_row[ba] = a;
          activated[ba] = now;
          last_activate = now;
        end
        READ, WRITE: begin
          if (!moded) violation("READ or WRITE before initialization");
          if (!open[ba]) violation($sformatf("READ or WRITE to closed bank %0d", ba));
          if (now - activated[ba] < T_RCD) violation("tRCD");
          if (a[10]) violation("auto precharge is not expected");
          if (cycle < column_busy_until) violation("burst interrupted");
          column_busy_until = cycle + burst_length;
          if (command == WRITE) begin
            if (cycle - last_read_command < cas_latency + burst_length + 1)
              violation($sformatf("WRITE %0d cycles after READ, bus still turning",
                                  cycle - last_read_command));
            write_on = 1;
            write_beat = 0;
            write_bank = ba;
            write_row = open_row[ba];
            write_column = a[8:0];
            take_write_beat();
          end else begin
            for (int i = 0; i < burst_length; i++)
              read_queue.push_back('{cycle + cas_latency + i,
                                     address_word(open_row[ba], ba, burst_column(a[8:0], i))});
            last_read_command = cycle;
            last_read[ba] = cycle;
          end
        end
        PRECHARGE: begin
          for (int b = 0; b < 4; b++) begin
            if ((a[10] || ba == 2'(b)) && open[b]) begin
              if (now - activated[b] < T_RAS) violation($sformatf("tRAS bank %0d", b));
              if (cycle - last_write_data[b] < T_WR_CYCLES) violation($sformatf("tWR bank %0d", b));
              if (cycle - last_read[b] < burst_length) violation("read burst cut by PRECHARGE");
              if (write_on && write_bank == 2'(b)) violation("write burst cut by PRECHARGE");
              open[b] = 0;
              precharged_at[b] = now;
            end
          end
          if (!precharged) begin
            if (!a[10]) violation("first command after power-up is not PRECHARGE ALL");
            if (now - cke_rise < T_POWER_UP)
              violation($sformatf("power-up wait of %.0f ns", now - cke_rise));
            precharged = 1;
          end
        end
        REFRESH: begin
          if (!precharged) violation("AUTO REFRESH before PRECHARGE ALL");
          for (int b = 0; b < 4; b++) begin
            if (open[b]) violation("AUTO REFRESH with a bank open");
            if (now - precharged_at[b] < T_RP) violation("AUTO REFRESH inside tRP");
          end
          if (moded) begin
            if (now - last_refresh > longest_refresh_gap) longest_refresh_gap = now - last_refresh;
            refreshes++;
          end else begin
            init_refreshes++;
          end
          last_refresh = now;
          refresh_at = now;
        end
        MODE: begin
          if (!precharged || init_refreshes < 2) violation("LOAD MODE before PRECHARGE ALL and two refreshes");
          for (int b = 0; b < 4; b++) if (open[b]) violation("LOAD MODE with a bank open");
          case (a[2:0])
            3'b000: burst_length = 1;
            3'b001: burst_length = 2;
            3'b010: burst_length = 4;
            3'b011: burst_length = 8;
            default: violation("burst length not supported");
          endcase
          if (a[3]) violation("interleaved bursts are not supported");
          if (a[6:4] == 3'd2 || a[6:4] == 3'd3) cas_latency = int'(a[6:4]);
          else violation("CAS latency not supported");
          if (a[12:7] != '0) violation("reserved or single-write mode bits set");
          if (!moded) last_refresh = now;
          moded = 1;
          mode_cycle = cycle;
        end
        default: ;
      endcase

      if (moded && now - last_refresh > T_REFRESH_MAX)
        violation($sformatf("no refresh for %.0f ns", now - last_refresh));
      for (int b = 0; b < 4; b++)
        if (open[b] && now - activated[b] > T_RAS_MAX) violation("tRAS maximum");

      // the beat due at the next edge starts now; DQM masks it two edges ahead
      while (read_queue.size() > 0 && read_queue[0].due == cycle + 1) begin
        logic [31:0] key;
        key = read_queue[0].key;
        void'(read_queue.pop_front());
        drive_beat(memory.exists(key) ? memory[key] : 32'h0, dqm_history[1] == 4'h0);
      end
    end
  end

endmodule
