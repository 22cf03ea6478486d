// Fan-out unknown-value check
module fanout_xcheck;
  import router_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic packet_valid = 1'b0;
  logic packet_ready;
  packet_context_t packet_context = '0;
  entry_control_t packet_control = '0;
  leg_t [LEGS-1:0] packet_legs = '0;
  logic record_valid = 1'b0;
  logic record_ready;
  leg_t record_index = '0;
  interface_record_t record_data = '0;
  logic record_switch_epoch = 1'b0;
  logic [PORTS-1:0] queue_flushing = '0;
  logic [PORTS-1:0] queue_write;
  bundle_t [PORTS-1:0] queue_word;
  logic queue_mark;
  logic [PORTS-1:0] release_valid = '0;
  logic [PORTS-1:0][3:0] release_copies = '0;
  logic [PORTS-1:0] release_epoch = '0;
  logic [PORTS-1:0][8:0] charge_return = '0;
  logic [PORTS-1:0][8:0] port_charge;
  logic admit_valid;
  logic admit_ready = 1'b1;
  cell_t admit_head;
  cell_count_t admit_cells;
  logic [5:0] admit_copies;
  logic active_epoch;
  logic [1:0][11:0] epoch_outstanding;
  logic [1:0] epoch_drained;
  logic counter_valid = 1'b0;
  logic counter_ready;
  logic [4:0] counter_kind = 5'd3;
  leg_t counter_index = '0;
  logic result_valid;
  logic [31:0] result_value;

  fanout dut (.*);

  always #5 clock = !clock;

  // control outputs must be known in every cycle after reset
  int unknown = 0;
  int cycles = 0;
  int words = 0;

  always @(posedge clock)
    if (!reset) begin
      cycles++;
      if ($isunknown(packet_ready) || $isunknown(record_ready) || $isunknown(counter_ready)
          || $isunknown(queue_write) || $isunknown(queue_mark) || $isunknown(admit_valid)
          || $isunknown(result_valid) || $isunknown(active_epoch) || $isunknown(epoch_drained)
          || $isunknown(port_charge) || $isunknown(epoch_outstanding)) begin
        if (unknown < 5) $display("  unknown control output at cycle %0d", cycles);
        unknown++;
      end
      if (admit_valid && ($isunknown(admit_head) || $isunknown(admit_cells) || $isunknown(admit_copies))) unknown++;
      if (result_valid && $isunknown(result_value)) unknown++;
    end

  // Icarus needs a constant index to test a packed struct element
  for (genvar port = 0; port < PORTS; port++) begin : words_of_ports
    always @(posedge clock)
      if (!reset && queue_write[port]) begin
        words++;
        if ($isunknown(queue_word[port])) unknown++;
      end
  end

  initial begin
    $display("fanout_xcheck: reset");
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    // one record, then packets over all legs
    $display("fanout_xcheck: record write and traffic");
    record_data.enable = 1'b1;
    record_data.port = 3'd2;
    record_data.mtu = 14'd1500;
    record_valid <= 1'b1;
    do @(posedge clock); while (!record_ready);
    record_valid <= 1'b0;
    packet_context.head = 12'd7;
    packet_context.cells = 5'd1;
    packet_context.length = 11'd60;
    packet_context.ttl = 8'd64;
    packet_context.ip_length = 16'd46;
    packet_control.leg_count = 6'd32;
    for (int leg = 0; leg < LEGS; leg++) packet_legs[leg] = leg_t'(leg % 4);
    for (int packet = 0; packet < 20; packet++) begin
      packet_valid <= 1'b1;
      do @(posedge clock); while (!packet_ready);
      packet_valid <= 1'b0;
    end

    // fold a prune and a drop count
    $display("fanout_xcheck: counter folds");
    counter_valid <= 1'b1;
    do @(posedge clock); while (!counter_ready);
    counter_kind <= 5'd2;
    do @(posedge clock); while (!counter_ready);
    counter_valid <= 1'b0;
    repeat (100) @(posedge clock);

    if (unknown == 0 && words > 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed (%0d unknown values, %0d words)", unknown, words);
    $finish;
  end

endmodule
