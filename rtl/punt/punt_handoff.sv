// Punt hand-off and policers
module punt_handoff
  import router_pkg::*;
  import router_regs_pkg::PUNT_RATE_BITS;
  import router_regs_pkg::PUNT_BURST_BITS;
(
  input  logic clock,
  input  logic reset,

  input  logic [PORTS-1:0] request_valid,
  input  punt_request_t [PORTS-1:0] request,
  output logic [PORTS-1:0] answer_valid,
  output punt_outcome_t answer_outcome,

  input  logic [PORTS-1:0][PUNT_RATE_BITS-1:0] rate,
  input  logic [PORTS-1:0][PUNT_BURST_BITS-1:0] burst,

  output logic frame_valid,
  input  logic frame_ready,
  output punt_request_t frame,
  output port_t frame_port,

  input  logic charge_return_valid,
  input  cell_count_t charge_return_cells,
  input  logic free_valid,
  input  logic [8:0] free_words,
  output logic [11:0] store_level
);

  localparam int FRACTION = PUNT_TOKEN_FRACTION_BITS;
  localparam int TOKEN_BITS = PUNT_BURST_BITS + FRACTION;
  localparam int RESET_BURST = 48;
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int TICK_BITS = $clog2(PUNT_TICK_CYCLES);

  typedef logic [TOKEN_BITS-1:0] token_t;
  typedef logic [11:0] level_t;
  typedef logic [8:0] words_t;

  typedef struct packed {
    punt_request_t request;
    port_t port;
  } queued_t;

  // One request is decided at a time, in three cycles: grant, decide, update. A parser offers a
  // frame at most once in eight cycles per port, so this keeps up with eight ports and lets the
  // tokens, the level and the charge change only in the update cycle.
  logic taken_valid;
  punt_request_t taken_request;
  port_t taken_port;
  words_t taken_words;
  logic [8:0] taken_need;

  logic update_valid;
  logic update_take;
  punt_request_t update_request;
  port_t update_port;
  words_t update_words;
  logic [8:0] update_need;

  logic [PORTS-1:0] grant;
  logic granted;
  logic [PORTS-1:0] next_grant;
  logic [PORTS-1:0] next_held;
  logic next_enable;
  words_t [PORTS-1:0] offered_words;

  punt_request_t [PORTS-1:0] held_request;

  // Hold every offer in a register beside the arbiter, so that the request multiplexer sees no
  // wire from the parsers across the die. A parser drops its offer one edge after its answer, so
  // the offer is masked in the answer cycle. Grants wait while a request is taken or being
  // updated, so the stale offer of the cycle before is never granted.
  assign next_held = reset ? '0 : request_valid & ~answer_valid;

  always_ff @(posedge clock)
    held_request <= request;

  // Grant one held offer. The grant is decided one cycle ahead, from the offers as they enter the
  // held registers, and registered, so that the request multiplexer starts from a register and
  // not from the arbiter's prefixes. The grant of a cycle is the one that an arbiter of the held
  // offers would give in that cycle: next_held is the set of offers held in the next cycle, and
  // next_enable is the arbiter's enable of the next cycle, in which taken_valid is this cycle's
  // granted and update_valid this cycle's taken_valid. A grant moves the arbiter's priority one
  // edge earlier than an arbiter of the held offers would, which no other grant can see, because
  // the two cycles after a grant are busy.
  assign next_enable = !reset && !granted && !taken_valid;

  buffer_arbiter #(.REQUESTERS(PORTS)) arbiter (
    .clock, .reset, .request(next_held), .enable(next_enable), .grant(next_grant));

  always_ff @(posedge clock) begin
    grant <= next_grant;
    granted <= next_grant != '0;
    if (reset) begin
      grant <= '0;
      granted <= 1'b0;
    end
  end

  // Size every held request in store words before the grant, so that the decision does not
  // wait for an adder behind the request multiplexer.
  always_comb
    for (int port = 0; port < PORTS; port++)
      offered_words[port] = words_t'((held_request[port].length + 11'd3) >> 2) + words_t'(1);

  always_ff @(posedge clock) begin
    punt_request_t chosen;
    port_t chosen_port;
    words_t chosen_words;
    chosen = '0;
    chosen_port = '0;
    chosen_words = '0;
    for (int port = 0; port < PORTS; port++) begin
      chosen = chosen | (held_request[port] & {$bits(punt_request_t){grant[port]}});
      chosen_port = chosen_port | (port_t'(port) & {$bits(port_t){grant[port]}});
      chosen_words = chosen_words | (offered_words[port] & {$bits(words_t){grant[port]}});
    end
    taken_valid <= granted;
    taken_request <= chosen;
    taken_port <= chosen_port;
    taken_words <= chosen_words;
    taken_need <= {chosen.cells, FRACTION'(0)};
    if (reset) taken_valid <= 1'b0;
  end

  // decide from the tokens, store room and charge
  token_t [PORTS-1:0] tokens;
  level_t level;
  cell_count_t charge;
  logic enough_tokens;
  logic store_room;
  logic charge_room;
  punt_outcome_t outcome;

  assign enough_tokens = tokens[taken_port] >= token_t'(taken_need);
  assign store_room = 13'(level) + 13'(taken_words) <= 13'(PUNT_STORE_WORDS);
  assign charge_room = 6'(charge) + 6'(taken_request.cells) <= 6'(PUNT_CHARGE_CELLS);

  always_comb
    if (!enough_tokens) outcome = PUNT_REFUSED_POLICED;
    else if (!store_room || !charge_room) outcome = PUNT_REFUSED_DROPPED;
    else outcome = PUNT_TAKEN;

  always_ff @(posedge clock) begin
    update_valid <= taken_valid;
    update_take <= taken_valid && outcome == PUNT_TAKEN;
    update_request <= taken_request;
    update_port <= taken_port;
    update_words <= taken_words;
    update_need <= taken_need;
    answer_valid <= '0;
    if (taken_valid) begin
      answer_valid[taken_port] <= 1'b1;
      answer_outcome <= outcome;
    end
    if (reset) begin
      update_valid <= 1'b0;
      update_take <= 1'b0;
      answer_valid <= '0;
    end
  end

  // Count ticks. A tick waits while a request is between its decision and its update, so that
  // the tokens seen by the decision are the ones the take is subtracted from.
  logic [TICK_BITS-1:0] tick_count;
  logic tick_due;
  logic tick_apply;

  assign tick_apply = tick_due && !taken_valid && !update_valid;

  always_ff @(posedge clock) begin
    if (tick_count == TICK_BITS'(PUNT_TICK_CYCLES - 1)) begin
      tick_count <= '0;
      tick_due <= 1'b1;
    end else begin
      tick_count <= tick_count + 1'b1;
      if (tick_apply) tick_due <= 1'b0;
    end
    if (reset) begin
      tick_count <= '0;
      tick_due <= 1'b0;
    end
  end

  // refill and spend the tokens
  always_ff @(posedge clock)
    for (int port = 0; port < PORTS; port++) begin
      token_t limit;
      logic [TOKEN_BITS:0] refilled;
      limit = {burst[port], FRACTION'(0)};
      refilled = (TOKEN_BITS + 1)'(tokens[port]) + (TOKEN_BITS + 1)'(rate[port]);
      if (tick_apply)
        tokens[port] <= refilled > (TOKEN_BITS + 1)'(limit) ? limit : token_t'(refilled);
      else if (update_take && update_port == port_t'(port))
        tokens[port] <= tokens[port] - token_t'(update_need);
      if (reset) tokens[port] <= token_t'(RESET_BURST << FRACTION);
    end

  // reserve store words and punt charge
  always_ff @(posedge clock) begin
    level <= level + (update_take ? level_t'(update_words) : '0) - (free_valid ? level_t'(free_words) : '0);
    charge <= charge + (update_take ? update_request.cells : '0)
              - (charge_return_valid ? charge_return_cells : '0);
    if (reset) begin
      level <= '0;
      charge <= '0;
    end
  end

  assign store_level = level;

  // Queue the taken frames. Every queued frame holds at least one cell of the punt charge, so
  // the queue can never hold more than PUNT_CHARGE_CELLS frames and needs no full check.
  queued_t queue_memory [QUEUE_DEPTH];
  logic [QUEUE_BITS:0] write_pointer;
  logic [QUEUE_BITS:0] read_pointer;
  logic fetch;

  assign fetch = write_pointer != read_pointer && (!frame_valid || frame_ready);

  always_ff @(posedge clock)
    if (update_take) queue_memory[write_pointer[QUEUE_BITS-1:0]] <= '{update_request, update_port};

  always_ff @(posedge clock) begin
    if (update_take) write_pointer <= write_pointer + 1'b1;
    if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      {frame, frame_port} <= queue_memory[read_pointer[QUEUE_BITS-1:0]];
    end
    if (fetch) frame_valid <= 1'b1;
    else if (frame_ready) frame_valid <= 1'b0;
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      frame_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset) begin
      assert (level <= level_t'(PUNT_STORE_WORDS))
      else $error("punt_handoff: store level %0d", level);
      assert (charge <= cell_count_t'(PUNT_CHARGE_CELLS))
      else $error("punt_handoff: punt charge %0d", charge);
      if (free_valid)
        assert (level_t'(free_words) <= level)
        else $error("punt_handoff: %0d words freed at level %0d", free_words, level);
      if (charge_return_valid)
        assert (charge_return_cells <= charge)
        else $error("punt_handoff: %0d cells returned at charge %0d", charge_return_cells, charge);
      assert ($onehot0(grant) && granted == (grant != '0))
      else $error("punt_handoff: grant %b, granted %b", grant, granted);
      assert ((grant & ~request_valid) == '0)
      else $error("punt_handoff: grant %b with requests %b", grant, request_valid);
      for (int port = 0; port < PORTS; port++)
        if (grant[port])
          assert (held_request[port] == request[port])
          else $error("punt_handoff: port %0d changed its request while offering it", port);
      assert ((answer_valid & ~request_valid) == '0)
      else $error("punt_handoff: answer %b with requests %b", answer_valid, request_valid);
      assert (write_pointer - read_pointer <= (QUEUE_BITS + 1)'(QUEUE_DEPTH))
      else $error("punt_handoff: hand-off queue overflows");
      if (taken_valid)
        assert (taken_request.cells != '0 && taken_request.cells <= cell_count_t'(FRAME_CELLS_MAX))
        else $error("punt_handoff: request of %0d cells from port %0d", taken_request.cells, taken_port);
    end
`endif

endmodule
