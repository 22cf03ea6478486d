// Counter store
module host_counters
  import router_pkg::*;
  import router_regs_pkg::*;
#(
  parameter int RECEIVE_SOURCES = 9,
  parameter int QUEUE_DEPTH = 8,
  parameter int FLUSH_DEPTH = 16,
  localparam int LEVEL_BITS = $clog2(FLUSH_DEPTH) + 1
) (
  input  logic clock,
  input  logic reset,
  output logic clearing,

  // receive events, one per source and cycle
  input  logic [RECEIVE_SOURCES-1:0] event_valid,
  input  logic [RECEIVE_SOURCES-1:0][5:0] event_kind,
  input  logic [RECEIVE_SOURCES-1:0][7:0] event_index,
  input  logic [RECEIVE_SOURCES-1:0][15:0] event_amount,

  // egress strobes, one set per port
  input  logic [PORTS-1:0] sent_valid,
  input  leg_t [PORTS-1:0] sent_interface,
  input  logic [PORTS-1:0][10:0] sent_bytes,
  input  logic [PORTS-1:0] flushed_valid,
  input  leg_t [PORTS-1:0] flushed_interface,
  output logic [PORTS-1:0] flushed_ready,
  input  logic [PORTS-1:0] aborted,
  input  logic [PORTS-1:0] corrupted,
  input  logic [PORTS-1:0] inject_sent_valid,
  input  logic [PORTS-1:0][10:0] inject_sent_bytes,
  input  logic [PORTS-1:0] inject_dropped_valid,

  // device-wide counts of this cycle, LOOKUP_DISCARDED to BUFFER_UNCORRECTABLE
  input  logic [3:0][2:0] global_amount,

  // fold port of the fan-out
  output logic fold_valid,
  input  logic fold_ready,
  output logic [4:0] fold_kind,
  output logic [7:0] fold_index,
  input  logic fold_result_valid,
  input  logic [31:0] fold_result_value,

  // host snapshot
  input  logic snapshot_request,
  input  logic [5:0] snapshot_kind,
  input  logic [7:0] snapshot_index,
  output logic snapshot_done,
  output logic [31:0] snapshot_value
);

  typedef enum logic [1:0] {
    BANK_LOW = 2'd0,
    BANK_HIGH = 2'd1,
    BANK_SENT = 2'd2,
    BANK_FLUSHED = 2'd3
  } bank_t;

  localparam int BANKS = 4;
  localparam int SENT_FIRST = RECEIVE_SOURCES;
  localparam int FLUSHED_FIRST = RECEIVE_SOURCES + PORTS;
  localparam int QUEUES = RECEIVE_SOURCES + 2 * PORTS;
  localparam int ROWS = PORTS + 1;
  localparam int FIELDS = 9;
  localparam int FOLD_KINDS = 6;
  localparam int FOLD_DEPTH = FOLD_KINDS * 256;

  // kind classes
  function automatic logic receive_kind(input logic [5:0] kind);
    return (kind >= COUNT_RX_GOOD && kind <= COUNT_RPF_FAIL) || kind == COUNT_RX_ABORTED
        || (kind >= COUNT_PUNT_FRAMES && kind <= COUNT_PUNT_DROPS);
  endfunction

  function automatic logic transmit_kind(input logic [5:0] kind);
    return kind == COUNT_TX_FRAMES || kind == COUNT_TX_BYTES || kind == COUNT_TX_ABORTED
        || kind == COUNT_TX_CORRUPTED || kind == COUNT_INJECT_FRAMES || kind == COUNT_INJECT_DROPS;
  endfunction

  function automatic logic global_kind(input logic [5:0] kind);
    return kind >= COUNT_LOOKUP_DISCARDED && kind <= COUNT_BUFFER_UNCORRECTABLE;
  endfunction

  function automatic logic folded_kind(input logic [5:0] kind);
    return kind >= COUNT_ENQUEUE_DROPS && kind <= COUNT_PRUNED_MTU;
  endfunction

  // MAC outcomes that a status word without data can carry, one per cycle from a parser
  function automatic logic gathered_kind(input logic [5:0] kind);
    return kind == COUNT_RX_RUNT || kind == COUNT_RX_ERROR || kind == COUNT_RX_OVERFLOW;
  endfunction

  function automatic logic sent_kind(input logic [5:0] kind);
    return kind == COUNT_COPIES_SENT || kind == COUNT_BYTES_SENT;
  endfunction

  // column of a per-port kind in its row
  function automatic logic [3:0] port_field(input logic [5:0] kind);
    case (kind)
      COUNT_TX_FRAMES: return 4'd0;
      COUNT_TX_BYTES: return 4'd1;
      COUNT_TX_ABORTED: return 4'd2;
      COUNT_TX_CORRUPTED: return 4'd3;
      COUNT_RX_RUNT: return 4'd4;
      COUNT_RX_ERROR: return 4'd5;
      COUNT_RX_OVERFLOW: return 4'd6;
      COUNT_INJECT_FRAMES: return 4'd7;
      default: return 4'd8;
    endcase
  endfunction

  // clear every bank after reset
  logic [10:0] clear_address;

  always_ff @(posedge clock)
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 11'd1;
      if (clear_address == 11'(FOLD_DEPTH - 1)) clearing <= 1'b0;
    end

  // event queues: receive sources, then sent and flushed strobes of each port
  logic [QUEUES-1:0] head_valid, head_second, head_high, pop, push, write_ready;
  logic [QUEUES-1:0][7:0] head_address;
  logic [QUEUES-1:0][15:0] head_amount;
  logic [QUEUES-1:0][LEVEL_BITS-1:0] level;

  for (genvar source = 0; source < RECEIVE_SOURCES; source++) begin : receive_queues
    logic allowed;
    logic [$clog2(QUEUE_DEPTH):0] queue_level;

    assign allowed = receive_kind(event_kind[source]) && event_index[source] < 8'd8 &&
                     (!gathered_kind(event_kind[source]) || (source < PORTS && event_index[source] == 8'(source)));

    // Keep the decoded event apart from the queue's level, because abc otherwise folds the level
    // into the deeper six-bit kind decode and lengthens the path from the level back to itself.
    (* keep *)
    logic queued;

    assign queued = event_valid[source] && allowed && !gathered_kind(event_kind[source]);
    assign push[source] = queued;

    host_event_queue #(.WIDTH(25), .DEPTH(QUEUE_DEPTH)) queue (
      .clock(clock), .reset(reset),
      .write_valid(push[source]), .write_ready(write_ready[source]),
      .write_data({event_index[source][2], event_index[source][1:0], event_kind[source], event_amount[source]}),
      .head_valid(head_valid[source]), .head_second(head_second[source]),
      .head_data({head_high[source], head_address[source], head_amount[source]}), .pop(pop[source]),
      .level(queue_level));

    assign level[source] = LEVEL_BITS'(queue_level);

`ifndef SYNTHESIS
    always @(posedge clock)
      if (!reset) begin
        assert (!(event_valid[source] && !allowed))
          else $error("host_counters: source %0d sent kind %0d index %0d that it cannot count", source,
                      event_kind[source], event_index[source]);
      end
`endif
  end

  for (genvar port = 0; port < PORTS; port++) begin : port_queues
    logic [$clog2(QUEUE_DEPTH):0] sent_level;
    logic [10:0] sent_head_bytes;

    assign push[SENT_FIRST + port] = sent_valid[port];
    assign push[FLUSHED_FIRST + port] = flushed_valid[port];

    host_event_queue #(.WIDTH(19), .DEPTH(QUEUE_DEPTH)) sent_queue (
      .clock(clock), .reset(reset),
      .write_valid(sent_valid[port]), .write_ready(write_ready[SENT_FIRST + port]),
      .write_data({sent_interface[port], sent_bytes[port]}),
      .head_valid(head_valid[SENT_FIRST + port]), .head_second(head_second[SENT_FIRST + port]),
      .head_data({head_address[SENT_FIRST + port], sent_head_bytes}), .pop(pop[SENT_FIRST + port]),
      .level(sent_level));

    assign head_amount[SENT_FIRST + port] = 16'(sent_head_bytes);
    assign head_high[SENT_FIRST + port] = 1'b0;
    assign level[SENT_FIRST + port] = LEVEL_BITS'(sent_level);

    host_event_queue #(.WIDTH(8), .DEPTH(FLUSH_DEPTH)) flushed_queue (
      .clock(clock), .reset(reset),
      .write_valid(flushed_valid[port]), .write_ready(write_ready[FLUSHED_FIRST + port]),
      .write_data(flushed_interface[port]),
      .head_valid(head_valid[FLUSHED_FIRST + port]), .head_second(head_second[FLUSHED_FIRST + port]),
      .head_data(head_address[FLUSHED_FIRST + port]), .pop(pop[FLUSHED_FIRST + port]),
      .level(level[FLUSHED_FIRST + port]));

    // Take a flush strobe only while two places are free, because the reader decides a cycle
    // before its strobe arrives.
    always_ff @(posedge clock)
      if (reset) flushed_ready[port] <= 1'b0;
      else flushed_ready[port] <= level[FLUSHED_FIRST + port] < LEVEL_BITS'(FLUSH_DEPTH - 2);

    assign head_amount[FLUSHED_FIRST + port] = 16'd1;
    assign head_high[FLUSHED_FIRST + port] = 1'b0;
  end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset)
      for (int queue = 0; queue < QUEUES; queue++)
        assert (!(push[queue] && !write_ready[queue]))
          else $error("host_counters: event queue %0d overflows", queue);
