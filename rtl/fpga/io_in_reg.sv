module io_in_reg #(
  parameter logic  RESET_VALUE = 1'b1,
  /* verilator lint_off UNUSEDPARAM */ parameter logic ZERO_HOLD = 1'b0 /* verilator lint_on UNUSEDPARAM */  // cells only
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pad,
  output logic q
);

  // out of context there are no i/o sites, so the registers are left in the fabric
`ifdef SYNTHESIS
`ifndef VERILATOR
`ifndef OUT_OF_CONTEXT
  logic pad_delayed;

  generate
    if (!ZERO_HOLD) begin : g_direct
      assign pad_delayed = pad;
    end else begin : g_delay
      DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(pad), .Z(pad_delayed));
    end

    if (RESET_VALUE) begin : g_set
      IFS1P3BX capture (.D(pad_delayed), .SP(1'b1), .SCLK(clk), .PD(~rst_n), .Q(q));
    end else begin : g_clear
      IFS1P3DX capture (.D(pad_delayed), .SP(1'b1), .SCLK(clk), .CD(~rst_n), .Q(q));
    end
  endgenerate
`define IO_IN_REG_DONE
`endif
`endif
`endif

`ifndef IO_IN_REG_DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) q <= RESET_VALUE;
    else        q <= pad;
  end
`endif
`undef IO_IN_REG_DONE

endmodule
