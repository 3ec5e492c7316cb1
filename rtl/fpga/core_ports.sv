module core_ports (
  input  logic        clk,
  input  logic        rst_n,

  // job buffer read side
  input  logic        job_frame_valid,
  input  logic [64:0] job_word,
  input  logic        job_first,
  output logic        job_next,

  // subsystem job port
  output logic        job_valid,
  input  logic        job_ready,
  output logic [63:0] job_data,
  output logic        job_last,

  // subsystem result port
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,
  input  logic        res_last,

  // result buffer write side
  input  logic        result_slot_ready,
  input  logic        result_open,
  input  logic        result_lost,
  output logic        result_start,
  output logic        result_write,
  output logic [63:0] result_data,
  output logic        result_commit
);

  // jobs: a frame is only visible once whole, so its beats never run dry
  assign job_valid = job_frame_valid || !job_first;
  assign job_data  = job_word[63:0];
  assign job_last  = job_word[64];
  assign job_next  = job_valid && job_ready;

  // results: a slot is taken at the first beat
  logic in_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                      in_frame <= 1'b0;
    else if (res_valid && res_ready) in_frame <= !res_last;
  end

  assign res_ready     = in_frame ? result_open : result_slot_ready;
  assign result_start  = res_valid && res_ready && !in_frame;
  assign result_write  = res_valid && res_ready;
  assign result_data   = res_data;
  assign result_commit = res_valid && res_ready && res_last && !result_lost;

endmodule