`endif

  // host snapshot sequence
  typedef enum logic [3:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_ARM,
    SNAPSHOT_SETTLE,
    SNAPSHOT_BARRIER,
    SNAPSHOT_OPERATE,
    SNAPSHOT_CAPTURE,
    SNAPSHOT_SLOT,
    SNAPSHOT_SLOT_CAPTURE,
    SNAPSHOT_FOLD,
    SNAPSHOT_FOLD_WAIT
  } snapshot_state_t;

  snapshot_state_t snapshot_state;
  logic [5:0] host_kind;
  logic [7:0] host_index;
  bank_t host_bank;
  logic [8:0] host_address;
  logic [3:0] host_row;
  logic [3:0] host_field;
  logic host_operate;
  logic [QUEUES-1:0][LEVEL_BITS-1:0] older;
  logic [QUEUES-1:0] host_group, popped;
  logic older_clear;
  logic [BANKS-1:0] capture_valid;
  logic [BANKS-1:0][31:0] capture_value;
  logic [31:0] bytes_capture_value;
  logic fold_capture_valid;
  logic [31:0] fold_capture_value;
  logic host_fold_pending, host_fold_taken;
  logic [3:0] slot;
  logic [FIELDS-1:0][31:0] row_sum;
  logic request_kept, request_rowed, request_folded;
  bank_t request_bank;
  logic [QUEUES-1:0] request_group;
  logic [8:0] request_address;
  logic [3:0] request_row, request_field;

  // Decode the selected counter in every cycle, a cycle ahead of its use. COUNTER_SELECT is
  // written by an earlier bus access, so the decode has long settled when a request comes.
  always_ff @(posedge clock) begin
    request_rowed <= ((transmit_kind(snapshot_kind) || gathered_kind(snapshot_kind)) && snapshot_index < 8'd8)
                     || (global_kind(snapshot_kind) && snapshot_index == 8'd0);
    request_kept <= (receive_kind(snapshot_kind) && !gathered_kind(snapshot_kind) && snapshot_index < 8'd8)
                    || sent_kind(snapshot_kind) || snapshot_kind == COUNT_COPIES_FLUSHED;
    request_folded <= folded_kind(snapshot_kind);
    if (snapshot_kind == COUNT_COPIES_FLUSHED) request_bank <= BANK_FLUSHED;
    else if (sent_kind(snapshot_kind)) request_bank <= BANK_SENT;
    else if (snapshot_index[2]) request_bank <= BANK_HIGH;
    else request_bank <= BANK_LOW;
    for (int queue = 0; queue < QUEUES; queue++)
      if (snapshot_kind == COUNT_COPIES_FLUSHED) request_group[queue] <= queue >= FLUSHED_FIRST;
      else if (sent_kind(snapshot_kind)) request_group[queue] <= queue >= SENT_FIRST && queue < FLUSHED_FIRST;
      else request_group[queue] <= queue < SENT_FIRST;
    request_address <= sent_kind(snapshot_kind) || snapshot_kind == COUNT_COPIES_FLUSHED
                       ? {1'b0, snapshot_index} : {1'b0, snapshot_index[1:0], snapshot_kind};
    request_row <= global_kind(snapshot_kind) ? 4'(PORTS) : {1'b0, snapshot_index[2:0]};
    request_field <= global_kind(snapshot_kind) ? {2'b00, snapshot_kind[1:0]} : port_field(snapshot_kind);
  end

`ifndef SYNTHESIS
  // check that the selection held still in the cycle before a request
  logic [5:0] kind_before;
  logic [7:0] index_before;

  always @(posedge clock) begin
    kind_before <= snapshot_kind;
    index_before <= snapshot_index;
    if (!reset && snapshot_request)
      assert (snapshot_kind == kind_before && snapshot_index == index_before)
        else $error("host_counters: counter selection changed in the cycle before a snapshot request");
  end
