// ECP5 primitive models for simulation
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
`timescale 1ps/1fs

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

  // measure the reference, then run each output from the VCO period
  realtime last_edge = 0, input_period = 0, vco_period = 0;
  int reference_edges = 0, locked_edges = 0;
  logic running = 1'b0;

  // A testbench sets lock_lost to take LOCK away at the next reference edge, and LOCK returns 16
  // reference edges after it clears. The outputs stop low while a lost lock holds LOCK low, as the
  // device may, and resume in their old phase when LOCK returns. Before the first lock they run.
  bit lock_lost = 1'b0;
  bit stopped = 1'b0;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = '0;
    {INTLOCK, REFCLK, CLKINTFB} = '0;
  end

  always @(posedge CLKI) begin
    if (reference_edges > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    reference_edges = reference_edges + 1;
    if (reference_edges == 4 && !running) begin
      vco_period = input_period * CLKI_DIV.atoi() / (CLKFB_DIV.atoi() * CLKOP_DIV);
      running = 1'b1;
    end
    if (lock_lost) begin
      LOCK = 1'b0;
      stopped = 1'b1;
      locked_edges = 0;
    end else if (reference_edges >= 20) begin
      locked_edges = locked_edges + 1;
      if (reference_edges == 20 || locked_edges == 16) begin
        LOCK = 1'b1;
        stopped = 1'b0;
      end
    end
  end


  // phase offsets wrap into one output period so that no delay is negative
  function automatic realtime offset(input int divider, input int cphase, input int fphase);
    int steps;
    steps = ((cphase - CLKOP_CPHASE) * 8 + fphase) % (divider * 8);
    if (steps < 0) steps += divider * 8;
    return vco_period * steps / 8.0 + 0.001;
  endfunction

  initial begin
    wait (running);
    fork
      // keep the half periods counting while stopped, so that the outputs keep their phases
      forever begin #(vco_period * CLKOP_DIV / 2.0) if (!stopped || CLKOP) CLKOP = !CLKOP; end
      if (CLKOS_ENABLE == "ENABLED") begin
        #(offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
        forever begin #(vco_period * CLKOS_DIV / 2.0) if (!stopped || CLKOS) CLKOS = !CLKOS; end
      end
      if (CLKOS2_ENABLE == "ENABLED") begin
        #(offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
        forever begin #(vco_period * CLKOS2_DIV / 2.0) if (!stopped || CLKOS2) CLKOS2 = !CLKOS2; end
      end
    join
  end

endmodule

module DCCA (input logic CLKI, input logic CE, output logic CLKO);
  assign CLKO = CLKI & CE;
endmodule

module IDDRX1F (input logic D, input logic SCLK, input logic RST, output logic Q0, output logic Q1);
  logic rise_sample, fall_sample;
  always @(posedge SCLK) rise_sample <= D;
  always @(negedge SCLK) fall_sample <= D;
  always @(posedge SCLK) begin
    Q0 <= rise_sample;
    Q1 <= fall_sample;
  end
endmodule

module ODDRX1F (input logic SCLK, input logic RST, input logic D0, input logic D1, output logic Q);
  logic rise_data = 1'b0, fall_data = 1'b0;
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end
  assign Q = SCLK ? rise_data : fall_data;
endmodule

module DELAYG #(parameter string DEL_MODE = "USER_DEFINED", parameter int DEL_VALUE = 0) (input logic A, output logic Z);
  assign Z = A;
endmodule

module BB (input logic I, input logic T, output logic O, inout wire B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module FD1S3BX #(parameter string GSR = "ENABLED") (input logic D, input logic CK, input logic PD, output logic Q);
  initial Q = 1'b1;
  always @(posedge CK or posedge PD)
    if (PD) Q <= 1'b1;
    else Q <= D;
endmodule

module FD1S3DX #(parameter string GSR = "ENABLED") (input logic D, input logic CK, input logic CD, output logic Q);
  initial Q = 1'b0;
  always @(posedge CK or posedge CD)
    if (CD) Q <= 1'b0;
    else Q <= D;
endmodule
