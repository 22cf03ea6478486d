// Skeleton core with one loop per interface
module router_core (
  input  logic core_clock,
  input  logic core_reset,
  input  logic sram_clock,
  input  logic sram_reset,
  input  logic tx_clock,
  input  logic [7:0] tx_reset,
  input  logic [7:0] rx_clock,
  input  logic [7:0] rx_reset,
  input  logic host_clock,
  input  logic host_reset,
  input  logic core_pll_locked,
  input  logic tx_pll_locked,

  output logic core_reset_request,
  output logic sram_reset_request,
  output logic tx_reset_request,
  output logic [7:0] rx_reset_request,
  output logic [7:0] rx_clock_lost,

  input  logic [7:0][4:0] rx_rise,
  input  logic [7:0][4:0] rx_fall,
  output logic [7:0][4:0] tx_rise,
  output logic [7:0][4:0] tx_fall,

  output logic [18:0] sram_address,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld_n,
  output logic sram_oe_n,
  output logic [71:0] sram_write_data,
  output logic sram_drive,
  input  logic [71:0] sram_read_data,

  input  logic [15:0] host_ad_in,
  output logic [15:0] host_ad_out,
  output logic host_ad_drive,
  input  logic host_ale,
  input  logic host_cs_n,
  input  logic host_wr_n,
  input  logic host_rd_n,
  output logic host_wait_n,
  output logic host_irq_n,

  output logic [1:0] mdc,
  output logic [1:0] mdio_out,
  output logic [1:0] mdio_drive,
  input  logic [1:0] mdio_in,
  output logic [7:0] phy_reset_n,
  input  logic [1:0] phy_irq_n
);

  // receive to transmit loop per port through a clock crossing
  for (genvar port = 0; port < 8; port++) begin : port_loop
    logic [9:0] captured;
    logic [9:0] looped;
    logic looped_valid;

    always_ff @(posedge rx_clock[port])
      captured <= {rx_fall[port], rx_rise[port]};

    async_fifo #(.WIDTH(10), .DEPTH(16)) crossing (
      .write_clock(rx_clock[port]), .write_reset(rx_reset[port]), .write_valid(1'b1), .write_ready(),
      .write_data(captured), .write_level(),
      .read_clock(tx_clock), .read_reset(tx_reset[port]), .read_valid(looped_valid), .read_ready(1'b1),
      .read_data(looped), .write_held(), .read_held());

    always_ff @(posedge tx_clock)
      if (tx_reset[port] || !looped_valid) begin
        tx_rise[port] <= '0;
        tx_fall[port] <= '0;
      end else begin
        tx_rise[port] <= looped[4:0];
        tx_fall[port] <= looped[9:5];
      end

    clock_monitor monitor (
      .watched_clock(rx_clock[port]), .clock(core_clock), .reset(core_reset), .lost(rx_clock_lost[port]));
  end

  // SRAM write-read loop
  logic [19:0] sram_count;
  logic [71:0] sram_fold;

  always_ff @(posedge sram_clock)
    if (sram_reset) begin
      sram_count <= '0;
      sram_fold <= '0;
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
      sram_adv_ld_n <= 1'b0;
      sram_oe_n <= 1'b1;
      sram_drive <= 1'b0;
      sram_write_data <= '0;
      sram_address <= '0;
    end else begin
      sram_count <= sram_count + 1'b1;
      sram_fold <= {sram_fold[70:0], sram_fold[71]} ^ sram_read_data;
      sram_ce_n <= 1'b0;
      sram_we_n <= !sram_count[0];
      sram_adv_ld_n <= 1'b0;
      sram_oe_n <= sram_count[0];
      sram_drive <= sram_count[0];
      sram_write_data <= sram_fold ^ {52'd0, sram_count};
      sram_address <= sram_count[19:1];
    end

  // host register loop
  logic [7:0] host_address;
  logic [3:0][15:0] scratch;
  logic [1:0] locks_sync;
  logic [1:0] irq_sync;
  logic [15:0] host_control;

  bit_sync #(.WIDTH(2)) lock_synchronizer (
    .clock(host_clock), .reset(host_reset), .data_in({tx_pll_locked, core_pll_locked}), .data_out(locks_sync));

  bit_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) irq_synchronizer (
    .clock(host_clock), .reset(host_reset), .data_in(phy_irq_n), .data_out(irq_sync));

  always_ff @(posedge host_clock)
    if (host_reset) begin
      host_address <= '0;
      scratch <= '0;
      host_control <= '0;
      host_ad_out <= '0;
      host_ad_drive <= 1'b0;
    end else begin
      if (host_ale) host_address <= host_ad_in[7:0];
      if (!host_cs_n && !host_wr_n) begin
        if (host_address == 8'h03) host_control <= host_ad_in;
        else scratch[host_address[1:0]] <= host_ad_in;
      end
      host_ad_drive <= !host_cs_n && !host_rd_n;
      case (host_address)
        8'h02: host_ad_out <= {14'd0, locks_sync};
        8'h03: host_ad_out <= host_control;
        default: host_ad_out <= scratch[host_address[1:0]];
      endcase
    end

  assign host_wait_n = 1'b1;
  assign host_irq_n = &irq_sync;
  assign core_reset_request = host_control[0];
  assign sram_reset_request = host_control[1];
  assign tx_reset_request = host_control[2];
  assign rx_reset_request = host_control[15:8];

  // management loop at MDC of core clock over 36
  logic [5:0] mdc_divider;
  logic mdc_level;
  logic [1:0] mdio_shift;

  always_ff @(posedge core_clock)
    if (core_reset) begin
      mdc_divider <= '0;
      mdc_level <= 1'b0;
      mdio_shift <= '0;
    end else if (mdc_divider == 6'd17) begin
      mdc_divider <= '0;
      mdc_level <= !mdc_level;
      if (mdc_level) mdio_shift <= mdio_in ^ {mdio_shift[0], mdio_shift[1]};
    end else begin
      mdc_divider <= mdc_divider + 1'b1;
    end

  assign mdc = {2{mdc_level}};
  assign mdio_out = mdio_shift;
  assign mdio_drive = {2{!mdc_level}};
  assign phy_reset_n = {8{!core_reset}};

endmodule
