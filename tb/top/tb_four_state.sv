// Router image four-state run
`timescale 1ps/1fs
module tb_four_state;

  import router_regs_pkg::*;

  logic [1:0] ref_clk = '0;
  logic host_clk = 1'b0;
  wire  [7:0] rgmii_rxc, rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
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

  // One group, 10.0.0.1 to 239.1.2.3, with eight legs to interfaces 1 to 8 on ports 0 to 7. The
  // displacement table is clear after a core reset, so the bucket is h1 with select 0.
  localparam logic [31:0] SOURCE = 32'h0A00_0001;
  localparam logic [31:0] GROUP = 32'hEF01_0203;
  localparam int LEGS = 8;
  localparam int FRAMES_PER_PORT = 2;
  localparam int FRAME_BYTES = 64;

  // 64-byte UDP frame with its FCS, byte i in bits 8i+7:8i, with the port and number in the IP
  // identification
  function automatic logic [8*FRAME_BYTES-1:0] make_frame(input int port, input int number);
    logic [8*FRAME_BYTES-1:0] frame;
    logic [31:0] crc, sum;
    logic [8*34-1:0] header;
    header = {48'h0100_5E01_0203, 48'h0200_0000_0010 + 48'(port), 16'h0800,
              32'h4500_002E, 16'(256 * port + number), 16'h0000, 16'h4011, 16'h0000, SOURCE, GROUP};
    frame = '0;
    for (int index = 0; index < 34; index++) frame[8*index +: 8] = header[8*(33 - index) +: 8];

    // header checksum
    sum = 0;
    for (int index = 14; index < 34; index += 2) sum += {frame[8*index +: 8], frame[8*(index + 1) +: 8]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    {frame[8*24 +: 8], frame[8*25 +: 8]} = ~sum[15:0];

    // frame check sequence, low byte first
    crc = mac_crc_pkg::CRC_INITIAL;
    for (int index = 0; index < FRAME_BYTES - 4; index++) crc = mac_crc_pkg::crc_byte(crc, frame[8*index +: 8]);
    frame[8*(FRAME_BYTES - 4) +: 32] = ~crc;
    return frame;
  endfunction

  bit traffic = 1'b0;

  // reference 25 MHz and host 50 MHz
  always #20000 ref_clk = ~ref_clk;
  always #10000 host_clk = ~host_clk;

  // PHYs on 125 MHz receive clocks, port 0 at -100 ppm and port 1 at +100 ppm
  for (genvar port = 0; port < 8; port++) begin : phy_port
    rgmii_phy_model phy (
      .rxc(rgmii_rxc[port]), .rx_ctl(rgmii_rx_ctl[port]), .rxd(rgmii_rxd[4*port +: 4]),
      .txc(rgmii_txc[port]), .tx_ctl(rgmii_tx_ctl[port]), .txd(rgmii_txd[4*port +: 4]));

    // preamble, frame and a 12-byte gap for each frame, once traffic starts
    initial begin
      logic [8*FRAME_BYTES-1:0] frame;
      if (port == 0) phy.set_drift(-100000);
      if (port == 1) phy.set_drift(100000);
      wait (traffic);
      for (int number = 0; number < FRAMES_PER_PORT; number++) begin
        frame = make_frame(port, number);
        for (int index = 0; index < 7; index++) phy.push_byte(8'h55, 1'b0, 1'b0);
        phy.push_byte(8'hD5, 1'b0, 1'b0);
        for (int index = 0; index < FRAME_BYTES; index++)
          phy.push_byte(frame[8*index +: 8], 1'b0, index == FRAME_BYTES - 1);
        phy.push_idle(12, 8'h00);
      end
    end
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

  logic [63:0] record;
  logic [63:0] entry [6];

  // poll a command's busy bit, at most 100 times
  task automatic wait_idle(input logic [15:0] address, input int busy_bit, input string what);
    polls = 0;
    value = 16'(1 << busy_bit);
    while (value[busy_bit] && polls < 100) begin
      host.read(address, value, 1000);
      polls++;
    end
    check(value[busy_bit] === 1'b0, $sformatf("%s done, status %h", what, value));
  endtask

  // copies seen by the PHY monitors
  int frames_seen [8], last_length [8];
  bit last_clean [8];
  int copies = 0;
  initial
    for (int port = 0; port < 8; port++) begin
      frames_seen[port] = 0;
      last_length[port] = 0;
      last_clean[port] = 1'b0;
    end

  for (genvar port = 0; port < 8; port++) begin : copy_count
    always @(phy_port[port].phy.frames_seen) begin
      copies++;
      frames_seen[port] = phy_port[port].phy.frames_seen;
      last_length[port] = phy_port[port].phy.frame_length;
      last_clean[port] = phy_port[port].phy.seen_preamble_ok && !phy_port[port].phy.seen_error;
    end
  end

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

    $display("tb_four_state: PHY resets released, an MDIO read started on each side");
    host.write(REG_PHY_RESET, 16'h0000, 1000);
    for (int side = 0; side < 2; side++)
      host.write(REG_MDIO_COMMAND + 16'(side),
                 16'(1 << MDIO_COMMAND_START | 1 << MDIO_COMMAND_READ | 1 << MDIO_COMMAND_PHY), 1000);

    $display("tb_four_state: records, one entry and the ports");
    sram.start_checking();
    for (int leg = 0; leg < LEGS; leg++) begin
      record = {1'b1, 3'(leg), 1'b0, 12'd10, 8'd0, 14'd1500, 16'd0, 9'd0};
      host.write(REG_RECORD_INDEX, 16'(leg + 1), 1000);
      for (int part = 0; part < 4; part++) host.write(REG_RECORD_DATA + 16'(part), record[16*part +: 16], 1000);
      host.write(REG_RECORD_COMMAND, 16'(RECORD_COMMAND_COMMIT), 1000);
      wait_idle(REG_RECORD_STATUS, RECORD_STATUS_BUSY, "record commit");
    end
    for (int word = 0; word < 6; word++) entry[word] = '0;
    entry[0] = {SOURCE, GROUP};
    entry[1] = {1'b1, 1'b0, 2'b00, 3'd0, 12'd0, 4'd0, 35'd0, 6'(LEGS)};
    for (int leg = 0; leg < LEGS; leg++) entry[2][8*leg +: 8] = 8'(leg + 1);
    for (int word = 0; word < 6; word++)
      for (int part = 0; part < 4; part++)
        host.write(REG_ENTRY_WORD + 16'(4 * word + part), entry[word][16*part +: 16], 1000);
    host.write(REG_ENTRY_BUCKET, router_pkg::hash_h1({SOURCE, GROUP}, 2'd0), 1000);
    host.write(REG_ENTRY_COMMAND, 16'(ENTRY_COMMAND_COMMIT), 1000);
    wait_idle(REG_ENTRY_STATUS, ENTRY_STATUS_BUSY, "entry commit");
    for (int port = 0; port < 8; port++)
      host.write(REG_PORT_CONTROL + 16'(port),
                 16'(1 << PORT_CONTROL_PVID | 1 << PORT_CONTROL_LINK_UP | 1 << PORT_CONTROL_ENABLE), 1000);

    $display("tb_four_state: %0d frames on every port, each copied to all eight", FRAMES_PER_PORT);
    traffic = 1'b1;
    fork
      wait (copies == 8 * 8 * FRAMES_PER_PORT);
      #100000000;
    join_any
    disable fork;
    for (int port = 0; port < 8; port++) begin
      check(frames_seen[port] == 8 * FRAMES_PER_PORT && last_length[port] == FRAME_BYTES && last_clean[port],
            $sformatf("port %0d sent %0d copies, the last %0d bytes with a clean preamble %b", port,
                      frames_seen[port], last_length[port], last_clean[port]));
    end
    #2000000;
    host.read(REG_FREE_CELLS, value, 1000);
    check(value === 16'd2816, $sformatf("FREE_CELLS reads %0d after the copies", value));
    check(sram.commits == 1 && sram.lookups == 8 * FRAMES_PER_PORT && sram.violations == 0,
          $sformatf("SRAM commits %0d, lookups %0d, bus violations %0d", sram.commits, sram.lookups, sram.violations));
    sram.stop_checking();

    $display("tb_four_state: MDIO reads");
    for (int side = 0; side < 2; side++) begin
      polls = 0;
      value = 16'(1 << MDIO_COMMAND_BUSY);
      while (value[MDIO_COMMAND_BUSY] && polls < 20) begin
        host.read(REG_MDIO_COMMAND + 16'(side), value, 1000);
        if (value[MDIO_COMMAND_BUSY]) #2000000;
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
