// Counter store
module host_counters
  import router_regs_pkg::*;
#(
  parameter int RECEIVE_SOURCES = 9,
  parameter int TRANSMIT_SOURCES = 8,
  parameter int QUEUE_DEPTH = 4,
  localparam int SOURCES = RECEIVE_SOURCES + TRANSMIT_SOURCES,
  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH) + 1
) (
  input  logic clock,
  input  logic reset,
  output logic clearing,

  // event strobes, receive sources first
  input  logic [SOURCES-1:0] event_valid,
  input  logic [SOURCES-1:0][4:0] event_kind,
  input  logic [SOURCES-1:0][7:0] event_index,
  input  logic [SOURCES-1:0][15:0] event_amount,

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
  input  logic [4:0] snapshot_kind,
  input  logic [7:0] snapshot_index,
  output logic snapshot_done,
  output logic [31:0] snapshot_value
);

  typedef struct packed {
    logic discard;
    logic [1:0] bank;
    logic [8:0] address;
    logic [15:0] amount;
  } counter_event_t;

  typedef enum logic [1:0] {
    BANK_LOW = 2'd0,
    BANK_HIGH = 2'd1,
    BANK_TRANSMIT = 2'd2,
    BANK_SENT = 2'd3
  } bank_t;

  localparam int BANKS = 4;
  localparam int FOLD_KINDS = 6;
  localparam int FOLD_DEPTH = FOLD_KINDS * 256;

  // kind classes
  function automatic logic receive_kind(input logic [4:0] kind);
    return (kind >= COUNT_RX_GOOD && kind <= COUNT_RPF_FAIL) || kind == COUNT_RX_ABORTED;
  endfunction

  function automatic logic transmit_kind(input logic [4:0] kind);
    return kind == COUNT_TX_FRAMES || kind == COUNT_TX_BYTES || kind == COUNT_TX_ABORTED
        || kind == COUNT_TX_CORRUPTED;
  endfunction

  function automatic logic global_kind(input logic [4:0] kind);
    return kind >= COUNT_LOOKUP_DISCARDED;
  endfunction

  function automatic logic folded_kind(input logic [4:0] kind);
    return kind >= COUNT_ENQUEUE_DROPS && kind <= COUNT_PRUNED_MTU;
  endfunction

  // place of a counter in the banks
  function automatic logic counter_kept(input logic [4:0] kind, input logic [7:0] index);
    if (receive_kind(kind) || transmit_kind(kind)) return index < 8'd8;
    if (global_kind(kind)) return index == 8'd0;
    return kind == COUNT_COPIES_FLUSHED || kind == COUNT_COPIES_SENT || kind == COUNT_BYTES_SENT;
  endfunction

  function automatic bank_t counter_bank(input logic [4:0] kind, input logic high_port);
    if (receive_kind(kind) && high_port) return BANK_HIGH;
    if (receive_kind(kind)) return BANK_LOW;
    if (kind == COUNT_COPIES_SENT || kind == COUNT_BYTES_SENT) return BANK_SENT;
    return BANK_TRANSMIT;
  endfunction

  function automatic logic [8:0] counter_address(input logic [4:0] kind, input logic [7:0] index);
    if (receive_kind(kind)) return {2'b00, index[1:0], kind};
    if (kind == COUNT_COPIES_SENT || kind == COUNT_BYTES_SENT) return {kind[0], index};
    if (kind == COUNT_COPIES_FLUSHED) return {1'b1, index};
    return {1'b0, kind, index[2:0]};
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

  // source queues, each event decoded to its bank and address as it is pushed
  logic [SOURCES-1:0] head_valid, pop, write_ready;
  counter_event_t [SOURCES-1:0] head;
  logic [SOURCES-1:0][LEVEL_BITS-1:0] level;
  logic [SOURCES-1:0] head_discard;

  for (genvar source = 0; source < SOURCES; source++) begin : queues
    counter_event_t pushed;
    logic kept, allowed;
    bank_t bank;

    assign kept = counter_kept(event_kind[source], event_index[source]);
    assign bank = counter_bank(event_kind[source], event_index[source][2]);

    // receive sources feed only the two receive banks, transmit sources only the other two
    if (source < RECEIVE_SOURCES) begin : receive_source
      assign allowed = kept && receive_kind(event_kind[source]);
    end else begin : transmit_source
      assign allowed = kept && (bank == BANK_TRANSMIT || bank == BANK_SENT) && !global_kind(event_kind[source]);
    end

    assign pushed = {!allowed, bank, counter_address(event_kind[source], event_index[source]), event_amount[source]};

    sync_fifo #(.WIDTH($bits(counter_event_t)), .DEPTH(QUEUE_DEPTH)) queue (
      .clock(clock), .reset(reset),
      .write_valid(event_valid[source]), .write_ready(write_ready[source]), .write_data(pushed),
      .read_valid(head_valid[source]), .read_ready(pop[source]), .read_data(head[source]),
      .level(level[source]));

    assign head_discard[source] = head_valid[source] && head[source].discard;

`ifndef SYNTHESIS
    always @(posedge clock)
      if (!reset) begin
        assert (!(event_valid[source] && !write_ready[source]))
          else $error("host_counters: event queue %0d overflows", source);
        assert (!(event_valid[source] && !allowed))
          else $error("host_counters: source %0d sent kind %0d index %0d that it cannot count", source,
                      event_kind[source], event_index[source]);
      end
`endif
  end

  // host snapshot sequence
  typedef enum logic [2:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_BARRIER,
    SNAPSHOT_OPERATE,
    SNAPSHOT_CAPTURE,
    SNAPSHOT_FOLD,
    SNAPSHOT_FOLD_WAIT
  } snapshot_state_t;

  snapshot_state_t snapshot_state;
  logic [4:0] host_kind;
  logic [7:0] host_index;
  logic host_operate;
  bank_t host_bank;
  logic [8:0] host_address;
  logic [SOURCES-1:0][LEVEL_BITS-1:0] older;
  logic older_clear;
  logic [3:0][15:0] accumulated;
  logic [31:0] host_amount;
  logic [BANKS-1:0] capture_valid;
  logic [BANKS-1:0][31:0] capture_value;
  logic fold_capture_valid;
  logic [31:0] fold_capture_value;
  logic host_fold_pending, host_fold_taken;
  logic request_located, request_folded;

  assign request_located = counter_kept(snapshot_kind, snapshot_index);
  assign request_folded = folded_kind(snapshot_kind);

  assign host_bank = counter_bank(host_kind, host_index[2]);
  assign host_address = counter_address(host_kind, host_index);
  assign host_operate = snapshot_state == SNAPSHOT_OPERATE;
  assign host_amount = global_kind(host_kind) ? 32'(accumulated[host_kind[1:0]]) : '0;

  always_comb begin
    older_clear = 1'b1;
    for (int source = 0; source < SOURCES; source++)
      if (older[source] != '0) older_clear = 1'b0;
  end

  always_ff @(posedge clock)
    if (reset) begin
      snapshot_state <= SNAPSHOT_IDLE;
      snapshot_done <= 1'b0;
      host_fold_pending <= 1'b0;
      older <= '0;
    end else begin
      snapshot_done <= 1'b0;
      for (int source = 0; source < SOURCES; source++)
        if (older[source] != '0 && pop[source]) older[source] <= older[source] - 1'b1;
      case (snapshot_state)
        SNAPSHOT_IDLE:
          if (snapshot_request) begin
            host_kind <= snapshot_kind;
            host_index <= snapshot_index;
            if (!request_located && !request_folded) begin
              snapshot_value <= '0;
              snapshot_done <= 1'b1;
            end else if (request_folded) begin
              snapshot_state <= SNAPSHOT_FOLD;
              host_fold_pending <= 1'b1;
            end else begin
              // wait for the events queued before the request
              snapshot_state <= SNAPSHOT_BARRIER;
              for (int source = 0; source < SOURCES; source++)
                if (receive_kind(snapshot_kind) == (source < RECEIVE_SOURCES))
                  older[source] <= level[source] - LEVEL_BITS'(pop[source]);
                else older[source] <= '0;
            end
          end
        SNAPSHOT_BARRIER:
          if (older_clear) snapshot_state <= SNAPSHOT_OPERATE;
        SNAPSHOT_OPERATE:
          snapshot_state <= SNAPSHOT_CAPTURE;
        SNAPSHOT_CAPTURE:
          if (capture_valid[host_bank]) begin
            snapshot_value <= capture_value[host_bank];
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

  // device-wide counts wait in accumulators for a free slot of the transmit bank
  logic [3:0] accumulated_nonzero, accumulated_urgent;
  logic [1:0] flush_choice;
  logic flush_any, flush_urgent, flush_take, host_takes_global;

  always_comb begin
    flush_any = 1'b0;
    flush_urgent = 1'b0;
    flush_choice = '0;
    for (int counter = 0; counter < 4; counter++) begin
      accumulated_nonzero[counter] = accumulated[counter] != '0;
      accumulated_urgent[counter] = accumulated[counter] >= 16'h8000;
    end
    for (int counter = 3; counter >= 0; counter--)
      if (accumulated_nonzero[counter]) begin
        flush_any = 1'b1;
        flush_choice = 2'(counter);
      end
    if (accumulated_urgent != '0) begin
      flush_urgent = 1'b1;
      for (int counter = 3; counter >= 0; counter--)
        if (accumulated_urgent[counter]) flush_choice = 2'(counter);
    end
  end

  assign host_takes_global = host_operate && global_kind(host_kind);

  always_ff @(posedge clock)
    if (reset) begin
      accumulated <= '0;
    end else begin
      for (int counter = 0; counter < 4; counter++)
        if ((flush_take && flush_choice == 2'(counter))
            || (host_takes_global && host_kind[1:0] == 2'(counter)))
          accumulated[counter] <= 16'(global_amount[counter]);
        else
          accumulated[counter] <= accumulated[counter] + 16'(global_amount[counter]);
    end

  // one round-robin arbiter per event bank
  logic [BANKS-1:0] bank_op_valid, bank_op_write, bank_op_capture;
  logic [BANKS-1:0][8:0] bank_op_address;
  logic [BANKS-1:0][31:0] bank_op_amount;
  logic [BANKS-1:0][SOURCES-1:0] grant;
  logic [BANKS-1:0] grant_any;

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    localparam int FIRST = (bank < 2) ? 0 : RECEIVE_SOURCES;
    localparam int COUNT = (bank < 2) ? RECEIVE_SOURCES : TRANSMIT_SOURCES;

    logic [COUNT-1:0] request, chosen;
    logic host_here, flush_here, slot_free;
    counter_event_t granted;
    logic [8:0] granted_address;

    assign host_here = host_operate && host_bank == bank_t'(bank);
    assign flush_here = bank == BANK_TRANSMIT && flush_any;
    assign slot_free = !clearing && !host_here && !(flush_here && flush_urgent);

    for (genvar offset = 0; offset < COUNT; offset++) begin : requests
      assign request[offset] = head_valid[FIRST + offset] && !head[FIRST + offset].discard
                               && head[FIRST + offset].bank == 2'(bank);
    end

    // lowest requester above the last grant, else the lowest one
    logic [COUNT-1:0] above, masked_first, plain_first;

    assign masked_first = (request & above) & ~((request & above) - 1'b1);
    assign plain_first = request & ~(request - 1'b1);
    assign chosen = !slot_free ? '0 : (request & above) != '0 ? masked_first : plain_first;

    always_ff @(posedge clock)
      if (reset) above <= '1;
      else if (chosen != '0) above <= ~((chosen << 1) - 1'b1);

    always_comb begin
      grant[bank] = '0;
      grant[bank][FIRST +: COUNT] = chosen;
      granted = '0;
      granted_address = '0;
      for (int candidate = 0; candidate < COUNT; candidate++)
        if (chosen[candidate]) granted = granted | head[FIRST + candidate];
      granted_address = granted.address;
    end

    assign grant_any[bank] = chosen != '0;

    // host read first, then an urgent accumulator, then the events, then any accumulator
    always_comb begin
      bank_op_valid[bank] = 1'b0;
      bank_op_write[bank] = 1'b0;
      bank_op_capture[bank] = 1'b0;
      bank_op_address[bank] = granted_address;
      bank_op_amount[bank] = 32'(granted.amount);
      if (clearing) begin
        bank_op_valid[bank] = clear_address < 11'd512;
        bank_op_write[bank] = 1'b1;
        bank_op_address[bank] = clear_address[8:0];
        bank_op_amount[bank] = '0;
      end else if (host_here) begin
        bank_op_valid[bank] = 1'b1;
        bank_op_capture[bank] = 1'b1;
        bank_op_address[bank] = host_address;
        bank_op_amount[bank] = host_amount;
      end else if (flush_here && (flush_urgent || !grant_any[bank])) begin
        bank_op_valid[bank] = 1'b1;
        bank_op_address[bank] = {1'b0, 3'b111, flush_choice, 3'b000};
        bank_op_amount[bank] = 32'(accumulated[flush_choice]);
      end else if (grant_any[bank]) begin
        bank_op_valid[bank] = 1'b1;
      end
    end

    host_counter_bank #(.DEPTH(512)) storage (
      .clock(clock), .reset(reset),
      .op_valid(bank_op_valid[bank]), .op_address(bank_op_address[bank]), .op_amount(bank_op_amount[bank]),
      .op_write(bank_op_write[bank]), .op_capture(bank_op_capture[bank]),
      .capture_valid(capture_valid[bank]), .capture_value(capture_value[bank]));
  end

  assign flush_take = !clearing && flush_any && !(host_operate && host_bank == BANK_TRANSMIT)
                      && (flush_urgent || !grant_any[BANK_TRANSMIT]);

  always_comb begin
    pop = head_discard;
    for (int bank = 0; bank < BANKS; bank++) pop = pop | grant[bank];
  end

  // background fold sweep over every banked counter
  logic [7:0] sweep_index;
  logic [2:0] sweep_kind;
  logic fold_taken;
  logic [3:0] outstanding_level;
  logic outstanding_valid;
  logic [11:0] outstanding;

  assign fold_valid = !clearing && outstanding_level < 4'd6;
  assign fold_kind = host_fold_pending ? host_kind : COUNT_ENQUEUE_DROPS + 5'(sweep_kind);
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

  assign fold_offset = 3'(fold_kind - COUNT_ENQUEUE_DROPS);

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
