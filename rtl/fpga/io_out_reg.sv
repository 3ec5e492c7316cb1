module io_out_reg #(
  parameter logic RESET_VALUE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic pad
);

  // out of context there are no i/o sites, so the registers are left in the fabric
`ifdef SYNTHESIS
`ifndef VERILATOR
`ifndef OUT_OF_CONTEXT
  generate
    if (RESET_VALUE) begin : g_set
      OFS1P3BX launch (.D(d), .SP(1'b1), .SCLK(clk), .PD(~rst_n), .Q(pad));
    end else begin : g_clear
      OFS1P3DX launch (.D(d), .SP(1'b1), .SCLK(clk), .CD(~rst_n), .Q(pad));
    end
  endgenerate
`define IO_OUT_REG_DONE
`endif
`endif
`endif

`ifndef IO_OUT_REG_DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= RESET_VALUE;
    else        pad <= d;
  end
`endif
`undef IO_OUT_REG_DONE

endmodule
