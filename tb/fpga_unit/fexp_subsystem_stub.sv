// verilator lint_off DECLFILENAME
// stands in for the subsystem under its own module name
module fexp_subsystem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [63:0] job_data,
  input  logic        job_last,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,
  output logic        reg_clk,
  output logic        reg_ce,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        trace_valid,
  output logic [31:0] trace_data
);

  // stand-in: one job at a time, answered after a fixed delay with the job's limbs echoed
  localparam int DELAY = 300;

  typedef enum logic [1:0] {TAKE, RUN, SEND} state_e;

  state_e      state;
  logic [63:0] beats [128];
  logic [6:0]  index;
  logic [15:0] tag;
  logic [9:0]  timer;
  logic [31:0] image;

  assign job_ready = state == TAKE;
  assign res_valid = state == SEND;
  assign res_last  = index == 7'd72;
  assign res_data  = index == '0 ? {32'(DELAY), 8'h00, 8'h01, tag} : beats[index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TAKE;
      index <= '0;
      tag   <= '0;
      timer <= '0;
    end else begin
      case (state)
        TAKE: if (job_valid) begin
          if (index == '0) tag <= job_data[15:0];
          index <= job_last ? '0 : index + 1'b1;
          if (job_last) begin
            state <= RUN;
            timer <= 10'(DELAY);
          end
        end
        RUN: begin
          timer <= timer - 1'b1;
          if (timer == 10'd1) state <= SEND;
        end
        SEND: if (res_ready) begin
          index <= res_last ? '0 : index + 1'b1;
          if (res_last) state <= TAKE;
        end
        default: state <= TAKE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == TAKE && job_valid) beats[index] <= job_data;
  end

  // register bus
  assign reg_clk = clk;
  assign pready  = 1'b1;
  assign pslverr = psel && pwrite && paddr == 12'h018;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ce <= 1'b0;
      image  <= '0;
    end else begin
      reg_ce <= !reg_ce;
      if (reg_ce && psel && penable && pwrite && paddr == 12'h00C) image <= pwdata;
    end
  end

  always_comb begin
    case (paddr)
      12'h000: prdata = 32'h4E460001;
      12'h00C: prdata = image;
      default: prdata = '0;
    endcase
  end

  // one trace record per job start
  assign trace_valid = state == RUN && timer == 10'(DELAY);
  assign trace_data  = {16'h4000, tag};

endmodule
