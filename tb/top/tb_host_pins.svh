  // Host reset at the pins

  // Interface, section Host reset: from the fall of host_reset_n the device holds WAIT_N and IRQ_N
  // high and does not drive AD, with or without host_clk edges.
  localparam realtime HOST_RESET_WIDTH = 2.0e6;

  bit pin_watch = 1'b0;
  realtime reset_fell = 0;
  int wait_low_samples, irq_low_samples, ad_driven_samples, host_edges_in_reset;
  realtime wait_low_first, irq_low_first, ad_driven_first;
  logic [15:0] ad_driven_seen, ad_driven_board;
  event pin_sample;

  // Check the pins every nanosecond and at every change while the reset is low. The fall's own time
  // step is left out, because a pin cleared in it may change after the sample there.
  always @(pin_sample or host_wait_n or host_irq_n or host_ad)
    if (pin_watch && $realtime > reset_fell) begin
      if (host_wait_n !== 1'b1) begin
        if (wait_low_samples == 0) wait_low_first = $realtime;
        wait_low_samples++;
      end
      if (host_irq_n !== 1'b1) begin
        if (irq_low_samples == 0) irq_low_first = $realtime;
        irq_low_samples++;
      end
      if (board_drive && host_ad !== board_value) begin
        if (ad_driven_samples == 0) begin
          ad_driven_first = $realtime;
          ad_driven_seen = host_ad;
          ad_driven_board = board_value;
        end
        ad_driven_samples++;
      end
    end

  always @(posedge host_clk) if (pin_watch) host_edges_in_reset++;

  // time in ns, for messages
  function automatic real in_ns(input realtime at);
    return at / 1000.0;
  endfunction

  // Hold host_reset_n low for 2 us from now with the board driving 0x0000, 0xFFFF and 0x5AA5 on AD
  // in turn, then release it and start a stopped host_clk again.
  task automatic hold_host_reset(input string label, input bit clock_stopped);
    wait_low_samples = 0;
    irq_low_samples = 0;
    ad_driven_samples = 0;
    host_edges_in_reset = 0;
    reset_fell = $realtime;
    host_reset_n = 1'b0;
    pin_watch = 1'b1;
    tb_note($sformatf("%s: host_reset_n falls at %0.3f ns", label, in_ns(reset_fell)));

    // sample from 1 ps after the fall, then every nanosecond
    #1;
    for (int step = 0; step < int'(HOST_RESET_WIDTH / 1000.0); step++) begin
      case (step)
        0: {board_drive, board_value} = {1'b1, 16'h0000};
        600: board_value = 16'hFFFF;
        1200: board_value = 16'h5AA5;
        1800: board_drive = 1'b0;
        default: ;
      endcase
      -> pin_sample;
      #1000;
    end
    pin_watch = 1'b0;
    host_reset_n = 1'b1;

    tb_check(int'(wait_low_samples == 0),
             $sformatf("%s: WAIT_N low at %0.3f ns, %0.3f ns after host_reset_n fell at %0.3f ns, in %0d samples of the reset",
                       label, in_ns(wait_low_first), in_ns(wait_low_first - reset_fell), in_ns(reset_fell),
                       wait_low_samples));
    tb_check(int'(irq_low_samples == 0),
             $sformatf("%s: IRQ_N low at %0.3f ns, %0.3f ns after host_reset_n fell at %0.3f ns, in %0d samples of the reset",
                       label, in_ns(irq_low_first), in_ns(irq_low_first - reset_fell), in_ns(reset_fell),
                       irq_low_samples));
    tb_check(int'(ad_driven_samples == 0),
             $sformatf("%s: AD driven by the device at %0.3f ns, %0.3f ns after host_reset_n fell at %0.3f ns, pins %h with the board driving %h, in %0d samples of the reset",
                       label, in_ns(ad_driven_first), in_ns(ad_driven_first - reset_fell), in_ns(reset_fell),
                       ad_driven_seen, ad_driven_board, ad_driven_samples));
    if (clock_stopped)
      tb_check(int'(host_edges_in_reset == 0),
               $sformatf("%s: host_clk rose %0d times while it was meant to be stopped", label, host_edges_in_reset));
    else
      tb_check(int'(host_edges_in_reset >= 99),
               $sformatf("%s: host_clk rose only %0d times in the reset", label, host_edges_in_reset));
    tb_note($sformatf("%s: pins checked for %0.1f ns, WAIT_N low in %0d samples, IRQ_N low in %0d, AD driven in %0d",
                      label, in_ns(HOST_RESET_WIDTH), wait_low_samples, irq_low_samples, ad_driven_samples));
    host_clock_running = 1'b1;
  endtask

  // wait until IRQ_N is low, to show the case starts from an interrupt
  task automatic wait_irq_low(input string label);
    realtime deadline = $realtime + 20.0e6;
    while (host_irq_n !== 1'b0 && $realtime < deadline) #100000;
    tb_check(int'(host_irq_n === 1'b0), $sformatf("%s: IRQ_N not low before the reset", label));
  endtask

  // Start a COUNTER_LOW read and return at the rising edge that ends D3 or a later data cycle in
  // which WAIT_N was low, so that the read waits and the device drives AD.
  bit read_done;
  logic [15:0] cut_read_value;

  task automatic start_waiting_read(input string label);
    int data_cycle = 0;
    read_done = 1'b0;
    fork
      begin
        host.read(16'h0081, cut_read_value, wait_limit(16'h0081));
        read_done = 1'b1;
      end
    join_none
    do @(negedge host_clk); while (host_ale !== 1'b1);
    while (data_cycle < 3 || host_wait_n !== 1'b0) begin
      @(negedge host_clk);
      data_cycle++;
      if (data_cycle > 10) break;
    end
    tb_check(int'(host_wait_n === 1'b0 && data_cycle >= 3),
             $sformatf("%s: the COUNTER_LOW read was not waiting in D%0d", label, data_cycle));
    tb_note($sformatf("%s: COUNTER_LOW read waits in D%0d", label, data_cycle));
    @(posedge host_clk);
  endtask

  // wait for a cut read to end and the host domain to serve core accesses again
  task automatic recover(input string label);
    realtime deadline = $realtime + 10.0e6;
    while (!read_done && $realtime < deadline) #100000;
    tb_check(int'(read_done), $sformatf("%s: the cut read never ended", label));
    tb_note($sformatf("%s: the cut read returned %h", label, cut_read_value));
    wait_core_ready();
  endtask

  // The three cases of the host reset at the pins, the first two with host_clk stopped, the third
  // with it running at 50 MHz.
  task automatic run_host_pins(input bit clock_stopped);
    string label;
    tb_note("waiting for core_ready");
    wait_core_ready();

    // raise IRQ_N from the PHY interrupt of the left side
    phy_irq_n[0] = 1'b0;
    host_write(16'h0005, 16'h2000);
    host_write(16'h0080, 16'h0000);
    read_done = 1'b1;

    if (clock_stopped) begin
      // stop host_clk between accesses, 17 ns before the reset
      label = "idle bus, host_clk stopped";
      wait_irq_low(label);
      @(posedge host_clk);
      host_clock_running = 1'b0;
      #17000;
      hold_host_reset(label, 1'b1);
      recover(label);

      // stop host_clk in the wait of a read, half a cycle before the reset
      label = "COUNTER_LOW read waiting, host_clk stopped";
      wait_irq_low(label);
      start_waiting_read(label);
      host_clock_running = 1'b0;
      #(host_half_period);
      hold_host_reset(label, 1'b1);
      recover(label);
    end else begin
      // reset 7 ns into a cycle, 13 ns before the next rising edge
      label = "idle bus, host_clk running";
      wait_irq_low(label);
      @(posedge host_clk);
      #7000;
      hold_host_reset(label, 1'b0);
      recover(label);

      label = "COUNTER_LOW read waiting, host_clk running";
      wait_irq_low(label);
      start_waiting_read(label);
      #7000;
      hold_host_reset(label, 1'b0);
      recover(label);
    end

    phy_irq_n[0] = 1'b1;
    host_write(16'h0005, 16'h0000);
  endtask

  // First access after a host reset

  // Interface, section Host reset: the reset ends at E2, the second rising edge of host_clk that
  // samples host_reset_n high, so the address cycle that ends at E3 is the first one served, and the
  // handshake is back within 32 cycles of E2. +first_edge=2 places the first access one edge early,
  // where the device may ignore it, to show that the checks of its value fail.
  localparam real FIRST_ACCESS_SLOW_MHZ = 17.0;
  localparam logic [15:0] STATUS_FIRST = 16'h002E, STATUS_READY = 16'h002F, STATUS_RUNNING = 16'h000F;

  bit edges_counted = 1'b0;
  int release_edges, first_address_edge, last_address_edge, edges_in_reset;
  realtime last_host_edge = 0, first_edge_after = -1;

  // Count rising edges from the release and note the address cycles after it. The strobes change
  // 2 ns after an edge, so the values at an edge are those of the cycle that it ends.
  always @(posedge host_clk) begin
    if (edges_counted) begin
      release_edges++;
      if (host_cs_n === 1'b0 && host_ale === 1'b1) begin
        if (first_address_edge < 0) first_address_edge = release_edges;
        last_address_edge = release_edges;
      end
    end
    if (host_reset_n === 1'b0) edges_in_reset++;
  end

  always @(host_clk) begin
    if (edges_counted && first_edge_after < 0) first_edge_after = $realtime;
    last_host_edge = $realtime;
  end

  // Pull host_reset_n low for WIDTH to WIDTH plus one period and raise it PHASE into a cycle of the
  // host_clk grid. A stopped clock stops at a rising or falling edge 5 ns before the fall and starts
  // again at the release, on its old grid.
  task automatic pulse_for_first_access(input bit clock_stopped, input bit stop_high, input realtime phase,
                                        input realtime width, output realtime release_time,
                                        output realtime low_for, output realtime gap_before);
    realtime period = 2.0 * host_half_period;
    realtime grid_rise, fall_time;

    // start from an edge, and stop the clock there if asked
    if (clock_stopped && !stop_high) begin
      @(negedge host_clk);
      grid_rise = $realtime - host_half_period;
    end else begin
      @(posedge host_clk);
      grid_rise = $realtime;
    end
    if (clock_stopped) host_clock_running = 1'b0;
    edges_in_reset = 0;

    // pull host_reset_n low
    #5000;
    fall_time = $realtime;
    host_reset_n = 1'b0;

    // release at the first time PHASE into a grid cycle that is WIDTH or more after the fall
    if (clock_stopped) begin
      release_time = grid_rise + $ceil((fall_time + width - phase - grid_rise) / period) * period + phase;
      #(release_time - $realtime);
    end else begin
      #(width - phase);
      @(posedge host_clk);
      #(phase);
      release_time = $realtime;
    end
    gap_before = release_time - last_host_edge;
    low_for = release_time - fall_time;

    // release, and count edges from here
    release_edges = 0;
    first_address_edge = -1;
    last_address_edge = -1;
    first_edge_after = -1;
    edges_counted = 1'b1;
    host_reset_n = 1'b1;
    if (clock_stopped) host_clock_running = 1'b1;
  endtask

  // One reset with one access in the first address cycle served. KIND 0 reads STATUS, 1 VERSION and
  // 2 ID, and 3 writes CONTROL with the receive hold of PORT and reads it back. STATUS is then read
  // in the address cycle that ends 32 cycles after E2.
  task automatic reset_first_access(input string label, input bit clock_stopped, input bit stop_high,
                                    input realtime phase, input realtime width, input int kind, input int port,
                                    input int first_edge);
    logic [15:0] status, control, value, expected, port_status;
    realtime release_time, low_for, gap_before, gap_after;
    int access_edge;
    string access, outcome;

    // start from the running state with the sticky bits cleared
    host_write(16'h0002, 16'h0030);
    host_read(16'h0002, status);
    host_read(16'h0003, control);
    tb_check(int'(status == STATUS_RUNNING && control == 16'h0000),
             $sformatf("%s: before the reset STATUS reads %h and CONTROL %h, not %h and 0000", label, status, control,
                       STATUS_RUNNING));

    pulse_for_first_access(clock_stopped, stop_high, phase, width, release_time, low_for, gap_before);

    // make the first access, its address cycle ending at edge FIRST_EDGE
    expected = 16'h0000;
    outcome = "returns";
    case (kind)
      0: begin
        access = "STATUS read";
        host.read_at(first_edge, 16'h0002, value, 0);
      end
      1: begin
        access = "VERSION read";
        expected = 16'h0102;
        host.read_at(first_edge, 16'h0001, value, 0);
      end
      2: begin
        access = "ID read";
        expected = 16'h4D52;
        host.read_at(first_edge, 16'h0000, value, 0);
      end
      default: begin
        expected = 16'h0100 << port;
        access = $sformatf("CONTROL write of %h", expected);
        outcome = "reads back";
        host.write_at(first_edge, 16'h0003, expected, 0);
        host_read(16'h0003, value);
      end
    endcase
    access_edge = first_address_edge;
    gap_after = first_edge_after - release_time;

    // Check its placement, then its value. The clock's half period is kept to the femtosecond, so
    // the 1 ns margins are allowed 1 ps of rounding.
    tb_check(int'(access_edge == 3 && low_for >= 100000 && low_for <= 1000000 && gap_before >= 999 &&
                  gap_after >= 999 && !(clock_stopped && edges_in_reset != 0)),
             $sformatf("%s: %s with its address cycle ending at E%0d (must be E3), host_reset_n low for %0.1f ns (100 to 1,000), released %0.3f ns after an edge of host_clk and %0.3f ns before the next (1 or more), %0d rising edges in the reset (none with the clock stopped)",
                       label, access, access_edge, in_ns(low_for), in_ns(gap_before), in_ns(gap_after),
                       edges_in_reset));
    if (kind == 0)
      tb_check(int'(value == STATUS_FIRST || value == STATUS_READY),
               $sformatf("%s: STATUS reads %h in the address cycle that ends at E%0d, not %h or %h (both PLLs locked, SRAM domain out of reset, core_reset_seen set)",
                         label, value, access_edge, STATUS_FIRST, STATUS_READY));
    else
      tb_check(int'(value == expected),
               $sformatf("%s: %s at E%0d %s %h, not %h", label, access, access_edge, outcome, value, expected));

    // read STATUS with the handshake rebuilt
    host.read_at(34 - release_edges, 16'h0002, status, 0);
    tb_check(int'(last_address_edge == 34 && status == STATUS_READY),
             $sformatf("%s: STATUS reads %h in the address cycle that ends at E%0d, not %h at E34", label, status,
                       last_address_edge, STATUS_READY));
    tb_note($sformatf("%s: low %0.1f ns, released %0.3f ns after an edge and %0.3f ns before the next, %s at E%0d gives %h, STATUS at E%0d %h",
                      label, in_ns(low_for), in_ns(gap_before), in_ns(gap_after), access, access_edge, value,
                      last_address_edge, status));
    edges_counted = 1'b0;

    // The receive hold must take effect. Clearing it is checked before the next reset.
    if (kind == 3) begin
      host_read(16'h0010 + 16'(port), port_status);
      tb_check(int'(port_status[2]),
               $sformatf("%s: PORT_STATUS[%0d] reads %h after the CONTROL write at E%0d, rx_in_reset clear", label,
                         port, port_status, access_edge));
      host_write(16'h0003, 16'h0000);
    end
  endtask

  // stop host_clk at a rising edge and start it again at another rate
  task automatic set_host_rate(input real mhz);
    @(posedge host_clk);
    host_clock_running = 1'b0;
    host_half_period = 500000.0 / mhz;
    #(host_half_period);
    host_clock_running = 1'b1;
  endtask

  // Every access kind at every release phase, with host_clk running and stopped, at the run's rate
  // and at the slow rate. A full run steps the phase by 1 ns.
  task automatic run_first_access();
    real rates [2];
    int first_edge = 3, resets = 0, writes = 0;
    realtime period, phase, width;
    realtime phases [$];
    bit clock_stopped;
    string label, clock_name;

    if ($value$plusargs("first_edge=%d", first_edge)) tb_note($sformatf("first access placed at E%0d", first_edge));
    tb_note("waiting for core_ready");
    wait_core_ready();

    rates[0] = 500000.0 / host_half_period;
    rates[1] = FIRST_ACCESS_SLOW_MHZ;
    foreach (rates[rate]) begin
      if (rate > 0) set_host_rate(rates[rate]);
      period = 2.0 * host_half_period;

      // take phases at least 1 ns from both edges of the cycle
      phases.delete();
      if ($test$plusargs("full")) begin
        for (int ns = 1; ns * 1000.0 <= period - 1000; ns++)
          if (ns * 1000.0 <= host_half_period - 1000 || ns * 1000.0 >= host_half_period + 1000)
            phases.push_back(ns * 1000.0);
      end else begin
        phases.push_back(1000);
        phases.push_back(period / 4);
        phases.push_back(host_half_period - 1000);
        phases.push_back(host_half_period + 1000);
        phases.push_back(3 * period / 4);
        phases.push_back(period - 1000);
      end

      for (int mode = 0; mode < 2; mode++) begin
        clock_stopped = mode == 1;
        if (clock_stopped) tb_note($sformatf("host_clk at %0.2f MHz, stopped through the reset, %0d release phases",
                                             rates[rate], phases.size()));
        else tb_note($sformatf("host_clk at %0.2f MHz, running, %0d release phases", rates[rate], phases.size()));
        foreach (phases[index]) begin
          phase = phases[index];
          for (int kind = 0; kind < 4; kind++) begin
            width = 100000 + (resets * 173000) % int'(880000 - period);
            if (!clock_stopped) clock_name = "running";
            else if (index % 2 == 0) clock_name = "stopped high";
            else clock_name = "stopped low";
            label = $sformatf("%0.2f MHz %s, release %0.1f ns into the cycle", rates[rate], clock_name, in_ns(phase));
            reset_first_access(label, clock_stopped, index % 2 == 0, phase, width, kind, writes % 8, first_edge);
            resets++;
            if (kind == 3) writes++;
          end
        end
      end
    end
    tb_note($sformatf("%0d host resets, each with one access in the first address cycle served", resets));
  endtask
