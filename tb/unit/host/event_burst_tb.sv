// Receive event burst testbench
`timescale 1ps/1ps
module event_burst_tb;
  import router_pkg::*;
  import router_regs_pkg::*;

  localparam int RECEIVE_SOURCES = 9;
  localparam int LOOKUP_SOURCE = PORTS;
  localparam int FRAME_CYCLES = 18;
  localparam int BURST_CYCLES = 120;

  logic clock = 1'b0, reset = 1'b1;

  always #5556 clock = !clock;

  // event sources, everything else idle
  logic [RECEIVE_SOURCES-1:0] event_valid = '0;
  logic [RECEIVE_SOURCES-1:0][5:0] event_kind = '0;
  logic [RECEIVE_SOURCES-1:0][7:0] event_index = '0;
  logic [RECEIVE_SOURCES-1:0][15:0] event_amount = '0;
  logic clearing, fold_valid, snapshot_done;
  logic [4:0] fold_kind;
  logic [7:0] fold_index;
  logic [31:0] snapshot_value;
  logic [PORTS-1:0] flushed_ready;

  host_counters #(.RECEIVE_SOURCES(RECEIVE_SOURCES)) dut (
    .clock(clock), .reset(reset), .clearing(clearing),
    .event_valid(event_valid), .event_kind(event_kind), .event_index(event_index), .event_amount(event_amount),
    .sent_valid('0), .sent_interface('0), .sent_bytes('0),
    .flushed_valid('0), .flushed_interface('0), .flushed_ready(flushed_ready),
    .aborted('0), .corrupted('0), .inject_sent_valid('0), .inject_sent_bytes('0), .inject_dropped_valid('0),
    .global_amount('0),
    .fold_valid(fold_valid), .fold_ready(1'b0), .fold_kind(fold_kind), .fold_index(fold_index),
    .fold_result_valid(1'b0), .fold_result_value('0),
    .snapshot_request(1'b0), .snapshot_kind('0), .snapshot_index('0),
    .snapshot_done(snapshot_done), .snapshot_value(snapshot_value));

  // Every port drains bad frames from a backlog, one frame per 18 cycles with RX_GOOD, RX_BYTES
  // and a drop reason in consecutive cycles. The lookup source flushes eight outstanding lookups
  // of earlier good frames as misses, one per 3 cycles (the fastest that the refcount manager
  // takes a miss) in the first burst and one per 4 cycles in the second. The phases were found
  // with a model of the bank arbiters.
  localparam int BURSTS = 2;

  int frame_phase [BURSTS][PORTS] = '{'{14, 12, 8, 10, 15, 9, 15, 9}, '{13, 7, 16, 8, 16, 15, 12, 12}};
  int miss_port [BURSTS][8] = '{'{3, 5, 5, 3, 5, 7, 3, 2}, '{6, 1, 6, 5, 4, 5, 5, 2}};
  int miss_start [BURSTS] = '{24, 17};
  int miss_cycles [BURSTS] = '{3, 4};
  int burst;

  int cycle, passed = 0, failed = 0, lost;
  int offered [RECEIVE_SOURCES];

  // drive the events of one cycle of the burst
  task automatic drive(input int at);
    event_valid = '0;
    for (int port = 0; port < PORTS; port++) begin
      int step;
      step = (at - frame_phase[burst][port]) % FRAME_CYCLES;
      event_index[port] = 8'(port);
      if (at >= frame_phase[burst][port] && step < 3) begin
        event_valid[port] = 1'b1;
        event_kind[port] = step == 0 ? COUNT_RX_GOOD : step == 1 ? COUNT_RX_BYTES : COUNT_RX_HEADER_ERROR;
        event_amount[port] = step == 1 ? 16'd64 : 16'd1;
        offered[port]++;
      end
    end
    for (int miss = 0; miss < 8; miss++)
      if (at == miss_start[burst] + miss_cycles[burst] * miss) begin
        event_valid[LOOKUP_SOURCE] = 1'b1;
        event_kind[LOOKUP_SOURCE] = COUNT_LOOKUP_MISS;
        event_index[LOOKUP_SOURCE] = 8'(miss_port[burst][miss]);
        event_amount[LOOKUP_SOURCE] = 16'd1;
        offered[LOOKUP_SOURCE]++;
      end
  endtask

  // count the events that meet a full queue
  always @(posedge clock)
    if (!reset)
      for (int queue = 0; queue < RECEIVE_SOURCES; queue++)
        if (dut.push[queue] && !dut.write_ready[queue]) begin
          lost++;
          $display("event_burst_tb: cycle %0d, source %0d event lost at a full queue", cycle, queue);
        end

  initial begin
    repeat (4) @(posedge clock);
    reset = 1'b0;

    // wait out the clearing of the banks
    @(posedge clock iff !clearing);
    repeat (20) @(posedge clock);

    // run each burst once at every phase of the rotating arbiter pointers
    for (int run = 0; run < BURSTS * RECEIVE_SOURCES; run++) begin
      int shift;
      burst = run / RECEIVE_SOURCES;
      shift = run % RECEIVE_SOURCES;
      @(posedge clock iff dut.banks[0].pointer == '0);
      repeat (shift) @(posedge clock);
      lost = 0;
      foreach (offered[source]) offered[source] = 0;
      $display("event_burst_tb: burst %0d, misses every %0d cycles, arbiter pointers %0d cycles after zero", burst,
               miss_cycles[burst], shift);
      for (cycle = 0; cycle < BURST_CYCLES; cycle++) begin
        @(negedge clock);
        drive(cycle);
      end
      @(negedge clock);
      event_valid = '0;
      repeat (40) @(posedge clock);

      if (lost == 0) begin
        passed++;
        $display("event_burst_tb: burst %0d shift %0d passed, %0d port events and %0d misses all queued", burst, shift,
                 offered.sum() - offered[LOOKUP_SOURCE], offered[LOOKUP_SOURCE]);
      end else begin
        failed++;
        $display("event_burst_tb: burst %0d shift %0d FAILED, %0d of %0d events lost", burst, shift, lost, offered.sum());
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
