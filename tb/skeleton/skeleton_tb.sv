// Skeleton image testbench
`timescale 1ps/1fs
module skeleton_tb;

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
  logic host_ale = 1'b0, host_cs_n = 1'b1, host_wr_n = 1'b1, host_rd_n = 1'b1, host_reset_n = 1'b0;
  wire  host_wait_n, host_irq_n;

  logic [15:0] host_drive_value = '0;
  logic host_drive = 1'b0;
  assign host_ad = host_drive ? host_drive_value : 'z;
  assign mdio = 2'bzz;

  router_top dut (.*);

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endtask

  // clocks: reference 25 MHz, host 50 MHz, receive 125 MHz with port 0 at -100 ppm and port 1 at +100 ppm
  always #20000 ref_clk = ~ref_clk;
  always #10000 host_clk = ~host_clk;
  for (genvar port = 0; port < 8; port++) begin : rx_clock
    localparam real HALF = port == 0 ? 4000.4 : port == 1 ? 3999.6 : 4000.0;
    always #(HALF) rgmii_rxc[port] = ~rgmii_rxc[port];
  end

  // receive pattern: a counter from 1 to 31 for the rising edge, a fixed pattern of it for the falling edge,
  // each set up half a bit before its edge as a PHY with internal delay presents it
  logic [7:0][4:0] rx_count;
  initial rx_count = '0;
  for (genvar port = 0; port < 8; port++) begin : rx_drive
    always @(negedge rgmii_rxc[port]) begin
      #2000;
      rx_count[port] = rx_count[port] == 5'd31 ? 5'd1 : rx_count[port] + 5'd1;
      {rgmii_rx_ctl[port], rgmii_rxd[4*port +: 4]} = rx_count[port];
    end
    always @(posedge rgmii_rxc[port]) begin
      #2000;
      {rgmii_rx_ctl[port], rgmii_rxd[4*port +: 4]} = rx_count[port] ^ 5'h15;
    end
  end

  // transmit check: each word seen on TXC is the rising value and its pattern, in order
  int tx_words [8];
  int tx_order_errors [8];
  int tx_pattern_errors [8];
  logic [7:0][4:0] tx_last;
  initial begin
    tx_last = '0;
    for (int port = 0; port < 8; port++) begin
      tx_words[port] = 0;
      tx_order_errors[port] = 0;
      tx_pattern_errors[port] = 0;
    end
  end
  for (genvar port = 0; port < 8; port++) begin : tx_watch
    logic [4:0] rise_value;
    always @(posedge rgmii_txc[port]) begin
      #2000 rise_value = {rgmii_tx_ctl[port], rgmii_txd[4*port +: 4]};
    end
    always @(negedge rgmii_txc[port]) begin
      #2000;
      if (rise_value != 5'd0) begin
        tx_words[port]++;
        if ({rgmii_tx_ctl[port], rgmii_txd[4*port +: 4]} != (rise_value ^ 5'h15)) tx_pattern_errors[port]++;
        if (tx_last[port] != 5'd0 && rise_value != (tx_last[port] == 5'd31 ? 5'd1 : tx_last[port] + 5'd1))
          tx_order_errors[port]++;
        tx_last[port] = rise_value;
      end
    end
  end

  // host bus cycles, one register per access
  task automatic host_write(input logic [15:0] address, input logic [15:0] data);
    @(posedge host_clk) #1000;
    host_drive_value = address; host_drive = 1'b1; host_ale = 1'b1;
    @(posedge host_clk) #1000;
    host_ale = 1'b0; host_drive_value = data; host_cs_n = 1'b0; host_wr_n = 1'b0;
    @(posedge host_clk) #1000;
    host_cs_n = 1'b1; host_wr_n = 1'b1; host_drive = 1'b0;
    repeat (2) @(posedge host_clk);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [15:0] data);
    @(posedge host_clk) #1000;
    host_drive_value = address; host_drive = 1'b1; host_ale = 1'b1;
    @(posedge host_clk) #1000;
    host_ale = 1'b0; host_drive = 1'b0; host_cs_n = 1'b0; host_rd_n = 1'b0;
    repeat (4) @(posedge host_clk);
    #1000 data = host_ad;
    host_cs_n = 1'b1; host_rd_n = 1'b1;
    repeat (2) @(posedge host_clk);
  endtask

  // SRAM clock frequency
  realtime sram_edge_last = 0, sram_period = 0;
  always @(posedge sram_clk) begin
    sram_period = $realtime - sram_edge_last;
    sram_edge_last = $realtime;
  end

  logic [15:0] value;
  initial begin
    $display("skeleton_tb: reset");
    #200000 host_reset_n = 1'b1;
    #2000000;

    $display("skeleton_tb: host bus");
    host_read(16'h0002, value);
    check(value[1:0] == 2'b11, $sformatf("both PLLs locked, status %h", value));
    host_write(16'h0000, 16'hA5C3);
    host_write(16'h0001, 16'h1234);
    host_read(16'h0000, value);
    check(value == 16'hA5C3, $sformatf("scratch 0 reads %h", value));
    host_read(16'h0001, value);
    check(value == 16'h1234, $sformatf("scratch 1 reads %h", value));

    $display("skeleton_tb: no unknown control output after reset");
`ifdef PLANT_UNKNOWN_OUTPUT
    force sram_ce_n = 1'bx;
`endif
    repeat (50) begin
      #97000;
      check(!$isunknown(rgmii_txc) && !$isunknown(rgmii_tx_ctl) && !$isunknown(rgmii_txd) && !$isunknown(phy_reset_n)
            && !$isunknown(mdc) && !$isunknown(sram_clk) && !$isunknown(sram_addr) && !$isunknown(sram_ce_n)
            && !$isunknown(sram_we_n) && !$isunknown(sram_adv_ld_n) && !$isunknown(sram_oe_n)
            && !$isunknown(host_wait_n) && !$isunknown(host_irq_n),
            $sformatf("control outputs are known: txc %b ctl %b txd %h reset %b mdc %b sram %b %h %b%b%b%b host %b%b",
                      rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n, mdc, sram_clk, sram_addr, sram_ce_n,
                      sram_we_n, sram_adv_ld_n, sram_oe_n, host_wait_n, host_irq_n));
    end

    $display("skeleton_tb: clocks and PHY resets");
    check(sram_period > 6600 && sram_period < 6740, $sformatf("SRAM clock period %0.1f ps", sram_period));
    check(phy_reset_n == 8'hFF, "PHY resets released");

    $display("skeleton_tb: receive to transmit loops");
    #20000000;
    for (int port = 0; port < 8; port++) begin
      check(tx_words[port] > 1000, $sformatf("port %0d sent %0d words", port, tx_words[port]));
      check(tx_pattern_errors[port] == 0, $sformatf("port %0d falling-edge pattern errors %0d", port, tx_pattern_errors[port]));
    end
    check(tx_order_errors[0] == 0, $sformatf("port 0 at -100 ppm order errors %0d", tx_order_errors[0]));

    $display("skeleton_tb: receive clock loss holds its domain");
    force rgmii_rxc[2] = 1'b0;
    #3000000;
    check(dut.rx_reset[2] == 1'b1, "port 2 receive domain held after its clock stopped");
    release rgmii_rxc[2];
    #3000000;
    check(dut.rx_reset[2] == 1'b0, "port 2 receive domain released after its clock returned");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "skeleton_tb: failed");
    $finish;
  end

endmodule
