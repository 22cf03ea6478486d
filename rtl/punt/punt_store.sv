// Punt store
module punt_store
  import router_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic store_write,
  input  logic [10:0] store_address,
  input  logic [31:0] store_data,
  input  logic store_frame_done,

  output logic ready,
  output logic [15:0] data,
  input  logic data_pop,
  input  logic discard,

  output logic free_valid,
  output logic [8:0] free_words
);

  localparam int ADDRESS_BITS = $clog2(PUNT_STORE_WORDS);

  typedef logic [ADDRESS_BITS-1:0] address_t;

  // storage, four EBRs
  logic read_enable;
  address_t read_address;
  logic [31:0] read_data;

  sdp_ram #(.WIDTH(32), .DEPTH(PUNT_STORE_WORDS), .NO_RW_CHECK(1'b1)) storage (
    .write_clock(clock), .write_enable(store_write), .write_address(store_address),
    .write_data(store_data),
    .read_clock(clock), .read_enable(read_enable), .read_address(read_address),
    .read_data(read_data));

  // Count the frames whose descriptor is written. Frames are stored and read in the order of
  // their reservations, so the head frame always starts at head_base.
  logic [ADDRESS_BITS-1:0] frames;
  address_t head_base;
  logic frame_freed;

  always_ff @(posedge clock) begin
    frames <= frames + ADDRESS_BITS'(store_frame_done) - ADDRESS_BITS'(frame_freed);
    ready <= store_frame_done || frames > ADDRESS_BITS'(1) || (frames == ADDRESS_BITS'(1) && !frame_freed);
    if (reset) begin
      frames <= '0;
      ready <= 1'b0;
    end
  end

  // Walk the head frame 16 bits at a time. Position 0 and 1 are the descriptor halves, and
  // position 2 + j holds frame bytes 2j and 2j + 1.
  logic [10:0] position;
  logic [10:0] last_position;
  logic [8:0] head_words;
  logic odd_length;
  logic length_known;
  logic loaded;
  logic fetching;
  logic fetched;
  logic [10:0] fetched_position;
  logic discard_pending;
  address_t word_address;

  // read the word that holds the next 16 bits
  assign read_enable = ready && !loaded && !fetching && !fetched && !frame_freed;
  assign read_address = word_address;

  always_ff @(posedge clock) begin
    fetching <= read_enable;
    fetched <= fetching && !frame_freed;
    if (read_enable) fetched_position <= position;
    if (reset) begin
      fetching <= 1'b0;
      fetched <= 1'b0;
    end
  end

  // Register the read word one cycle after the EBR, so that the RAM output only reaches a
  // register, and pick the 16 bits from it in the cycle after.
  logic [31:0] word;
  length_t word_length;

  always_ff @(posedge clock)
    if (fetching) word <= read_data;

  assign word_length = length_t'(word[10:0]);

  // pick the 16 bits, the earlier byte high
  logic [15:0] picked;
  logic last_odd;

  assign last_odd = odd_length && fetched_position == last_position;

  always_comb
    if (fetched_position == 11'd0) picked = word[31:16];
    else if (fetched_position == 11'd1) picked = word[15:0];
    else if (!fetched_position[0]) picked = {word[7:0], last_odd ? 8'h00 : word[15:8]};
    else picked = {word[23:16], last_odd ? 8'h00 : word[31:24]};

  // step through the frame and free it after its last byte or a discard
  logic pop;
  logic pop_last;

  assign pop = data_pop && ready && loaded;
  assign pop_last = pop && length_known && position == last_position;
  assign frame_freed = pop_last || (discard_pending && length_known);

  always_ff @(posedge clock) begin
    free_valid <= frame_freed;
    free_words <= head_words;

    // size the frame from its descriptor
    if (fetched && !frame_freed) begin
      data <= picked;
      loaded <= 1'b1;
      if (fetched_position == 11'd0) begin
        last_position <= ((word_length + 11'd1) >> 1) + 11'd1;
        head_words <= 9'((word_length + 11'd3) >> 2) + 9'd1;
        odd_length <= word_length[0];
        length_known <= 1'b1;
      end
    end

    // The descriptor and each pair of halves after it share a word, so the address moves on
    // after every odd position.
    if (pop && !frame_freed) begin
      position <= position + 1'b1;
      if (position[0]) word_address <= word_address + 1'b1;
      loaded <= 1'b0;
      data <= '0;
    end

    if (discard && ready) discard_pending <= 1'b1;

    if (frame_freed) begin
      head_base <= head_base + address_t'(head_words);
      word_address <= head_base + address_t'(head_words);
      position <= '0;
      loaded <= 1'b0;
      length_known <= 1'b0;
      discard_pending <= 1'b0;
      data <= '0;
    end

    if (reset) begin
      head_base <= '0;
      word_address <= '0;
      position <= '0;
      loaded <= 1'b0;
      length_known <= 1'b0;
      discard_pending <= 1'b0;
      free_valid <= 1'b0;
      data <= '0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset) begin
      assert (!(data_pop && ready && !loaded))
      else $error("punt_store: PUNT_DATA read %0d before its data were loaded", position);
      assert (frames <= ADDRESS_BITS'(PUNT_STORE_WORDS / 2))
      else $error("punt_store: %0d frames stored", frames);
      if (fetched && fetched_position == 11'd0)
        assert (word_length != '0 && word_length <= length_t'(FRAME_MAX - FCS_BYTES))
        else $error("punt_store: head frame length %0d", word_length);
    end
`endif

endmodule
