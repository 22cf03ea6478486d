// Router image four-state run
`timescale 1ps/1fs
module tb_four_state;

  import router_regs_pkg::*;

  logic [1:0] ref_clk = '0;
  logic host_clk = 1'b0;
  logic [7:0] rgmii_rxc = '0;
  logic [7:0] rgmii_rx_ctl = '0;
  logic [31:0] rgmii_rxd = '0;
  wire  [7:0] rgmii_txc, rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire  [7:0] phy_reset_n;
  wire  [1:0] mdc;
  wire  [1:0] mdio;
  logic [1:0] phy_irq_n = 2'b11;
  wire  sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire  [18:0] sram_addr;
  wire  [71:0] sram_dq;
  wire  [15:0] host_ad;
  wire  host_ale, host_cs_n, host_wr_n, host_rd_n;
  logic host_reset_n = 1'b0;
  wire  host_wait_n, host_irq_n;

  router_top dut (.*);

  sram_nbt_model sram (
    .clock(sram_clk), .address(sram_addr), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n),
    .oe_n(sram_oe_n), .dq(sram_dq), .device_driving(!dut.sram_pins.data_pins.release_pad[0]));

  host_bus_model host (.*);

  // board pull-ups on the MDIO lines
  pullup (mdio[0]);
  pullup (mdio[1]);

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("[%0t] FAIL: %s", $time, what);
    end
  endtask

  // reference 25 MHz, host 50 MHz, receive 125 MHz with port 0 at -100 ppm and port 1 at +100 ppm
  always #20000 ref_clk = ~ref_clk;
  always #10000 host_clk = ~host_clk;
  for (genvar port = 0; port < 8; port++) begin : rx_clock
    localparam real HALF = port == 0 ? 4000.4 : port == 1 ? 3999.6 : 4000.0;
    always #(HALF) rgmii_rxc[port] = ~rgmii_rxc[port];
  end

  // Arm each domain's check when its reset first ends. The run stops at the first pin that is
  // unknown at that moment or turns unknown later.
  logic core_armed = 1'b0, sram_armed = 1'b0, host_armed = 1'b0;
  logic [7:0] tx_armed = '0;

  always @(negedge dut.core_reset) core_armed <= 1'b1;
  always @(negedge dut.sram_reset) sram_armed <= 1'b1;
  always @(negedge dut.host_reset) host_armed <= 1'b1;
  for (genvar port = 0; port < 8; port++) begin : tx_arm
    always @(negedge dut.tx_reset[port]) tx_armed[port] <= 1'b1;
  end

  // Test with a reduction, because $isunknown of a concatenation is true for known values in Icarus 13.
  function automatic bit unknown_bits(input logic [71:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void unknown(input string what);
    $display("[%0t] FAIL: unknown output %s", $time, what);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "tb_four_state: failed");
  endfunction

  // Sample a pin 1 fs after it changes, because an ODDR and the tristate flop beside it update in
  // the same time step and their order can show a zero-width unknown on the pad.
  localparam realtime SETTLE = 0.001;

  // control pins, never X or Z
  int changes = 0;

  for (genvar port = 0; port < 8; port++) begin : tx_watch
    always @(tx_armed[port] or rgmii_txc[port] or rgmii_tx_ctl[port])
      if (tx_armed[port]) begin
        #(SETTLE) changes++;
        if (unknown_bits({rgmii_txc[port], rgmii_tx_ctl[port]}))
          unknown($sformatf("port %0d txc %b tx_ctl %b", port, rgmii_txc[port], rgmii_tx_ctl[port]));
      end

    // data pins while TX_CTL marks them valid
    always @(tx_armed[port] or rgmii_tx_ctl[port] or rgmii_txd[4*port +: 4]) begin
      #(SETTLE);
      if (tx_armed[port] && rgmii_tx_ctl[port] === 1'b1 && unknown_bits(rgmii_txd[4*port +: 4]))
        unknown($sformatf("port %0d txd %b while tx_ctl is high", port, rgmii_txd[4*port +: 4]));
    end
  end

  always @(sram_armed or sram_clk or sram_ce_n or sram_we_n or sram_adv_ld_n or sram_oe_n)
    if (sram_armed) begin
      #(SETTLE) changes++;
      if (unknown_bits({sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n}))
        unknown($sformatf("sram clk %b ce_n %b we_n %b adv_ld_n %b oe_n %b",
                          sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n));
    end

  always @(sram_armed or sram_ce_n or sram_addr) begin
    #(SETTLE);
    if (sram_armed && sram_ce_n === 1'b0 && unknown_bits(sram_addr))
      unknown($sformatf("sram address %h while ce_n is low", sram_addr));
  end

  always @(host_armed or host_wait_n or host_irq_n)
    if (host_armed) begin
      #(SETTLE) changes++;
      if (unknown_bits({host_wait_n, host_irq_n}))
        unknown($sformatf("host wait_n %b irq_n %b", host_wait_n, host_irq_n));
    end

  always @(core_armed or phy_reset_n or mdc or mdio)
    if (core_armed) begin
      #(SETTLE) changes++;
      if (unknown_bits({phy_reset_n, mdc, mdio}))
        unknown($sformatf("phy_reset_n %b mdc %b mdio %b", phy_reset_n, mdc, mdio));
    end

  // released buses may float, but no bit may be driven unknown
  function automatic bit driven_unknown(input logic [71:0] value);
    for (int bit_index = 0; bit_index < 72; bit_index++)
      if (value[bit_index] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  always @(sram_armed or sram_dq) begin
    #(SETTLE);
    if (sram_armed && driven_unknown(sram_dq)) unknown($sformatf("sram dq %h", sram_dq));
  end

  always @(host_armed or host_ad) begin
    #(SETTLE);
    if (host_armed && driven_unknown(72'(host_ad))) unknown($sformatf("host ad %h", host_ad));
  end

  // activity of the clock and MDC pins
  int txc_edges [8];
  int sram_clk_edges = 0, mdc_edges = 0;
  initial for (int port = 0; port < 8; port++) txc_edges[port] = 0;
  for (genvar port = 0; port < 8; port++) begin : txc_count
    always @(posedge rgmii_txc[port]) if (tx_armed[port]) txc_edges[port]++;
  end
  always @(posedge sram_clk) if (sram_armed) sram_clk_edges++;
  always @(posedge mdc[0] or posedge mdc[1]) if (core_armed) mdc_edges++;

  // count the entries into reset of each domain after power-up
  int core_entries = 0, sram_entries = 0, host_entries = 0, tx_entries = 0, rx_entries = 0;
  always @(posedge dut.core_reset) if (core_armed) core_entries++;
  always @(posedge dut.sram_reset) if (sram_armed) sram_entries++;
  always @(posedge dut.host_reset) if (host_armed) host_entries++;
  always @(posedge dut.tx_reset[0]) if (tx_armed[0]) tx_entries++;
  always @(posedge dut.rx_reset[7]) if (core_armed) rx_entries++;

  logic [15:0] value;
  realtime released;
  int polls;

  task automatic wait_core_ready();
    polls = 0;
    value = '0;
    while (!value[STATUS_CORE_READY] && polls < 100) begin
      #1000000;
      host.read(REG_STATUS, value, 1000);
      polls++;
    end
    check(value[STATUS_CORE_READY] === 1'b1, $sformatf("core_ready after %0d polls, STATUS %h", polls, value));
  endtask

  initial $timeformat(-9, 3, " ns", 0);

  initial begin
    $display("tb_four_state: power-up, host_reset_n low for 200 ns");
    #200000 host_reset_n = 1'b1;

    // wait for every domain, the PLLs lock after 20 reference edges
    fork
      begin
        wait (core_armed && sram_armed && host_armed && tx_armed == 8'hFF && dut.rx_reset == 8'h00);
        released = $realtime;
      end
      #5000000;
    join_any
    disable fork;
    check(core_armed && sram_armed && host_armed && tx_armed == 8'hFF,
          $sformatf("every domain left reset (core %b sram %b host %b transmit %b)",
                    core_armed, sram_armed, host_armed, tx_armed));
    check(dut.rx_reset == 8'h00, $sformatf("every receive domain left reset (%b)", dut.rx_reset));
    $display("tb_four_state: every reset released at %0.1f ns", released / 1000.0);

    $display("tb_four_state: waiting for core_ready");
    wait_core_ready();
    check(value[STATUS_SRAM_READY] === 1'b1, $sformatf("sram_ready, STATUS %h", value));
    host.read(REG_ID, value, 1000);
    check(value === ID_VALUE, $sformatf("ID reads %h", value));
    host.read(REG_FREE_CELLS, value, 1000);
    check(value === 16'd2816, $sformatf("FREE_CELLS reads %0d", value));

    $display("tb_four_state: PHY resets released, an MDIO read on each side");
    host.write(REG_PHY_RESET, 16'h0000, 1000);
    for (int side = 0; side < 2; side++)
      host.write(REG_MDIO_COMMAND + 16'(side),
                 16'(1 << MDIO_COMMAND_START | 1 << MDIO_COMMAND_READ | 1 << MDIO_COMMAND_PHY), 1000);
    for (int side = 0; side < 2; side++) begin
      polls = 0;
      value = 16'(1 << MDIO_COMMAND_BUSY);
      while (value[MDIO_COMMAND_BUSY] && polls < 20) begin
        #2000000;
        host.read(REG_MDIO_COMMAND + 16'(side), value, 1000);
        polls++;
      end
      check(value[MDIO_COMMAND_BUSY] === 1'b0 && value[MDIO_COMMAND_NO_RESPONSE] === 1'b1,
            $sformatf("MDIO side %0d finished with no response, command %h", side, value));
      host.read(REG_MDIO_DATA + 16'(side), value, 1000);
      check(value === 16'hFFFF, $sformatf("MDIO side %0d read %h from the pull-up", side, value));
    end

    $display("tb_four_state: SRAM, transmit and receive domains reset from CONTROL");
    host.write(REG_CONTROL, 16'(1 << CONTROL_SRAM_RESET | 1 << CONTROL_TX_RESET | 16'hFF << CONTROL_RX_RESET), 1000);
    #2000000;
    host.write(REG_CONTROL, 16'h0000, 1000);
    #5000000;
    check(sram_entries == 1 && tx_entries == 1 && rx_entries == 1,
          $sformatf("one reset each of SRAM %0d, transmit %0d, receive %0d", sram_entries, tx_entries, rx_entries));
    check(!dut.sram_reset && dut.tx_reset == 8'h00 && dut.rx_reset == 8'h00, "SRAM, transmit and receive domains released");
    host.read(REG_STATUS, value, 1000);
    check(value[STATUS_SRAM_READY] === 1'b1, $sformatf("sram_ready again, STATUS %h", value));

    $display("tb_four_state: host_reset_n low for 1 us");
    #1000 host_reset_n = 1'b0;
    #1000000 host_reset_n = 1'b1;
    #2000000;
    wait_core_ready();
    host.read(REG_ID, value, 1000);
    check(value === ID_VALUE, $sformatf("ID reads %h after the host reset", value));
    check(host_entries == 1 && core_entries == 0,
          $sformatf("one host reset %0d and no core reset %0d", host_entries, core_entries));

    $display("tb_four_state: final checks");
    check(phy_reset_n === 8'hFF, $sformatf("PHY resets released, phy_reset_n %b", phy_reset_n));
    for (int port = 0; port < 8; port++)
      check(txc_edges[port] > 1000, $sformatf("port %0d TXC edges %0d", port, txc_edges[port]));
    check(sram_clk_edges > 1000, $sformatf("SRAM clock edges %0d", sram_clk_edges));
    check(mdc_edges >= 128, $sformatf("MDC edges %0d", mdc_edges));
    check(host.violations == 0, $sformatf("host bus violations %0d", host.violations));
    check(changes > 10000, $sformatf("%0d control pin changes checked", changes));

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "tb_four_state: failed");
    $finish;
  end

endmodule
