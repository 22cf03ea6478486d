// Clocks and domain resets
module clock_reset (
  input  logic [1:0] ref_clk,
  input  logic host_clk,
  input  logic [7:0] rx_clk,
  input  logic host_reset_n,

  input  logic core_reset_request,
  input  logic sram_reset_request,
  input  logic tx_reset_request,
  input  logic [7:0] rx_reset_request,
  input  logic [7:0] rx_clock_lost,

  output logic core_clock,
  output logic sram_clock,
  output logic tx_clock,
  output logic [7:0] rx_clock,
  output logic host_clock,
  output logic core_pll_locked,
  output logic tx_pll_locked,

  output logic core_reset,
  output logic sram_reset,
  output logic [7:0] tx_reset,
  output logic [7:0] rx_reset,
  output logic host_reset
);

  // Global clock buffers. nextpnr-ecp5 gives a clock that drives block RAM one of global
  // networks 0 to 7 only, and visits the buffers that it inserts itself before those in the
  // netlist, taking the lowest free network for each. The core and transmit clocks drive block
  // RAM, so they are left for nextpnr to buffer and reach the first networks; the other ten
  // clocks drive flops, LUT RAM and I/O registers only and are buffered here.
  logic sram_pll_clock;

  DCCA sram_buffer (.CLKI(sram_pll_clock), .CE(1'b1), .CLKO(sram_clock));
  DCCA host_buffer (.CLKI(host_clk), .CE(1'b1), .CLKO(host_clock));

  for (genvar port = 0; port < 8; port++) begin : rx_buffer
    DCCA buffer (.CLKI(rx_clk[port]), .CE(1'b1), .CLKO(rx_clock[port]));
  end

  // Give both PLLs the loop filter attributes that ecppll writes. nextpnr-ecp5 sets the filter
  // words of the PLL tile from them and writes 0 where one is missing, and a PLL with no charge
  // pump current never locks.

  // upper-left PLL: VCO 450 MHz from a 5 MHz PFD
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90", FREQUENCY_PIN_CLKOS = "150" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV("5"), .CLKFB_DIV("18"), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
  ) core_pll (
    .CLKI(ref_clk[0]), .CLKFB(core_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clock), .CLKOS(sram_pll_clock), .CLKOS2(), .CLKOS3(),
    .LOCK(core_pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // upper-right PLL: VCO 625 MHz from a 25 MHz PFD
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV("1"), .CLKFB_DIV("5"), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) tx_pll (
    .CLKI(ref_clk[1]), .CLKFB(tx_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clock), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // hold the core until both PLLs lock
  reset_sync core_reset_sync (
    .clock(core_clock), .async_reset(!core_pll_locked || !tx_pll_locked || core_reset_request), .reset(core_reset));

  reset_sync sram_reset_sync (
    .clock(sram_clock), .async_reset(!core_pll_locked || sram_reset_request), .reset(sram_reset));

  reset_sync host_reset_sync (
    .clock(host_clock), .async_reset(!host_reset_n), .reset(host_reset));

  // Synchronize the transmit reset once per port, next to its MAC, because one synchronizer
  // would drive the MACs of both side banks.
  for (genvar port = 0; port < 8; port++) begin : tx_domain
    reset_sync tx_reset_sync (
      .clock(tx_clock), .async_reset(!tx_pll_locked || tx_reset_request), .reset(tx_reset[port]));
  end

  // hold a receive domain while its clock is missing
  for (genvar port = 0; port < 8; port++) begin : rx_domain
    reset_sync rx_reset_sync (
      .clock(rx_clock[port]),
      .async_reset(!core_pll_locked || rx_reset_request[port] || rx_clock_lost[port]),
      .reset(rx_reset[port]));
  end

endmodule
