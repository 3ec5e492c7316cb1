`ifdef SYNTHESIS
`ifndef VERILATOR

// interfaces of the ECP5 cells used here; synth_ecp5 puts its own library cells in their place

(* blackbox *)
module IFS1P3BX (input logic D, input logic SP, input logic SCLK, input logic PD, output logic Q);
endmodule

(* blackbox *)
module IFS1P3DX (input logic D, input logic SP, input logic SCLK, input logic CD, output logic Q);
endmodule

(* blackbox *)
module OFS1P3BX (input logic D, input logic SP, input logic SCLK, input logic PD, output logic Q);
endmodule

(* blackbox *)
module OFS1P3DX (input logic D, input logic SP, input logic SCLK, input logic CD, output logic Q);
endmodule

(* blackbox *)
module BB (input logic I, input logic T, output logic O, inout wire B);
endmodule

(* blackbox *)
module ODDRX1F (input logic SCLK, input logic RST, input logic D0, input logic D1, output logic Q);
endmodule

(* blackbox *)
module EHXPLLL #(
  parameter int    CLKI_DIV        = 1,
  parameter int    CLKFB_DIV       = 1,
  parameter int    CLKOP_DIV       = 8,
  parameter int    CLKOS_DIV       = 8,
  parameter int    CLKOP_CPHASE    = 0,
  parameter int    CLKOS_CPHASE    = 0,
  parameter int    CLKOP_FPHASE    = 0,
  parameter int    CLKOS_FPHASE    = 0,
  parameter string CLKOP_ENABLE    = "ENABLED",
  parameter string CLKOS_ENABLE    = "DISABLED",
  parameter string FEEDBK_PATH     = "CLKOP",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string PLLRST_ENA      = "DISABLED",
  parameter string INTFB_WAKE      = "DISABLED",
  parameter string STDBY_ENABLE    = "DISABLED",
  parameter string DPHASE_SOURCE   = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic RST,
  input  logic STDBY,
  input  logic PHASESEL0,
  input  logic PHASESEL1,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic PLLWAKESYNC,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  output logic CLKOP,
  output logic CLKOS,
  output logic LOCK
);
endmodule

`endif
`endif
