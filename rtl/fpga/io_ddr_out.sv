module io_ddr_out (
  input  logic clk,
  input  logic rst_n,
  input  logic d_rise,
  input  logic d_fall,
  output logic pad
);

`ifdef SYNTHESIS
`ifndef VERILATOR
`ifndef OUT_OF_CONTEXT
  ODDRX1F launch (.SCLK(clk), .RST(~rst_n), .D0(d_rise), .D1(d_fall), .Q(pad));
`define IO_DDR_OUT_DONE
`endif
`endif
`endif

`ifndef IO_DDR_OUT_DONE
  logic rise_q, fall_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q <= 1'b0;
      fall_q <= 1'b0;
    end else begin
      rise_q <= d_rise;
      fall_q <= d_fall;
    end
  end

`ifdef OUT_OF_CONTEXT
  // placement without I/O sites: no clock in the data path
  assign pad = rise_q ^ fall_q;
`else
  // behavioural model only: the clock selects the half-cycle value
  assign pad = clk ? rise_q : fall_q;
`endif
`endif
`undef IO_DDR_OUT_DONE

endmodule
