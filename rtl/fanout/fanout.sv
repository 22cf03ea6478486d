// Leg evaluation, compaction and dispatch
module fanout
  import router_pkg::*;
  import fanout_pkg::*;
(
  input  logic clock,
  input  logic reset,

  // looked-up packets
  input  logic packet_valid,
  output logic packet_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  packet_context_t packet_context,
  input  entry_control_t packet_control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  leg_t [LEGS-1:0] packet_legs,

  // interface record writes from the record commit logic
  input  logic record_valid,
  output logic record_ready,
  input  leg_t record_index,
  input  interface_record_t record_data,
  input  logic record_switch_epoch,

  // egress queues
  input  logic [PORTS-1:0] queue_flushing,
  output logic [PORTS-1:0] queue_write,
  output bundle_t [PORTS-1:0] queue_word,
  output logic queue_mark,

  // copies released by the egress readers and flushes, and charge given back
  input  logic [PORTS-1:0] release_valid,
  input  logic [PORTS-1:0][3:0] release_copies,
  input  logic [PORTS-1:0] release_epoch,
  input  logic [PORTS-1:0][8:0] charge_return,
  output logic [PORTS-1:0][8:0] port_charge,

  // ADMIT to the refcount manager
  output logic admit_valid,
  input  logic admit_ready,
  output cell_t admit_head,
  output cell_count_t admit_cells,
  output logic [5:0] admit_copies,

  // record epochs
  output logic active_epoch,
  output logic [1:0][OUTSTANDING_BITS-1:0] epoch_outstanding,
  output logic [1:0] epoch_drained,

  // counter folds
  input  logic counter_valid,
  output logic counter_ready,
  input  logic [4:0] counter_kind,
  input  leg_t counter_index,
  output logic result_valid,
  output logic [31:0] result_value
);

  // Register the reset here and again for every lane, bank and block, to keep each reset net
  // within its own part of the unit. Every copy has the same one-cycle delay, and the whole unit
  // leaves reset in one cycle.
  logic local_reset;

  reset_copy #(.STAGES(1)) local_reset_copy (.clock(clock), .reset_in(reset), .reset(local_reset));

  // frame phase
  logic [FRAME_CYCLES-1:0] phase;

  always_ff @(posedge clock)
    if (local_reset) phase <= FRAME_CYCLES'(1);
    else phase <= {phase[FRAME_CYCLES-2:0], phase[FRAME_CYCLES-1]};

  // Clear every record and partial count after reset. The records then read as disabled
  // until the host writes them again.
  logic sweeping;
  logic [8:0] sweep_address;

  always_ff @(posedge clock)
    if (local_reset) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == 9'd511) sweeping <= 1'b0;
    end

  // take packets in phase 0
  logic [$clog2(ADMIT_DEPTH+1)-1:0] admit_pending;
  logic accept;
  logic packet_present;
  packet_header_t packet_header;
  logic [5:0] leg_count;

  assign packet_ready = phase[0] && !sweeping && admit_pending < ($bits(admit_pending))'(ADMIT_DEPTH);
  assign accept = packet_valid && packet_ready;

  // clamp the leg count
  assign leg_count = (packet_control.leg_count > 6'(LEGS)) ? 6'(LEGS) : packet_control.leg_count;

  always_ff @(posedge clock)
    if (local_reset) packet_present <= 1'b0;
    else if (phase[0]) packet_present <= accept;

  always_ff @(posedge clock)
    if (phase[0]) begin
      packet_header.head <= packet_context.head;
      packet_header.cells <= packet_context.cells;
      packet_header.length <= packet_context.length;
      packet_header.epoch <= active_epoch;
      packet_header.ingress_tagged <= packet_context.vlan_tagged;
    end

  // A record write taken in phase 3 reaches the lanes in phase 4, between the record reads
  // of two packets, and the epoch switches for the packet taken next.
  leg_t pending_index;
  interface_record_t pending_record;

  assign record_ready = phase[3] && !sweeping;

  always_ff @(posedge clock)
    if (local_reset) begin
      active_epoch <= 1'b0;
    end else if (record_valid && record_ready) begin
      pending_index <= record_index;
      pending_record <= record_data;
      if (record_switch_epoch) active_epoch <= !active_epoch;
    end

  // Counter folds. Each fold takes its turn in phase 2, a cycle ahead, so that the lanes and banks
  // see a registered request in phase 3: the lanes' fold slot, and the one phase in which no group
  // drops.
  logic fold_pending;
  fold_class_t fold_class;
  leg_t fold_interface;
  logic [2:0] fold_field;
  logic fold_turn, prune_turn;
  logic issue_prune, issue_drop, issue;

  assign counter_ready = !sweeping && !fold_pending;
  assign fold_turn = fold_pending && phase[2];
  assign prune_turn = fold_turn && fold_class == FOLD_PRUNE;

  always_ff @(posedge clock)
    if (local_reset) begin
      issue_prune <= 1'b0;
      issue_drop <= 1'b0;
      issue <= 1'b0;
    end else begin
      issue_prune <= prune_turn;
      issue_drop <= fold_turn && fold_class == FOLD_DROP;
      issue <= fold_turn;
    end

  always_ff @(posedge clock)
    if (local_reset) begin
      fold_pending <= 1'b0;
      fold_class <= FOLD_NONE;
    end else if (counter_valid && counter_ready) begin
      fold_pending <= 1'b1;
      fold_interface <= counter_index;
      fold_field <= 3'(counter_kind - router_regs_pkg::COUNT_PRUNED_DISABLED);
      if (counter_kind == 5'(router_regs_pkg::COUNT_ENQUEUE_DROPS)) fold_class <= FOLD_DROP;
      else if (counter_kind >= 5'(router_regs_pkg::COUNT_PRUNED_DISABLED)
               && counter_kind <= 5'(router_regs_pkg::COUNT_PRUNED_MTU)) fold_class <= FOLD_PRUNE;
      else fold_class <= FOLD_NONE;
    end else if (issue) begin
      fold_pending <= 1'b0;
    end

  // sixteen lanes, legs 0 to 15 in the first pass and 16 to 31 in the second
  logic [LEGS-1:0] survivor;
  leg_t [LEGS-1:0] legs;
  port_t [LEGS-1:0] survivor_port;
  logic [LANES-1:0][PRUNE_COUNT_BITS-1:0] lane_fold;
  logic [LANES-1:0] lane_reset;
  logic [LANES-1:0][FRAME_CYCLES-1:0] lane_phase;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic sweep, record_write;
    (* keep *) logic [8:0] lane_sweep_address;

    // Give every lane its own copies of the reset, the frame phase, the sweep flag and the sweep
    // address, which follow the shared registers exactly, and its own record write flag. (* keep *)
    // stops yosys from merging them back into one flop that drives the whole lane array.
    reset_copy #(.STAGES(1)) lane_reset_copy (.clock(clock), .reset_in(reset), .reset(lane_reset[lane]));

    (* keep *)
    always_ff @(posedge clock)
      if (lane_reset[lane]) begin
        lane_phase[lane] <= FRAME_CYCLES'(1);
        sweep <= 1'b1;
        lane_sweep_address <= '0;
        record_write <= 1'b0;
      end else begin
        lane_phase[lane] <= {lane_phase[lane][FRAME_CYCLES-2:0], lane_phase[lane][FRAME_CYCLES-1]};
        if (sweep) begin
          lane_sweep_address <= lane_sweep_address + 9'd1;
          if (lane_sweep_address == 9'd511) sweep <= 1'b0;
        end
        record_write <= record_valid && record_ready;
      end

    leg_lane #(.LANE(lane)) evaluator (
      .clock(clock), .reset(lane_reset[lane]), .phase(lane_phase[lane]),
      .take(accept), .leg_count(leg_count),
      .packet_first_leg(packet_legs[lane]), .packet_second_leg(packet_legs[lane + LANES]),
      .packet_port(packet_context.port), .packet_vlan(packet_context.vlan), .packet_ttl(packet_context.ttl),
      .packet_ip_length(packet_context.ip_length), .packet_zone(packet_control.scope_zone),
      .first_leg(legs[lane]), .second_leg(legs[lane + LANES]),
      .first_survivor(survivor[lane]), .first_port(survivor_port[lane]),
      .second_survivor(survivor[lane + LANES]), .second_port(survivor_port[lane + LANES]),
      .record_write(record_write), .record_index(pending_index), .record_data(pending_record),
      .sweep(sweep), .sweep_address(lane_sweep_address),
      .fold_request(prune_turn), .fold_interface(fold_interface), .fold_field(fold_field),
      .fold_value(lane_fold[lane]));

`ifndef SYNTHESIS
    always @(posedge clock)
      if (!reset)
        assert (local_reset || (lane_phase[lane] == phase && sweep == sweeping
                                && (!sweep || lane_sweep_address == sweep_address)))
          else $error("fanout: control copies of lane %0d differ from the shared registers", lane);
`endif
  end

  // dense slots and groups
  logic group_valid, group_last;
  packet_header_t group_header;
  slot_t [GROUP_SLOTS-1:0] group_slots;
  logic compaction_reset;
  logic [FRAME_CYCLES-1:0] compaction_phase;

  // compaction copies
  reset_copy #(.STAGES(1)) compaction_reset_copy (.clock(clock), .reset_in(reset), .reset(compaction_reset));

  (* keep *)
  always_ff @(posedge clock)
    if (compaction_reset) compaction_phase <= FRAME_CYCLES'(1);
    else compaction_phase <= {compaction_phase[FRAME_CYCLES-2:0], compaction_phase[FRAME_CYCLES-1]};

  // The registers of legs n and n + 16 run on the copies of lane n, beside the lane outputs.
  fanout_compaction compaction (
    .clock(clock), .reset(compaction_reset), .phase(compaction_phase),
    .lane_reset(lane_reset), .lane_phase(lane_phase),
    .packet_valid(packet_present), .packet_header(packet_header),
    .survivor(survivor), .legs(legs), .ports(survivor_port),
    .group_valid(group_valid), .group_last(group_last), .group_header(group_header),
    .group_slots(group_slots));

  // admission
  logic [GROUP_SLOTS-1:0] drop_valid;
  leg_t [GROUP_SLOTS-1:0] drop_interface;
  logic packet_done;
  cell_t done_head;
  cell_count_t done_cells;
  logic done_epoch;
  logic [5:0] done_copies;
  logic admission_reset;

  reset_copy #(.STAGES(1)) admission_reset_copy (.clock(clock), .reset_in(reset), .reset(admission_reset));

  fanout_admission admission (
    .clock(clock), .reset(admission_reset),
    .group_valid(group_valid), .group_last(group_last), .group_header(group_header),
    .group_slots(group_slots),
    .queue_flushing(queue_flushing), .queue_write(queue_write), .queue_word(queue_word),
    .queue_mark(queue_mark),
    .drop_valid(drop_valid), .drop_interface(drop_interface),
    .packet_done(packet_done), .done_head(done_head), .done_cells(done_cells),
    .done_epoch(done_epoch), .done_copies(done_copies),
    .release_valid(release_valid), .release_copies(release_copies), .release_epoch(release_epoch),
    .charge_return(charge_return),
    .port_charge(port_charge), .epoch_outstanding(epoch_outstanding));

  // drop counters by slot position, counted in phases 3 to 1, folded in phase 2
  logic [GROUP_SLOTS-1:0][DROP_COUNT_BITS-1:0] bank_fold;

  for (genvar bank = 0; bank < GROUP_SLOTS; bank++) begin : drop_banks
    logic op_valid, read_enable, write_enable;
    leg_t op_address, read_address, write_address;
    logic [DROP_COUNT_BITS-1:0] read_data, write_data;
    logic bank_reset, sweep;
    (* keep *) logic [8:0] bank_sweep_address;

    // Give the bank its own copies of the reset, the sweep flag and the sweep address. The shared
    // address reached the far banks through hops of 3.5 to 3.7 ns.
    reset_copy #(.STAGES(1)) bank_reset_copy (.clock(clock), .reset_in(reset), .reset(bank_reset));

    (* keep *)
    always_ff @(posedge clock)
      if (bank_reset) begin
        sweep <= 1'b1;
        bank_sweep_address <= '0;
      end else if (sweep) begin
        bank_sweep_address <= bank_sweep_address + 9'd1;
        if (bank_sweep_address == 9'd511) sweep <= 1'b0;
      end

    assign op_valid = drop_valid[bank] || issue_drop;
    assign op_address = issue_drop ? fold_interface : drop_interface[bank];

    counter_rmw #(.FIELDS(1), .FIELD_BITS(DROP_COUNT_BITS), .ADDRESS_BITS(8)) counter (
      .clock(clock), .reset(bank_reset),
      .op_valid(op_valid), .op_fold(issue_drop), .op_address(op_address), .op_field(1'b0),
      .read_enable(read_enable), .read_address(read_address), .read_data(read_data),
      .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
      .fold_valid(), .fold_value(bank_fold[bank]));

    fanout_ram #(.WIDTH(DROP_COUNT_BITS), .DEPTH(INTERFACES)) storage (
      .clock(clock),
      .write_enable(write_enable || sweep),
      .write_address(sweep ? bank_sweep_address[7:0] : write_address),
      .write_data(sweep ? '0 : write_data),
      .read_enable(read_enable), .read_address(read_address), .read_data(read_data));

`ifndef SYNTHESIS
    always @(posedge clock)
      if (!reset) begin
        assert (!(drop_valid[bank] && issue_drop))
          else $error("fanout: drop count meets a fold in bank %0d", bank);
        assert (local_reset || (sweep == sweeping && (!sweep || bank_sweep_address == sweep_address)))
          else $error("fanout: sweep copies of bank %0d differ from the shared registers", bank);
      end
`endif
  end

  // add the folded banks
  logic [2:0] issued_prune, issued_drop;
  logic [3:0] issued;
  logic [3:0][15:0] prune_partial;
  logic [1:0][17:0] drop_partial;
  logic [3:0][15:0] prune_quarter;
  logic [1:0][17:0] drop_half;
  logic [19:0] total;

  assign total = (20'(prune_partial[0]) + 20'(prune_partial[1])) + (20'(prune_partial[2]) + 20'(prune_partial[3]))
               + (20'(drop_partial[0]) + 20'(drop_partial[1]));

  for (genvar quarter = 0; quarter < 4; quarter++) begin : prune_sums
    assign prune_quarter[quarter] = (16'(lane_fold[4*quarter]) + 16'(lane_fold[4*quarter + 1]))
                                  + (16'(lane_fold[4*quarter + 2]) + 16'(lane_fold[4*quarter + 3]));
  end

  for (genvar half = 0; half < 2; half++) begin : drop_sums
    assign drop_half[half] = (18'(bank_fold[4*half]) + 18'(bank_fold[4*half + 1]))
                           + (18'(bank_fold[4*half + 2]) + 18'(bank_fold[4*half + 3]));
  end

  always_ff @(posedge clock)
    if (local_reset) begin
      issued_prune <= '0;
      issued_drop <= '0;
      issued <= '0;
      result_valid <= 1'b0;
      result_value <= '0;
    end else begin
      issued_prune <= {issued_prune[1:0], issue_prune};
      issued_drop <= {issued_drop[1:0], issue_drop};
      issued <= {issued[2:0], issue};
      prune_partial <= issued_prune[2] ? prune_quarter : '0;
      drop_partial <= issued_drop[2] ? drop_half : '0;
      result_valid <= issued[3];
      result_value <= 32'(total);
    end

  // ADMIT queue, with the oldest entry always in the output registers
  typedef struct packed {
    cell_t head;
    cell_count_t cells;
    logic [5:0] copies;
  } admission_t;

  admission_t [ADMIT_DEPTH-1:0] admit_queue;
  admission_t admit_entry;
  logic [ADMIT_DEPTH-1:0] admit_full;
  logic [$clog2(ADMIT_DEPTH+1)-1:0] admit_level;
  logic admit_taken;

  always_comb begin
    admit_entry.head = done_head;
    admit_entry.cells = done_cells;
    admit_entry.copies = done_copies;
  end

  assign admit_valid = admit_full[0];
  assign admit_taken = admit_valid && admit_ready;
  assign admit_head = admit_queue[0].head;
  assign admit_cells = admit_queue[0].cells;
  assign admit_copies = admit_queue[0].copies;
  assign admit_level = ($bits(admit_level))'($countones(admit_full));

  // shift on a take, and write the new entry behind the last full one
  for (genvar entry = 0; entry < ADMIT_DEPTH; entry++) begin : admit_entries
    logic shifted_full, previous_full;
    admission_t shifted;

    if (entry < ADMIT_DEPTH - 1) begin : inner
      assign shifted_full = admit_taken ? admit_full[entry+1] : admit_full[entry];
      assign shifted = admit_taken ? admit_queue[entry+1] : admit_queue[entry];
    end else begin : last
      assign shifted_full = admit_taken ? 1'b0 : admit_full[entry];
      assign shifted = admit_queue[entry];
    end

    if (entry == 0) begin : first
      assign previous_full = 1'b1;
    end else begin : later
      assign previous_full = admit_taken ? admit_full[entry] : admit_full[entry-1];
    end

    always_ff @(posedge clock)
      if (local_reset) admit_full[entry] <= 1'b0;
      else admit_full[entry] <= shifted_full || (packet_done && previous_full);

    always_ff @(posedge clock)
      if (packet_done && previous_full && !shifted_full) admit_queue[entry] <= admit_entry;
      else admit_queue[entry] <= shifted;
  end

  always_ff @(posedge clock)
    if (local_reset) admit_pending <= '0;
    else admit_pending <= admit_pending + ($bits(admit_pending))'(accept) - ($bits(admit_pending))'(admit_taken);

  // count packets of each epoch inside
  logic [1:0][2:0] epoch_in_flight;

  always_ff @(posedge clock)
    if (local_reset) begin
      epoch_in_flight <= '0;
    end else begin
      for (int epoch = 0; epoch < 2; epoch++)
        epoch_in_flight[epoch] <= epoch_in_flight[epoch]
          + 3'(accept && active_epoch == epoch[0]) - 3'(packet_done && done_epoch == epoch[0]);
    end

  for (genvar epoch = 0; epoch < 2; epoch++) begin : drained
    assign epoch_drained[epoch] = epoch_in_flight[epoch] == '0 && epoch_outstanding[epoch] == '0;
  end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset) begin
      assert (!(packet_done && !admit_taken && admit_full[ADMIT_DEPTH-1]))
        else $error("fanout: ADMIT queue overflow");
      assert (admit_level <= admit_pending)
        else $error("fanout: ADMIT queue holds a packet that was never taken");
      assert (local_reset || compaction_phase == phase)
        else $error("fanout: compaction phase copy differs from the shared register");
    end
`endif

endmodule
