module seq_miter
  import fexp_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [2:0]           ctx_start,
  input logic [15:0]          start_tag,
  input logic [31:0]          cycle_limit,
  input logic                 uprog_we,
  input logic [11:0]          uprog_waddr,
  input logic [71:0]          uprog_wdata,
  input logic [ADD_LANES-1:0] add_flag,
  input logic                 inv_done,
  input logic                 inv_zero,
  input logic [71:0]          store_data
);

  typedef struct packed {
    logic [1:0]      phase;
    logic            issue_valid;
    logic [1:0][8:0] issue_addr_a;
    logic [1:0][8:0] issue_addr_b;
    logic [1:0]      issue_inv_a;
    logic [1:0]      issue_rom_b;
    logic [6:0]      issue_rom_addr;
    logic [1:0][3:0] issue_opcode;
    logic [1:0]      issue_add;
    logic [1:0][1:0] issue_add_lane;
    logic            issue_mul;
    logic [1:0]      issue_mul_lane;
    logic            issue_inv;
    logic [1:0]      land_add_we;
    logic [1:0][8:0] land_add_addr;
    logic [1:0][1:0] land_add_lane;
    logic            land_mul_we;
    logic [8:0]      land_mul_addr;
    logic [1:0]      land_mul_lane;
    logic            flag;
    logic            inv_busy_next;
    logic            job_start;
    logic [2:0]      ctx_done;
    logic [3:0]      done_error;
    logic [31:0]     done_cycles;
    logic            trace_valid;
    logic [31:0]     trace_data;
  } outputs_t;

  outputs_t ref_out, new_out;

  // store_data stands for the read port of both microprogram stores, which the script cuts loose
  fexp_sequencer_ref ref_seq (
    .clk, .rst_n, .ctx_start, .start_tag, .cycle_limit, .uprog_we, .uprog_waddr, .uprog_wdata,
    .add_flag, .inv_done, .inv_zero,
    .phase(ref_out.phase), .issue_valid(ref_out.issue_valid), .issue_addr_a(ref_out.issue_addr_a),
    .issue_addr_b(ref_out.issue_addr_b), .issue_inv_a(ref_out.issue_inv_a), .issue_rom_b(ref_out.issue_rom_b),
    .issue_rom_addr(ref_out.issue_rom_addr), .issue_opcode(ref_out.issue_opcode), .issue_add(ref_out.issue_add),
    .issue_add_lane(ref_out.issue_add_lane), .issue_mul(ref_out.issue_mul), .issue_mul_lane(ref_out.issue_mul_lane),
    .issue_inv(ref_out.issue_inv), .land_add_we(ref_out.land_add_we), .land_add_addr(ref_out.land_add_addr),
    .land_add_lane(ref_out.land_add_lane), .land_mul_we(ref_out.land_mul_we), .land_mul_addr(ref_out.land_mul_addr),
    .land_mul_lane(ref_out.land_mul_lane), .flag(ref_out.flag), .inv_busy_next(ref_out.inv_busy_next),
    .job_start(ref_out.job_start), .ctx_done(ref_out.ctx_done), .done_error(ref_out.done_error),
    .done_cycles(ref_out.done_cycles), .trace_valid(ref_out.trace_valid), .trace_data(ref_out.trace_data)
  );

  // parity inputs tied to no error and no injection
  fexp_sequencer new_seq (
    .clk, .rst_n, .ctx_start, .start_tag, .cycle_limit, .uprog_we, .uprog_waddr, .uprog_wdata,
    .add_flag, .inv_done, .inv_zero,
    .operand_parity_error(1'b0), .inject_armed(1'b0), .inject_kind(3'd0), .inject_ctx(2'd0), .inject_op(1'b0),
    .inject_group(4'd0), .inject_addr(12'd0), .inject_count(16'd0), .inject_write(1'b0),
    .land_add_inject(), .land_mul_inject(), .land_inv_inject(), .land_inject_group(),
    .parity_word_error(), .parity_word_ctx(), .parity_word_pc(), .parity_word_group(), .inject_clear(),
    .phase(new_out.phase), .issue_valid(new_out.issue_valid), .issue_addr_a(new_out.issue_addr_a),
    .issue_addr_b(new_out.issue_addr_b), .issue_inv_a(new_out.issue_inv_a), .issue_rom_b(new_out.issue_rom_b),
    .issue_rom_addr(new_out.issue_rom_addr), .issue_opcode(new_out.issue_opcode), .issue_add(new_out.issue_add),
    .issue_add_lane(new_out.issue_add_lane), .issue_mul(new_out.issue_mul), .issue_mul_lane(new_out.issue_mul_lane),
    .issue_inv(new_out.issue_inv), .land_add_we(new_out.land_add_we), .land_add_addr(new_out.land_add_addr),
    .land_add_lane(new_out.land_add_lane), .land_mul_we(new_out.land_mul_we), .land_mul_addr(new_out.land_mul_addr),
    .land_mul_lane(new_out.land_mul_lane), .flag(new_out.flag), .inv_busy_next(new_out.inv_busy_next),
    .job_start(new_out.job_start), .ctx_done(new_out.ctx_done), .done_error(new_out.done_error),
    .done_cycles(new_out.done_cycles), .trace_valid(new_out.trace_valid), .trace_data(new_out.trace_data)
  );

  // Reset in the first cycle. Every register of the two is asserted equal as well, so that the
  // induction step starts only from states that both sequencers share, and the parity state of the
  // new one is asserted idle. The microprogram words carry good parity.
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assume (store_data[70] == ~^store_data[34:0]);
    assume (store_data[71] == ~^store_data[69:35]);
    if (started) begin
      assert (new_seq.word_error == '0);
      assert (!new_seq.key_active);
      assert (new_seq.mark == '0);
      assert (!new_seq.parity_word_error);
      assert (!new_seq.inject_clear);
      assert (ref_out == new_out);
      assert (ref_seq.fetch_addr == new_seq.fetch_addr);
      assert (ref_seq.phase_q == new_seq.phase_q);
      assert (ref_seq.ring == new_seq.ring);
      assert (ref_seq.check_q == new_seq.check_q);
      assert (ref_seq.start_pending == new_seq.start_pending);
      assert (ref_seq.start_tag_q == new_seq.start_tag_q);
      assert (ref_seq.fetch_addr_q == new_seq.fetch_addr_q);
      assert (ref_seq.decode_word == new_seq.decode_word);
      assert (ref_seq.decode_pc == new_seq.decode_pc);
      assert (ref_seq.decode_addr_a_q == new_seq.decode_addr_a_q);
      assert (ref_seq.decode_addr_b_q == new_seq.decode_addr_b_q);
      assert (ref_seq.decode_addr_dst_q == new_seq.decode_addr_dst_q);
    end
  end

endmodule
