`timescale 1ns / 1ps

// SDR SDRAM data for the four-state run: commands, bursts and CAS latency only, and row 0 of each
// bank, which holds the trace ring up to 2,048 words; the timing rules are checked elsewhere
module sdram_array #(
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.5
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [12:0] a,
  input  wire [1:0]  ba,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq,
  output reg         driving
);

  localparam [3:0] MODE = 4'b0000, REFRESH = 4'b0001, PRECHARGE = 4'b0010, ACTIVATE = 4'b0011;
  localparam [3:0] WRITE = 4'b0100, READ = 4'b0101;

  reg [31:0] memory [0:2047];
  reg [12:0] open_row [0:3];
  reg [31:0] out_value;

  // commands seen, and accesses outside row 0, which this array cannot hold
  integer modes = 0, refreshes = 0, precharges = 0, activates = 0, reads = 0, writes = 0;
  integer unknown_commands = 0, outside = 0;
  integer cas_latency = 3;
  integer cycle = 0;

  // write burst in progress, read beats by the edge at which they are due
  integer write_left = 0;
  reg [10:0] write_key;
  reg [15:0] read_due;
  reg [10:0] read_key [0:15];

  integer i;
  initial begin
    for (i = 0; i < 2048; i = i + 1)
      memory[i] = 32'hDEADDEAD;
    read_due = 16'h0;
    driving = 1'b0;
    out_value = 32'h0;
  end

  assign dq = driving ? out_value : 32'hz;

  reg [3:0] command;
  integer beat;

  always @(posedge clk) begin
    cycle = cycle + 1;
    command = cs_n ? 4'b1111 : {1'b0, ras_n, cas_n, we_n};

    if (cke === 1'b1 && ^{cs_n, ras_n, cas_n, we_n} === 1'bx)
      unknown_commands = unknown_commands + 1;

    // write beats take the data at their own edge, bytes under DQM kept
    if (write_left > 0) begin
      for (i = 0; i < 4; i = i + 1)
        if (!dqm[i])
          memory[write_key][8*i +: 8] = dq[8*i +: 8];
      write_key = {write_key[10:9], write_key[8:3], write_key[2:0] + 3'd1};
      write_left = write_left - 1;
    end

    if (cke === 1'b1)
      case (command)
        MODE: begin
          modes = modes + 1;
          cas_latency = a[6:4];
        end
        REFRESH:   refreshes = refreshes + 1;
        PRECHARGE: precharges = precharges + 1;
        ACTIVATE: begin
          activates = activates + 1;
          open_row[ba] = a;
        end
        WRITE: begin
          writes = writes + 1;
          if (open_row[ba] != 13'h0)
            outside = outside + 1;
          write_key = {ba, a[8:0]};
          for (i = 0; i < 4; i = i + 1)
            if (!dqm[i])
              memory[write_key][8*i +: 8] = dq[8*i +: 8];
          write_key = {write_key[10:9], write_key[8:3], write_key[2:0] + 3'd1};
          write_left = 7;
        end
        READ: begin
          reads = reads + 1;
          if (open_row[ba] != 13'h0)
            outside = outside + 1;
          for (beat = 0; beat < 8; beat = beat + 1) begin
            read_due[(cycle + cas_latency + beat) % 16] = 1'b1;
            read_key[(cycle + cas_latency + beat) % 16] = {ba, a[8:3], 3'(a[2:0] + beat)};
          end
        end
        default: ;
      endcase

    // a beat due at the next edge is valid from tAC after this one to tOH after the next
    if (read_due[(cycle + 1) % 16]) begin
      read_due[(cycle + 1) % 16] = 1'b0;
      out_value <= #(T_AC) memory[read_key[(cycle + 1) % 16]];
      driving <= #(T_AC) 1'b1;
    end else if (driving) begin
      driving <= #(T_OH) 1'b0;
    end
  end

endmodule