`endif

  assign host_operate = snapshot_state == SNAPSHOT_OPERATE;

  always_comb begin
    older_clear = 1'b1;
    for (int queue = 0; queue < QUEUES; queue++)
      if (older[queue] != '0) older_clear = 1'b0;
  end

  always_ff @(posedge clock)
    if (reset) begin
      snapshot_state <= SNAPSHOT_IDLE;
      snapshot_done <= 1'b0;
      host_fold_pending <= 1'b0;
      older <= '0;
      popped <= '0;
    end else begin
      snapshot_done <= 1'b0;
      popped <= pop;
      for (int queue = 0; queue < QUEUES; queue++)
        if (snapshot_state == SNAPSHOT_SETTLE && host_group[queue])
          older[queue] <= older[queue] - LEVEL_BITS'(popped[queue]);
        else if (older[queue] != '0 && popped[queue])
          older[queue] <= older[queue] - 1'b1;
      case (snapshot_state)
        SNAPSHOT_IDLE:
          if (snapshot_request) begin
            host_kind <= snapshot_kind;
            host_index <= snapshot_index;
            host_bank <= request_bank;
            host_address <= request_address;
            host_row <= request_row;
            host_field <= request_field;
            if (request_folded) begin
              snapshot_state <= SNAPSHOT_FOLD;
              host_fold_pending <= 1'b1;
            end else if (request_rowed) begin
              snapshot_state <= SNAPSHOT_SLOT;
            end else if (request_kept) begin
              snapshot_state <= SNAPSHOT_ARM;
              host_group <= request_group;
            end else begin
              snapshot_value <= '0;
              snapshot_done <= 1'b1;
            end
          end
        // Count the events queued a cycle after the request and count every pop a cycle late, so
        // that no arbiter output reaches the barrier counts. The barrier then clears a cycle late.
        SNAPSHOT_ARM: begin
          for (int queue = 0; queue < QUEUES; queue++) older[queue] <= host_group[queue] ? level[queue] : '0;
          snapshot_state <= SNAPSHOT_SETTLE;
        end
        SNAPSHOT_SETTLE:
          snapshot_state <= SNAPSHOT_BARRIER;
        SNAPSHOT_BARRIER:
          if (older_clear) snapshot_state <= SNAPSHOT_OPERATE;
        SNAPSHOT_OPERATE:
          snapshot_state <= SNAPSHOT_CAPTURE;
        SNAPSHOT_CAPTURE:
          if (capture_valid[host_bank]) begin
            snapshot_value <= host_kind == COUNT_BYTES_SENT ? bytes_capture_value : capture_value[host_bank];
            snapshot_done <= 1'b1;
            snapshot_state <= SNAPSHOT_IDLE;
          end
        SNAPSHOT_SLOT:
          if (slot == host_row) snapshot_state <= SNAPSHOT_SLOT_CAPTURE;
        SNAPSHOT_SLOT_CAPTURE: begin
          snapshot_value <= row_sum[host_field];
          snapshot_done <= 1'b1;
          snapshot_state <= SNAPSHOT_IDLE;
        end
        SNAPSHOT_FOLD:
          if (host_fold_taken) begin
            host_fold_pending <= 1'b0;
            snapshot_state <= SNAPSHOT_FOLD_WAIT;
          end
        default:
          if (fold_capture_valid) begin
            snapshot_value <= fold_capture_value;
            snapshot_done <= 1'b1;
            snapshot_state <= SNAPSHOT_IDLE;
          end
      endcase
    end

  // One round-robin arbiter per event bank chooses the queue for the next cycle, and the
  // registered grant pops it, so no path runs from a queue head through the arbiter into the
  // queues.
  logic [BANKS-1:0] bank_op_valid, bank_op_write, bank_op_capture;
  logic [BANKS-1:0][8:0] bank_op_address;
  logic [BANKS-1:0][31:0] bank_op_amount;
  logic [BANKS-1:0][QUEUES-1:0] grant, taken;
  logic [BANKS-1:0] grant_any;
  logic [QUEUES-1:0] granted;

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < BANKS; bank++) granted = granted | grant[bank];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    localparam int FIRST = bank < 2 ? 0 : bank == 2 ? SENT_FIRST : FLUSHED_FIRST;
    localparam int COUNT = bank < 2 ? RECEIVE_SOURCES : PORTS;

    logic [COUNT-1:0] request, chosen, above;
    logic [$clog2(COUNT)-1:0] pointer;
    logic host_here, slot_free, bank_clearing;
    logic [7:0] granted_address;
    logic [15:0] granted_amount;

    // Keep a copy of clearing in every bank, because the one register spans the four banks and
    // the fold totals and reached the operation register through the arbiter.
    (* keep *)
    always_ff @(posedge clock)
      if (reset) bank_clearing <= 1'b1;
      else bank_clearing <= clearing;

    assign host_here = host_operate && host_bank == bank_t'(bank);
    assign slot_free = !bank_clearing && !host_here;

    // A queue granted in this cycle loses its head. A receive queue then waits a cycle, because
    // its next event may go to the other bank. A port queue feeds one bank only and is chosen
    // again if an entry stands behind the head.
    for (genvar offset = 0; offset < COUNT; offset++) begin : requests
      if (bank < 2) begin : receive_request
        assign request[offset] = head_valid[FIRST + offset] && head_high[FIRST + offset] == 1'(bank)
                                 && !granted[FIRST + offset];
      end else begin : port_request
        assign request[offset] = head_valid[FIRST + offset] && (!granted[FIRST + offset] || head_second[FIRST + offset]);
      end
    end

    // Rotate the first choice every cycle instead of after each grant, which keeps the grant out
    // of the arbiter state and still serves a waiting source within COUNT cycles.
    always_ff @(posedge clock)
      if (reset) begin
        pointer <= '0;
        above <= '1;
      end else if (pointer == ($bits(pointer))'(COUNT - 1)) begin
        pointer <= '0;
        above <= '1;
      end else begin
        pointer <= pointer + 1'b1;
        above <= above << 1;
      end

    // lowest requester at or above the pointer, else the lowest one
    always_comb begin
      logic found;
      chosen = '0;
      found = 1'b0;
      for (int offset = 0; offset < COUNT; offset++)
        if (!found && request[offset] && above[offset]) begin
          chosen[offset] = 1'b1;
          found = 1'b1;
        end
      for (int offset = 0; offset < COUNT; offset++)
        if (!found && request[offset]) begin
          chosen[offset] = 1'b1;
          found = 1'b1;
        end
    end

    // A grant that meets the host capture or the clearing is not taken, and its queue keeps the
    // head for a later grant.
    always_ff @(posedge clock)
      if (reset) grant[bank] <= '0;
      else begin
        grant[bank] <= '0;
        grant[bank][FIRST +: COUNT] <= chosen;
      end

    always_comb begin
      taken[bank] = slot_free ? grant[bank] : '0;
      granted_address = '0;
      granted_amount = '0;
      for (int candidate = 0; candidate < COUNT; candidate++)
        if (grant[bank][FIRST + candidate]) begin
          granted_address = granted_address | head_address[FIRST + candidate];
          granted_amount = granted_amount | head_amount[FIRST + candidate];
        end
    end

    assign grant_any[bank] = taken[bank] != '0;

    // clearing first, then the host capture, then the events
    always_comb begin
      bank_op_valid[bank] = grant_any[bank];
      bank_op_write[bank] = 1'b0;
      bank_op_capture[bank] = 1'b0;
      bank_op_address[bank] = {1'b0, granted_address};
      bank_op_amount[bank] = bank == int'(BANK_FLUSHED) ? 32'd1 : 32'(granted_amount);
      if (bank_clearing) begin
        bank_op_valid[bank] = clear_address < 11'd512;
        bank_op_write[bank] = 1'b1;
        bank_op_address[bank] = clear_address[8:0];
        bank_op_amount[bank] = '0;
      end else if (host_here) begin
        bank_op_valid[bank] = 1'b1;
        bank_op_capture[bank] = 1'b1;
        bank_op_address[bank] = host_address;
        bank_op_amount[bank] = '0;
      end
    end

    // The sent bank holds COPIES_SENT and BYTES_SENT at the same address in two RAMs, so one
    // operation counts the copy and its bytes.
    if (bank == int'(BANK_SENT)) begin : pair
      host_counter_bank #(.DEPTH(512)) copies (
        .clock(clock), .reset(reset),
        .op_valid(bank_op_valid[bank]), .op_address(bank_op_address[bank]),
        .op_amount(32'(grant_any[bank])), .op_write(bank_op_write[bank]), .op_capture(bank_op_capture[bank]),
        .capture_valid(capture_valid[bank]), .capture_value(capture_value[bank]));

      host_counter_bank #(.DEPTH(512)) bytes (
        .clock(clock), .reset(reset),
        .op_valid(bank_op_valid[bank]), .op_address(bank_op_address[bank]),
        .op_amount(bank_op_amount[bank]), .op_write(bank_op_write[bank]), .op_capture(bank_op_capture[bank]),
        .capture_valid(), .capture_value(bytes_capture_value));
    end else begin : single
      host_counter_bank #(.DEPTH(512)) storage (
        .clock(clock), .reset(reset),
        .op_valid(bank_op_valid[bank]), .op_address(bank_op_address[bank]),
        .op_amount(bank_op_amount[bank]), .op_write(bank_op_write[bank]), .op_capture(bank_op_capture[bank]),
        .capture_valid(capture_valid[bank]), .capture_value(capture_value[bank]));
    end
  end

  always_comb begin
    pop = '0;
    for (int bank = 0; bank < BANKS; bank++) pop = pop | taken[bank];
  end

  // Per-port transmit counts, the gathered receive counts and the device-wide counts wait in
  // small accumulators, and one row (a port, or the device-wide row) is added into the row RAM
  // per cycle in turn. Every row comes round every nine cycles, so no accumulator can pass nine
  // strobes and none can overflow.
  logic [PORTS-1:0][3:0] frames_waiting, aborted_waiting, corrupted_waiting;
  logic [PORTS-1:0][14:0] bytes_waiting;
  logic [PORTS-1:0][3:0] runt_waiting, error_waiting, overflow_waiting;
  logic [PORTS-1:0][3:0] injected_waiting, inject_dropped_waiting;
  logic [PORTS-1:0][14:0] bytes_now;
  logic [PORTS-1:0] started;
  logic [PORTS-1:0] runt_event, error_event, overflow_event;
  logic [3:0][5:0] global_waiting;
  logic [3:0] slot_written;
  logic [FIELDS-1:0][31:0] row_amount, row_value;
  logic [FIELDS*32-1:0] row_memory [16];

  // gathered events of each parser
  always_comb
    for (int port = 0; port < PORTS; port++) begin
      runt_event[port] = event_valid[port] && event_kind[port] == COUNT_RX_RUNT && event_index[port] == 8'(port);
      error_event[port] = event_valid[port] && event_kind[port] == COUNT_RX_ERROR && event_index[port] == 8'(port);
      overflow_event[port] = event_valid[port] && event_kind[port] == COUNT_RX_OVERFLOW && event_index[port] == 8'(port);
    end

  // take a copy or an inject, which never start in one cycle
  assign started = sent_valid | inject_sent_valid;

  always_comb
    for (int port = 0; port < PORTS; port++)
      if (sent_valid[port]) bytes_now[port] = 15'(sent_bytes[port]);
      else if (inject_sent_valid[port]) bytes_now[port] = 15'(inject_sent_bytes[port]);
      else bytes_now[port] = '0;

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset)
      for (int port = 0; port < PORTS; port++)
        assert (!(sent_valid[port] && inject_sent_valid[port]))
          else $error("host_counters: port %0d strobed a copy and an inject in one cycle", port);
`endif

  always_ff @(posedge clock)
    if (reset) slot <= '0;
    else if (slot == 4'(ROWS - 1)) slot <= '0;
    else slot <= slot + 4'd1;

  // drain the row of this slot and count the strobes of this cycle
  always_ff @(posedge clock)
    if (reset) begin
      frames_waiting <= '0;
      bytes_waiting <= '0;
      aborted_waiting <= '0;
      corrupted_waiting <= '0;
      runt_waiting <= '0;
      error_waiting <= '0;
      overflow_waiting <= '0;
      injected_waiting <= '0;
      inject_dropped_waiting <= '0;
      global_waiting <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++)
        if (slot == 4'(port)) begin
          frames_waiting[port] <= 4'(started[port]);
          bytes_waiting[port] <= bytes_now[port];
          aborted_waiting[port] <= 4'(aborted[port]);
          corrupted_waiting[port] <= 4'(corrupted[port]);
          runt_waiting[port] <= 4'(runt_event[port]);
          error_waiting[port] <= 4'(error_event[port]);
          overflow_waiting[port] <= 4'(overflow_event[port]);
          injected_waiting[port] <= 4'(inject_sent_valid[port]);
          inject_dropped_waiting[port] <= 4'(inject_dropped_valid[port]);
        end else begin
          frames_waiting[port] <= frames_waiting[port] + 4'(started[port]);
          bytes_waiting[port] <= bytes_waiting[port] + bytes_now[port];
          aborted_waiting[port] <= aborted_waiting[port] + 4'(aborted[port]);
          corrupted_waiting[port] <= corrupted_waiting[port] + 4'(corrupted[port]);
          runt_waiting[port] <= runt_waiting[port] + 4'(runt_event[port]);
          error_waiting[port] <= error_waiting[port] + 4'(error_event[port]);
          overflow_waiting[port] <= overflow_waiting[port] + 4'(overflow_event[port]);
          injected_waiting[port] <= injected_waiting[port] + 4'(inject_sent_valid[port]);
          inject_dropped_waiting[port] <= inject_dropped_waiting[port] + 4'(inject_dropped_valid[port]);
        end
      for (int counter = 0; counter < 4; counter++)
        if (slot == 4'(PORTS)) global_waiting[counter] <= 6'(global_amount[counter]);
        else global_waiting[counter] <= global_waiting[counter] + 6'(global_amount[counter]);
    end

  always_ff @(posedge clock) begin
    slot_written <= slot;
    row_value <= row_memory[slot];
    row_amount <= '0;
    for (int port = 0; port < PORTS; port++)
      if (slot == 4'(port))
        row_amount <= {32'(inject_dropped_waiting[port]), 32'(injected_waiting[port]),
                       32'(overflow_waiting[port]), 32'(error_waiting[port]), 32'(runt_waiting[port]),
                       32'(corrupted_waiting[port]), 32'(aborted_waiting[port]), 32'(bytes_waiting[port]),
                       32'(frames_waiting[port])};
    if (slot == 4'(PORTS))
      for (int counter = 0; counter < 4; counter++) row_amount[counter] <= 32'(global_waiting[counter]);
  end

  always_comb
    for (int field = 0; field < FIELDS; field++) row_sum[field] = row_value[field] + row_amount[field];

  always_ff @(posedge clock)
    if (clearing && clear_address < 11'd16) row_memory[clear_address[3:0]] <= '0;
    else row_memory[slot_written] <= row_sum;

  // background fold sweep over every banked counter
  logic [7:0] sweep_index;
  logic [2:0] sweep_kind;
  logic fold_taken;
  logic [3:0] outstanding_level;
  logic outstanding_valid;
  logic [11:0] outstanding;

  assign fold_valid = !clearing && outstanding_level < 4'd6;
  assign fold_kind = host_fold_pending ? 5'(host_kind) : 5'(COUNT_ENQUEUE_DROPS) + 5'(sweep_kind);
  assign fold_index = host_fold_pending ? host_index : sweep_index;
  assign fold_taken = fold_valid && fold_ready;
  assign host_fold_taken = fold_taken && host_fold_pending;

  always_ff @(posedge clock)
    if (reset) begin
      sweep_index <= '0;
      sweep_kind <= '0;
    end else begin
      if (fold_taken && !host_fold_pending) begin
        if (sweep_kind == 3'(FOLD_KINDS - 1)) begin
          sweep_kind <= '0;
          sweep_index <= sweep_index + 8'd1;
        end else begin
          sweep_kind <= sweep_kind + 3'd1;
        end
      end
    end

  // folds in flight, answered in order
  logic [2:0] fold_offset;

  assign fold_offset = 3'(fold_kind - 5'(COUNT_ENQUEUE_DROPS));

  sync_fifo #(.WIDTH(12), .DEPTH(8)) fold_order (
    .clock(clock), .reset(reset),
    .write_valid(fold_taken), .write_ready(), .write_data({host_fold_pending, fold_offset, fold_index}),
    .read_valid(outstanding_valid), .read_ready(fold_result_valid), .read_data(outstanding),
    .level(outstanding_level));

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset) assert (!(fold_result_valid && !outstanding_valid))
      else $error("host_counters: fold result without a request");
`endif

  // fold totals
  logic fold_op_valid, fold_op_write, fold_op_capture;
  logic [10:0] fold_op_address;
  logic [31:0] fold_op_amount;

  always_comb begin
    fold_op_valid = fold_result_valid;
    fold_op_write = 1'b0;
    fold_op_capture = outstanding[11];
    fold_op_address = 11'({outstanding[10:8], outstanding[7:0]});
    fold_op_amount = fold_result_value;
    if (clearing) begin
      fold_op_valid = 1'b1;
      fold_op_write = 1'b1;
      fold_op_capture = 1'b0;
      fold_op_address = clear_address;
      fold_op_amount = '0;
    end
  end

  host_counter_bank #(.DEPTH(FOLD_DEPTH)) fold_totals (
    .clock(clock), .reset(reset),
    .op_valid(fold_op_valid), .op_address(fold_op_address), .op_amount(fold_op_amount),
    .op_write(fold_op_write), .op_capture(fold_op_capture),
    .capture_valid(fold_capture_valid), .capture_value(fold_capture_value));

endmodule
