// Gigabit receive MAC
module mac_rx
  import router_pkg::*;
  import mac_crc_pkg::*;
(
  input  logic rx_clock,
  input  logic rx_reset,
  input  logic [4:0] rise,
  input  logic [4:0] fall,

  input  logic core_clock,
  input  logic core_reset,
  output logic word_valid,
  input  logic word_ready,
  output rx_word_t word,
  output logic held
);

  localparam int FIFO_DEPTH = 512;
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int CROSSING_DEPTH = 16;
  localparam int CROSSING_LEVEL_BITS = $clog2(CROSSING_DEPTH) + 1;
  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE = 8'hD5;
  localparam length_t CUT_LENGTH = length_t'(FRAME_MAX + 1);

  // CRC register after a frame and its own FCS have passed
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    FRAME,
    ENDING,
    BAD,
    CUT
  } state_t;

  // decode the two halves of the cycle
  logic data_valid, data_error;
  logic [7:0] data_byte;

  assign data_valid = rise[4];
  assign data_error = rise[4] ^ fall[4];
  assign data_byte = {fall[3:0], rise[3:0]};

  // Crossing FIFO into the core domain, in distributed RAM, so that the receive clock drives
  // flops and LUT RAM only and never a block RAM (see the clock plan). The core side takes a
  // word every cycle, so the crossing FIFO holds a few words at most.
  logic push;
  rx_word_t push_word;
  logic write_ready, write_held;
  logic [CROSSING_LEVEL_BITS-1:0] write_level;
  logic crossed_valid;
  rx_word_t crossed_word;

  async_fifo #(.WIDTH($bits(rx_word_t)), .DEPTH(CROSSING_DEPTH)) crossing_fifo (
    .write_clock(rx_clock), .write_reset(rx_reset),
    .write_valid(push), .write_ready, .write_data(push_word), .write_level,
    .read_clock(core_clock), .read_reset(core_reset),
    .read_valid(crossed_valid), .read_ready(1'b1), .read_data(crossed_word),
    .write_held, .read_held(held));

  // A data word needs one free place beyond its own, so the status word of its frame always
  // finds room. The level is compared a cycle early, against one place less, to keep the
  // compare off the FIFO write path. The level grows by at most one word a cycle.
  logic data_room;

  always_ff @(posedge rx_clock)
    data_room <= write_level < CROSSING_LEVEL_BITS'(CROSSING_DEPTH - 2);

  // Receive FIFO in the core domain, one block RAM. It shows a frame's words to the core only once
  // 15 data words (60 bytes) of it are stored or its status word is, and when a frame ends before
  // that, a runt or a frame whose data ran out of room, it withdraws the frame's data words and
  // stores the status word alone. The same room rule applies to it: a data word is stored only
  // while the FIFO held fewer than FIFO_DEPTH - 2 words a cycle before, a data word that finds no
  // room drops the rest of its frame's data and marks the status word, and a status word is
  // stored whenever the FIFO is not full and no frame is owed (below).
  localparam int SHOW_WORDS = (FRAME_MIN - FCS_BYTES) / 4;

  logic store, store_ready, store_room, store_overflow, store_end;
  rx_word_t store_word;
  rx_status_t stored_status;
  logic [LEVEL_BITS-1:0] store_level;

  // Icarus 13 rejects an enum compare in a port connection, so the end flag is a signal of its own.
  logic crossed_end;
  assign crossed_end = crossed_word.kind == RX_WORD_STATUS;

  frame_fifo #(.WIDTH($bits(rx_word_t)), .DEPTH(FIFO_DEPTH), .SHOW_WORDS(SHOW_WORDS)) receive_fifo (
    .clock(core_clock), .reset(held),
    .write_valid(store), .write_ready(store_ready), .write_end(store_end),
    .write_full(crossed_word.last_bytes == 2'd3), .write_data(store_word),
    .read_valid(word_valid), .read_ready(word_ready), .read_data(word), .level(store_level));

  // A status word that finds the FIFO full is owed, and its frame gets an overflow status word of
  // its own as soon as a place frees. Frames that arrive while any are owed are owed as well, so
  // the owed words keep their place ahead of newer frames. The count wraps with the 32-bit
  // RX_OVERFLOW counter that it feeds, so the counter stays right modulo 2^32.
  localparam int OWED_BITS = 32;

  logic [OWED_BITS-1:0] owed, owed_step;
  logic owing, owe, owed_write;

  // Pick the step from registers alone, so that the FIFO's full compare reaches only the enable
  // of the count. The count goes down only while owing and no status word arrives.
  assign owed_step = owing && !(crossed_valid && crossed_end) ? '1 : OWED_BITS'(1);

  function automatic rx_word_t owed_status_word();
    rx_status_t status;
    rx_word_t status_word;
    status = '0;
    status.overflow = 1'b1;
    status_word = '0;
    status_word.kind = RX_WORD_STATUS;
    status_word.data = status;
    return status_word;
  endfunction

  localparam rx_word_t OWED_WORD = owed_status_word();

  always_comb begin
    stored_status = rx_status_t'(crossed_word.data);
    if (store_overflow) stored_status.overflow = 1'b1;
    store_word = crossed_word;
    store_end = crossed_end;
    owe = 1'b0;
    owed_write = 1'b0;
    if (owing) begin
      owed_write = store_ready;
      store = owed_write;
      store_word = OWED_WORD;
      store_end = 1'b1;
      owe = crossed_valid && crossed_end;
    end else if (crossed_end) begin
      store_word.data = stored_status;
      store = crossed_valid && store_ready;
      owe = crossed_valid && !store_ready;
    end else begin
      store = crossed_valid && store_room && !store_overflow;
    end
  end

  always_ff @(posedge core_clock)
    if (held) begin
      store_room <= 1'b1;
      store_overflow <= 1'b0;
      owed <= '0;
      owing <= 1'b0;
    end else begin
      store_room <= store_level < LEVEL_BITS'(FIFO_DEPTH - 2);
      if (crossed_valid && crossed_end) store_overflow <= 1'b0;
      else if (crossed_valid && (!store_room || owing)) store_overflow <= 1'b1;

      // Step the count by one up or down through a single adder. After a wrap to zero, owing
      // stays set and stands for 2^32 owed frames.
      if (owe != owed_write) owed <= owed + owed_step;
      if (owe) owing <= 1'b1;
      else if (owed_write && owed == OWED_BITS'(1)) owing <= 1'b0;
    end

  // frame state
  state_t state;
  length_t length;
  logic [31:0] crc;
  logic frame_error, frame_overflow, at_limit, minimum_seen;
  logic [3:0][7:0] hold_bytes;
  logic [2:0] hold_count;
  logic [2:0][7:0] gather_bytes;
  logic [1:0] gather_count;
  rx_status_t pending_status;

  // status of the frame that ends now
  rx_status_t end_status;

  always_comb begin
    end_status = '0;
    end_status.length = length;
    end_status.fcs_error = crc != CRC_RESIDUE;
    end_status.runt = !minimum_seen;
    end_status.rx_error = frame_error;
    end_status.overflow = frame_overflow;
  end

  // frame start, seen from IDLE, PREAMBLE and ENDING
  logic start_frame, start_preamble, start_bad;

  always_comb begin
    start_frame = data_valid && !data_error && data_byte == SFD_BYTE;
    start_preamble = data_valid && !data_error && data_byte == PREAMBLE_BYTE;
    start_bad = data_valid && !start_frame && !start_preamble;
  end

  // Follow the burst on the wire through resets too, so that a MAC released during a preamble
  // still takes the frame behind it. The flag is set while RX_DV is low and cleared by every
  // byte other than a clean 0x55. It starts clear, so a burst already under way at configuration
  // is ignored to its end.
  logic preamble_so_far = 1'b0;

  always_ff @(posedge rx_clock)
    if (!data_valid) preamble_so_far <= 1'b1;
    else if (!start_preamble) preamble_so_far <= 1'b0;

  // look for a start of frame, after a reset only if no SFD or bad byte of this burst was missed
  logic looking;

  assign looking = state == IDLE || state == PREAMBLE || state == ENDING || (state == WAIT_IDLE && preamble_so_far);

  // next state and FIFO writes
  logic byte_in, byte_out, word_out, cut, frame_end;
  logic [7:0] out_byte;

  assign byte_in = state == FRAME && data_valid;
  assign cut = byte_in && at_limit;
  assign byte_out = byte_in && !cut && hold_count == 3'd4;
  assign out_byte = hold_bytes[3];
  assign word_out = byte_out && gather_count == 2'd3;
  assign frame_end = state == FRAME && !data_valid;

  rx_status_t cut_status, bad_status;

  always_comb begin
    cut_status = '0;
    cut_status.length = CUT_LENGTH;
    cut_status.too_long = 1'b1;
    cut_status.rx_error = frame_error || data_error;
    cut_status.overflow = frame_overflow;
    bad_status = '0;
    bad_status.rx_error = 1'b1;
  end

  // data word, the bytes above the end of a partial word are zero
  logic [31:0] full_data, partial_data;

  assign full_data = {out_byte, gather_bytes[2], gather_bytes[1], gather_bytes[0]};
  assign partial_data = {8'd0, gather_count > 2'd2 ? gather_bytes[2] : 8'd0,
                         gather_count > 2'd1 ? gather_bytes[1] : 8'd0, gather_bytes[0]};

  always_comb begin
    push = 1'b0;
    push_word = '0;

    // status words
    if (cut || state == ENDING || (state == BAD && !data_valid) || (frame_end && gather_count == 2'd0)) begin
      push = write_ready;
      push_word.kind = RX_WORD_STATUS;
    end
    if (cut) push_word.data = cut_status;
    else if (state == ENDING) push_word.data = pending_status;
    else if (state == BAD) push_word.data = bad_status;
    else if (frame_end) push_word.data = end_status;

    // data words, dropped for the rest of the frame once one finds no room
    if (word_out || (frame_end && gather_count != 2'd0)) begin
      push = data_room && !frame_overflow;
      push_word.kind = RX_WORD_DATA;
      push_word.last_bytes = word_out ? 2'd3 : gather_count - 2'd1;
      push_word.data = word_out ? full_data : partial_data;
    end
  end

  always_ff @(posedge rx_clock)
    if (rx_reset || write_held) begin
      state <= WAIT_IDLE;
      length <= '0;
      crc <= CRC_INITIAL;
      frame_error <= 1'b0;
      frame_overflow <= 1'b0;
      at_limit <= 1'b0;
      minimum_seen <= 1'b0;
      hold_count <= '0;
      gather_count <= '0;
      pending_status <= '0;
    end else begin
      // take a byte of the frame, holding back the last four as the FCS
      // Flag the length limits a byte ahead to keep the 11-bit compares off the FIFO write path.
      if (byte_in && !cut) begin
        length <= length + 1'b1;
        if (length == length_t'(FRAME_MAX - 1)) at_limit <= 1'b1;
        if (length == length_t'(FRAME_MIN - 1)) minimum_seen <= 1'b1;
        crc <= crc_byte(crc, data_byte);
        hold_bytes <= {hold_bytes[2:0], data_byte};
        if (hold_count != 3'd4) hold_count <= hold_count + 1'b1;
        if (data_error) frame_error <= 1'b1;
      end

      // gather four bytes per word
      if (byte_out) begin
        gather_bytes[gather_count] <= out_byte;
        gather_count <= gather_count + 1'b1;
      end
      if ((word_out || (frame_end && gather_count != 2'd0)) && !data_room) frame_overflow <= 1'b1;

      case (state)
        WAIT_IDLE, IDLE, ENDING, PREAMBLE:
          if (!looking) begin
            if (!data_valid) state <= IDLE;
          end else if (state == PREAMBLE && !data_valid) state <= IDLE;
          else if (start_frame) state <= FRAME;
          else if (start_preamble) state <= PREAMBLE;
          else if (start_bad) state <= BAD;
          else state <= IDLE;
        FRAME:
          if (cut) begin
            state <= CUT;
          end else if (!data_valid) begin
            if (gather_count != 2'd0) state <= ENDING;
            else state <= IDLE;
            pending_status <= end_status;
            if (gather_count != 2'd0 && !(data_room && !frame_overflow)) pending_status.overflow <= 1'b1;
          end
        BAD, CUT:
          if (!data_valid) state <= IDLE;
        default:
          state <= IDLE;
      endcase

      // clear the frame state at the start frame delimiter
      if (looking && start_frame) begin
        length <= '0;
        crc <= CRC_INITIAL;
        frame_error <= 1'b0;
        frame_overflow <= 1'b0;
        at_limit <= 1'b0;
        minimum_seen <= 1'b0;
        hold_count <= '0;
        gather_count <= '0;
      end
    end

`ifndef SYNTHESIS
  // one FIFO write per cycle
  always @(posedge rx_clock)
    if (!rx_reset && !write_held)
      assert (!(cut && word_out)) else $error("mac_rx: status and data word in one cycle");
`endif

endmodule
