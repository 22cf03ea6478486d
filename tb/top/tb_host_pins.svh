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
