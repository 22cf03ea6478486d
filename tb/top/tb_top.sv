// Router top-level testbench
`timescale 1ps/1fs
module tb_top;

  import "DPI-C" function int tb_setup(input string case_path, input int full);
  import "DPI-C" function real tb_port_ppm(input int port);
  import "DPI-C" function int tb_loopback();
  import "DPI-C" function int tb_host_pins();
  import "DPI-C" function real tb_host_mhz();
  import "DPI-C" function void tb_plan_tables();
  import "DPI-C" function void tb_plan_drain();
  import "DPI-C" function void tb_plan_free_list();
  import "DPI-C" function int tb_host_op(output int kind, output int address, output int data, output int mask,
                                         output int limit_us);
  import "DPI-C" function int tb_next_frame(input int port, output int preamble, output int bad_preamble_at,
                                            output int rx_error_at, output int gap, output byte unsigned idle_data,
                                            output int frame_number);
  import "DPI-C" function int tb_frame_byte(input int port, input int index);
  import "DPI-C" function void tb_rx_end(input int port, input int frame_number, input real end_time);
  import "DPI-C" function void tb_tx_byte(input int port, input int value);
  import "DPI-C" function void tb_tx_end(input int port, input real start, input real end_time, input int preamble,
                                         input int preamble_ok, input int gap, input int tx_error, input int idle_data);
  import "DPI-C" function int tb_action(input real now_us);
  import "DPI-C" function int tb_actions_left();
  import "DPI-C" function int tb_host_result(input int value, input int final_read);
  import "DPI-C" function void tb_op_time(input real time_ps);
  import "DPI-C" function void tb_op_value(input int value);
  import "DPI-C" function void tb_op_sample(input int value, input real start, input real end_time);
  import "DPI-C" function void tb_op_word(input int word, input longint unsigned data, input byte unsigned check);
  import "DPI-C" function int tb_counter_next(output int kind, output int index);
  import "DPI-C" function void tb_counter_value(input int kind, input int index, input int value);
  import "DPI-C" function int tb_sram_next(output int address, output longint unsigned data,
                                           output byte unsigned check);
  import "DPI-C" function void tb_check(input int condition, input string what);
  import "DPI-C" function void tb_note(input string what);
  import "DPI-C" function int tb_finish(input int counters_read);
  import "DPI-C" function int tb_measure_rates();
  import "DPI-C" function int tb_control_ended();
  import "DPI-C" function int tb_words_naming(input int port, input int leg);

  // pins
  logic [1:0] ref_clk = '0;
  logic host_clk = 1'b0;
  wire  [7:0] rgmii_rxc, rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  wire  [7:0] rgmii_txc, rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  /* verilator lint_off UNUSEDSIGNAL */
  wire  [7:0] phy_reset_n;
  /* verilator lint_on UNUSEDSIGNAL */
  wire  [1:0] mdc;
  wire  [1:0] mdio;
  logic [1:0] phy_irq_n = 2'b11;
  wire  sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire  [18:0] sram_addr;
  wire  [71:0] sram_dq;
  wire  [15:0] host_ad;
  wire  host_ale, host_cs_n, host_wr_n, host_rd_n, host_wait_n, host_irq_n;
  logic host_reset_n = 1'b0;

  pullup (mdio[0]);
  pullup (mdio[1]);

  router_top dut (.*);

`ifdef TB_ROUTER_CORE
  // MDIO output enables as the pad buffers see them, high while the router releases the pin
  wire [1:0] mdio_released;

  // four management slaves on each side, the left ones answering slowly and the right ones at once
  for (genvar side = 0; side < 2; side++) begin : management
    assign mdio_released[side] = dut.management_pins.side_pins[side].data_pin.pin_cell[0].buffer.T;

    mdio_phy_model #(.SIDE(side), .ADDRESSES(side == 0 ? {5'd30, 5'd17, 5'd6, 5'd1} : {5'd21, 5'd10, 5'd3, 5'd0}),
                     .RESPONSE_DELAY(side == 0 ? 300000 : 2000)) phy (
      .mdc(mdc[side]), .mdio(mdio[side]), .master_driving(!mdio_released[side]));
  end
`endif

  // Reference at 25 MHz and host clock at 50 MHz unless the run asks for a slower one. A stopped
  // host clock keeps its level and its phase, so it runs on from its old grid.
  realtime host_half_period = 10000;
  bit host_clock_running = 1'b1;
  always #20000 ref_clk = ~ref_clk;
  always #(host_half_period) if (host_clock_running) host_clk = ~host_clk;

  // the board's own drive of AD, used while the device must not drive it
  bit board_drive = 1'b0;
  logic [15:0] board_value = '0;
  assign host_ad = board_drive ? board_value : 16'bz;

  // SRAM and host bus, with the data pins' release register taken from the design. The netlist
  // keeps that register's net under its flattened, escaped name.
  wire sram_release;
`ifdef TB_NETLIST
  assign sram_release = dut.\sram_pins.data_pins.release_pad [0];
