// Model checks on the skeleton image

  // receive clock periods
  realtime first_rise [8];
  realtime last_rise [8];
  int rises [8];

  for (genvar port = 0; port < 8; port++) begin : clock_meter
    always @(posedge rgmii_rxc[port]) begin
      if (rises[port] == 0) first_rise[port] = $realtime;
      last_rise[port] = $realtime;
      rises[port]++;
    end
  end

  // second SRAM model, driven from the testbench with the sequences of Interface, section SRAM
  logic check_clock = 1'b0;
  logic [18:0] check_address = '0;
  logic check_ce_n = 1'b1, check_we_n = 1'b1, check_drive = 1'b0;
  logic [71:0] check_data = '0;
  wire  [71:0] check_dq;
  assign check_dq = check_drive ? check_data : 72'bz;

  sram_nbt_model sram_check (
    .clock(!check_clock), .address(check_address), .ce_n(check_ce_n), .we_n(check_we_n), .adv_ld_n(1'b0),
    .oe_n(1'b0), .dq(check_dq), .device_driving(check_drive));

  function automatic logic [71:0] encode(input logic [63:0] data);
    return {router_pkg::secded_check(data), data};
  endfunction

  // One slot per edge of the device's SRAM clock: a commit from an idle bus, one deselect, a lookup,
  // then a read followed at once by a write, which breaks the turnaround rule.
  task automatic sram_sequence_check();
    logic [71:0] words [6];
    logic [71:0] captured [26];
    logic [63:0] data;
    logic [15:0] bucket = 16'hB3C5;
    int previous;

    for (int word = 0; word < 6; word++) begin
      data = {32'($urandom), 32'($urandom)};
      if (word == 1) data[63] = 1'b1;
      words[word] = encode(data);
    end
    sram_check.checking = 1'b1;

    for (int slot = 0; slot < 26; slot++) begin
      #3333.333 check_clock = 1'b1;
      captured[slot] = check_dq;
      check_ce_n = 1'b1;
      check_we_n = 1'b1;

      // commands: writes of words 1, 0, 2 to 5 and 1 in slots 3 to 9, reads of words 0 to 5 in 11 to 16
      if (slot >= 3 && slot <= 9) begin
        check_ce_n = 1'b0;
        check_we_n = 1'b0;
        check_address = {bucket, sram_check.commit_word(slot - 3)};
      end else if (slot >= 11 && slot <= 16) begin
        check_ce_n = 1'b0;
        check_address = {bucket, 3'(slot - 11)};
      end else if (slot == 22) begin
        check_ce_n = 1'b0;
        check_address = {bucket, 3'd0};
      end else if (slot == 23) begin
        check_ce_n = 1'b0;
        check_we_n = 1'b0;
        check_address = {bucket, 3'd1};
      end

      // write data two slots after each write, drivers on one slot early
      check_drive = slot >= 4 && slot <= 11;
      if (slot == 5) check_data = encode({1'b0, words[1][62:0]});
      else if (slot >= 6 && slot <= 11) check_data = words[sram_check.commit_word(slot - 5)];
      else check_data = '0;
      if (slot == 23) previous = sram_check.violations;
      #3333.333 check_clock = 1'b0;
    end

    for (int word = 0; word < 6; word++)
      tb_check(int'(captured[14 + word] == words[word]),
               $sformatf("SRAM model word %0d captured at latency 3 reads %h, committed %h", word,
                         captured[14 + word], words[word]));
    tb_check(int'(captured[13] != words[0] && captured[20] != words[5]),
             "SRAM model read data also valid at latency 2 or 4");
    tb_check(int'(previous == 0), $sformatf("SRAM model flags %0d violations in the Interface sequences", previous));
    tb_check(int'(sram_check.violations > previous), "SRAM model misses a write one edge after a read");
    tb_check(int'(sram_check.commits == 1 && sram_check.lookups >= 1),
             $sformatf("SRAM model counts %0d commits and %0d lookups", sram_check.commits, sram_check.lookups));
    sram_check.checking = 1'b0;
  endtask

  // second host bus model against a register file that answers as Interface, section Host bus, sets out
  wire  [15:0] check_ad;
  wire  check_ale, check_cs_n, check_wr_n, check_rd_n;
  logic check_wait_n = 1'b1;
  logic check_irq_n = 1'b1;
  logic [15:0] slave_value = '0;
  logic slave_drive = 1'b0;
  assign check_ad = slave_drive ? slave_value : 16'bz;

  host_bus_model host_check (
    .host_clk, .host_ad(check_ad), .host_ale(check_ale), .host_cs_n(check_cs_n), .host_wr_n(check_wr_n),
    .host_rd_n(check_rd_n), .host_wait_n(check_wait_n), .host_irq_n(check_irq_n));

  typedef enum logic [1:0] {SLAVE_IDLE, SLAVE_D1, SLAVE_DATA} slave_state_t;
  slave_state_t slave_state = SLAVE_IDLE;
  logic [15:0] slave_registers [64];
  logic [5:0] slave_address = '0;
  logic slave_write = 1'b0;
  int slave_waits = 0;
  int slave_errors = 0;
  bit slave_wait_in_d1 = 1'b0;

  // the register at address a waits a mod 13 cycles
  always @(posedge host_clk) begin
    case (slave_state)
      SLAVE_IDLE:
        if (!check_cs_n) begin
          if (!check_ale || check_wr_n == check_rd_n) slave_errors++;
          slave_address = check_ad[5:0];
          slave_write = !check_wr_n;
          slave_waits = int'(check_ad) % 13;
          slave_state = SLAVE_D1;
          check_wait_n <= !slave_wait_in_d1;
        end
      SLAVE_D1: begin
        if (check_cs_n || check_ale) slave_errors++;
        if (slave_write) slave_registers[slave_address] = check_ad;
        slave_state = SLAVE_DATA;
        check_wait_n <= slave_waits == 0;
        slave_drive <= !slave_write;
        slave_value <= slave_waits == 0 ? slave_registers[slave_address] : 16'hBAD0;
      end
      default:
        if (check_wait_n) begin
          slave_state = SLAVE_IDLE;
          slave_drive <= 1'b0;
        end else begin
          if (check_cs_n) slave_errors++;
          slave_waits--;
          check_wait_n <= slave_waits == 0;
          slave_value <= slave_waits == 0 ? slave_registers[slave_address] : 16'hBAD0;
        end
    endcase
  end

  task automatic host_model_check();
    logic [15:0] value;
    int wrong = 0;
    for (int address = 0; address < 40; address++)
      host_check.write(16'(address), 16'(address * 16'h0101 ^ 16'h5A3C), 12);
    for (int address = 39; address >= 0; address--) begin
      host_check.read(16'(address), value, 12);
      if (value != 16'(address * 16'h0101 ^ 16'h5A3C)) wrong++;
    end
    tb_check(int'(wrong == 0), $sformatf("host model read back %0d of 40 registers wrong", wrong));
    tb_check(int'(host_check.violations == 0 && slave_errors == 0),
             $sformatf("host model against the slave: %0d violations, %0d protocol errors", host_check.violations,
                       slave_errors));

    // a wait beyond the bound, and WAIT_N low in D1
    host_check.read(16'd12, value, 10);
    tb_check(int'(host_check.violations == 1), "host model misses a wait beyond the bound");
    slave_wait_in_d1 = 1'b1;
    host_check.read(16'd1, value, 12);
    slave_wait_in_d1 = 1'b0;
    tb_check(int'(host_check.violations == 2), "host model misses WAIT_N low in D1");

    // the interrupt line as the model reports it
    tb_check(int'(!host_check.interrupt()), "host model reports an interrupt with IRQ_N high");
    check_irq_n = 1'b0;
    #1;
    tb_check(int'(host_check.interrupt()), "host model misses IRQ_N low");
    check_irq_n = 1'b1;
  endtask

  task automatic run_models();
    realtime deadline;
    real measured;

    // PLL lock in the primitive model takes 20 reference cycles
    #3000000;
    // The skeleton's register loop answers a cycle later than Interface allows and writes on the
    // address cycle, so the host model is checked against a register file in the testbench instead.
    tb_note("host bus model");
    host_model_check();

    tb_note("SRAM model");
    sram.start_checking();
    #2000000;
    tb_check(int'(sram.violations > 0), "SRAM rule checker accepts the skeleton's alternating read and write");
    sram.stop_checking();
    sram.violations = 0;
    sram_sequence_check();

    tb_note("PHY models through the skeleton's receive to transmit loops");
    feeding = 1'b1;
    deadline = $realtime + 2000.0e6;
    while ((port_done != 8'hFF || phy_queues() != 0) && $realtime < deadline) #1000000;
    #20000000;
    tb_check(int'(port_done == 8'hFF), "PHY feeders did not finish");

    for (int port = 0; port < 8; port++) begin
      measured = (8000.0 * (rises[port] - 1) / (last_rise[port] - first_rise[port]) - 1.0) * 1.0e6;
      tb_check(int'(rises[port] > 1000 && measured - tb_port_ppm(port) < 0.5 && tb_port_ppm(port) - measured < 0.5),
               $sformatf("port %0d receive clock at %0.3f ppm over %0d cycles, set to %0.1f ppm", port, measured,
                         rises[port], tb_port_ppm(port)));
    end
  endtask
