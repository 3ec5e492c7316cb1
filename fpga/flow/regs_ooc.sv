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

  input  logic [3:0]       parity_operand_error_in,
  input  logic [1:0]       parity_operand_ctx_in,
  input  logic [3:0][8:0]  parity_operand_addr_in,
  input  logic [3:0][3:0]  parity_operand_group_in,
  input  logic             parity_operand_inv_in,
  input  logic             parity_word_error_in,
  input  logic [1:0]       parity_word_ctx_in,
  input  logic [11:0]      parity_word_pc_in,
  input  logic             parity_word_group_in,
  input  logic [5:0]       parity_readout_error_in,
  input  logic [1:0]       parity_readout_ctx_in,
  input  logic [3:0]       parity_readout_word_in,
  input  logic [3:0]       parity_readout_group_in,
  input  logic             inject_clear_in,
  input  logic             intake_inject_clear_in,

  output logic             load_mode,
  output logic             image_valid,
  output logic [7:0]       image_id,
  output logic [31:0]      cycle_limit,
  output logic             uprog_we,
  output logic [11:0]      uprog_waddr,
  output logic [71:0]      uprog_wdata,

  output logic             inject_armed_out,
  output logic [2:0]       inject_kind_out,
  output logic [1:0]       inject_ctx_out,
  output logic             inject_op_out,
  output logic [3:0]       inject_group_out,
  output logic [11:0]      inject_addr_out,
  output logic [15:0]      inject_count_out,
  output logic             inject_write_out
);

  logic             reg_clk, reg_ce;
  logic             psel, penable, pwrite;
  logic [11:0]      paddr;
  logic [31:0]      pwdata;
  logic [2:0][1:0]  ctx_state;
  logic [2:0][15:0] ctx_tag;
  logic             intake_busy, intake_beat, job_taken, job_answered, answer_pass;
  logic [3:0]       answer_error;
  logic [3:0]       parity_operand_error;
  logic [1:0]       parity_operand_ctx;
  logic [3:0][8:0]  parity_operand_addr;
  logic [3:0][3:0]  parity_operand_group;
  logic             parity_operand_inv;
  logic             parity_word_error;
  logic [1:0]       parity_word_ctx;
  logic [11:0]      parity_word_pc;
  logic             parity_word_group;
  logic [5:0]       parity_readout_error;
  logic [1:0]       parity_readout_ctx;
  logic [3:0]       parity_readout_word;
  logic [3:0]       parity_readout_group;
  logic             inject_clear, intake_inject_clear;
  logic             inject_armed, inject_op, inject_write;
  logic [2:0]       inject_kind;
  logic [1:0]       inject_ctx;
  logic [3:0]       inject_group;
  logic [11:0]      inject_addr;
  logic [15:0]      inject_count;

  // Inputs pass a register, as they leave the register master and the subsystem's own units. The
  // injection key passes one on the way out, because inject_armed and inject_write are decoded in
  // the request cycle and reach the sequencer and intake logic in the image.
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

    parity_operand_error <= parity_operand_error_in;
    parity_operand_ctx   <= parity_operand_ctx_in;
    parity_operand_addr  <= parity_operand_addr_in;
    parity_operand_group <= parity_operand_group_in;
    parity_operand_inv   <= parity_operand_inv_in;
    parity_word_error    <= parity_word_error_in;
    parity_word_ctx      <= parity_word_ctx_in;
    parity_word_pc       <= parity_word_pc_in;
    parity_word_group    <= parity_word_group_in;
    parity_readout_error <= parity_readout_error_in;
    parity_readout_ctx   <= parity_readout_ctx_in;
    parity_readout_word  <= parity_readout_word_in;
    parity_readout_group <= parity_readout_group_in;
    inject_clear         <= inject_clear_in;
    intake_inject_clear  <= intake_inject_clear_in;

    inject_armed_out <= inject_armed;
    inject_kind_out  <= inject_kind;
    inject_ctx_out   <= inject_ctx;
    inject_op_out    <= inject_op;
    inject_group_out <= inject_group;
    inject_addr_out  <= inject_addr;
    inject_count_out <= inject_count;
    inject_write_out <= inject_write;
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
    .uprog_wdata  (uprog_wdata),

    .parity_operand_error (parity_operand_error),
    .parity_operand_ctx   (parity_operand_ctx),
    .parity_operand_addr  (parity_operand_addr),
    .parity_operand_group (parity_operand_group),
    .parity_operand_inv   (parity_operand_inv),
    .parity_word_error    (parity_word_error),
    .parity_word_ctx      (parity_word_ctx),
    .parity_word_pc       (parity_word_pc),
    .parity_word_group    (parity_word_group),
    .parity_readout_error (parity_readout_error),
    .parity_readout_ctx   (parity_readout_ctx),
    .parity_readout_word  (parity_readout_word),
    .parity_readout_group (parity_readout_group),
    .inject_clear         (inject_clear),
    .intake_inject_clear  (intake_inject_clear),
    .inject_armed         (inject_armed),
    .inject_kind          (inject_kind),
    .inject_ctx           (inject_ctx),
    .inject_op            (inject_op),
    .inject_group         (inject_group),
    .inject_addr          (inject_addr),
    .inject_count         (inject_count),
    .inject_write         (inject_write)
  );

endmodule
