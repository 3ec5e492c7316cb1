module fexp_regs import fexp_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         reg_clk,
  input  logic         reg_ce,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // byte lanes are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic [2:0][1:0]  ctx_state,
  input  logic [2:0][15:0] ctx_tag,
  input  logic         intake_busy,
  input  logic         intake_beat,
  input  logic         job_taken,
  input  logic         job_answered,
  input  logic         answer_pass,
  input  logic [3:0]   answer_error,

  input  logic [3:0]       parity_operand_error,
  input  logic [1:0]       parity_operand_ctx,
  input  logic [3:0][8:0]  parity_operand_addr,
  input  logic [3:0][3:0]  parity_operand_group,
  input  logic             parity_operand_inv,
  input  logic             parity_word_error,
  input  logic [1:0]       parity_word_ctx,
  input  logic [11:0]      parity_word_pc,
  input  logic             parity_word_group,
  input  logic [5:0]       parity_readout_error,
  input  logic [1:0]       parity_readout_ctx,
  input  logic [3:0]       parity_readout_word,
  input  logic [3:0]       parity_readout_group,
  input  logic             inject_clear,
  input  logic             intake_inject_clear,

  output logic         load_mode,
  output logic         image_valid,
  output logic [7:0]   image_id,
  output logic [31:0]  cycle_limit,
  output logic         uprog_we,
  output logic [11:0]  uprog_waddr,
  output logic [71:0]  uprog_wdata,

  output logic         inject_armed,
  output logic [2:0]   inject_kind,
  output logic [1:0]   inject_ctx,
  output logic         inject_op,
  output logic [3:0]   inject_group,
  output logic [11:0]  inject_addr,
  output logic [15:0]  inject_count,
  output logic         inject_write
);

  localparam logic [31:0] ID_VALUE = 32'h4E460001;

  // word addresses
  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_CONTROL     = 10'h001;
  localparam logic [9:0] A_STATUS      = 10'h002;
  localparam logic [9:0] A_IMAGE_ID    = 10'h003;
  localparam logic [9:0] A_CYCLE_LIMIT = 10'h004;
  localparam logic [9:0] A_UPROG_ADDR  = 10'h005;
  localparam logic [9:0] A_UPROG_DATA0 = 10'h006;
  localparam logic [9:0] A_UPROG_DATA1 = 10'h007;
  localparam logic [9:0] A_UPROG_DATA2 = 10'h008;
  localparam logic [9:0] A_CTX0_STATUS = 10'h010;
  localparam logic [9:0] A_CTX1_STATUS = 10'h011;
  localparam logic [9:0] A_CTX2_STATUS = 10'h012;
  localparam logic [9:0] A_ACCEPTED    = 10'h014;
  localparam logic [9:0] A_PASSED      = 10'h015;
  localparam logic [9:0] A_REJECTED    = 10'h016;
  localparam logic [9:0] A_ABORTED     = 10'h017;
  localparam logic [9:0] A_PARITY      = 10'h018;
  localparam logic [9:0] A_PAR_STATUS  = 10'h019;
  localparam logic [9:0] A_PAR_CAPTURE = 10'h01A;
  localparam logic [9:0] A_INJECT      = 10'h01B;
  localparam logic [9:0] A_INJECT_COUNT = 10'h01C;

  localparam logic [2:0] KIND_COMMIT = 3'd4;

  // bus side, on the divided clock
  logic        bus_busy_q;
  logic        request_q;
  logic [9:0]  request_addr_q;
  logic        request_write_q;
  logic [31:0] request_data_q;
  logic        response_seen_q;

  logic        response_q;
  logic [31:0] response_data_q;
  logic        response_error_q;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_busy_q      <= 1'b0;
      request_q       <= 1'b0;
      request_addr_q  <= '0;
      request_write_q <= 1'b0;
      request_data_q  <= '0;
      response_seen_q <= 1'b0;
      pready          <= 1'b0;
      prdata          <= '0;
      pslverr         <= 1'b0;
    end else if (reg_ce) begin
      if (!bus_busy_q && psel && !penable) begin
        bus_busy_q      <= 1'b1;
        request_q       <= ~request_q;
        request_addr_q  <= paddr[11:2];
        request_write_q <= pwrite;
        request_data_q  <= pwdata;
      end

      if (bus_busy_q && !pready && response_q != response_seen_q) begin
        response_seen_q <= response_q;
        pready          <= 1'b1;
        prdata          <= response_data_q;
        pslverr         <= response_error_q;
      end

      if (pready && psel && penable) begin
        bus_busy_q <= 1'b0;
        pready     <= 1'b0;
        prdata     <= '0;
        pslverr    <= 1'b0;
      end
    end
  end

  // core side
  logic        request_seen_q;
  logic        execute;
  logic [11:0] uprog_addr_q;
  logic [31:0] staged_low_q;
  logic [31:0] staged_high_q;
  logic [31:0] accepted_q;
  logic [31:0] passed_q;
  logic [31:0] rejected_q;
  logic [31:0] aborted_q;
  logic [31:0] parity_count_q;
  logic [16:0] parity_status_q;
  logic        capture_valid_q;
  logic [2:0]  capture_source_q;
  logic [1:0]  capture_ctx_q;
  logic [3:0]  capture_group_q;
  logic [11:0] capture_addr_q;
  logic        armed_q;

  // the bus-side request flops are read here without a synchronizer. They
  // change only at bus edges and are used at the next core edge, one core
  // period later, and the response they produce is taken at the next bus edge.
  assign execute = request_q != request_seen_q;

  logic all_idle;
  always_comb begin
    all_idle = !intake_busy && !intake_beat;
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_state[c] != 2'd0) all_idle = 1'b0;
  end

  // read data
  logic [31:0] read_data;
  always_comb begin
    read_data = '0;
    case (request_addr_q)
      A_ID:          read_data = ID_VALUE;
      A_CONTROL:     read_data = {30'd0, image_valid, load_mode};
      A_STATUS: begin
        read_data[0] = load_mode;
        read_data[1] = image_valid;
        for (int c = 0; c < CONTEXTS; c++)
          read_data[2 + c] = ctx_state[c] != 2'd0;
        read_data[5] = intake_busy;
      end
      A_IMAGE_ID:    read_data = {24'd0, image_id};
      A_CYCLE_LIMIT: read_data = cycle_limit;
      A_UPROG_ADDR:  read_data = {20'd0, uprog_addr_q};
      A_CTX0_STATUS: read_data = {ctx_tag[0], 14'd0, ctx_state[0]};
      A_CTX1_STATUS: read_data = {ctx_tag[1], 14'd0, ctx_state[1]};
      A_CTX2_STATUS: read_data = {ctx_tag[2], 14'd0, ctx_state[2]};
      A_ACCEPTED:    read_data = accepted_q;
      A_PASSED:      read_data = passed_q;
      A_REJECTED:    read_data = rejected_q;
      A_ABORTED:     read_data = aborted_q;
      A_PARITY:      read_data = parity_count_q;
      A_PAR_STATUS:  read_data = {15'd0, parity_status_q};
      A_PAR_CAPTURE: read_data = {capture_valid_q, capture_source_q, capture_ctx_q, 2'd0, capture_group_q,
                                  8'd0, capture_addr_q};
      A_INJECT:      read_data = {armed_q, 3'd0, inject_addr, 4'd0, inject_group, 1'b0, inject_op, inject_ctx,
                                  1'b0, inject_kind};
      A_INJECT_COUNT: read_data = {16'd0, inject_count};
      default:       read_data = '0;
    endcase
  end

  // write refusals
  logic load_only;
  logic refused;
  always_comb begin
    case (request_addr_q)
      A_IMAGE_ID, A_CYCLE_LIMIT, A_UPROG_ADDR, A_UPROG_DATA0, A_UPROG_DATA1, A_UPROG_DATA2:
        load_only = 1'b1;
      default:
        load_only = 1'b0;
    endcase
    refused = 1'b0;
    if (request_write_q) begin
      if (load_only && !load_mode) refused = 1'b1;
      if (request_addr_q == A_CONTROL && request_data_q[0] && !all_idle) refused = 1'b1;
    end
  end

  logic do_write;
  assign do_write = execute && request_write_q && !refused;

  // microprogram commit check. The leaf's registered result is ready in the cycle after the
  // request, and the response goes out one cycle later still, so that in the ASIC it never
  // launches at the core edge that the divided clock follows.
  logic       commit_request;
  logic [1:0] commit_wait_q;
  logic       commit_finish;
  logic [1:0] commit_error;
  logic       commit_through;
  logic       commit_refused;
  assign commit_request = do_write && request_addr_q == A_UPROG_DATA2;
  assign commit_finish  = commit_wait_q == 2'd2;

  parity_check #(.GROUPS(2), .GROUP_BITS(35)) u_commit_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (commit_wait_q == 2'd1),
    .data    ({request_data_q[5:0], staged_high_q, staged_low_q}),
    .parity  (request_data_q[7:6]),
    .error_q (commit_error)
  );

  assign commit_through = armed_q && inject_kind == KIND_COMMIT;
  assign commit_refused = commit_finish && |commit_error && !commit_through;

  // injection key
  assign inject_write = do_write && (request_addr_q == A_INJECT || request_addr_q == A_INJECT_COUNT);
  assign inject_armed = armed_q && !inject_write;

  logic arm_clear;
  assign arm_clear = inject_clear || intake_inject_clear || (commit_finish && commit_through);

  // parity events of this cycle
  logic [3:0] store_error;
  logic       inv_error;
  logic       operand_any;
  logic       readout_any;
  assign inv_error   = parity_operand_error[2] && parity_operand_inv;
  assign store_error = parity_operand_error & ~{1'b0, inv_error, 2'b0};
  assign operand_any = |parity_operand_error;
  assign readout_any = |parity_readout_error;

  logic [3:0]  event_count;
  logic [16:0] status_set;
  always_comb begin
    event_count = 4'(commit_refused) + 4'(parity_word_error);
    for (int k = 0; k < 4; k++) event_count = event_count + 4'(parity_operand_error[k]);
    for (int b = 0; b < 6; b++) event_count = event_count + 4'(parity_readout_error[b]);
    status_set = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      status_set[c]      = |store_error && parity_operand_ctx == 2'(c);
      status_set[4 + c]  = inv_error && parity_operand_ctx == 2'(c);
      status_set[8 + c]  = parity_word_error && parity_word_ctx == 2'(c);
      status_set[12 + c] = readout_any && parity_readout_ctx == 2'(c);
    end
    status_set[16] = commit_refused;
  end

  // capture choice: lowest context, then lowest source, then operand order
  logic [1:0]  lowest_ctx;
  logic        event_any;
  logic [2:0]  event_source;
  logic [1:0]  event_ctx;
  logic [3:0]  event_group;
  logic [11:0] event_addr;
  always_comb begin
    lowest_ctx = 2'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (status_set[c] || status_set[4 + c] || status_set[8 + c] || status_set[12 + c]) lowest_ctx = 2'(c);
    event_any    = |status_set;
    event_source = 3'd4;
    event_ctx    = 2'd0;
    event_group  = {3'd0, !commit_error[0]};
    event_addr   = uprog_addr_q;
    if (readout_any && parity_readout_ctx == lowest_ctx) begin
      event_source = 3'd3;
      event_ctx    = parity_readout_ctx;
      event_group  = parity_readout_group;
      event_addr   = {8'd0, parity_readout_word};
    end
    if (parity_word_error && parity_word_ctx == lowest_ctx) begin
      event_source = 3'd2;
      event_ctx    = parity_word_ctx;
      event_group  = {3'd0, parity_word_group};
      event_addr   = parity_word_pc;
    end
    if (operand_any && parity_operand_ctx == lowest_ctx) begin
      event_ctx = parity_operand_ctx;
      if (|store_error) begin
        event_source = 3'd0;
        for (int k = 3; k >= 0; k--)
          if (store_error[k]) begin
            event_group = parity_operand_group[k];
            event_addr  = {3'd0, parity_operand_addr[k]};
          end
      end else begin
        event_source = 3'd1;
        event_group  = parity_operand_group[2];
        event_addr   = '0;
      end
    end
  end

  logic        status_clear_write;
  logic        capture_clear;
  logic [16:0] status_clear;
  assign status_clear_write = do_write && request_addr_q == A_PAR_STATUS;
  assign capture_clear      = do_write && request_addr_q == A_PAR_CAPTURE && request_data_q[31];
  assign status_clear       = status_clear_write ? request_data_q[16:0] : 17'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q   <= 1'b0;
      response_q       <= 1'b0;
      response_data_q  <= '0;
      response_error_q <= 1'b0;
      load_mode        <= 1'b0;
      image_valid      <= 1'b0;
      image_id         <= '0;
      cycle_limit      <= 32'hFFFFFFFF;
      uprog_addr_q     <= '0;
      staged_low_q     <= '0;
      staged_high_q    <= '0;
      uprog_we         <= 1'b0;
      uprog_waddr      <= '0;
      uprog_wdata      <= '0;
      accepted_q       <= '0;
      passed_q         <= '0;
      rejected_q       <= '0;
      aborted_q        <= '0;
      commit_wait_q    <= '0;
      inject_kind      <= '0;
      inject_ctx       <= '0;
      inject_op        <= 1'b0;
      inject_group     <= '0;
      inject_addr      <= '0;
      inject_count     <= '0;
      armed_q          <= 1'b0;
      parity_count_q   <= '0;
      parity_status_q  <= '0;
      capture_valid_q  <= 1'b0;
      capture_source_q <= '0;
      capture_ctx_q    <= '0;
      capture_group_q  <= '0;
      capture_addr_q   <= '0;
    end else begin
      uprog_we <= 1'b0;

      if (execute)
        request_seen_q <= request_q;

      if (execute && !commit_request) begin
        response_q       <= ~response_q;
        response_data_q  <= request_write_q ? 32'd0 : read_data;
        response_error_q <= refused;
      end

      // commit, two cycles after the request
      case (commit_wait_q)
        2'd0:    if (commit_request) commit_wait_q <= 2'd1;
        2'd1:    commit_wait_q <= 2'd2;
        default: commit_wait_q <= 2'd0;
      endcase

      if (commit_finish) begin
        response_q       <= ~response_q;
        response_data_q  <= 32'd0;
        response_error_q <= commit_refused;
        if (!commit_refused) begin
          uprog_we     <= 1'b1;
          uprog_waddr  <= uprog_addr_q;
          uprog_wdata  <= {request_data_q[7:0], staged_high_q, staged_low_q};
          uprog_addr_q <= uprog_addr_q + 12'd1;
        end
      end

      if (do_write) begin
        case (request_addr_q)
          A_CONTROL: begin
            if (request_data_q[0]) begin
              load_mode   <= 1'b1;
              image_valid <= 1'b0;
            end else if (load_mode) begin
              load_mode   <= 1'b0;
              image_valid <= request_data_q[1];
            end
          end
          A_IMAGE_ID:    image_id      <= request_data_q[7:0];
          A_CYCLE_LIMIT: cycle_limit   <= request_data_q;
          A_UPROG_ADDR:  uprog_addr_q  <= request_data_q[11:0];
          A_UPROG_DATA0: staged_low_q  <= request_data_q;
          A_UPROG_DATA1: staged_high_q <= request_data_q;
          A_INJECT: begin
            inject_kind  <= request_data_q[2:0];
            inject_ctx   <= request_data_q[5:4];
            inject_op    <= request_data_q[6];
            inject_group <= request_data_q[11:8];
            inject_addr  <= request_data_q[27:16];
          end
          A_INJECT_COUNT: inject_count <= request_data_q[15:0];
          default: ;
        endcase
      end

      // a word that fails its check damages the image
      if (parity_word_error) image_valid <= 1'b0;

      // injection arm: a write of the key wins over a clear in the same cycle
      if (do_write && request_addr_q == A_INJECT)
        armed_q <= request_data_q[2:0] != 3'd0 && request_data_q[2:0] <= 3'd4;
      else if (arm_clear && !inject_write)
        armed_q <= 1'b0;

      // parity registers: a set wins over a clear
      parity_count_q  <= parity_count_q + 32'(event_count);
      parity_status_q <= (parity_status_q & ~status_clear) | status_set;
      if (event_any && (!capture_valid_q || capture_clear)) begin
        capture_valid_q  <= 1'b1;
        capture_source_q <= event_source;
        capture_ctx_q    <= event_ctx;
        capture_group_q  <= event_group;
        capture_addr_q   <= event_addr;
      end else if (capture_clear) begin
        capture_valid_q  <= 1'b0;
        capture_source_q <= '0;
        capture_ctx_q    <= '0;
        capture_group_q  <= '0;
        capture_addr_q   <= '0;
      end

      // job counters
      if (job_taken) accepted_q <= accepted_q + 32'd1;
      if (job_answered) begin
        if (answer_pass) passed_q <= passed_q + 32'd1;
        case (answer_error)
          ERR_LIMB_RANGE, ERR_ZERO_ELEMENT, ERR_NO_IMAGE:
            rejected_q <= rejected_q + 32'd1;
          ERR_CYCLE_LIMIT, ERR_ILLEGAL_WORD, ERR_STACK_FAULT, ERR_INV_ZERO, ERR_PARITY:
            aborted_q <= aborted_q + 32'd1;
          default: ;
        endcase
      end
    end
  end

endmodule
