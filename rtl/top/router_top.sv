// Router top level
module router_top #(
  parameter int RX_DELAY_VALUE = 39,
  parameter int HOST_DELAY_VALUE = 127
) (
  input  logic [1:0] ref_clk,
  input  logic host_clk,

  input  logic [7:0] rgmii_rxc,
  input  logic [7:0] rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0] rgmii_txc,
  output logic [7:0] rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  output logic [7:0] phy_reset_n,
  output logic [1:0] mdc,
  inout  wire  [1:0] mdio,
  input  logic [1:0] phy_irq_n,

  output logic sram_clk,
  output logic [18:0] sram_addr,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld_n,
  output logic sram_oe_n,
  inout  wire  [71:0] sram_dq,

  inout  wire  [15:0] host_ad,
  input  logic host_ale,
  input  logic host_cs_n,
  input  logic host_wr_n,
  input  logic host_rd_n,
  output logic host_wait_n,
  output logic host_irq_n,
  input  logic host_reset_n
);

  logic core_clock, sram_clock, tx_clock, host_clock;
  logic [7:0] rx_clock;
  logic core_pll_locked, tx_pll_locked;
  logic core_reset, sram_reset, host_reset;
  logic [7:0] rx_reset, tx_reset;
  logic core_reset_request, sram_reset_request, tx_reset_request;
  logic [7:0] rx_reset_request, rx_clock_lost;

  // clocks and resets
  clock_reset clocks (
    .ref_clk, .host_clk, .rx_clk(rgmii_rxc), .host_reset_n,
    .core_reset_request, .sram_reset_request, .tx_reset_request, .rx_reset_request, .rx_clock_lost,
    .core_clock, .sram_clock, .tx_clock, .rx_clock, .host_clock, .core_pll_locked, .tx_pll_locked,
    .core_reset, .sram_reset, .tx_reset, .rx_reset, .host_reset);

  // RGMII
  logic [7:0][4:0] rx_rise, rx_fall, tx_rise, tx_fall;

  for (genvar port = 0; port < 8; port++) begin : rgmii
    rgmii_rx_io #(.DELAY_VALUE(RX_DELAY_VALUE)) rx_pins (
      .rx_clock(rx_clock[port]), .rx_ctl_pin(rgmii_rx_ctl[port]), .rxd_pin(rgmii_rxd[4*port +: 4]),
      .rise(rx_rise[port]), .fall(rx_fall[port]));

    rgmii_tx_io tx_pins (
      .tx_clock, .rise(tx_rise[port]), .fall(tx_fall[port]),
      .txc_pin(rgmii_txc[port]), .tx_ctl_pin(rgmii_tx_ctl[port]), .txd_pin(rgmii_txd[4*port +: 4]));
  end

  // SRAM
  logic [18:0] sram_address;
  logic sram_ce_n_next, sram_we_n_next, sram_adv_ld_n_next, sram_oe_n_next, sram_drive;
  logic [71:0] sram_write_data, sram_read_data;

  sram_io sram_pins (
    .sram_clock,
    .address(sram_address), .ce_n(sram_ce_n_next), .we_n(sram_we_n_next), .adv_ld_n(sram_adv_ld_n_next),
    .oe_n(sram_oe_n_next), .write_data(sram_write_data), .drive(sram_drive), .read_data(sram_read_data),
    .sram_clk_pin(sram_clk), .sram_addr_pin(sram_addr), .sram_ce_n_pin(sram_ce_n), .sram_we_n_pin(sram_we_n),
    .sram_adv_ld_n_pin(sram_adv_ld_n), .sram_oe_n_pin(sram_oe_n), .sram_dq_pin(sram_dq));

  // host bus
  logic [15:0] host_ad_in, host_ad_out;
  logic host_ad_drive, host_ale_q, host_cs_n_q, host_wr_n_q, host_rd_n_q, host_wait_n_next, host_irq_n_next;

  host_io #(.INPUT_DELAY_VALUE(HOST_DELAY_VALUE)) host_pins (
    .host_clock, .host_reset,
    .ad_in(host_ad_in), .ad_out(host_ad_out), .ad_drive(host_ad_drive), .ale(host_ale_q), .cs_n(host_cs_n_q),
    .wr_n(host_wr_n_q), .rd_n(host_rd_n_q), .wait_n(host_wait_n_next), .irq_n(host_irq_n_next),
    .host_ad_pin(host_ad), .host_ale_pin(host_ale), .host_cs_n_pin(host_cs_n), .host_wr_n_pin(host_wr_n),
    .host_rd_n_pin(host_rd_n), .host_wait_n_pin(host_wait_n), .host_irq_n_pin(host_irq_n));

  // PHY management
  logic [1:0] mdc_next, mdio_out, mdio_drive, mdio_in, phy_irq_n_q;
  logic [7:0] phy_reset_n_next;

  mdio_io management_pins (
    .core_clock, .core_reset, .mdc(mdc_next), .mdio_out, .mdio_drive, .mdio_in, .phy_reset_n(phy_reset_n_next),
    .phy_irq_n(phy_irq_n_q),
    .mdc_pin(mdc), .mdio_pin(mdio), .phy_reset_n_pin(phy_reset_n), .phy_irq_n_pin(phy_irq_n));

  // core
  router_core core (
    .core_clock, .core_reset, .sram_clock, .sram_reset, .tx_clock, .tx_reset,
    .rx_clock, .rx_reset, .host_clock, .host_reset, .core_pll_locked, .tx_pll_locked,
    .core_reset_request, .sram_reset_request, .tx_reset_request, .rx_reset_request, .rx_clock_lost,
    .rx_rise, .rx_fall, .tx_rise, .tx_fall,
    .sram_address, .sram_ce_n(sram_ce_n_next), .sram_we_n(sram_we_n_next), .sram_adv_ld_n(sram_adv_ld_n_next),
    .sram_oe_n(sram_oe_n_next), .sram_write_data, .sram_drive, .sram_read_data,
    .host_ad_in, .host_ad_out, .host_ad_drive, .host_ale(host_ale_q), .host_cs_n(host_cs_n_q),
    .host_wr_n(host_wr_n_q), .host_rd_n(host_rd_n_q), .host_wait_n(host_wait_n_next), .host_irq_n(host_irq_n_next),
    .mdc(mdc_next), .mdio_out, .mdio_drive, .mdio_in, .phy_reset_n(phy_reset_n_next), .phy_irq_n(phy_irq_n_q));

endmodule
