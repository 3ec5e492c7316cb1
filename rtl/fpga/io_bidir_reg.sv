module io_bidir_reg #(
  /* verilator lint_off UNUSEDPARAM */ parameter logic ZERO_HOLD = 1'b0 /* verilator lint_on UNUSEDPARAM */  // cells only
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  input  logic drive,
  output logic q,
  inout  wire  pad
);

  logic pad_in;

  // out of context there are no i/o sites, so the registers are left in the fabric
`ifdef SYNTHESIS
`ifndef VERILATOR
`ifndef OUT_OF_CONTEXT
  logic out_q, tristate_q, pad_delayed;

  OFS1P3BX launch   (.D(d),      .SP(1'b1), .SCLK(clk), .PD(~rst_n), .Q(out_q));
  OFS1P3BX tristate (.D(~drive), .SP(1'b1), .SCLK(clk), .PD(~rst_n), .Q(tristate_q));
  BB       buffer   (.I(out_q), .T(tristate_q), .O(pad_in), .B(pad));

  generate
    if (!ZERO_HOLD) begin : g_direct
      assign pad_delayed = pad_in;
    end else begin : g_delay
      DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(pad_in), .Z(pad_delayed));
    end
  endgenerate

  IFS1P3BX capture  (.D(pad_delayed), .SP(1'b1), .SCLK(clk), .PD(~rst_n), .Q(q));
`define IO_BIDIR_REG_DONE
`endif
`endif
`endif

`ifndef IO_BIDIR_REG_DONE
  logic out_q, drive_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q   <= 1'b1;
      drive_q <= 1'b0;
      q       <= 1'b1;
    end else begin
      out_q   <= d;
      drive_q <= drive;
      q       <= pad_in;
    end
  end

`ifdef OUT_OF_CONTEXT
  // placement without I/O sites: no tristate buffer
  assign pad    = drive_q & out_q;
  assign pad_in = pad;
`else
  assign pad    = drive_q ? out_q : 1'bz;
  assign pad_in = pad;
`endif
`endif
`undef IO_BIDIR_REG_DONE

endmodule
