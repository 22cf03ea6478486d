// Lookup response check
module lookup_result
  import router_pkg::*;
  import router_regs_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic held,

  input  logic response_valid,
  output logic response_ready,
  input  lookup_response_t [1:0] response,

  input  logic head_valid,
  output logic head_ready,
  input  packet_context_t head_context,
  input  logic contexts_empty,
  output logic flushing,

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
  output logic corrected_event
);

  localparam logic [1:0] OUTCOME_HIT = 2'd0;
  localparam logic [1:0] OUTCOME_MISS = 2'd1;
  localparam logic [1:0] OUTCOME_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] OUTCOME_RPF_FAIL = 2'd3;

  // input register, a pair of words taken low half first
  logic word_valid, upper;
  lookup_response_t [1:0] pair;
  lookup_response_t word;
  logic word_take, word_matches, word_last;

  assign word = pair[upper];

  // result register
  logic result_valid;
  logic [1:0] result_outcome;
  logic result_free;

  // Load the result register only when it is empty, to keep hit_ready and abort_ready off the
  // response and context FIFO reads. A lookup takes six cycles, so no rate is lost.
  assign result_free = !result_valid;

  assign word_matches = head_valid && !flushing && word.sequence_low == head_context.sequence_number[2:0];
  assign word_last = word.word_index == 3'd5;
  assign word_take = word_valid && (!word_matches || !word_last || result_free);
  assign response_ready = !held && (!word_valid || (upper && word_take));

  always_ff @(posedge clock)
    if (reset || held) begin
      word_valid <= 1'b0;
      upper <= 1'b0;
    end else if (response_ready) begin
      word_valid <= response_valid;
      upper <= 1'b0;
    end else if (word_take) begin
      upper <= 1'b1;
    end

  always_ff @(posedge clock)
    if (response_ready) pair <= response;

  // flush outstanding contexts as misses after a hold
  logic flush_pending, flush_pop;

  always_ff @(posedge clock)
    if (reset) flush_pending <= 1'b0;
    else if (held) flush_pending <= 1'b1;
    else if (contexts_empty) flush_pending <= 1'b0;

  assign flushing = flush_pending && !contexts_empty;
  assign flush_pop = flushing && head_valid && result_free;

  // gather the entry
  logic [ENTRY_WORDS-2:0] received;
  logic key_match, uncorrectable;
  entry_control_t control;
  logic [2:0][63:0] leg_words;
  logic complete;

  assign complete = word_take && word_matches && word_last;

  always_ff @(posedge clock)
    if (reset || held || complete) begin
      received <= '0;
      uncorrectable <= 1'b0;
    end else if (word_take && word_matches) begin
      if (!word_last) received[word.word_index] <= 1'b1;
      uncorrectable <= uncorrectable || word.uncorrectable;
    end

  always_ff @(posedge clock)
    if (word_take && word_matches)
      case (word.word_index)
        3'd0: key_match <= word.data == head_context.key;
        3'd1: control <= word.data;
        3'd2, 3'd3, 3'd4: leg_words[word.word_index - 3'd2] <= word.data;
        default: ;
      endcase

  // pick the outcome
  logic [1:0] outcome;
  logic rpf_mismatch;

  assign rpf_mismatch = control.rpf_check
    && (control.arrival_port != head_context.port || control.arrival_vlan != head_context.vlan);

  // A word lost to a sequence mismatch leaves a gap, so the entry counts as unreadable.
  assign outcome = uncorrectable || word.uncorrectable || !(&received) ? OUTCOME_UNCORRECTABLE
    : !control.valid || !key_match ? OUTCOME_MISS
    : rpf_mismatch ? OUTCOME_RPF_FAIL
    : OUTCOME_HIT;

  assign head_ready = complete || flush_pop;

  always_ff @(posedge clock)
    if (reset) result_valid <= 1'b0;
    else if (result_free) result_valid <= complete || flush_pop;
    else if (hit_valid ? hit_ready : abort_ready) result_valid <= 1'b0;

  // Load the result in every cycle in which it is empty and a context waits, so that the enable
  // of its 462 flip-flops comes from two registers and not from the word-5 decision, which is
  // made beside the context registers across the die. The outputs are read only while
  // result_valid is high, and they hold from the load that set it.
  logic result_load;

  assign result_load = result_free && head_valid;

  always_ff @(posedge clock)
    if (result_load) begin
      result_outcome <= flush_pop ? OUTCOME_MISS : outcome;
      hit_context <= head_context;
      hit_control <= control;
      hit_legs <= {word.data, leg_words[2], leg_words[1], leg_words[0]};
    end

`ifndef SYNTHESIS
  // check the result against a copy loaded at word 5 only
  logic [1:0] loaded_outcome;
  packet_context_t loaded_context;
  entry_control_t loaded_control;
  leg_t [LEGS-1:0] loaded_legs;

  always_ff @(posedge clock)
    if (result_free && (complete || flush_pop)) begin
      loaded_outcome <= flush_pop ? OUTCOME_MISS : outcome;
      loaded_context <= head_context;
      loaded_control <= control;
      loaded_legs <= {word.data, leg_words[2], leg_words[1], leg_words[0]};
    end

  always @(posedge clock)
    if (!reset && result_valid)
      assert (result_outcome == loaded_outcome && hit_context == loaded_context && hit_control == loaded_control
              && hit_legs == loaded_legs)
      else $error("lookup_result: result differs from the one loaded at word 5");
`endif

  assign hit_valid = result_valid && result_outcome == OUTCOME_HIT;
  assign abort_valid = result_valid && result_outcome != OUTCOME_HIT;
  assign abort_head = hit_context.head;
  assign abort_cells = hit_context.cells;

  // counter events
  always_ff @(posedge clock)
    if (reset) begin
      count_valid <= 1'b0;
      discard_event <= 1'b0;
      corrected_event <= 1'b0;
    end else begin
      count_valid <= abort_valid && abort_ready;
      discard_event <= word_take && !word_matches;
      corrected_event <= word_take && word_matches && word.corrected;
    end

  always_ff @(posedge clock) begin
    count_port <= hit_context.port;
    case (result_outcome)
      OUTCOME_UNCORRECTABLE: count_kind <= COUNT_LOOKUP_UNCORRECTABLE;
      OUTCOME_RPF_FAIL: count_kind <= COUNT_RPF_FAIL;
      default: count_kind <= COUNT_LOOKUP_MISS;
    endcase
  end

endmodule
