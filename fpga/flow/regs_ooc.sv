// the register target with the divided clock's FPGA wrapper, as in fexp_subsystem, for
// out-of-context timing: the bus side runs on the core clock behind the phase enable
module regs_ooc (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             psel_in,
  input  logic             penable_in,
  input  logic             pwrite_in,
  input  logic [11:0]      paddr_in,
  input  logic [31:0]      pwdata_in,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  input  logic [2:0][1:0]  ctx_state_in,
  input  logic [2:0][15:0] ctx_tag_in,
  input  logic             intake_busy_in,
  input  logic             intake_beat_in,
  input  logic             job_taken_in,
  input  logic             job_answered_in,
  input  logic             answer_pass_in,
  input  logic [3:0]       answer_error_in,

  output logic             load_mode,
  output logic             image_valid,
  output logic [7:0]       image_id,
  output logic [31:0]      cycle_limit,
  output logic             uprog_we,
  output logic [11:0]      uprog_waddr,
  output logic [71:0]      uprog_wdata
);

  logic             reg_clk, reg_ce;
  logic             psel, penable, pwrite;
  logic [11:0]      paddr;
  logic [31:0]      pwdata;
  logic [2:0][1:0]  ctx_state;
  logic [2:0][15:0] ctx_tag;
  logic             intake_busy, intake_beat, job_taken, job_answered, answer_pass;
  logic [3:0]       answer_error;

  // inputs pass a register, as they leave the register master and the subsystem's own units
  always_ff @(posedge clk) begin
    psel         <= psel_in;
    penable      <= penable_in;
    pwrite       <= pwrite_in;
    paddr        <= paddr_in;
    pwdata       <= pwdata_in;
    ctx_state    <= ctx_state_in;
    ctx_tag      <= ctx_tag_in;
    intake_busy  <= intake_busy_in;
    intake_beat  <= intake_beat_in;
    job_taken    <= job_taken_in;
    job_answered <= job_answered_in;
    answer_pass  <= answer_pass_in;
    answer_error <= answer_error_in;
  end

  clk_div2 u_reg_clock (clk, rst_n, reg_clk, reg_ce);

  fexp_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_ce       (reg_ce),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .ctx_state    (ctx_state),
    .ctx_tag      (ctx_tag),
    .intake_busy  (intake_busy),
    .intake_beat  (intake_beat),
    .job_taken    (job_taken),
    .job_answered (job_answered),
    .answer_pass  (answer_pass),
    .answer_error (answer_error),
    .load_mode    (load_mode),
    .image_valid  (image_valid),
    .image_id     (image_id),
    .cycle_limit  (cycle_limit),
    .uprog_we     (uprog_we),
    .uprog_waddr  (uprog_waddr),
    .uprog_wdata  (uprog_wdata)
  );

endmodule
