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

  output logic         load_mode,
  output logic         image_valid,
  output logic [7:0]   image_id,
  output logic [31:0]  cycle_limit,
  output logic         uprog_we,
  output logic [11:0]  uprog_waddr,
  output logic [71:0]  uprog_wdata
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
      A_PARITY:      read_data = 32'd0;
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
    end else begin
      uprog_we <= 1'b0;

      if (execute) begin
        request_seen_q   <= request_q;
        response_q       <= ~response_q;
        response_data_q  <= request_write_q ? 32'd0 : read_data;
        response_error_q <= refused;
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
          A_UPROG_DATA2: begin
            uprog_we     <= 1'b1;
            uprog_waddr  <= uprog_addr_q;
            uprog_wdata  <= {request_data_q[7:0], staged_high_q, staged_low_q};
            uprog_addr_q <= uprog_addr_q + 12'd1;
          end
          default: ;
        endcase
      end

      // job counters
      if (job_taken) accepted_q <= accepted_q + 32'd1;
      if (job_answered) begin
        if (answer_pass) passed_q <= passed_q + 32'd1;
        case (answer_error)
          ERR_LIMB_RANGE, ERR_ZERO_ELEMENT, ERR_NO_IMAGE:
            rejected_q <= rejected_q + 32'd1;
          ERR_CYCLE_LIMIT, ERR_ILLEGAL_WORD, ERR_STACK_FAULT, ERR_INV_ZERO:
            aborted_q <= aborted_q + 32'd1;
          default: ;
        endcase
      end
    end
  end

endmodule