`else
  assign sram_release = dut.sram_pins.data_pins.release_pad[0];
`endif

  sram_nbt_model sram (
    .clock(sram_clk), .address(sram_addr), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n),
    .oe_n(sram_oe_n), .dq(sram_dq), .device_driving(!sram_release));

  host_bus_model host (.*);

  // PHYs, with one feeder and two reporters each
  bit feeding = 1'b0;
  bit [7:0] port_done = '0;

  // SFD placement at a receive reset release, asked for by a host step
  bit [7:0] place_request = '0, place_bare = '0, place_done = '0, place_cancel = '0;
  int place_offset [8];
  int place_measured [8];
  int place_number [8];

  // frame of each port whose end a receive reset release waits for
  int marked_frame [8] = '{default: -1};

  // rate figures of a case with expect rates
  bit measuring = 1'b0;
  int offered [8] = '{default: 0};
  realtime first_end [8], last_end [8];
  int wire_bytes [8] = '{default: 0};
  bit [7:0] queue_emptied = '1;
  int busy_pairs [8] = '{default: 0};
  realtime busy_time [8] = '{default: 0}, busy_wire [8] = '{default: 0}, busy_excess [8] = '{default: 0};
  int busy_shortest [8] = '{default: 0}, busy_longest [8] = '{default: 0};

  // Margin of the egress check over the wire time. +egress_margin=-0.01 asks for 1 % more than line
  // rate, which no port can give, to show that the check fails.
  real egress_margin = 0.001;

  for (genvar port = 0; port < 8; port++) begin : phy_port
    rgmii_phy_model phy (
      .rxc(rgmii_rxc[port]), .rx_ctl(rgmii_rx_ctl[port]), .rxd(rgmii_rxd[4*port +: 4]),
      .txc(rgmii_txc[port]), .tx_ctl(rgmii_tx_ctl[port]), .txd(rgmii_txd[4*port +: 4]));

    // frame fetched from the scoreboard, the idle cycles still to queue before it and its bytes queued so far
    int length, preamble, bad_preamble_at, rx_error_at, gap_left, frame_number, bytes_queued;
    byte unsigned idle_data;
    bit frame_waiting = 1'b0;

    // keep a few frames of symbols queued so that a port at line rate never idles
    always @(posedge rgmii_rxc[port]) begin
      if (feeding && !port_done[port] && phy.queued() < 200) begin
        if (!frame_waiting) begin
          length = tb_next_frame(port, preamble, bad_preamble_at, rx_error_at, gap_left, idle_data, frame_number);
          if (length == 0) port_done[port] = 1'b1;
          else frame_waiting = 1'b1;
        end

        // Queue a long gap 1,024 cycles at a time. A gap of tens of microseconds pushed at once
        // would overrun the symbol ring of the PHY model.
        if (frame_waiting && gap_left > 0) begin
          phy.push_idle(gap_left < 1024 ? gap_left : 1024, idle_data);
          gap_left -= gap_left < 1024 ? gap_left : 1024;
        end

        if (frame_waiting && gap_left == 0 && bytes_queued == 0) begin
          for (int index = 0; index < preamble; index++)
            phy.push_preamble(index == bad_preamble_at ? 8'h57 : 8'h55);
          phy.push_sfd();
          phy.push_number(frame_number);
        end

        // Queue the bytes 1,024 at a time as well, so that a jabber burst far longer than the ring
        // holds RX_DV high without a break.
        if (frame_waiting && gap_left == 0) begin
          for (int index = bytes_queued; index < length && index < bytes_queued + 1024; index++)
            phy.push_byte(8'(tb_frame_byte(port, index)), index == rx_error_at, index == length - 1);
          bytes_queued = length - bytes_queued < 1024 ? length : bytes_queued + 1024;
          if (bytes_queued == length) begin
            bytes_queued = 0;
            frame_waiting = 1'b0;
          end
        end
      end
    end

    // the PHY model keeps femtoseconds, the scoreboard picoseconds
    always @(phy.frames_ended)
      if (phy.frames_ended > 0) begin
        tb_rx_end(port, phy.ended_number, real'(phy.ended_time) / 1000.0);
        if (measuring) begin
          if (offered[port] == 0) first_end[port] = real'(phy.ended_time) / 1000.0;
          last_end[port] = real'(phy.ended_time) / 1000.0;
          offered[port]++;
        end
      end

    always @(phy.frames_seen) if (phy.frames_seen > 0) begin
      for (int index = 0; index < phy.frame_length; index++) tb_tx_byte(port, int'(phy.frame_bytes[index]));
      tb_tx_end(port, real'(phy.seen_start) / 1000.0, real'(phy.seen_end) / 1000.0, phy.seen_preamble,
                int'(phy.seen_preamble_ok), phy.seen_gap,
                int'(phy.seen_error), int'(phy.seen_idle_data));
      wire_bytes[port] = phy.seen_preamble + 1 + phy.frame_length + 12;
    end

`ifdef TB_ROUTER_CORE
    // Count a pair of frame starts only if the port's queue held a word from the first start to the
    // second, because only then may the port not idle beyond the gap.
    realtime previous_start = 0;
    bit started = 1'b0;

    always @(negedge dut.clocks.core_clock)
      if (!dut.core.readers.ports[port].holds_words) queue_emptied[port] = 1'b1;

    // words in the transmit FIFO as its write side counts them, and in the MAC's stage behind it
    wire [9:0] transmit_level = dut.core.port_path[port].transmit.transmit_fifo.write_level;
    wire [4:0] transmit_staged = dut.core.port_path[port].transmit.stage_count;

    always @(phy.bursts_started) if (measuring && phy.bursts_started > 0) begin
      realtime start, excess;
      start = real'(phy.burst_start) / 1000.0;
      if (started && !queue_emptied[port]) begin
        excess = start - previous_start - wire_bytes[port] * 8000.0;
        busy_pairs[port]++;
        busy_time[port] += start - previous_start;
        busy_wire[port] += wire_bytes[port] * 8000.0;
        if (busy_shortest[port] == 0 || wire_bytes[port] - 20 < busy_shortest[port]) busy_shortest[port] = wire_bytes[port] - 20;
        if (wire_bytes[port] - 20 > busy_longest[port]) busy_longest[port] = wire_bytes[port] - 20;
        if (excess > busy_excess[port]) busy_excess[port] = excess;
      end
      started = 1'b1;
      previous_start = start;
      queue_emptied[port] = !dut.core.readers.ports[port].holds_words;
    end

    // Place a held SFD a set number of receive cycles after the release edge, the first cycle in
    // which the receive MAC is out of reset (Specification, section Resets). The release is foreseen
    // from the port's reset synchronizer. Its first stage clears at the edge after the request
    // falls, and a symbol fetched at the negedge that sees it reaches the MAC three rising edges
    // later, in the first cycle without rx_reset. The MAC's FIFO holds its write side for three
    // cycles more, so the countdown starts three cycles further on. The measured offset shows
    // where the SFD landed against the MAC's own reset.
    int countdown = -1, cycle = 0, free_cycle = -1, sfd_cycle = -1, sfds_before = 0;
    bit placing = 1'b0, measuring_sfd = 1'b0, reset_seen = 1'b0;

    always @(negedge rgmii_rxc[port]) begin
      logic [2:0] chain;
      if (place_request[port]) begin
        place_request[port] = 1'b0;
        phy.sfd_hold = 1'b1;
        phy.bare_hold = place_bare[port];
        placing = 1'b1;
        measuring_sfd = 1'b1;
        countdown = -1;
        cycle = 0;
        free_cycle = -1;
        sfd_cycle = -1;
        reset_seen = 1'b0;
        sfds_before = phy.sfds_sent;
      end

      chain = dut.clocks.rx_domain[port].rx_reset_sync.chain;
      if (placing && countdown < 0 && chain == 3'b110) countdown = place_offset[port] + 3;
      if (placing && countdown == 0) begin
        phy.sfd_hold = 1'b0;
        phy.bare_hold = 1'b0;
        placing = 1'b0;
      end else if (placing && countdown > 0) begin
        countdown--;
      end

      // measure where the SFD reached the MAC against the first cycle the MAC is out of reset
      if (measuring_sfd) begin
        cycle++;
        if (dut.rx_reset[port] || dut.core.port_path[port].receive.write_held) reset_seen = 1'b1;
        if (reset_seen && free_cycle < 0 && !dut.rx_reset[port] && !dut.core.port_path[port].receive.write_held)
          free_cycle = cycle;
        if (sfd_cycle < 0 && phy.sfds_sent != sfds_before && dut.rx_rise[port][4] && dut.rx_fall[port][4] &&
            {dut.rx_fall[port][3:0], dut.rx_rise[port][3:0]} == 8'hD5)
          sfd_cycle = cycle;
        if (free_cycle >= 0 && sfd_cycle >= 0) begin
          place_measured[port] = sfd_cycle - free_cycle;
          place_number[port] = phy.sfd_number;
          place_done[port] = 1'b1;
          measuring_sfd = 1'b0;
        end
      end
      if (place_cancel[port]) begin
        place_cancel[port] = 1'b0;
        phy.sfd_hold = 1'b0;
        phy.bare_hold = 1'b0;
        placing = 1'b0;
        measuring_sfd = 1'b0;
      end
    end
`endif
  end

  // wait bounds of Interface, section Wait bounds, for a core service of 4 or 40 core cycles
  function automatic int wait_limit(input logic [15:0] address);
    real host_period_ns = 2.0 * host_half_period / 1000.0;
    if (address <= 16'h0003) return 0;
    if (address == 16'h0081) return int'($ceil(44 * 11.1 / host_period_ns)) + 5;
    return int'($ceil(8 * 11.1 / host_period_ns)) + 5;
  endfunction

  task automatic host_write(input logic [15:0] address, input logic [15:0] data);
    host.write(address, data, wait_limit(address));
  endtask

  task automatic host_read(input logic [15:0] address, output logic [15:0] data);
    host.read(address, data, wait_limit(address));
  endtask

  // Cell buffer rows, searched for a frame's marker at bytes 2 to 7 and changed one bit at a time to
  // plant SECDED errors. Each bank searches its own rows when row_search is triggered. The skeleton
  // core has no cell buffer, so only the router build defines TB_ROUTER_CORE.
  logic [7:0] row_port;
  int row_number, row_bit, row_found, row_matches;
  event row_search, row_flip;

`ifdef TB_ROUTER_CORE
  for (genvar bank = 0; bank < 11; bank++) begin : buffer_bank
    always @(row_search) begin
      logic [47:0] marker_bytes;
      for (int row = 0; row < 512; row++) begin
        marker_bytes = {dut.core.buffer.banks[bank].slices[1].memory[row][27:0],
                        dut.core.buffer.banks[bank].slices[0].memory[row][35:16]};
        if (marker_bytes == {8'(row_number), 8'(row_number >> 8), 8'(row_number >> 16), 8'(row_number >> 24), row_port,
                             8'h7B}) begin
          row_found = bank * 512 + row;
          row_matches++;
        end
      end
    end

    // Bits are named as data bits 0 to 255 and check bits 256 to 287, and each quarter is stored
    // beside its check byte, in bits 72q to 72q + 71 of the row.
    for (genvar slice = 0; slice < 8; slice++) begin : buffer_slice
      always @(row_flip) begin
        int stored_bit;
        stored_bit = row_bit < 256 ? 72 * (row_bit / 64) + row_bit % 64 : 72 * ((row_bit - 256) / 8) + 64 + (row_bit - 256) % 8;
        if (row_found / 512 == bank && stored_bit / 36 == slice)
          dut.core.buffer.banks[bank].slices[slice].memory[row_found % 512] ^= 36'(1) << (stored_bit % 36);
      end
    end
  end
`endif

  // clock edges, to show a stopped PLL output, and core cycles and ADMITs for the rate figures
  int core_edges = 0, sram_edges = 0, tx_edges = 0;
  longint core_cycles = 0, first_admit = -1, last_admit = -1;
  int admits = 0;

  always @(posedge sram_clk) sram_edges++;
  always @(posedge rgmii_txc[0]) tx_edges++;

`ifdef TB_ROUTER_CORE
  always @(posedge dut.clocks.core_clock) core_edges++;

  always @(negedge dut.clocks.core_clock) begin
    core_cycles++;
    if (measuring && dut.core.admit_valid && dut.core.admit_ready) begin
      if (admits == 0) first_admit = core_cycles;
      last_admit = core_cycles;
      admits++;
    end
  end
`endif

`ifdef TB_ROUTER_CORE
  // PHY management pins while a lost lock holds the core. A host step arms the watch for one PLL,
  // and it then runs from the edge at which that PLL drops LOCK until LOCK returns, which for the
  // upper-left PLL is the time its outputs are stopped.
  bit management_armed = 1'b0, management_held = 1'b0;
  int management_pll = 0, management_samples = 0;
  realtime held_since = 0, held_for = 0;
  event management_stop, management_sample;
  wire watched_lock = management_pll == 0 ? dut.clocks.core_pll_locked : dut.clocks.tx_pll_locked;

  // Sample every nanosecond from 1 ps after LOCK falls. The pins are cleared in the time step of
  // the fall itself, so a sample in that step could see them before the reset has reached them.
  always @(negedge watched_lock) if (management_armed && !management_held) begin
    held_since = $realtime;
    management_held = 1'b1;
    #1;
    -> management_stop;
    while (!watched_lock) begin
      management_samples++;
      -> management_sample;
      #1000;
    end
    held_for = $realtime - held_since;
    management_armed = 1'b0;
    management_held = 1'b0;
  end

  for (genvar side = 0; side < 2; side++) begin : management_watch
    realtime rise = -1.0e12, fall = -1.0e12, drive_on = -1.0e12, drive_off = -1.0e12;
    bit mdc_high = 1'b0, mdio_driven = 1'b0, mdio_low = 1'b0, slave_driving = 1'b0;
    bit running_at_stop = 1'b0, high_at_stop = 1'b0, driven_at_stop = 1'b0;

    always @(posedge mdc[side]) rise = $realtime;
    always @(negedge mdc[side]) fall = $realtime;
    always @(negedge mdio_released[side]) drive_on = $realtime;
    always @(posedge mdio_released[side]) drive_off = $realtime;

    // Take the levels just before the stop from the last edges. A pin that the reset cleared
    // changed in the time step of the stop, so that edge is not counted against its level.
    always @(management_stop) begin
      running_at_stop = held_since - rise < 500000;
      high_at_stop = rise < held_since && (fall < rise || fall >= held_since);
      driven_at_stop = drive_on < held_since && (drive_off < drive_on || drive_off >= held_since);
    end

    // check the pins at every sample and at every change while held
    always @(management_sample or mdc[side] or mdio[side] or mdio_released[side])
      if (management_held && $realtime > held_since) begin
        if (mdc[side] !== 1'b0) mdc_high = 1'b1;
        if (mdio_released[side] !== 1'b1) mdio_driven = 1'b1;
        if (management[side].phy.drive) slave_driving = 1'b1;
        else if (mdio[side] !== 1'b1) mdio_low = 1'b1;
      end
  end

  // arm the watch for PLL 0 or 1 and clear what it saw
  function automatic void arm_management_watch(input int pll);
    management_pll = pll;
    management_armed = 1'b1;
    management_samples = 0;
    held_for = 0;
    {management_watch[0].mdc_high, management_watch[0].mdio_driven, management_watch[0].mdio_low} = '0;
    {management_watch[1].mdc_high, management_watch[1].mdio_driven, management_watch[1].mdio_low} = '0;
    management_watch[0].slave_driving = 1'b0;
    management_watch[1].slave_driving = 1'b0;
    {management_watch[0].running_at_stop, management_watch[0].high_at_stop, management_watch[0].driven_at_stop} = '0;
    {management_watch[1].running_at_stop, management_watch[1].high_at_stop, management_watch[1].driven_at_stop} = '0;
  endfunction

  // What the watch saw, 0 as seven flags a side (side 1 from bit 8): MDC high, MDIO driven by the
  // router, MDIO low while no slave drives, a slave driving, MDC running, MDC high and MDIO driven
  // at the stop. 1 gives the watched time in ns, -1 while still held, and 2 the samples.
  function automatic int management_report(input int what);
    int flags;
    if (what == 1) return management_held || !(held_for > 0) ? -1 : int'(held_for / 1000.0);
    if (what == 2) return management_samples;
    flags = 32'({management_watch[0].driven_at_stop, management_watch[0].high_at_stop, management_watch[0].running_at_stop,
             management_watch[0].slave_driving, management_watch[0].mdio_low, management_watch[0].mdio_driven,
             management_watch[0].mdc_high});
    flags |= 32'({management_watch[1].driven_at_stop, management_watch[1].high_at_stop, management_watch[1].running_at_stop,
              management_watch[1].slave_driving, management_watch[1].mdio_low, management_watch[1].mdio_driven,
              management_watch[1].mdc_high}) << 8;
    return flags;
  endfunction

  // wait for a number of rising edges of MDC on one side, waking on the reference clock to keep
  // the deadline
  task automatic wait_mdc_rise(input int side, input int count, input realtime deadline);
    logic level = mdc[side];
    int rises = 0;
    while ($realtime < deadline) begin
      @(mdc[side] or posedge ref_clk[0]);
      if (mdc[side] && !level) rises++;
      if (rises == count) return;
      level = mdc[side];
    end
    tb_check(0, $sformatf("MDC of side %0d rose %0d times of %0d", side, rises, count));
  endtask
`endif

  // time of an earlier step, for a step timed from it
  realtime bench_mark = 0;

  // run the register accesses and timed steps that the scoreboard planned
  task automatic run_host_ops();
    int kind, address, data, mask, limit_us, taken;
    logic [15:0] value;
    logic [71:0] word;
    realtime deadline, watch_end, read_start;
    while (tb_host_op(kind, address, data, mask, limit_us) != 0) begin
      deadline = $realtime + (limit_us > 0 ? limit_us : 1000) * 1.0e6;
      // a negative limit marks an access that must complete without wait
      case (kind)
        1: if (limit_us < 0) host.write(16'(address), 16'(data), 0);
           else host_write(16'(address), 16'(data));
        2: begin
          do host_read(16'(address), value);
          while (tb_host_result(int'(value), 0) == 0 && $realtime < deadline);
          void'(tb_host_result(int'(value), 1));
        end
        3: begin
          if (limit_us < 0) host.read(16'(address), value, 0);
          else host_read(16'(address), value);
          void'(tb_host_result(int'(value), 1));
        end
        4: tb_op_time($realtime);
        5: #(data * 1000.0);
        6: begin
          wait_receive(address, data, deadline);
          tb_op_value(receive_number(address));
          tb_op_time($realtime);
        end
        7: begin
          wait_transmit(address, data, deadline);
          tb_op_time($realtime);
        end
        8: set_receive_clock(address, data != 0);
        9: if (data != 0) sram.start_checking();
           else sram.stop_checking();
        10: begin
          host_read(16'(address), value);
          tb_op_value(int'(value));
        end
        11: tb_op_value(sram.writes);
        12: for (int index = 0; index < 6; index++) begin
          word = sram.peek(19'({address[15:0], 3'(index)}));
          tb_op_word(index, word[63:0], word[71:64]);
        end
        13: begin
          watch_end = $realtime + data * 1000.0;
          do begin
            read_start = $realtime;
            host_read(16'(address), value);
            tb_op_sample(int'(value), read_start, $realtime);
          end while ($realtime < watch_end);
        end
        14: pause_receive_clock(address, data);
        15: set_pll_lock(address, data != 0);
        16: pulse_host_reset(address, data);
        17: sram.poke(19'(address), sram.peek(19'(address)) ^ (72'(1) << data));
        18: begin
          row_port = 8'(address);
          row_number = data;
          row_bit = mask;
          row_matches = 0;
          -> row_search;
          #1;
          if (row_matches == 1) -> row_flip;
          #1;
          tb_op_value(row_matches == 1 ? row_found : -1);
        end
`ifdef TB_ROUTER_CORE
        19: tb_op_value(address == 0 ? management[0].phy.report(data, mask) : management[1].phy.report(data, mask));
`endif
        20: tb_op_value(sram.reads);
`ifdef TB_ROUTER_CORE
        21: begin
          place_offset[address] = data;
          place_bare[address] = mask[0];
          place_done[address] = 1'b0;
          place_request[address] = 1'b1;
        end
        22: begin
          while (!place_done[address] && $realtime < deadline) #1000;
          if (!place_done[address]) begin
            place_cancel[address] = 1'b1;
            tb_check(0, $sformatf("port %0d: held SFD never reached the MAC around a receive reset release", address));
            tb_op_value(-1);
          end else begin
            tb_op_value(place_number[address]);
          end
        end
        23: tb_op_value(place_done[address] ? place_measured[address] : -99);
        24: tb_op_value(address == 0 ? core_edges : address == 1 ? sram_edges : tx_edges);
`endif
        25: tb_op_value(int'(phy_reset_n));
        26: lose_lock_in(address, data);
`ifdef TB_ROUTER_CORE
        27: arm_management_watch(address);
        28: tb_op_value(management_report(address));
        29: wait_mdc_rise(address, data, deadline);
        31: begin
          taken = tb_words_naming(address, data);
          while (tb_words_naming(address, data) == taken && $realtime < deadline) #10000;
          if (tb_words_naming(address, data) == taken)
            tb_check(0, $sformatf("port %0d: the reader took no word of interface %0d", address, data));
          tb_op_time($realtime);
        end
        32: tb_op_value(transmit_words(address, data != 0));
`endif
        30: if (address == 0) bench_mark = $realtime;
            else if (bench_mark + data * 1000.0 > $realtime) #(bench_mark + data * 1000.0 - $realtime);
        40: tb_op_value(mark_receive_frame(address));
        41: wait_marked_end(address, deadline);
        42: tb_op_value(receive_ended(address));
        default: tb_check(0, $sformatf("unknown host step %0d", kind));
      endcase
    end
  endtask

  // wait until the PHY of a port shows burst byte INDEX on its pins, or for the gap just before a burst
  task automatic wait_receive(input int port, input int index, input realtime deadline);
    while ($realtime < deadline) begin
      @(posedge rgmii_rxc[port]);
      if (index < 0 ? receive_burst_next(port) : receive_burst_index(port) == index) return;
    end
    tb_check(0, $sformatf("port %0d never reached receive byte %0d", port, index));
  endtask

  // Wait until the frame marked on a port has ended, and answer the ns since its end, or -1 when a later
  // frame has ended or begun since, because a release then no longer falls in the gap after it.
  task automatic wait_marked_end(input int port, input realtime deadline);
    longint ended_at;
    int ended_number;
    while (receive_number(port) == marked_frame[port] && $realtime < deadline) @(posedge rgmii_rxc[port]);
    receive_last_end(port, ended_at, ended_number);
    if (receive_number(port) == marked_frame[port]) begin
      tb_check(0, $sformatf("port %0d: frame %0d never ended", port, marked_frame[port]));
      tb_op_value(-1);
    end else if (ended_number != marked_frame[port] || receive_burst_index(port) >= 0) begin
      tb_op_value(-1);
    end else begin
      tb_op_value(int'(($realtime - real'(ended_at) / 1000.0) / 1000.0));
    end
  endtask

  // wait until the monitor of a port has taken INDEX bytes of a burst
  task automatic wait_transmit(input int port, input int index, input realtime deadline);
    while ($realtime < deadline) begin
      @(negedge rgmii_txc[port]);
      #3000;
      if (transmit_index(port) >= index) return;
    end
    tb_check(0, $sformatf("port %0d never sent byte %0d of a burst", port, index));
  endtask

  // wait for the core after configuration and both PLL locks
  task automatic wait_core_ready();
    logic [15:0] status;
    realtime deadline = $realtime + 300.0e6;
    do begin
      #1000000;
      host_read(16'h0002, status);
    end while (!status[0] && $realtime < deadline);
    tb_check(int'(status[0]), $sformatf("STATUS.core_ready never rose, STATUS %h", status));
  endtask

  // SRAM image against the reference model's
  task automatic check_sram_image();
    int address, words = 0, wrong = 0;
    byte unsigned check;
    longint unsigned data;
    logic [71:0] stored;
    while (tb_sram_next(address, data, check) != 0) begin
      stored = sram.peek(19'(address));
      words++;
      if (stored != {check, data}) begin
        wrong++;
        if (wrong <= 5) $display("tb_top: SRAM word %h holds %h, model %h", address, stored, {check, data});
      end
    end
    tb_check(int'(wrong == 0 && words > 0), $sformatf("%0d of %0d installed SRAM words differ", wrong, words));
  endtask

  // read every counter that the scoreboard asks for
  task automatic read_counters();
    int kind, index, count = 0;
    logic [15:0] low, high;
    while (tb_counter_next(kind, index) != 0) begin
      host_write(16'h0080, 16'(kind) | 16'(index << 8));
      host_read(16'h0081, low);
      host_read(16'h0082, high);
      tb_counter_value(kind, index, int'({high, low}));
      count++;
    end
    tb_note($sformatf("%0d counters read", count));
  endtask

  // forwarding run on the router image
  task automatic run_router();
    realtime traffic_start, quiet_since;
    int seen, reads_before, lookups_before;

    tb_note("waiting for core_ready");
    wait_core_ready();

    tb_note("installing records, entries and ports");
    tb_plan_tables();
    run_host_ops();
    check_sram_image();
    sram.checking = 1'b1;

    tb_note("traffic");
    traffic_start = $realtime;
    reads_before = sram.reads;
    lookups_before = sram.lookups;
    measuring = tb_measure_rates() != 0;
    feeding = 1'b1;
    while (port_done != 8'hFF || phy_queues() != 0 || tb_actions_left() != 0) begin
      #1000000;
      while (tb_action(($realtime - traffic_start) / 1.0e6) != 0) run_host_ops();
    end
    tb_note($sformatf("traffic ended after %0.1f us", ($realtime - traffic_start) / 1.0e6));
    if (measuring) begin
      #2000000;
      measuring = 1'b0;
      check_rates(sram.reads - reads_before, sram.lookups - lookups_before);
    end

    tb_note("draining");
    #2000000;
    tb_plan_drain();
    run_host_ops();

    // copies still on the wire after their release
    seen = frames_seen_total();
    quiet_since = $realtime;
    while ($realtime - quiet_since < 5.0e6) begin
      #1000000;
      if (frames_seen_total() != seen) begin
        seen = frames_seen_total();
        quiet_since = $realtime;
      end
    end
    tb_plan_free_list();
    run_host_ops();

    tb_note("reading counters");
    read_counters();
    tb_check(int'(!host.interrupt()), "IRQ_N low while every interrupt is disabled");
  endtask

  // Rates of Specification, section Rates, each measured in the run against its bound. The offered
  // rate sums each port's frame ends over its own span. SRAM reads are counted over the same span
  // as the frames, from the first to the last frame end of any port, and the lookups lag their
  // frames by under a microsecond in either count.
  task automatic check_rates(input int reads, input int lookups);
    real packet_rate = 0, read_rate, cycles_per_packet, span_start = 1.0e300, span_end = 0;
    int frames = 0, looked_up;
    for (int port = 0; port < 8; port++) begin
      frames += offered[port];
      if (offered[port] > 1) packet_rate += (offered[port] - 1) / ((last_end[port] - first_end[port]) / 1.0e12);
      if (offered[port] > 0 && first_end[port] < span_start) span_start = first_end[port];
      if (offered[port] > 0 && last_end[port] > span_end) span_end = last_end[port];
    end

    // control frames are punted, never looked up or dispatched
    looked_up = frames - tb_control_ended();
    tb_note($sformatf("offered: %0d frames, %0d of them control frames, %.4f Mpps on eight ports", frames,
                      frames - looked_up, packet_rate / 1.0e6));
    tb_check(int'(packet_rate >= 11.9e6), $sformatf("offered %.4f Mpps, below 11.9 Mpps", packet_rate / 1.0e6));
    tb_note($sformatf("intake: %0d lookups of %0d frames", lookups, looked_up));
    tb_check(int'(looked_up > 8 && lookups == looked_up), $sformatf("%0d lookups of %0d frames, an intake drop", lookups,
                                                                    looked_up));

    tb_note($sformatf("SRAM: %0d reads, %.3f per packet", reads, looked_up > 0 ? real'(reads) / looked_up : 0.0));
    tb_check(int'(looked_up > 0 && reads == 6 * looked_up), $sformatf("%0d SRAM reads for %0d packets, not six each",
                                                                      reads, looked_up));
    read_rate = span_end > span_start ? reads / ((span_end - span_start) / 1.0e12) : 0;
    tb_note($sformatf("SRAM: %.2f M reads/s over %.1f us against 105 M/s", read_rate / 1.0e6,
                      (span_end - span_start) / 1.0e6));
    tb_check(int'(read_rate > 0 && read_rate <= 105.0e6), $sformatf("SRAM read rate %.2f M/s above 105 M/s", read_rate / 1.0e6));

    // Control frames take arrival slots without an ADMIT, so the dispatch rate is counted per frame offered.
    cycles_per_packet = admits > 1 ? real'(last_admit - first_admit) / (admits - 1 + frames - looked_up) : 0;
    tb_note($sformatf("dispatch: %0d packets in %0d core cycles, %.3f cycles per packet against 7.6", admits,
                      last_admit - first_admit, cycles_per_packet));
    tb_check(int'(admits == looked_up && cycles_per_packet > 0 && cycles_per_packet <= 7.6),
             $sformatf("%0d packets dispatched of %0d at %.3f core cycles per packet, above 7.6", admits, looked_up,
                       cycles_per_packet));

    // the busy intervals of every egress port, as copies per second against the line rate of their lengths
    for (int port = 0; port < 8; port++) begin
      real rate = busy_time[port] > 0 ? busy_pairs[port] / (busy_time[port] / 1.0e12) : 0.0;
      real bound = busy_wire[port] > 0 ? busy_pairs[port] / (busy_wire[port] * (1.0 + egress_margin) / 1.0e12) : 0.0;
      string figure = $sformatf("port %0d: %0d copy pairs of %0d to %0d bytes with its queue non-empty, %.1f us, mean spacing %.2f ns against %.2f ns, %.4f M copies/s against %.4f M/s at line rate, at least %.4f M/s, largest excess %.1f ns",
                                port, busy_pairs[port], busy_shortest[port], busy_longest[port], busy_time[port] / 1.0e6,
                                busy_pairs[port] > 0 ? busy_time[port] / busy_pairs[port] / 1000.0 : 0.0,
                                busy_pairs[port] > 0 ? busy_wire[port] / busy_pairs[port] / 1000.0 : 0.0,
                                rate / 1.0e6, busy_wire[port] > 0 ? busy_pairs[port] / (busy_wire[port] / 1.0e12) / 1.0e6 : 0.0,
                                bound / 1.0e6, busy_excess[port] / 1000.0);
      tb_note(figure);
      tb_check(int'(busy_pairs[port] >= 3 && busy_time[port] <= busy_wire[port] * (1.0 + egress_margin)),
               {figure, ", below line rate"});
    end
  endtask

  function automatic int phy_queues();
    return phy_port[0].phy.queued() + phy_port[1].phy.queued() + phy_port[2].phy.queued() +
           phy_port[3].phy.queued() + phy_port[4].phy.queued() + phy_port[5].phy.queued() +
           phy_port[6].phy.queued() + phy_port[7].phy.queued();
  endfunction

  function automatic int frames_seen_total();
    return phy_port[0].phy.frames_seen + phy_port[1].phy.frames_seen + phy_port[2].phy.frames_seen +
           phy_port[3].phy.frames_seen + phy_port[4].phy.frames_seen + phy_port[5].phy.frames_seen +
           phy_port[6].phy.frames_seen + phy_port[7].phy.frames_seen;
  endfunction

  // per-port access to the PHY models
  function automatic int receive_burst_index(input int port);
    case (port)
      0: return phy_port[0].phy.burst_index;
      1: return phy_port[1].phy.burst_index;
      2: return phy_port[2].phy.burst_index;
      3: return phy_port[3].phy.burst_index;
      4: return phy_port[4].phy.burst_index;
      5: return phy_port[5].phy.burst_index;
      6: return phy_port[6].phy.burst_index;
      default: return phy_port[7].phy.burst_index;
    endcase
  endfunction

  function automatic bit receive_burst_next(input int port);
    case (port)
      0: return phy_port[0].phy.burst_next();
      1: return phy_port[1].phy.burst_next();
      2: return phy_port[2].phy.burst_next();
      3: return phy_port[3].phy.burst_next();
      4: return phy_port[4].phy.burst_next();
      5: return phy_port[5].phy.burst_next();
      6: return phy_port[6].phy.burst_next();
      default: return phy_port[7].phy.burst_next();
    endcase
  endfunction

  function automatic int receive_number(input int port);
    case (port)
      0: return phy_port[0].phy.current_number();
      1: return phy_port[1].phy.current_number();
      2: return phy_port[2].phy.current_number();
      3: return phy_port[3].phy.current_number();
      4: return phy_port[4].phy.current_number();
      5: return phy_port[5].phy.current_number();
      6: return phy_port[6].phy.current_number();
      default: return phy_port[7].phy.current_number();
    endcase
  endfunction

  // Mark the frame on a port's receive pins, or the next one between bursts, and answer its number
  // times 4,096 plus its burst position (0 between bursts, 1 for the first preamble byte), or -1.
  function automatic int mark_receive_frame(input int port);
    int number = receive_number(port);
    marked_frame[port] = number;
    return number < 0 ? -1 : number * 4096 + receive_burst_index(port) + 1;
  endfunction

  function automatic int receive_ended(input int port);
    case (port)
      0: return phy_port[0].phy.frames_ended;
      1: return phy_port[1].phy.frames_ended;
      2: return phy_port[2].phy.frames_ended;
      3: return phy_port[3].phy.frames_ended;
      4: return phy_port[4].phy.frames_ended;
      5: return phy_port[5].phy.frames_ended;
      6: return phy_port[6].phy.frames_ended;
      default: return phy_port[7].phy.frames_ended;
    endcase
  endfunction

  function automatic void receive_last_end(input int port, output longint time_fs, output int number);
    case (port)
      0: begin time_fs = phy_port[0].phy.ended_time; number = phy_port[0].phy.ended_number; end
      1: begin time_fs = phy_port[1].phy.ended_time; number = phy_port[1].phy.ended_number; end
      2: begin time_fs = phy_port[2].phy.ended_time; number = phy_port[2].phy.ended_number; end
      3: begin time_fs = phy_port[3].phy.ended_time; number = phy_port[3].phy.ended_number; end
      4: begin time_fs = phy_port[4].phy.ended_time; number = phy_port[4].phy.ended_number; end
      5: begin time_fs = phy_port[5].phy.ended_time; number = phy_port[5].phy.ended_number; end
      6: begin time_fs = phy_port[6].phy.ended_time; number = phy_port[6].phy.ended_number; end
      default: begin time_fs = phy_port[7].phy.ended_time; number = phy_port[7].phy.ended_number; end
    endcase
  endfunction

  function automatic int transmit_index(input int port);
    case (port)
      0: return phy_port[0].phy.tx_index;
      1: return phy_port[1].phy.tx_index;
      2: return phy_port[2].phy.tx_index;
      3: return phy_port[3].phy.tx_index;
      4: return phy_port[4].phy.tx_index;
      5: return phy_port[5].phy.tx_index;
      6: return phy_port[6].phy.tx_index;
      default: return phy_port[7].phy.tx_index;
    endcase
  endfunction

`ifdef TB_ROUTER_CORE
  // transmit FIFO or stage level of a port
  function automatic int transmit_words(input int port, input bit staged);
    case (port)
      0: return staged ? int'(phy_port[0].transmit_staged) : int'(phy_port[0].transmit_level);
      1: return staged ? int'(phy_port[1].transmit_staged) : int'(phy_port[1].transmit_level);
      2: return staged ? int'(phy_port[2].transmit_staged) : int'(phy_port[2].transmit_level);
      3: return staged ? int'(phy_port[3].transmit_staged) : int'(phy_port[3].transmit_level);
      4: return staged ? int'(phy_port[4].transmit_staged) : int'(phy_port[4].transmit_level);
      5: return staged ? int'(phy_port[5].transmit_staged) : int'(phy_port[5].transmit_level);
      6: return staged ? int'(phy_port[6].transmit_staged) : int'(phy_port[6].transmit_level);
      default: return staged ? int'(phy_port[7].transmit_staged) : int'(phy_port[7].transmit_level);
    endcase
  endfunction
`endif

  // Stop a receive clock for NS nanoseconds in the background, so that the next host steps,
  // such as a watch of PORT_CHARGE, run while it is stopped.
  task automatic pause_receive_clock(input int port, input int nanoseconds);
    fork
      begin
        set_receive_clock(port, 1'b0);
        #(nanoseconds * 1000.0);
        set_receive_clock(port, 1'b1);
      end
    join_none
  endtask

  function automatic void set_receive_clock(input int port, input bit running);
    case (port)
      0: phy_port[0].phy.clock_running = running;
      1: phy_port[1].phy.clock_running = running;
      2: phy_port[2].phy.clock_running = running;
      3: phy_port[3].phy.clock_running = running;
      4: phy_port[4].phy.clock_running = running;
      5: phy_port[5].phy.clock_running = running;
      6: phy_port[6].phy.clock_running = running;
      default: phy_port[7].phy.clock_running = running;
    endcase
  endfunction

  // Pull host_reset_n low for WIDTH ns, DELAY ns from now, in the background, so that the next host
  // step can be an access that the reset cuts. A negative delay asks for an idle bus at once.
  task automatic pulse_host_reset(input int delay, input int width);
    fork
      begin
        #((delay < 0 ? 0 : delay) * 1000.0);
        host_reset_n = 1'b0;
        if (delay < 0) tb_check(int'(host_cs_n), "host reset meant for an idle bus came during an access");
        else tb_check(int'(!host_cs_n), "host reset meant for an access came on an idle bus");
        #(width * 1000.0);
        host_reset_n = 1'b1;
      end
    join_none
  endtask

  // take LOCK of a PLL away NS ns from now, in the background, so that the next host step can be an
  // access that the lost lock finds waiting
  task automatic lose_lock_in(input int pll, input int nanoseconds);
    fork
      begin
        #(nanoseconds * 1000.0);
        set_pll_lock(pll, 1'b0);
      end
    join_none
  endtask

  // take LOCK of one PLL model away or give it back, 0 the upper-left and 1 the upper-right PLL
  function automatic void set_pll_lock(input int pll, input bit locked);
`ifdef TB_NETLIST
    if (pll == 0) dut.\clocks.core_pll .lock_lost = !locked;
    else dut.\clocks.tx_pll .lock_lost = !locked;
`else
    if (pll == 0) dut.clocks.core_pll.lock_lost = !locked;
    else dut.clocks.tx_pll.lock_lost = !locked;
`endif
  endfunction

  `include "tb_models.svh"
  `include "tb_host_pins.svh"

  // scenario selected by +test=NAME, cases in +cases=DIR
  initial begin
    string test_name, case_dir;
    int failed;
    real host_mhz;
    if (!$value$plusargs("test=%s", test_name)) test_name = "tb_smoke";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/top";
    if ($value$plusargs("host_mhz=%f", host_mhz)) host_half_period = 500000.0 / host_mhz;
    $display("tb_top: %s", test_name);
    if (tb_setup({case_dir, "/", test_name, ".txt"}, int'($test$plusargs("full"))) != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_top: case file not loaded");
    end
    if (tb_host_mhz() > 0) host_half_period = 500000.0 / tb_host_mhz();
    if ($value$plusargs("egress_margin=%f", egress_margin)) tb_note($sformatf("egress margin %.4f", egress_margin));
    set_drift();

    #200000 host_reset_n = 1'b1;
    if (tb_loopback() != 0) run_models();
    else if (tb_host_pins() == 3) run_first_access();
    else if (tb_host_pins() != 0) run_host_pins(tb_host_pins() == 1);
    else run_router();

    tb_check(int'(sram.violations == 0), $sformatf("%0d SRAM bus rule violations", sram.violations));
    tb_check(int'(host.violations == 0), $sformatf("%0d host bus violations", host.violations));
    if (tb_loopback() == 0) begin
      tb_note($sformatf("host bus: %0d accesses, longest wait %0d cycles", host.accesses, host.longest_wait));
      tb_note($sformatf("SRAM: %0d lookups, %0d commits", sram.lookups, sram.commits));
    end
    failed = tb_finish(tb_loopback() == 0 && tb_host_pins() == 0 ? 1 : 0);
    if (failed != 0) $fatal(1, "tb_top: %s failed", test_name);
    $finish;
  end

  function automatic void set_drift();
    phy_port[0].phy.set_drift(int'(tb_port_ppm(0) * 1000.0));
    phy_port[1].phy.set_drift(int'(tb_port_ppm(1) * 1000.0));
    phy_port[2].phy.set_drift(int'(tb_port_ppm(2) * 1000.0));
    phy_port[3].phy.set_drift(int'(tb_port_ppm(3) * 1000.0));
    phy_port[4].phy.set_drift(int'(tb_port_ppm(4) * 1000.0));
    phy_port[5].phy.set_drift(int'(tb_port_ppm(5) * 1000.0));
    phy_port[6].phy.set_drift(int'(tb_port_ppm(6) * 1000.0));
    phy_port[7].phy.set_drift(int'(tb_port_ppm(7) * 1000.0));
  endfunction

endmodule
