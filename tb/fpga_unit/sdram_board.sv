`timescale 1ns / 1ps

// board between the FPGA's SDRAM pins and the part: every line to the part is delayed by the FPGA
// clock to pad and the trace, DQ back by the trace alone, each DQ direction only while its end drives
module sdram_board #(
  parameter realtime OUT_DELAY  = 3.7,
  parameter realtime BACK_DELAY = 0.45
) (
  input  wire        fpga_clk,
  input  wire        fpga_cke,
  input  wire        fpga_cs_n,
  input  wire        fpga_ras_n,
  input  wire        fpga_cas_n,
  input  wire        fpga_we_n,
  input  wire [12:0] fpga_a,
  input  wire [1:0]  fpga_ba,
  input  wire [3:0]  fpga_dqm,
  inout  wire [31:0] fpga_dq,
  input  wire        fpga_drive,
  output logic        part_clk,
  output logic        part_cke,
  output logic        part_cs_n,
  output logic        part_ras_n,
  output logic        part_cas_n,
  output logic        part_we_n,
  output logic [12:0] part_a,
  output logic [1:0]  part_ba,
  output logic [3:0]  part_dqm,
  inout  wire  [31:0] part_dq,
  input  wire         part_drive
);

  realtime out_delay  = OUT_DELAY;
  realtime back_delay = BACK_DELAY;
  realtime clock_skew = 0.0;

  // plusargs move the board to a corner of the budget
  initial begin
    if ($value$plusargs("out_delay=%f", out_delay)) ;
    if ($value$plusargs("back_delay=%f", back_delay)) ;
    if ($value$plusargs("clock_skew=%f", clock_skew)) ;
    $display("sdram_board: out %.2f ns, back %.2f ns, clock skew %.2f ns", out_delay, back_delay, clock_skew);
    part_clk = 1'b0;
    part_cke = 1'b0;
    {part_cs_n, part_ras_n, part_cas_n, part_we_n} = 4'hF;
    part_a = '0;
    part_ba = '0;
    part_dqm = 4'hF;
  end

  logic [31:0] to_part = '0, to_fpga = '0;
  logic        to_part_on = 1'b0, to_fpga_on = 1'b0;

  // transport delays: Verilator loses edges of an intra-assignment delay longer than the pulse
  task automatic later_clock(input logic level);
    fork
      begin
        #(out_delay + clock_skew);
        part_clk = level;
      end
    join_none
  endtask

  task automatic later_to_part(input logic [23:0] lines, input logic [31:0] data, input logic drive);
    fork
      begin
        #(out_delay);
        {part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_a, part_ba, part_dqm} = lines;
        to_part = data;
        to_part_on = drive;
      end
    join_none
  endtask

  task automatic later_to_fpga(input logic [31:0] data, input logic drive);
    fork
      begin
        #(back_delay);
        to_fpga = data;
        to_fpga_on = drive;
      end
    join_none
  endtask

  always @(fpga_clk) later_clock(fpga_clk);
  always @(fpga_cke or fpga_cs_n or fpga_ras_n or fpga_cas_n or fpga_we_n or fpga_a or fpga_ba or fpga_dqm
           or fpga_dq or fpga_drive)
    later_to_part({fpga_cke, fpga_cs_n, fpga_ras_n, fpga_cas_n, fpga_we_n, fpga_a, fpga_ba, fpga_dqm}, fpga_dq,
                  fpga_drive);
  always @(part_dq or part_drive) later_to_fpga(part_dq, part_drive);

  assign part_dq = to_part_on ? to_part : 32'hz;
  assign fpga_dq = to_fpga_on ? to_fpga : 32'hz;

  int contentions = 0;
  always @(posedge fpga_clk) if (to_part_on && to_fpga_on) contentions++;

endmodule
