// the store unit (store, ROM, operand and write-back steering) wired as in fexp_engine, for
// out-of-context timing
module store_ooc
  import fexp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    phase_in,
  input  logic                          issue_valid_in,
  input  logic [1:0][8:0]               issue_addr_a_in,
  input  logic [1:0][8:0]               issue_addr_b_in,
  input  logic [1:0]                    issue_inv_a_in,
  input  logic [1:0]                    issue_rom_b_in,
  input  logic [6:0]                    issue_rom_addr_in,
  input  logic [1:0][3:0]               issue_opcode_in,
  input  logic [1:0]                    issue_add_in,
  input  logic [1:0][1:0]               issue_add_lane_in,
  input  logic                          issue_mul_in,
  input  logic [1:0]                    issue_mul_lane_in,
  input  logic                          issue_inv_in,
  input  logic [1:0]                    land_add_we_in,
  input  logic [1:0][8:0]               land_add_addr_in,
  input  logic [1:0][1:0]               land_add_lane_in,
  input  logic                          land_mul_we_in,
  input  logic [8:0]                    land_mul_addr_in,
  input  logic                          flag_in,
  input  logic                          job_start_in,

  input  logic [ADD_LANES-1:0][FP_BITS-1:0] add_result_in,
  input  logic [FP_BITS-1:0]            mul_result_in,
  input  logic                          inv_done_in,
  input  logic [FP_BITS-1:0]            inv_result_in,

  input  logic                          ext_we_in,
  input  logic [1:0]                    ext_wctx_in,
  input  logic [8:0]                    ext_waddr_in,
  input  logic [383:0]                  ext_wdata_in,
  input  logic                          ext_re_in,
  input  logic [1:0]                    ext_rctx_in,
  input  logic [8:0]                    ext_raddr_in,
  output logic [383:0]                  ext_rdata_out,

  output logic [MUL_LANES-1:0]          mul_start,
  output logic [FP_BITS-1:0]            mul_a,
  output logic [FP_BITS-1:0]            mul_b,
  output logic                          inv_start,
  output logic [ADD_LANES-1:0]          add_start,
  output logic [ADD_LANES-1:0][3:0]     add_op,
  output logic [ADD_LANES-1:0][FP_BITS-1:0] add_a,
  output logic [ADD_LANES-1:0][FP_BITS-1:0] add_b,
  output logic                          add_flag
);

  logic [1:0]                         phase;
  logic                               issue_valid;
  logic [1:0][8:0]                    issue_addr_a, issue_addr_b;
  logic [1:0]                         issue_inv_a, issue_rom_b;
  logic [6:0]                         issue_rom_addr;
  logic [1:0][3:0]                    issue_opcode;
  logic [1:0]                         issue_add;
  logic [1:0][1:0]                    issue_add_lane;
  logic                               issue_mul, issue_inv;
  logic [1:0]                         issue_mul_lane;
  logic [1:0]                         land_add_we;
  logic [1:0][8:0]                    land_add_addr;
  logic [1:0][1:0]                    land_add_lane;
  logic                               land_mul_we;
  logic [8:0]                         land_mul_addr;
  logic                               flag, job_start;
  logic [ADD_LANES-1:0][FP_BITS-1:0]  add_result;
  logic [FP_BITS-1:0]                 mul_result;
  logic                               inv_done;
  logic [FP_BITS-1:0]                 inv_result;
  logic                               ext_we, ext_re;
  logic [1:0]                         ext_wctx, ext_rctx;
  logic [8:0]                         ext_waddr, ext_raddr;
  logic [383:0]                       ext_wdata, ext_rdata;

  logic                               read0_enable, read1_enable;
  logic [8:0]                         read0_addr_a, read0_addr_b, read1_addr_a, read1_addr_b;
  logic [FP_BITS-1:0]                 data0_a, data0_b, data1_a, data1_b;
  logic                               rom_enable;
  logic [8:0]                         rom_addr;
  logic [STORE_BITS-1:0]              rom_data;
  logic [2:0]                         write_enable;
  logic [2:0][8:0]                    write_addr;
  logic [2:0][FP_BITS-1:0]            write_data;
  logic [2:1]                         forward_valid;
  logic [2:1][8:0]                    forward_addr;
  logic [2:1][FP_BITS-1:0]            forward_data;

  // Every input and the external read data pass a register, as they leave or enter the sequencer,
  // the lanes, the inverter, the intake and the read-out in the engine, so that the unit's paths
  // from and to its neighbours are timed.
  always_ff @(posedge clk) begin
    phase          <= phase_in;
    issue_valid    <= issue_valid_in;
    issue_addr_a   <= issue_addr_a_in;
    issue_addr_b   <= issue_addr_b_in;
    issue_inv_a    <= issue_inv_a_in;
    issue_rom_b    <= issue_rom_b_in;
    issue_rom_addr <= issue_rom_addr_in;
    issue_opcode   <= issue_opcode_in;
    issue_add      <= issue_add_in;
    issue_add_lane <= issue_add_lane_in;
    issue_mul      <= issue_mul_in;
    issue_mul_lane <= issue_mul_lane_in;
    issue_inv      <= issue_inv_in;
    land_add_we    <= land_add_we_in;
    land_add_addr  <= land_add_addr_in;
    land_add_lane  <= land_add_lane_in;
    land_mul_we    <= land_mul_we_in;
    land_mul_addr  <= land_mul_addr_in;
    flag           <= flag_in;
    job_start      <= job_start_in;
    add_result     <= add_result_in;
    mul_result     <= mul_result_in;
    inv_done       <= inv_done_in;
    inv_result     <= inv_result_in;
    ext_we         <= ext_we_in;
    ext_wctx       <= ext_wctx_in;
    ext_waddr      <= ext_waddr_in;
    ext_wdata      <= ext_wdata_in;
    ext_re         <= ext_re_in;
    ext_rctx       <= ext_rctx_in;
    ext_raddr      <= ext_raddr_in;
    ext_rdata_out  <= ext_rdata;
  end

  fexp_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .read0_enable  (read0_enable),
    .read0_addr_a  (read0_addr_a),
    .read0_addr_b  (read0_addr_b),
    .read1_enable  (read1_enable),
    .read1_addr_a  (read1_addr_a),
    .read1_addr_b  (read1_addr_b),
    .data0_a       (data0_a),
    .data0_b       (data0_b),
    .data1_a       (data1_a),
    .data1_b       (data1_b),
    .write_enable  (write_enable),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .ext_we        (ext_we),
    .ext_wctx      (ext_wctx),
    .ext_waddr     (ext_waddr),
    .ext_wdata     (ext_wdata),
    .ext_re        (ext_re),
    .ext_rctx      (ext_rctx),
    .ext_raddr     (ext_raddr),
    .ext_rdata     (ext_rdata)
  );

  rom_512x396 u_rom (
    .clk         (clk),
    .read_enable (rom_enable),
    .read_addr   (rom_addr),
    .read_data   (rom_data)
  );

  fexp_operand u_operand (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue_valid    (issue_valid),
    .issue_addr_a   (issue_addr_a),
    .issue_addr_b   (issue_addr_b),
    .issue_inv_a    (issue_inv_a),
    .issue_rom_b    (issue_rom_b),
    .issue_rom_addr (issue_rom_addr),
    .issue_opcode   (issue_opcode),
    .issue_add      (issue_add),
    .issue_add_lane (issue_add_lane),
    .issue_mul      (issue_mul),
    .issue_mul_lane (issue_mul_lane),
    .issue_inv      (issue_inv),
    .read0_enable   (read0_enable),
    .read0_addr_a   (read0_addr_a),
    .read0_addr_b   (read0_addr_b),
    .read1_enable   (read1_enable),
    .read1_addr_a   (read1_addr_a),
    .read1_addr_b   (read1_addr_b),
    .data0_a        (data0_a),
    .data0_b        (data0_b),
    .data1_a        (data1_a),
    .data1_b        (data1_b),
    .rom_enable     (rom_enable),
    .rom_addr       (rom_addr),
    .rom_data       (rom_data),
    .forward_valid  (forward_valid),
    .forward_addr   (forward_addr),
    .forward_data   (forward_data),
    .inv_done       (inv_done),
    .inv_result     (inv_result),
    .job_start      (job_start),
    .flag           (flag),
    .mul_start      (mul_start),
    .mul_a          (mul_a),
    .mul_b          (mul_b),
    .inv_start      (inv_start),
    .add_start      (add_start),
    .add_op         (add_op),
    .add_a          (add_a),
    .add_b          (add_b),
    .add_flag       (add_flag)
  );

  fexp_writeback u_writeback (
    .clk           (clk),
    .rst_n         (rst_n),
    .add_we        (land_add_we),
    .add_addr      (land_add_addr),
    .add_lane      (land_add_lane),
    .mul_we        (land_mul_we),
    .mul_addr      (land_mul_addr),
    .add_result    (add_result),
    .mul_result    (mul_result),
    .write_enable  (write_enable),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .forward_valid (forward_valid),
    .forward_addr  (forward_addr),
    .forward_data  (forward_data)
  );

endmodule
