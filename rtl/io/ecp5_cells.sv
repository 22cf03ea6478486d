// ECP5 primitive declarations for synthesis
(* blackbox *)
module EHXPLLL #(
  parameter string CLKI_DIV = "1", parameter string CLKFB_DIV = "1",
  parameter int CLKOP_DIV = 8, parameter int CLKOS_DIV = 8, parameter int CLKOS2_DIV = 8, parameter int CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED", parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED", parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0, parameter int CLKOS_CPHASE = 0, parameter int CLKOS2_CPHASE = 0, parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0, parameter int CLKOS_FPHASE = 0, parameter int CLKOS2_FPHASE = 0, parameter int CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP", parameter string CLKOP_TRIM_POL = "RISING", parameter int CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING", parameter int CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA", parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC", parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string PLL_LOCK_MODE = "0", parameter string PLL_LOCK_DELAY = "200", parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED", parameter string SYNC_ENABLE = "DISABLED", parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED", parameter string PLLRST_ENA = "DISABLED", parameter string INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module DCCA (input logic CLKI, input logic CE, output logic CLKO);
endmodule

(* blackbox *)
module IDDRX1F (input logic D, input logic SCLK, input logic RST, output logic Q0, output logic Q1);
endmodule

(* blackbox *)
module ODDRX1F (input logic SCLK, input logic RST, input logic D0, input logic D1, output logic Q);
endmodule

(* blackbox *)
module DELAYG #(parameter string DEL_MODE = "USER_DEFINED", parameter int DEL_VALUE = 0) (input logic A, output logic Z);
endmodule

(* blackbox *)
module BB (input logic I, input logic T, output logic O, inout wire B);
endmodule

(* blackbox *)
module FD1S3BX #(parameter string GSR = "ENABLED") (input logic D, input logic CK, input logic PD, output logic Q);
endmodule

(* blackbox *)
module FD1S3DX #(parameter string GSR = "ENABLED") (input logic D, input logic CK, input logic CD, output logic Q);
endmodule
