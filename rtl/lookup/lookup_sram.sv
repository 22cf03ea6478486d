// SRAM lookup engine
module lookup_sram
  import router_pkg::*;
  import router_regs_pkg::*;
#(
  parameter int PIN_READ_LATENCY = 3,
  parameter int READ_TO_WRITE_IDLE = 2,
  parameter int WRITE_TO_READ_IDLE = 1,
  parameter int RESPONSE_DEPTH = 8,
  localparam int LEVEL_BITS = $clog2(RESPONSE_DEPTH) + 1
) (
  input  logic clock,
  input  logic reset,
  input  logic domain_reset,

  input  logic request_valid,
  output logic request_ready,
  input  logic [LOOKUP_SEQ_BITS+BUCKET_BITS:0] request,

  output logic response_valid,
  input  logic response_ready,
  output lookup_response_t [1:0] response,
  input  logic [LEVEL_BITS-1:0] response_level,

  input  logic [ENTRY_WORDS-1:0][63:0] staged_words,
  output logic done_toggle,
  output logic [ENTRY_WORDS-1:0][63:0] readback_words,
  output logic readback_uncorrectable,
  output logic readback_corrected,
  output logic [2:0] readback_corrected_words,

  output logic [SRAM_ADDR_BITS-1:0] sram_address,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld_n,
  output logic sram_oe_n,
  output logic [SRAM_WORD_BITS-1:0] sram_write_data,
  output logic sram_drive,
  input  logic [SRAM_WORD_BITS-1:0] sram_read_data
);

  // Read data reaches read_word two edges later than the pin latency, because the command
  // passes the output register in the I/O cell first and the word a fabric register last.
  localparam int READ_DELAY = PIN_READ_LATENCY + 2;
  localparam int WRITES = ENTRY_WORDS + 1;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_TURN_IN,
    ENGINE_WRITE,
    ENGINE_TURN_OUT
  } engine_state_t;

  typedef struct packed {
    logic valid;
    logic readback;
    logic [2:0] sequence_low;
    logic [2:0] word_index;
  } read_tag_t;

  engine_state_t state;
  logic [1:0] turn_count;
  logic [2:0] word_count;
  logic [BUCKET_BITS-1:0] bucket;
  logic readback;
  logic [2:0] sequence_low;

  // Split the FIFO word. Only the low three sequence bits return with the response.
  logic request_command;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LOOKUP_SEQ_BITS-1:0] request_sequence;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BUCKET_BITS-1:0] request_bucket;

  assign {request_command, request_sequence, request_bucket} = request;

  // Reserve response space for a whole lookup (three pairs) before it starts. The level, the
  // space check and both events of the reserve are registered, and the reserve lags the writes
  // by exactly the cycle that the level register adds, so no spare entries are needed.
  localparam int LOOKUP_PAIRS = ENTRY_WORDS / 2;

  logic [LEVEL_BITS:0] reserved;
  logic [LEVEL_BITS-1:0] level;
  logic room, lookup_started, pair_written;

  always_ff @(posedge clock)
    if (reset) begin
      level <= '0;
      room <= 1'b0;
    end else begin
      level <= response_level;
      room <= {1'b0, level} + reserved <= (LEVEL_BITS + 1)'(RESPONSE_DEPTH - LOOKUP_PAIRS);
    end

  // choose the next operation at a lookup boundary
  logic boundary, start, start_lookup, start_readback, start_commit;

  assign start = boundary && request_valid && (request_command || room);
  assign start_lookup = start && !request_command;
  assign start_readback = start && request_command && request_sequence[1:0] == ENTRY_COMMAND_READ;
  assign start_commit = start && request_command && request_sequence[1:0] == ENTRY_COMMAND_COMMIT;
  assign request_ready = start;

  // command sequencer
  logic issue_read, issue_write;
  logic [2:0] write_step;
  logic [2:0] write_word;
  logic [1:0] quiet_edges;
  logic writes_may_start;

  assign issue_read = state == ENGINE_READ;
  assign issue_write = state == ENGINE_WRITE;

  // count edges since the last read, this one included
  assign writes_may_start = !issue_read && {1'b0, quiet_edges} + 3'd1 >= 3'(READ_TO_WRITE_IDLE);

  // word 1 goes first with valid clear and last as staged
  always_comb
    case (write_step)
      3'd0: write_word = 3'd1;
      3'd1: write_word = 3'd0;
      3'd6: write_word = 3'd1;
      default: write_word = write_step;
    endcase

  // Hold OE_N on the SRAM domain's own reset only, because a core reset also holds the engine
  // while the SRAM may still be driving the data of a read.
  always_ff @(posedge clock)
    sram_oe_n <= domain_reset;

  // next state
  engine_state_t state_next;
  logic [2:0] word_count_next, write_step_next;
  logic [1:0] turn_count_next;

  always_comb begin
    state_next = state;
    word_count_next = word_count;
    write_step_next = write_step;
    turn_count_next = turn_count;

    case (state)
      ENGINE_READ:
        if (word_count != 3'd5) word_count_next = word_count + 1'b1;
      ENGINE_TURN_IN:
        if (writes_may_start) state_next = ENGINE_WRITE;
      ENGINE_WRITE: begin
        write_step_next = write_step + 1'b1;
        turn_count_next = 2'(WRITE_TO_READ_IDLE - 1);
        if (write_step == 3'(WRITES - 1)) state_next = ENGINE_TURN_OUT;
      end
      ENGINE_TURN_OUT:
        turn_count_next = turn_count - 1'b1;
      default: ;
    endcase

    if (boundary) begin
      word_count_next = '0;
      write_step_next = '0;
      if (start_lookup || start_readback) state_next = ENGINE_READ;
      else if (start_commit && writes_may_start) state_next = ENGINE_WRITE;
      else if (start_commit) state_next = ENGINE_TURN_IN;
      else state_next = ENGINE_IDLE;
    end
  end

  // Register the boundary, so a start waits on no state decode. Away from a boundary the next
  // one follows from the counters alone, and at a boundary only a start leaves it.
  logic boundary_after;

  always_comb
    case (state)
      ENGINE_READ: boundary_after = word_count == 3'd4;
      ENGINE_WRITE: boundary_after = write_step == 3'(WRITES - 1) && WRITE_TO_READ_IDLE == 1;
      ENGINE_TURN_OUT: boundary_after = turn_count == 2'd1;
      default: boundary_after = 1'b0;
    endcase

  always_ff @(posedge clock)
    if (reset) begin
      state <= ENGINE_IDLE;
      boundary <= 1'b1;
      word_count <= '0;
      write_step <= '0;
      turn_count <= '0;
      quiet_edges <= '0;
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
      sram_address <= '0;
    end else begin
      state <= state_next;
      boundary <= boundary ? !start : boundary_after;
      word_count <= word_count_next;
      write_step <= write_step_next;
      turn_count <= turn_count_next;

      sram_ce_n <= !(issue_read || issue_write);
      sram_we_n <= !issue_write;
      if (issue_read) sram_address <= {bucket, word_count};
      else if (issue_write) sram_address <= {bucket, write_word};

      if (issue_read) quiet_edges <= '0;
      else if (quiet_edges != 2'd3) quiet_edges <= quiet_edges + 1'b1;
    end

  assign sram_adv_ld_n = 1'b0;

  always_ff @(posedge clock)
    if (start) begin
      bucket <= request_bucket;
      readback <= request_command;
      sequence_low <= request_sequence[2:0];
    end

  always_ff @(posedge clock)
    if (reset) begin
      lookup_started <= 1'b0;
      pair_written <= 1'b0;
      reserved <= '0;
    end else begin
      lookup_started <= start_lookup;
      pair_written <= response_valid;
      reserved <= reserved + (lookup_started ? (LEVEL_BITS + 1)'(LOOKUP_PAIRS) : '0)
        - (LEVEL_BITS + 1)'(pair_written);
    end

  // Split the data bits of each check bit into two halves of equal count
  function automatic logic [511:0] half_masks(input bit upper);
    logic [511:0] masks = '0;
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      int total = 0, seen = 0;
      for (int data_bit = 0; data_bit < 64; data_bit++)
        total += int'(router_hash_pkg::SECDED_MASK[64 * check_bit + data_bit]);
      for (int data_bit = 0; data_bit < 64; data_bit++)
        if (router_hash_pkg::SECDED_MASK[64 * check_bit + data_bit]) begin
          if ((seen >= (total + 1) / 2) == upper) masks[64 * check_bit + data_bit] = 1'b1;
          seen++;
        end
    end
    return masks;
  endfunction

  localparam logic [511:0] LOWER_MASK = half_masks(1'b0);
  localparam logic [511:0] UPPER_MASK = half_masks(1'b1);

  // Write data follows its command by two edges, and the drivers turn on one edge earlier to
  // give the first word its full setup. These registers take no reset, so a write that reached
  // the pins before a reset still gets its data and no entry mixes two groups.
  logic [63:0] write_stage_data, write_encoded;
  logic [7:0] write_check_lower, write_check_upper;
  logic write_issued = 1'b0;
  logic write_driven = 1'b0;

  always_ff @(posedge clock) begin
    write_stage_data <= staged_words[write_word];
    if (issue_write && write_step == 3'd0) write_stage_data[63] <= 1'b0;
  end

  always_ff @(posedge clock) begin
    write_issued <= !sram_ce_n && !sram_we_n;
    write_driven <= write_issued;
  end

  // encode over two edges, half of each check bit's parity at a time
  always_ff @(posedge clock) begin
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      write_check_lower[check_bit] <= ^(write_stage_data & LOWER_MASK[64 * check_bit +: 64]);
      write_check_upper[check_bit] <= ^(write_stage_data & UPPER_MASK[64 * check_bit +: 64]);
    end
    write_encoded <= write_stage_data;
    sram_write_data <= {write_check_lower ^ write_check_upper, write_encoded};
  end

  assign sram_drive = write_issued || write_driven;

  // tag each read until its data returns
  read_tag_t [READ_DELAY:0] tags;

  always_ff @(posedge clock)
    if (reset) tags <= '0;
    else begin
      tags[0] <= {issue_read, readback, sequence_low, word_count};
      for (int stage = 1; stage <= READ_DELAY; stage++) tags[stage] <= tags[stage - 1];
    end

  // SECDED syndrome
  function automatic logic [7:0] column(input int data_bit);
    for (int check_bit = 0; check_bit < 8; check_bit++)
      column[check_bit] = router_hash_pkg::SECDED_MASK[64 * check_bit + data_bit];
  endfunction

  function automatic logic [255:0] correctable_syndromes();
    logic [255:0] table_bits = '0;
    for (int data_bit = 0; data_bit < 64; data_bit++) table_bits[column(data_bit)] = 1'b1;
    for (int check_bit = 0; check_bit < 8; check_bit++) table_bits[1 << check_bit] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [255:0] CORRECTABLE = correctable_syndromes();

  // Register the captured word in the fabric before the check. The input registers span the
  // whole top edge, so the hop from a pin at either end to the decoder gets a cycle of its own.
  logic [SRAM_WORD_BITS-1:0] read_word;

  always_ff @(posedge clock)
    read_word <= sram_read_data;

  // Register each syndrome bit as two half parities, each of at most 15 bits and so two LUT
  // levels deep, and XOR the halves on the way into the decode.
  read_tag_t syndrome_tag;
  logic [7:0] syndrome, syndrome_lower, syndrome_upper;
  logic [63:0] syndrome_data;

  always_ff @(posedge clock)
    if (reset) syndrome_tag <= '0;
    else syndrome_tag <= tags[READ_DELAY];

  always_ff @(posedge clock) begin
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      syndrome_lower[check_bit] <= ^(read_word[63:0] & LOWER_MASK[64 * check_bit +: 64]);
      syndrome_upper[check_bit] <= ^(read_word[63:0] & UPPER_MASK[64 * check_bit +: 64]) ^ read_word[64 + check_bit];
    end
    syndrome_data <= read_word[63:0];
  end

  assign syndrome = syndrome_lower ^ syndrome_upper;

  // Split the correctable check at the decode register, one term per high nibble before it and
  // the OR of the terms after it. The table is never indexed by the syndrome, because yosys
  // would turn the index into a ROM, fold the syndrome register into its address and move that
  // register behind the ROM, which puts the syndrome and the table into one cycle.
  logic [63:0] data_match;
  logic [15:0] correctable_term;

  always_comb begin
    for (int data_bit = 0; data_bit < 64; data_bit++) data_match[data_bit] = syndrome == column(data_bit);
    for (int high = 0; high < 16; high++) begin
      correctable_term[high] = 1'b0;
      for (int low = 0; low < 16; low++)
        if (CORRECTABLE[16 * high + low]) correctable_term[high] |= syndrome[3:0] == 4'(low);
      correctable_term[high] &= syndrome[7:4] == 4'(high);
    end
  end

  // correct one bit
  read_tag_t decoded_tag;
  logic [63:0] decoded_data;
  logic [15:0] decoded_terms;
  logic decoded_nonzero, decoded_uncorrectable, decoded_corrected;

  always_ff @(posedge clock)
    if (reset) decoded_tag <= '0;
    else decoded_tag <= syndrome_tag;

  always_ff @(posedge clock) begin
    decoded_data <= syndrome_data ^ data_match;
    decoded_terms <= correctable_term;
    decoded_nonzero <= syndrome != 8'd0;
  end

  assign decoded_corrected = |decoded_terms;
  assign decoded_uncorrectable = decoded_nonzero && !decoded_corrected;

  // Send lookup words to the core in pairs, even word low. A pair per FIFO entry halves the
  // pointer width, which shortens the FIFO's full check that gates every write.
  lookup_response_t decoded_word, even_word;
  logic decoded_lookup;

  assign decoded_word = {decoded_tag.sequence_low, decoded_tag.word_index, decoded_uncorrectable, decoded_corrected,
    decoded_data};
  assign decoded_lookup = decoded_tag.valid && !decoded_tag.readback;

  always_ff @(posedge clock)
    if (decoded_lookup && !decoded_tag.word_index[0]) even_word <= decoded_word;

  assign response_valid = decoded_lookup && decoded_tag.word_index[0];
  assign response = {decoded_word, even_word};

  // host reads and completion
  logic readback_last, commit_last;

  assign readback_last = decoded_tag.valid && decoded_tag.readback && decoded_tag.word_index == 3'd5;
  assign commit_last = state == ENGINE_TURN_OUT && turn_count == '0;

  always_ff @(posedge clock)
    if (reset) done_toggle <= 1'b0;
    else if (readback_last || commit_last) done_toggle <= !done_toggle;

  // A readback starts only after the previous one has completed, so its words never meet
  // the clear of the flags.
  // Decode the word enables from the syndrome tag a cycle early, so each enable fans out from
  // a register of its own.
  logic [ENTRY_WORDS-1:0] readback_load;

  always_ff @(posedge clock)
    for (int word = 0; word < ENTRY_WORDS; word++)
      readback_load[word] <= !reset && syndrome_tag.valid && syndrome_tag.readback && syndrome_tag.word_index == 3'(word);

  always_ff @(posedge clock)
    for (int word = 0; word < ENTRY_WORDS; word++)
      if (readback_load[word]) readback_words[word] <= decoded_data;

  always_ff @(posedge clock)
    if (start_readback) begin
      readback_uncorrectable <= 1'b0;
      readback_corrected <= 1'b0;
      readback_corrected_words <= '0;
    end else if (decoded_tag.valid && decoded_tag.readback) begin
      readback_uncorrectable <= readback_uncorrectable || decoded_uncorrectable;
      readback_corrected <= readback_corrected || decoded_corrected;
      readback_corrected_words <= readback_corrected_words + 3'(decoded_corrected);
    end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset)
      assert (boundary == (state == ENGINE_IDLE || (state == ENGINE_TURN_OUT && turn_count == '0)
        || (state == ENGINE_READ && word_count == 3'd5))) else $error("lookup engine boundary out of step");

  always @(posedge clock)
    if (!reset && response_valid)
      assert (response_ready) else $error("lookup response FIFO overflow");
`endif

endmodule
