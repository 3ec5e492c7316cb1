module fexp_engine import fexp_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   ctx_start,
  input  logic [15:0]  start_tag,
  output logic [2:0]   ctx_done,
  output logic [3:0]   done_error,
  output logic [31:0]  done_cycles,
  input  logic [31:0]  cycle_limit,
  input  logic         ext_we,
  input  logic [1:0]   ext_wctx,
  input  logic [8:0]   ext_waddr,
  input  logic [383:0] ext_wdata,
  input  logic         ext_re,
  input  logic [1:0]   ext_rctx,
  input  logic [8:0]   ext_raddr,
  output logic [383:0] ext_rdata,
  input  logic         uprog_we,
  input  logic [11:0]  uprog_waddr,
  input  logic [71:0]  uprog_wdata,
  output logic         trace_valid,
  output logic [31:0]  trace_data
);

  logic [383:0] store [3][16];
  logic [71:0]  uprog [4096];
  int           remaining [3];
  bit           running [3];
  bit           finished [3];
  logic [15:0]  tag [3];
  logic [31:0]  limit [3];

  int           violations;
  int           uprog_writes;
  int           starts;
  int           trace_records;
  logic [11:0]  last_uprog_addr;
  logic [71:0]  last_uprog_data;

  // done order, for the testbench
  logic [15:0]  done_tags [$];

  // tag bits 15:12 pick the result or error, bits 11:0 the latency
  function automatic int latency_of(logic [15:0] t);
    return 40 + 12 * int'(t[7:0]) + int'(t[11:8]);
  endfunction

  function automatic logic [31:0] cycles_of(logic [15:0] t);
    return 32'h1000 + 32'(t[7:0]) * 32'd32 + 32'(t[11:8]);
  endfunction

  function automatic logic [383:0] result_of(logic [15:0] t, int word, logic [383:0] input_word);
    case (t[15:12])
      4'd0:    return word == 0 ? 384'd1 : 384'd0;
      4'd2:    return (word == 0 || word == 11) ? 384'd1 : 384'd0;
      4'd3:    return word == 0 ? (384'd1 | (384'd1 << 200)) : 384'd0;
      default: return input_word ^ {16'(word), 352'd0, t} ^ (384'd1 << (word * 31));
    endcase
  endfunction

  function automatic logic [3:0] error_of(logic [15:0] t, logic [31:0] lim);
    if (cycles_of(t) > lim) return ERR_CYCLE_LIMIT;
    case (t[15:12])
      4'd4:    return ERR_CYCLE_LIMIT;
      4'd5:    return ERR_ILLEGAL_WORD;
      4'd6:    return ERR_STACK_FAULT;
      4'd7:    return ERR_INV_ZERO;
      default: return ERR_OK;
    endcase
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        running[c]   = 0;
        finished[c]  = 0;
        remaining[c] = 0;
      end
      ctx_done    <= '0;
      done_error  <= '0;
      done_cycles <= '0;
      ext_rdata   <= '0;
      trace_valid <= 1'b0;
      trace_data  <= '0;
    end else begin
      ctx_done    <= '0;
      trace_valid <= 1'b0;

      // contract checks
      if (ctx_start != 0 && !$onehot(ctx_start)) begin
        $display("STUB: more than one start bit %b", ctx_start);
        violations++;
      end
      if (ext_we && (ext_wctx > 2 || running[ext_wctx] || ext_waddr > 11)) begin
        $display("STUB: store write to context %0d word %0d while running or out of range", ext_wctx, ext_waddr);
        violations++;
      end
      if (ext_re && (ext_rctx > 2 || running[ext_rctx] || ext_raddr > 11)) begin
        $display("STUB: store read of context %0d word %0d while running or out of range", ext_rctx, ext_raddr);
        violations++;
      end
      if (uprog_we) begin
        for (int c = 0; c < 3; c++)
          if (running[c]) begin
            $display("STUB: microprogram write while context %0d runs", c);
            violations++;
          end
        uprog[uprog_waddr] = uprog_wdata;
        uprog_writes++;
        last_uprog_addr = uprog_waddr;
        last_uprog_data = uprog_wdata;
      end

      // store port
      if (ext_we && ext_wctx <= 2 && ext_waddr < 16) store[ext_wctx][ext_waddr[3:0]] = ext_wdata;
      if (ext_re) ext_rdata <= (ext_rctx <= 2 && ext_raddr < 16) ? store[ext_rctx][ext_raddr[3:0]] : 'x;

      // job timing
      for (int c = 0; c < 3; c++) begin
        if (running[c] && !finished[c]) begin
          remaining[c]--;
          if (remaining[c] <= 0) begin
            finished[c] = 1;
            for (int w = 0; w < 12; w++) store[c][w] = result_of(tag[c], w, store[c][w]);
          end
        end
      end

      // one completion per cycle, lowest context first
      for (int c = 0; c < 3; c++) begin
        if (finished[c]) begin
          ctx_done[c] <= 1'b1;
          done_error  <= error_of(tag[c], limit[c]);
          done_cycles <= cycles_of(tag[c]);
          trace_valid <= 1'b1;
          trace_data  <= {2'b10, 2'(c), error_of(tag[c], limit[c]), 8'd0, tag[c]};
          trace_records++;
          done_tags.push_back(tag[c]);
          running[c]  = 0;
          finished[c] = 0;
          break;
        end
      end

      for (int c = 0; c < 3; c++) begin
        if (ctx_start[c]) begin
          if (running[c]) begin
            $display("STUB: start of running context %0d", c);
            violations++;
          end
          running[c]   = 1;
          finished[c]  = 0;
          tag[c]       = start_tag;
          limit[c]     = cycle_limit;
          remaining[c] = latency_of(start_tag);
          starts++;
        end
      end
    end
  end

endmodule
