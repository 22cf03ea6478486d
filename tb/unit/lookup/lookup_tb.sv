// Lookup unit testbench
`timescale 1ps/1ps
module lookup_tb;
  import router_pkg::*;
  import router_regs_pkg::*;

  localparam int CORE_HALF_PERIOD = 5556;
  localparam int SRAM_HALF_PERIOD = 3333;
  localparam int KEYS = 48;
  localparam int RANDOM_LOOKUPS = 4000;
  localparam int RATE_LOOKUPS = 2000;
  localparam real RATE_LIMIT = 7.56;
  localparam int OUTSTANDING_LIMIT = 8;

  localparam logic [1:0] OUTCOME_HIT = 2'd0;
  localparam logic [1:0] OUTCOME_MISS = 2'd1;
  localparam logic [1:0] OUTCOME_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] OUTCOME_RPF_FAIL = 2'd3;

  // clocks and resets
  logic core_clock = 1'b0, sram_clock = 1'b0;
  logic core_reset_request = 1'b1, sram_reset_request = 1'b1;
  logic reset, sram_reset;

  always #(CORE_HALF_PERIOD) core_clock = !core_clock;
  always #(SRAM_HALF_PERIOD) sram_clock = !sram_clock;

  reset_sync core_reset_sync (.clock(core_clock), .async_reset(core_reset_request), .reset(reset));
  reset_sync sram_reset_sync (.clock(sram_clock), .async_reset(sram_reset_request), .reset(sram_reset));

  // unit under test
  logic [PORTS-1:0] request_valid = '0, request_ready;
  packet_context_t [PORTS-1:0] request_context;
  logic hit_valid, hit_ready = 1'b1;
  packet_context_t hit_context;
  entry_control_t hit_control;
  leg_t [LEGS-1:0] hit_legs;
  logic abort_valid, abort_ready = 1'b1;
  cell_t abort_head;
  cell_count_t abort_cells;
  logic count_valid, discard_event, corrected_event;
  logic [5:0] count_kind;
  port_t count_port;
  logic table_write_valid = 1'b0, table_write_ready, table_read_valid = 1'b0, table_read_ready;
  logic [H2_BITS-1:0] table_write_index = '0, table_read_index = '0;
  displacement_t table_write_data = '0, table_read_data;
  logic table_read_done, table_ready;
  logic stage_write = 1'b0, command_write = 1'b0;
  logic [4:0] stage_address = '0, stage_read_address = '0;
  logic [15:0] stage_write_data = '0, stage_read_data;
  logic [1:0] command_data = '0;
  logic entry_busy, entry_interrupted, entry_uncorrectable, entry_corrected, entry_done;
  logic [18:0] sram_address;
  logic sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_drive;
  logic [71:0] sram_write_data, sram_read_data;

  lookup_unit dut (
    .clock(core_clock), .reset, .sram_clock, .sram_reset,
    .request_valid, .request_ready, .request_context,
    .hit_valid, .hit_ready, .hit_context, .hit_control, .hit_legs,
    .abort_valid, .abort_ready, .abort_head, .abort_cells,
    .count_valid, .count_kind, .count_port, .discard_event, .corrected_event,
    .table_write_valid, .table_write_ready, .table_write_index, .table_write_data,
    .table_read_valid, .table_read_ready, .table_read_index, .table_read_done, .table_read_data, .table_ready,
    .stage_write, .stage_address, .stage_write_data, .stage_read_address, .stage_read_data,
    .command_write, .command_data,
    .entry_busy, .entry_interrupted, .entry_uncorrectable, .entry_corrected, .entry_done,
    .sram_address, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_write_data, .sram_drive,
    .sram_read_data);

  // SRAM pins and part
  wire [71:0] sram_dq;
  logic sram_clk_pin, sram_ce_n_pin, sram_we_n_pin, sram_adv_ld_n_pin, sram_oe_n_pin, sram_driving;
  logic [18:0] sram_addr_pin;

  sram_io pins (
    .sram_clock,
    .address(sram_address), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n), .oe_n(sram_oe_n),
    .write_data(sram_write_data), .drive(sram_drive), .read_data(sram_read_data),
    .sram_clk_pin, .sram_addr_pin, .sram_ce_n_pin, .sram_we_n_pin, .sram_adv_ld_n_pin, .sram_oe_n_pin,
    .sram_dq_pin(sram_dq));

  sram_model sram (
    .clock(sram_clk_pin), .address(sram_addr_pin), .ce_n(sram_ce_n_pin), .we_n(sram_we_n_pin),
    .adv_ld_n(sram_adv_ld_n_pin), .oe_n(sram_oe_n_pin), .controller_reset(sram_reset), .dq(sram_dq),
    .driving(sram_driving));

  // results
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("[%0t] FAIL: %s", $time, message);
    end
  endtask

  // catch both ends driving DQ
  int contention = 0;

  always @(posedge sram_clock or negedge sram_clock) begin
    #(SRAM_HALF_PERIOD / 2);
    if (sram_driving && !pins.data_pins.release_pad[0]) contention++;
  end

  // reference SECDED and entry decode
  function automatic logic [7:0] column(input int data_bit);
    logic [7:0] bits;
    for (int check_bit = 0; check_bit < 8; check_bit++)
      bits[check_bit] = router_hash_pkg::SECDED_MASK[64 * check_bit + data_bit];
    return bits;
  endfunction

  typedef struct packed {
    logic [1:0] outcome;
    entry_control_t control;
    leg_t [LEGS-1:0] legs;
    logic [2:0] corrected;
  } expected_t;

  function automatic expected_t decode_entry(input packet_context_t frame, input logic [5:0][71:0] words);
    expected_t result;
    logic [5:0][63:0] data;
    logic uncorrectable = 1'b0;
    result = '0;
    for (int word = 0; word < 6; word++) begin
      logic [7:0] syndrome;
      data[word] = words[word][63:0];
      syndrome = words[word][71:64] ^ secded_check(words[word][63:0]);
      if (syndrome != 0) begin
        logic found = $countones(syndrome) == 1;
        for (int data_bit = 0; data_bit < 64; data_bit++)
          if (column(data_bit) == syndrome) begin
            data[word][data_bit] = !data[word][data_bit];
            found = 1'b1;
          end
        if (found) result.corrected++;
        else uncorrectable = 1'b1;
      end
    end
    result.control = data[1];
    result.legs = {data[5], data[4], data[3], data[2]};
    if (uncorrectable) result.outcome = OUTCOME_UNCORRECTABLE;
    else if (!result.control.valid || data[0] != frame.key) result.outcome = OUTCOME_MISS;
    else if (result.control.rpf_check
        && (result.control.arrival_port != frame.port || result.control.arrival_vlan != frame.vlan))
      result.outcome = OUTCOME_RPF_FAIL;
    else result.outcome = OUTCOME_HIT;
    return result;
  endfunction

  // shadow of the displacement table
  displacement_t displacement_shadow [1 << H2_BITS];
  int displacement_written_at [1 << H2_BITS];
  displacement_t displacement_before [1 << H2_BITS];
  longint core_cycle = 0;

  always @(posedge core_clock) core_cycle++;

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input flow_key_t key, input displacement_t entry);
    return hash_h1(key, entry.select) ^ entry.displacement;
  endfunction

  function automatic logic [5:0][71:0] sram_entry(input logic [BUCKET_BITS-1:0] bucket);
    logic [5:0][71:0] words;
    for (int word = 0; word < 6; word++) words[word] = sram.peek({bucket, 3'(word)});
    return words;
  endfunction

  // entry commit in progress, for lookups that may see either entry
  logic commit_open = 1'b0;
  logic [BUCKET_BITS-1:0] commit_bucket;
  logic [5:0][71:0] commit_old, commit_new;

  // scoreboard, one record per accepted lookup in acceptance order
  typedef struct {
    packet_context_t frame;
    int choices;
    expected_t choice [4];
  } pending_t;

  pending_t pending [$];
  int accepted = 0, completed = 0, outcome_count [4];
  int corrected_expected = 0, corrected_seen = 0, discards_seen = 0;
  logic [3:0] count_expected_kind [$];
  port_t count_expected_port [$];

  function automatic void add_choice(ref pending_t record, input expected_t choice);
    for (int index = 0; index < record.choices; index++)
      if (record.choice[index] == choice) return;
    record.choice[record.choices] = choice;
    record.choices++;
  endfunction

  function automatic pending_t expect_lookup(input packet_context_t frame);
    pending_t record;
    logic [H2_BITS-1:0] index;
    logic [BUCKET_BITS-1:0] bucket;
    record.frame = frame;
    record.choices = 0;
    index = hash_h2(frame.key);
    bucket = bucket_of(frame.key, displacement_shadow[index]);
    add_choice(record, decode_entry(frame, sram_entry(bucket)));

    // A table write a few cycles either side of the acceptance may or may not be seen.
    if (core_cycle - displacement_written_at[index] <= 4) begin
      logic [BUCKET_BITS-1:0] other;
      other = bucket_of(frame.key, displacement_before[index]);
      add_choice(record, decode_entry(frame, sram_entry(other)));
    end

    if (commit_open && bucket == commit_bucket) begin
      add_choice(record, decode_entry(frame, commit_old));
      add_choice(record, decode_entry(frame, commit_new));
    end
    return record;
  endfunction

  // accept requests
  always @(posedge core_clock)
    for (int port = 0; port < PORTS; port++)
      if (request_valid[port] && request_ready[port]) begin
        pending.push_back(expect_lookup(request_context[port]));
        accepted++;
      end

  // An SRAM-domain reset turns any outstanding lookup into a miss.
  task automatic allow_misses();
    for (int index = 0; index < pending.size(); index++) begin
      expected_t miss;
      miss = '0;
      miss.outcome = OUTCOME_MISS;
      add_choice(pending[index], miss);
    end
  endtask

  function automatic bit same_context(input packet_context_t seen, input packet_context_t wanted);
    packet_context_t left, right;
    left = seen;
    right = wanted;
    left.sequence_number = '0;
    right.sequence_number = '0;
    return left == right;
  endfunction

  // check results in order
  always @(posedge core_clock) begin
    if (hit_valid && hit_ready) begin
      if (pending.size() == 0) check(1'b0, "hit with no lookup outstanding");
      else begin
        pending_t record;
        bit matched;
        record = pending.pop_front();
        matched = 1'b0;
        for (int index = 0; index < record.choices; index++)
          if (record.choice[index].outcome == OUTCOME_HIT && record.choice[index].control == hit_control
              && record.choice[index].legs == hit_legs) begin
            matched = 1'b1;
            corrected_expected += record.choice[index].corrected;
          end
        check(same_context(hit_context, record.frame), $sformatf("hit frame of head %0d", record.frame.head));
        check(matched, $sformatf("hit for head %0d, expected outcome %0d of %0d choices",
          record.frame.head, record.choice[0].outcome, record.choices));
        outcome_count[OUTCOME_HIT]++;
        completed++;
      end
    end

    if (abort_valid && abort_ready) begin
      if (pending.size() == 0) check(1'b0, "abort with no lookup outstanding");
      else begin
        pending_t record;
        bit matched;
        logic [3:0] outcomes;
        record = pending.pop_front();
        matched = 1'b0;
        outcomes = '0;
        for (int index = 0; index < record.choices; index++)
          if (record.choice[index].outcome != OUTCOME_HIT) begin
            if (!matched) corrected_expected += record.choice[index].corrected;
            matched = 1'b1;
            outcomes[record.choice[index].outcome] = 1'b1;
          end
        check(abort_head == record.frame.head, $sformatf("abort head %0d, expected %0d", abort_head,
          record.frame.head));
        check(abort_cells == record.frame.cells, $sformatf("abort of %0d cells, expected %0d", abort_cells,
          record.frame.cells));
        check(matched, $sformatf("abort for head %0d, expected outcome %0d", record.frame.head,
          record.choice[0].outcome));
        count_expected_kind.push_back(outcomes);
        count_expected_port.push_back(record.frame.port);
        for (int kind = 1; kind < 4; kind++)
          if (outcomes[kind]) begin
            outcome_count[kind]++;
            break;
          end
        completed++;
      end
    end

    if (count_valid) begin
      if (count_expected_kind.size() == 0) check(1'b0, "counter event with no abort");
      else begin
        logic [3:0] outcomes;
        port_t port;
        logic kind_allowed;
        outcomes = count_expected_kind.pop_front();
        port = count_expected_port.pop_front();
        kind_allowed = (count_kind == COUNT_LOOKUP_MISS && outcomes[OUTCOME_MISS])
          || (count_kind == COUNT_LOOKUP_UNCORRECTABLE && outcomes[OUTCOME_UNCORRECTABLE])
          || (count_kind == COUNT_RPF_FAIL && outcomes[OUTCOME_RPF_FAIL]);
        check(count_port == port && kind_allowed,
          $sformatf("counter event kind %0d port %0d, expected outcomes %b and port %0d", count_kind, count_port,
            outcomes, port));
      end
    end

    if (corrected_event) corrected_seen++;
    if (discard_event) discards_seen++;
  end

  // Lookups granted and not yet presented, sampled away from the clock edge. The one in the
  // result register has left the context FIFO and does not count.
  int outstanding_most = 0;

  always @(negedge core_clock) begin
    int outstanding;
    outstanding = pending.size() - ((hit_valid || abort_valid) ? 1 : 0);
    if (outstanding > outstanding_most) outstanding_most = outstanding;
  end

  // grants per port, for the fairness check
  int grants [PORTS];

  always @(posedge core_clock)
    for (int port = 0; port < PORTS; port++)
      if (request_valid[port] && request_ready[port]) grants[port]++;

  // keys, entries and traffic
  flow_key_t keys [KEYS];
  logic [5:0][63:0] entries [KEYS];
  logic [BUCKET_BITS-1:0] buckets [KEYS];
  bit traffic_on = 1'b0;
  int traffic_hit_percent = 70;
  cell_t next_head = '0;

  function automatic packet_context_t make_context(input int port);
    packet_context_t frame;
    int choice;
    frame = '0;
    choice = $urandom_range(99);
    if (choice < traffic_hit_percent) begin
      int index;
      entry_control_t control;
      index = $urandom_range(KEYS - 1);
      control = entries[index][1];
      frame.key = keys[index];
      frame.vlan = $urandom_range(9) < 8 ? control.arrival_vlan : vlan_t'($urandom);
    end else begin
      frame.key = {$urandom, $urandom};
      frame.vlan = vlan_t'($urandom);
    end
    frame.sequence_number = 8'($urandom);
    frame.head = next_head;
    next_head = next_head == cell_t'(CELLS - 1) ? '0 : next_head + 1'b1;
    frame.cells = cell_count_t'($urandom_range(1, FRAME_CELLS_MAX));
    frame.length = length_t'($urandom_range(FRAME_MIN, FRAME_MAX));
    frame.port = port_t'(port);
    frame.vlan_tagged = 1'($urandom);
    frame.ttl = 8'($urandom_range(2, 255));
    frame.ip_length = 16'($urandom_range(20, 1500));
    return frame;
  endfunction

  // Random traffic owns a port only while it has a request up, so directed steps can use idle ports.
  int request_gap_percent = 50;
  logic [PORTS-1:0] traffic_owns = '0;

  always @(posedge core_clock)
    for (int port = 0; port < PORTS; port++)
      if (reset) begin
        request_valid[port] <= 1'b0;
        traffic_owns[port] <= 1'b0;
      end else if (!traffic_owns[port] || request_ready[port]) begin
        if (traffic_on && $urandom_range(99) >= request_gap_percent) begin
          request_valid[port] <= 1'b1;
          traffic_owns[port] <= 1'b1;
          request_context[port] <= make_context(port);
        end else if (traffic_owns[port]) begin
          request_valid[port] <= 1'b0;
          traffic_owns[port] <= 1'b0;
        end
      end

  int back_pressure_percent = 0;

  always @(posedge core_clock) begin
    hit_ready <= $urandom_range(99) >= back_pressure_percent;
    abort_ready <= $urandom_range(99) >= back_pressure_percent;
  end

  // Directed steps drive and sample at the falling edge of the core clock, away from the edge
  // that the unit samples.
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clock);
  endtask

  task automatic write_table(input logic [H2_BITS-1:0] index, input displacement_t entry);
    @(negedge core_clock);
    table_write_valid = 1'b1;
    table_write_index = index;
    table_write_data = entry;
    #1;
    while (!table_write_ready) begin
      @(negedge core_clock);
      #1;
    end
    @(posedge core_clock);
    displacement_before[index] = displacement_shadow[index];
    displacement_shadow[index] = entry;
    displacement_written_at[index] = int'(core_cycle);
    @(negedge core_clock);
    table_write_valid = 1'b0;
  endtask

  task automatic read_table(input logic [H2_BITS-1:0] index, output displacement_t entry);
    @(negedge core_clock);
    table_read_valid = 1'b1;
    table_read_index = index;
    #1;
    while (!table_read_ready) begin
      @(negedge core_clock);
      #1;
    end
    @(negedge core_clock);
    table_read_valid = 1'b0;
    while (!table_read_done) @(negedge core_clock);
    entry = table_read_data;
  endtask

  task automatic write_stage(input int address, input logic [15:0] data);
    @(negedge core_clock);
    stage_write = 1'b1;
    stage_address = 5'(address);
    stage_write_data = data;
    @(negedge core_clock);
    stage_write = 1'b0;
  endtask

  task automatic read_stage(input int address, output logic [15:0] data);
    @(negedge core_clock);
    stage_read_address = 5'(address);
    @(negedge core_clock);
    data = stage_read_data;
  endtask

  task automatic stage_entry(input logic [BUCKET_BITS-1:0] bucket, input logic [5:0][63:0] words);
    for (int part = 0; part < 24; part++) write_stage(part, words[part / 4][16 * (part % 4) +: 16]);
    write_stage(24, bucket);
  endtask

  int done_pulses = 0;

  always @(posedge core_clock) if (entry_done) done_pulses++;

  task automatic send_command(input logic [1:0] command);
    @(negedge core_clock);
    command_write = 1'b1;
    command_data = command;
    @(negedge core_clock);
    command_write = 1'b0;
  endtask

  task automatic send_request(input int port, input packet_context_t frame);
    @(negedge core_clock);
    request_context[port] = frame;
    request_valid[port] = 1'b1;
    #1;
    while (!request_ready[port]) begin
      @(negedge core_clock);
      #1;
    end
    @(negedge core_clock);
    request_valid[port] = 1'b0;
  endtask

  task automatic wait_idle(input string what);
    int cycles = 0;
    core_cycles(2);
    while (entry_busy && cycles < 20000) begin
      @(negedge core_clock);
      cycles++;
    end
    check(!entry_busy, $sformatf("%s leaves busy set", what));
    core_cycles(1);
  endtask

  function automatic logic [5:0][71:0] encode(input logic [5:0][63:0] words);
    logic [5:0][71:0] encoded;
    for (int word = 0; word < 6; word++) encoded[word] = {secded_check(words[word]), words[word]};
    return encoded;
  endfunction

  task automatic commit_entry(input logic [BUCKET_BITS-1:0] bucket, input logic [5:0][63:0] words);
    int pulses;
    stage_entry(bucket, words);
    commit_bucket = bucket;
    commit_old = sram_entry(bucket);
    commit_new = encode(words);
    commit_open = 1'b1;
    pulses = done_pulses;
    send_command(ENTRY_COMMAND_COMMIT);
    wait_idle("commit");
    core_cycles(1);
    commit_open = 1'b0;
    check(done_pulses == pulses + 1, "commit gives one done pulse");
    check(!entry_interrupted, "commit not marked interrupted");
    check(sram_entry(bucket) == encode(words), $sformatf("bucket %0h holds the committed entry", bucket));
  endtask

  task automatic read_entry(input logic [BUCKET_BITS-1:0] bucket, output logic [5:0][63:0] words);
    write_stage(24, bucket);
    send_command(ENTRY_COMMAND_READ);
    wait_idle("entry read");
    for (int part = 0; part < 24; part++) begin
      logic [15:0] data;
      read_stage(part, data);
      words[part / 4][16 * (part % 4) +: 16] = data;
    end
  endtask

  task automatic drain(input string what);
    int cycles = 0;
    while (pending.size() != 0 && cycles < 50000) begin
      @(negedge core_clock);
      cycles++;
    end
    check(pending.size() == 0, $sformatf("%s drains, %0d left", what, pending.size()));
    core_cycles(8);
  endtask

  task automatic wait_accepted(input int count);
    int target = accepted + count;
    while (accepted < target) @(negedge core_clock);
  endtask

  // build an entry for a key
  function automatic logic [5:0][63:0] make_entry(input flow_key_t key, input bit valid);
    logic [5:0][63:0] words;
    entry_control_t control;
    control = '0;
    control.valid = valid;
    control.rpf_check = 1'($urandom);
    control.arrival_port = port_t'($urandom);
    control.arrival_vlan = vlan_t'($urandom);
    control.scope_zone = 4'($urandom);
    control.leg_count = 6'($urandom_range(0, 32));
    words[0] = key;
    words[1] = control;
    for (int word = 2; word < 6; word++) words[word] = {$urandom, $urandom};
    return words;
  endfunction

  // find a key that shares a hash with another
  function automatic flow_key_t partner(input flow_key_t key, input bit same_h2);
    flow_key_t delta;
    do delta = {$urandom, $urandom};
    while (same_h2 ? hash_h2(delta) != 0 : hash_h1(delta, 2'd0) != 0);
    return key ^ delta;
  endfunction

  // place the keys of each h2 group in free buckets
  bit bucket_used [1 << BUCKET_BITS];

  task automatic place_keys();
    bit placed [KEYS];
    for (int index = 0; index < KEYS; index++) placed[index] = 1'b0;
    for (int first = 0; first < KEYS; first++) begin
      logic [H2_BITS-1:0] group;
      displacement_t entry;
      bit fits;
      if (placed[first]) continue;
      group = hash_h2(keys[first]);
      do begin
        entry.select = 2'($urandom);
        entry.displacement = 16'($urandom);
        fits = 1'b1;
        for (int index = 0; index < KEYS; index++)
          if (hash_h2(keys[index]) == group) begin
            if (bucket_used[bucket_of(keys[index], entry)]) fits = 1'b0;
            for (int other = 0; other < index; other++)
              if (hash_h2(keys[other]) == group && bucket_of(keys[other], entry) == bucket_of(keys[index], entry))
                fits = 1'b0;
          end
      end while (!fits);
      write_table(group, entry);
      for (int index = 0; index < KEYS; index++)
        if (hash_h2(keys[index]) == group) begin
          buckets[index] = bucket_of(keys[index], entry);
          bucket_used[buckets[index]] = 1'b1;
          placed[index] = 1'b1;
        end
    end
  endtask

  // phases
  task automatic start_up();
    core_reset_request = 1'b1;
    sram_reset_request = 1'b1;
    core_cycles(10);
    core_reset_request = 1'b0;
    sram_reset_request = 1'b0;
    while (!table_ready) @(negedge core_clock);
    core_cycles(4);
  endtask

  task automatic test_table();
    displacement_t entry;
    $display("[%0t] table: cleared after reset, host write and read", $time);
    for (int index = 0; index < 8; index++) begin
      read_table(12'($urandom), entry);
      check(entry == '0, "table entry is zero after reset");
    end
    for (int index = 0; index < 16; index++) begin
      logic [H2_BITS-1:0] where;
      displacement_t value;
      where = 12'($urandom);
      value = 18'($urandom);
      write_table(where, value);
      read_table(where, entry);
      check(entry == value, $sformatf("table entry %0d reads back", where));
      write_table(where, '0);
    end
  endtask

  task automatic test_staging();
    logic [15:0] data;
    $display("[%0t] staging: register write and read", $time);
    for (int part = 0; part < 25; part++) write_stage(part, 16'(part * 16'h0101 + 16'h1234));
    for (int part = 0; part < 25; part++) begin
      read_stage(part, data);
      check(data == 16'(part * 16'h0101 + 16'h1234), $sformatf("staging part %0d reads back", part));
    end
  endtask

  task automatic install();
    $display("[%0t] install: %0d keys with h1 and h2 collisions", $time, KEYS);
    for (int index = 0; index < KEYS; index++) keys[index] = {$urandom, $urandom};
    keys[1] = partner(keys[0], 1'b1);
    keys[3] = partner(keys[2], 1'b0);
    check(hash_h2(keys[0]) == hash_h2(keys[1]), "keys 0 and 1 share h2");
    check(hash_h1(keys[2], 2'd0) == hash_h1(keys[3], 2'd0), "keys 2 and 3 share h1");
    place_keys();
    for (int index = 0; index < KEYS; index++) begin
      entries[index] = make_entry(keys[index], index != 5);
      commit_entry(buckets[index], entries[index]);
    end

    // plant ECC faults in the SRAM
    sram.flip({buckets[6], 3'd3}, 17);
    sram.flip({buckets[7], 3'd2}, 66);
    sram.flip({buckets[8], 3'd4}, 3);
    sram.flip({buckets[8], 3'd4}, 40);
    sram.flip({buckets[9], 3'd0}, 0);
    sram.flip({buckets[9], 3'd1}, 70);
  endtask

  task automatic test_readback();
    logic [5:0][63:0] words;
    $display("[%0t] readback: clean, corrected and uncorrectable entries", $time);
    corrected_seen = 0;
    read_entry(buckets[10], words);
    check(words == entries[10], "clean entry reads back");
    check(!entry_uncorrectable && !entry_corrected, "clean entry flags");
    read_entry(buckets[6], words);
    check(words == entries[6], "entry with one data bit flipped reads back corrected");
    check(!entry_uncorrectable && entry_corrected, "corrected entry flags");
    read_entry(buckets[8], words);
    check(entry_uncorrectable, "double bit error flagged");
    read_entry(buckets[9], words);
    check(words == entries[9], "entry with a data and a check bit flipped reads back corrected");
    core_cycles(8);
    check(corrected_seen == 3, $sformatf("entry reads counted %0d corrected words, expected 3", corrected_seen));
  endtask

  task automatic test_directed();
    packet_context_t frame;
    $display("[%0t] directed: one lookup of each outcome", $time);
    for (int index = 0; index < 12; index++) begin
      entry_control_t control;
      frame = make_context(index % PORTS);
      frame.key = keys[index];
      control = entries[index][1];
      if (index == 11) frame.vlan = control.arrival_vlan + 1'b1;
      else frame.vlan = control.arrival_vlan;
      frame.port = index == 4 ? control.arrival_port : port_t'(index % PORTS);
      send_request(index % PORTS, frame);
      drain("directed lookup");
    end
  endtask

  // Offer a request for one cycle only, against the interface rule, on every port three times.
  // The grant comes two cycles after the valid rose and must be taken back with its credit, so
  // 24 withdrawals would stall the issue side if a credit leaked.
  task automatic test_withdrawn();
    packet_context_t frame;
    int accepted_before, reads_before, lost_grants;
    $display("[%0t] withdrawn: requests dropped before their grant take no lookup", $time);
    accepted_before = accepted;
    reads_before = sram.reads;
    lost_grants = 0;
    for (int round = 0; round < 3; round++)
      for (int port = 0; port < PORTS; port++) begin
        @(negedge core_clock);
        request_context[port] = make_context(port);
        request_valid[port] = 1'b1;
        @(negedge core_clock);
        request_valid[port] = 1'b0;
        @(negedge core_clock);
        #1;
        if (request_ready[port]) lost_grants++;
        core_cycles(8);
      end
    check(lost_grants == 3 * PORTS, $sformatf("%0d of %0d withdrawn requests met a grant", lost_grants, 3 * PORTS));
    check(accepted == accepted_before, $sformatf("%0d withdrawn requests accepted", accepted - accepted_before));
    check(sram.reads == reads_before, "withdrawn requests read the SRAM");
    for (int port = 0; port < PORTS; port++) begin
      frame = make_context(port);
      frame.key = keys[port];
      send_request(port, frame);
    end
    drain("lookups after the withdrawn requests");
  endtask

  task automatic test_random();
    $display("[%0t] random: %0d lookups with back-pressure", $time, RANDOM_LOOKUPS);
    corrected_expected = 0;
    corrected_seen = 0;
    back_pressure_percent = 30;
    request_gap_percent = 60;
    traffic_on = 1'b1;
    wait_accepted(RANDOM_LOOKUPS);
    traffic_on = 1'b0;
    drain("random traffic");
    back_pressure_percent = 0;
    check(corrected_seen == corrected_expected, $sformatf("corrected words %0d, expected %0d", corrected_seen,
      corrected_expected));
    $display("[%0t] random: hits %0d, misses %0d, uncorrectable %0d, rpf %0d", $time, outcome_count[0],
      outcome_count[1], outcome_count[2], outcome_count[3]);
  endtask

  task automatic test_rate();
    longint first_cycle, last_cycle;
    real cycles_per_lookup;
    int start;
    $display("[%0t] rate: every port always requesting, %0d lookups", $time, RATE_LOOKUPS);
    request_gap_percent = 0;
    traffic_on = 1'b1;
    wait_accepted(100);
    start = accepted;
    first_cycle = core_cycle;
    for (int port = 0; port < PORTS; port++) grants[port] = 0;
    wait_accepted(RATE_LOOKUPS);
    last_cycle = core_cycle;
    traffic_on = 1'b0;
    cycles_per_lookup = real'(last_cycle - first_cycle) / real'(accepted - start);
    $display("[%0t] rate: %0.3f core cycles per lookup", $time, cycles_per_lookup);
    check(cycles_per_lookup <= RATE_LIMIT, $sformatf("rate %0.3f cycles per lookup within %0.2f",
      cycles_per_lookup, RATE_LIMIT));

    // every port requests all the time, so round robin keeps the grants within one of each other
    begin
      int fewest, most;
      fewest = grants[0];
      most = grants[0];
      for (int port = 1; port < PORTS; port++) begin
        if (grants[port] < fewest) fewest = grants[port];
        if (grants[port] > most) most = grants[port];
      end
      $display("[%0t] rate: %0d to %0d grants per port", $time, fewest, most);
      check(most - fewest <= 1, $sformatf("round robin grants %0d to %0d per port", fewest, most));
    end
    drain("rate traffic");
    request_gap_percent = 50;
  endtask

  task automatic test_commit_under_traffic();
    logic [5:0][63:0] words;
    $display("[%0t] commit: same bucket under traffic", $time);
    traffic_hit_percent = 95;
    request_gap_percent = 20;
    traffic_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      int index = 10 + round;
      words = entries[index];
      for (int word = 2; word < 6; word++) words[word] = {$urandom, $urandom};
      if (round == 5) words[0] = {$urandom, $urandom};
      commit_entry(buckets[index], words);
      entries[index] = words;
      if (round == 5) keys[index] = words[0];
    end

    // move an h2 group to a new displacement, then invalidate the old buckets at once
    $display("[%0t] commit: move the h2 group of keys 0 and 1 under traffic", $time);
    begin
      displacement_t entry;
      logic [BUCKET_BITS-1:0] old0, old1, new0, new1;
      logic [H2_BITS-1:0] group;
      group = hash_h2(keys[0]);
      old0 = buckets[0];
      old1 = buckets[1];
      do begin
        entry.select = 2'($urandom);
        entry.displacement = 16'($urandom);
        new0 = bucket_of(keys[0], entry);
        new1 = bucket_of(keys[1], entry);
      end while (bucket_used[new0] || bucket_used[new1] || new0 == new1);
      commit_entry(new0, entries[0]);
      commit_entry(new1, entries[1]);
      write_table(group, entry);
      commit_entry(old0, '0);
      commit_entry(old1, '0);
      buckets[0] = new0;
      buckets[1] = new1;
      bucket_used[new0] = 1'b1;
      bucket_used[new1] = 1'b1;
    end

    $display("[%0t] table: host reads under traffic", $time);
    for (int index = 0; index < 24; index++) begin
      logic [H2_BITS-1:0] group;
      displacement_t entry;
      group = hash_h2(keys[index]);
      read_table(group, entry);
      check(entry == displacement_shadow[group], $sformatf("table entry %0d reads back under traffic", group));
    end
    traffic_on = 1'b0;
    drain("commit traffic");
    traffic_hit_percent = 70;
    request_gap_percent = 50;
  endtask

  task automatic test_sram_reset();
    int pulses_before;
    $display("[%0t] sram reset: in mid-traffic", $time);
    traffic_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      wait_accepted(200 + 37 * round);
      sram_reset_request = 1'b1;
      allow_misses();
      core_cycles(1);
      allow_misses();
      check(request_ready == '0, "no request accepted while the SRAM domain is held");
      core_cycles(20 + 13 * round);
      sram_reset_request = 1'b0;
    end
    traffic_on = 1'b0;
    drain("traffic across SRAM resets");

    // first cycle after the hold ends
    $display("[%0t] sram reset: lookup in the first cycle after the reset ends", $time);
    sram_reset_request = 1'b1;
    core_cycles(10);
    sram_reset_request = 1'b0;
    while (!dut.held) @(negedge core_clock);
    begin
      packet_context_t frame;
      frame = make_context(2);
      frame.key = keys[12];
      request_context[2] = frame;
      request_valid[2] = 1'b1;
      while (dut.held) @(negedge core_clock);
      #1;
      check(request_ready[2], "request taken in the first cycle after the hold ends");
      send_request(2, frame);
    end
    drain("lookup after SRAM reset");

    $display("[%0t] sram reset: commit written while the domain is held waits", $time);
    sram_reset_request = 1'b1;
    core_cycles(4);
    begin
      logic [5:0][63:0] words;
      words = entries[20];
      words[3] = {$urandom, $urandom};
      stage_entry(buckets[20], words);
      pulses_before = done_pulses;
      send_command(ENTRY_COMMAND_COMMIT);
      core_cycles(30);
      check(entry_busy, "commit waits while the SRAM domain is held");
      sram_reset_request = 1'b0;
      wait_idle("held commit");
      check(done_pulses == pulses_before + 1 && !entry_interrupted, $sformatf("held commit completes, %0d pulses, interrupted %b", done_pulses - pulses_before, entry_interrupted));
      check(sram_entry(buckets[20]) == encode(words), "held commit stores the entry");
      entries[20] = words;
    end

    $display("[%0t] sram reset: commits cut at every step of the burst", $time);
    for (int delay = 0; delay < 40; delay += 3) begin
      logic [5:0][63:0] words;
      logic [5:0][71:0] old_words, new_words, found;
      entry_control_t control;
      int index = 21 + delay % 8;
      old_words = sram_entry(buckets[index]);
      words = entries[index];
      for (int word = 2; word < 6; word++) words[word] = {$urandom, $urandom};
      new_words = encode(words);
      stage_entry(buckets[index], words);
      pulses_before = done_pulses;
      send_command(ENTRY_COMMAND_COMMIT);
      repeat (delay) @(posedge sram_clock);
      sram_reset_request = 1'b1;
      core_cycles(6);
      sram_reset_request = 1'b0;
      wait_idle("cut commit");
      check(done_pulses == pulses_before + 1, $sformatf("cut commit gives one done pulse, saw %0d at delay %0d", done_pulses - pulses_before, delay));
      found = sram_entry(buckets[index]);
      control = found[1][63:0];
      if (found == new_words) begin
        entries[index] = words;
      end else if (found == old_words) begin
        check(entry_interrupted, "commit cut pulses_before the burst is marked interrupted");
      end else begin
        check(entry_interrupted, "commit cut in the burst is marked interrupted");
        check(!control.valid, $sformatf("cut commit after %0d cycles leaves the entry invalid", delay));
        commit_entry(buckets[index], words);
        entries[index] = words;
      end
    end

    $display("[%0t] sram reset: entry read restarts after a reset", $time);
    begin
      logic [5:0][63:0] words;
      write_stage(24, buckets[30]);
      send_command(ENTRY_COMMAND_READ);
      repeat (5) @(posedge sram_clock);
      sram_reset_request = 1'b1;
      core_cycles(8);
      sram_reset_request = 1'b0;
      wait_idle("restarted read");
      for (int part = 0; part < 24; part++) begin
        logic [15:0] data;
        read_stage(part, data);
        words[part / 4][16 * (part % 4) +: 16] = data;
      end
      check(words == entries[30], "restarted read returns the entry");
    end
  endtask

  task automatic test_core_reset();
    $display("[%0t] core reset: in mid-traffic", $time);
    traffic_on = 1'b1;
    wait_accepted(300);
    core_reset_request = 1'b1;
    core_cycles(1);
    traffic_on = 1'b0;
    pending.delete();
    count_expected_kind.delete();
    count_expected_port.delete();
    core_cycles(6);
    check(!hit_valid && !abort_valid && request_ready == '0, "nothing moves during a core reset");

    // request waiting in the first cycle after the reset ends
    begin
      packet_context_t frame;
      frame = make_context(5);
      frame.key = keys[13];
      request_context[5] = frame;
      core_reset_request = 1'b0;
      while (reset) @(negedge core_clock);
      request_valid[5] = 1'b1;
      core_cycles(3);
      check(request_ready[5] == 1'b0 && !table_ready, "no request accepted during the table clear");
      for (int index = 0; index < 1 << H2_BITS; index++) begin
        displacement_before[index] = displacement_shadow[index];
        displacement_shadow[index] = '0;
        displacement_written_at[index] = -100;
      end
      while (!table_ready) @(negedge core_clock);
      #1;
      check(request_ready[5], "request taken in the first cycle after the table clear");
      send_request(5, frame);
    end
    drain("lookup after core reset");
    check(!hit_valid && !abort_valid, "no stale result after core reset");

    // restore the table, the SRAM keeps its entries
    for (int first = 0; first < KEYS; first++) begin
      logic [H2_BITS-1:0] group;
      displacement_t entry;
      group = hash_h2(keys[first]);
      if (displacement_shadow[group] != '0) continue;
      entry = displacement_before[group];
      write_table(group, entry);
    end
    traffic_on = 1'b1;
    wait_accepted(400);
    traffic_on = 1'b0;
    drain("traffic after core reset");
  endtask

  task automatic test_sequence_mismatch();
    packet_context_t frame;
    int pulses_before, cycles;
    $display("[%0t] sequence: responses with the wrong sequence are discarded", $time);
    pulses_before = discards_seen;
    force dut.engine.sequence_low = dut.issue.sequence_number[2:0] + 3'd4;
    frame = make_context(1);
    frame.key = keys[14];
    send_request(1, frame);
    cycles = 0;
    while (discards_seen < pulses_before + 6 && cycles < 1000) begin
      @(negedge core_clock);
      cycles++;
    end
    core_cycles(20);
    check(pending.size() == 1, "lookup with no matching word stays outstanding");

    // only an SRAM-domain reset ends it, as a miss
    pending[0].choices = 1;
    pending[0].choice[0] = '0;
    pending[0].choice[0].outcome = OUTCOME_MISS;
    sram_reset_request = 1'b1;
    core_cycles(4);
    release dut.engine.sequence_low;
    sram_reset_request = 1'b0;
    drain("lookup with discarded words");
    check(discards_seen == pulses_before + 6, $sformatf("six words discarded, saw %0d", discards_seen - pulses_before));
  endtask

  initial begin
    for (int index = 0; index < 1 << H2_BITS; index++) begin
      displacement_shadow[index] = '0;
      displacement_before[index] = '0;
      displacement_written_at[index] = -100;
    end
    for (int index = 0; index < 1 << BUCKET_BITS; index++) bucket_used[index] = 1'b0;
    for (int index = 0; index < 4; index++) outcome_count[index] = 0;

    start_up();
    test_table();
    test_staging();
    install();
    test_readback();
    test_directed();
    test_withdrawn();
    test_random();
    test_rate();
    test_commit_under_traffic();
    test_sram_reset();
    test_core_reset();
    test_sequence_mismatch();

    check(sram.violations == 0, $sformatf("%0d SRAM bus rule violations", sram.violations));
    check(contention == 0, $sformatf("%0d samples with DQ driven from both ends", contention));
    check(count_expected_kind.size() == 0, "every abort gave a counter event");
    $display("[%0t] at most %0d lookups outstanding", $time, outstanding_most);
    check(outstanding_most <= OUTSTANDING_LIMIT, $sformatf("%0d lookups outstanding, limit %0d", outstanding_most,
      OUTSTANDING_LIMIT));
    $display("[%0t] %0d lookups accepted, %0d completed, SRAM reads %0d, writes %0d", $time, accepted,
      completed, sram.reads, sram.writes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #(64'd20_000_000_000);
    $display("[%0t] FAIL: time-out", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
