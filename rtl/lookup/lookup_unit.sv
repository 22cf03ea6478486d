// Group lookup and SRAM controller
module lookup_unit
  import router_pkg::*;
#(
  parameter int PIN_READ_LATENCY = 3
) (
  input  logic clock,
  input  logic reset,
  input  logic sram_clock,
  input  logic sram_reset,

  input  logic [PORTS-1:0] request_valid,
  output logic [PORTS-1:0] request_ready,
  input  packet_context_t [PORTS-1:0] request_context,

  output logic hit_valid,
  input  logic hit_ready,
  output packet_context_t hit_context,
  output entry_control_t hit_control,
  output leg_t [LEGS-1:0] hit_legs,

  output logic abort_valid,
  input  logic abort_ready,
  output cell_t abort_head,
  output cell_count_t abort_cells,

  output logic count_valid,
  output logic [5:0] count_kind,
  output port_t count_port,
  output logic discard_event,
  output logic corrected_event,

  input  logic table_write_valid,
  output logic table_write_ready,
  input  logic [H2_BITS-1:0] table_write_index,
  input  displacement_t table_write_data,
  input  logic table_read_valid,
  output logic table_read_ready,
  input  logic [H2_BITS-1:0] table_read_index,
  output logic table_read_done,
  output displacement_t table_read_data,
  output logic table_ready,

  input  logic stage_write,
  input  logic [4:0] stage_address,
  input  logic [15:0] stage_write_data,
  input  logic [4:0] stage_read_address,
  output logic [15:0] stage_read_data,
  input  logic command_write,
  input  logic [1:0] command_data,
  output logic entry_busy,
  output logic entry_interrupted,
  output logic entry_uncorrectable,
  output logic entry_corrected,
  output logic entry_done,

  output logic [SRAM_ADDR_BITS-1:0] sram_address,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld_n,
  output logic sram_oe_n,
  output logic [SRAM_WORD_BITS-1:0] sram_write_data,
  output logic sram_drive,
  input  logic [SRAM_WORD_BITS-1:0] sram_read_data
);

  // The request FIFO holds every outstanding lookup and one entry command. The response FIFO
  // carries two words per entry, and 16 words cover the round trip of its space check. Both
  // fit in distributed RAM, which keeps the 4.3 ns block RAM output out of the SRAM domain.
  localparam int CONTEXT_DEPTH = 8;
  localparam int REQUEST_DEPTH = 16;
  localparam int RESPONSE_DEPTH = 8;
  localparam int REQUEST_BITS = LOOKUP_SEQ_BITS + BUCKET_BITS + 1;

  // FIFO holds
  logic request_write_held, request_read_held, response_write_held, response_read_held;
  logic held, engine_reset;

  assign held = request_write_held || response_read_held;

  // Reset the engine from the FIFO holds alone. Both assert at once with sram_reset and release
  // after it, and they sit next to the engine, whereas sram_reset comes across the die from the
  // clock block.
  assign engine_reset = request_read_held || response_write_held;

  // core side
  logic command_valid, command_taken, command_pushed;
  logic [1:0] command_kind;
  logic [BUCKET_BITS-1:0] command_bucket;
  logic fifo_request_valid, fifo_request_ready, context_valid, context_ready;
  logic [REQUEST_BITS-1:0] fifo_request;
  packet_context_t issue_context;
  logic flushing;
  logic head_valid, head_ready;

  lookup_issue #(.CONTEXT_DEPTH(CONTEXT_DEPTH)) issue (
    .clock, .reset,
    .request_valid, .request_ready, .request_context,
    .command_valid, .command_kind, .command_bucket, .command_taken, .command_pushed,
    .table_write_valid, .table_write_ready, .table_write_index, .table_write_data,
    .table_read_valid, .table_read_ready, .table_read_index, .table_read_done, .table_read_data, .table_ready,
    .held, .flushing, .context_popped(head_valid && head_ready),
    .fifo_request_valid, .fifo_request_ready, .fifo_request,
    .context_valid, .context_ready, .issue_context);

  // Contexts in issue order. The RAM is read a context ahead while the head is valid, and the
  // head is kept in a register of its own, so a pop only moves a registered select between the
  // two. The result stage's pop then reaches no RAM read and no enable of the context registers.
  localparam int CONTEXT_BITS = $clog2(CONTEXT_DEPTH);

  packet_context_t context_memory [CONTEXT_DEPTH];
  packet_context_t head_context, context_fetched, context_held;
  logic [CONTEXT_BITS:0] context_write_pointer, context_read_pointer;
  logic [CONTEXT_BITS-1:0] context_fetch_address;
  logic context_push, context_pop, context_use_fetched, contexts_empty;

  assign context_push = context_valid && context_ready;
  assign context_pop = head_valid && head_ready;
  assign context_ready = context_write_pointer - context_read_pointer != (CONTEXT_BITS + 1)'(CONTEXT_DEPTH);

  always_ff @(posedge clock)
    if (context_push) context_memory[context_write_pointer[CONTEXT_BITS-1:0]] <= issue_context;

  // read the head while it is not yet valid, the context behind it once it is
  assign context_fetch_address = context_read_pointer[CONTEXT_BITS-1:0] + CONTEXT_BITS'(head_valid);

  always_ff @(posedge clock) begin
    context_fetched <= context_memory[context_fetch_address];
    context_held <= head_context;
  end

  assign head_context = context_use_fetched ? context_fetched : context_held;

  // A context is valid at the head once its write is a full cycle behind the RAM read, so the
  // flag is formed from the write pointer before this cycle's push.
  always_ff @(posedge clock)
    if (reset) begin
      context_write_pointer <= '0;
      context_read_pointer <= '0;
      head_valid <= 1'b0;
      context_use_fetched <= 1'b1;
      contexts_empty <= 1'b1;
    end else begin
      if (context_push) context_write_pointer <= context_write_pointer + 1'b1;
      if (context_pop) context_read_pointer <= context_read_pointer + 1'b1;
      head_valid <= context_pop ? context_write_pointer != context_read_pointer + 1'b1
                                : context_write_pointer != context_read_pointer;
      context_use_fetched <= context_pop || !head_valid;
      contexts_empty <= context_write_pointer == context_read_pointer;
    end

  // crossings
  logic engine_request_valid, engine_request_ready;
  logic [REQUEST_BITS-1:0] engine_request;
  logic engine_response_valid, engine_response_ready, response_valid, response_ready;
  lookup_response_t [1:0] engine_response, response;
  logic [$clog2(RESPONSE_DEPTH):0] response_level;

  async_fifo #(.WIDTH(REQUEST_BITS), .DEPTH(REQUEST_DEPTH)) request_fifo (
    .write_clock(clock), .write_reset(reset),
    .write_valid(fifo_request_valid), .write_ready(fifo_request_ready), .write_data(fifo_request),
    .write_level(),
    .read_clock(sram_clock), .read_reset(sram_reset),
    .read_valid(engine_request_valid), .read_ready(engine_request_ready), .read_data(engine_request),
    .write_held(request_write_held), .read_held(request_read_held));

  async_fifo #(.WIDTH(2 * $bits(lookup_response_t)), .DEPTH(RESPONSE_DEPTH)) response_fifo (
    .write_clock(sram_clock), .write_reset(sram_reset),
    .write_valid(engine_response_valid), .write_ready(engine_response_ready), .write_data(engine_response),
    .write_level(response_level),
    .read_clock(clock), .read_reset(reset),
    .read_valid(response_valid), .read_ready(response_ready), .read_data(response),
    .write_held(response_write_held), .read_held(response_read_held));

  logic lookup_corrected;

  lookup_result result (
    .clock, .reset, .held,
    .response_valid, .response_ready, .response,
    .head_valid, .head_ready, .head_context, .contexts_empty, .flushing,
    .hit_valid, .hit_ready, .hit_context, .hit_control, .hit_legs,
    .abort_valid, .abort_ready, .abort_head, .abort_cells,
    .count_valid, .count_kind, .count_port, .discard_event, .corrected_event(lookup_corrected));

  // host staging, read by the SRAM side only while a command is in flight
  logic [ENTRY_WORDS-1:0][63:0] staged_words, readback_words;
  logic done_toggle, readback_uncorrectable, readback_corrected;
  logic [2:0] readback_corrected_words, entry_corrected_words;

  lookup_staging staging (
    .clock, .reset, .held,
    .stage_write, .stage_address, .stage_write_data, .stage_read_address, .stage_read_data,
    .command_write, .command_data,
    .busy(entry_busy), .interrupted(entry_interrupted), .uncorrectable(entry_uncorrectable),
    .corrected(entry_corrected), .done(entry_done), .corrected_words(entry_corrected_words),
    .command_valid, .command_kind, .command_bucket, .command_taken, .command_pushed,
    .staged_words, .done_toggle, .readback_words, .readback_uncorrectable, .readback_corrected,
    .readback_corrected_words);

  // Words corrected by an entry read are handed on one a cycle, in the cycles in which no lookup
  // word is corrected, because the global counter takes at most one SRAM correction a cycle.
  logic [3:0] corrected_pending;

  always_ff @(posedge clock)
    if (reset) corrected_pending <= '0;
    else corrected_pending <= corrected_pending + 4'(entry_corrected_words)
                              - 4'(!lookup_corrected && corrected_pending != '0);

  assign corrected_event = lookup_corrected || corrected_pending != '0;

  // SRAM side
  lookup_sram #(.PIN_READ_LATENCY(PIN_READ_LATENCY), .RESPONSE_DEPTH(RESPONSE_DEPTH)) engine (
    .clock(sram_clock), .reset(engine_reset), .domain_reset(sram_reset),
    .request_valid(engine_request_valid), .request_ready(engine_request_ready), .request(engine_request),
    .response_valid(engine_response_valid), .response_ready(engine_response_ready),
    .response(engine_response), .response_level,
    .staged_words, .done_toggle, .readback_words, .readback_uncorrectable, .readback_corrected,
    .readback_corrected_words, .sram_address, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_write_data, .sram_drive,
    .sram_read_data);

endmodule
