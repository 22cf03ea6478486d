// Gigabit transmit MAC
module mac_tx
  import router_pkg::*;
  import mac_crc_pkg::*;
(
  input  logic core_clock,
  input  logic core_reset,
  input  logic word_valid,
  output logic word_ready,
  input  tx_word_t word,
  output logic held,
  output logic [9:0] write_level,

  input  logic tx_clock,
  input  logic tx_reset,
  output logic [4:0] rise,
  output logic [4:0] fall
);

  localparam int FIFO_DEPTH = 512;
  localparam int STAGE_DEPTH = 16;
  localparam int STAGE_BITS = $clog2(STAGE_DEPTH);
  localparam int START_WORDS = 8;
  localparam int PREAMBLE_BYTES = 7;
  localparam int GAP_BYTES = 12;
  localparam int PADDED_BYTES = FRAME_MIN - FCS_BYTES;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    PAD,
    CHECK
  } state_t;

  // transmit FIFO
  logic fifo_valid, fifo_ready, read_held;
  logic [9:0] fifo_level;
  tx_word_t fifo_word;

  async_fifo #(.WIDTH($bits(tx_word_t)), .DEPTH(FIFO_DEPTH), .READY_REGISTER(1'b1)) transmit_fifo (
    .write_clock(core_clock), .write_reset(core_reset),
    .write_valid(word_valid), .write_ready(word_ready), .write_data(word), .write_level(fifo_level),
    .read_clock(tx_clock), .read_reset(tx_reset),
    .read_valid(fifo_valid), .read_ready(fifo_ready), .read_data(fifo_word),
    .write_held(held), .read_held);

  // Register the level for the egress reader, which sits far from the MAC. It counts the words
  // not yet read against a read pointer that lags, so it can only be too high.
  always_ff @(posedge core_clock)
    if (held) write_level <= '0;
    else write_level <= fifo_level;

  // Stage up to 16 words in distributed RAM. The FIFO shows its reader only the head word, so
  // the start threshold is counted here. The count and the last-word count include the word
  // held in the head register.
  tx_word_t stage [STAGE_DEPTH];
  logic [STAGE_BITS:0] stage_write, stage_read;
  logic [STAGE_BITS:0] stage_count;
  logic [STAGE_BITS:0] stage_lasts;
  logic stage_push, stage_pop, stage_empty, head_load, head_valid;
  tx_word_t head;

  assign fifo_ready = !read_held && stage_count != (STAGE_BITS+1)'(STAGE_DEPTH);
  assign stage_push = fifo_valid && fifo_ready;
  assign stage_empty = stage_write == stage_read;
  assign head_load = !stage_empty && (!head_valid || stage_pop);

  always_ff @(posedge tx_clock)
    if (stage_push) stage[stage_write[STAGE_BITS-1:0]] <= fifo_word;

  // Read the stage RAM into a head register ahead of use, because the LUT RAM output was the
  // start of the longest transmit path.
  always_ff @(posedge tx_clock)
    if (head_load) head <= stage[stage_read[STAGE_BITS-1:0]];

  // frame state
  state_t state;
  logic [2:0] step;
  logic [1:0] byte_index;
  logic [5:0] sent;
  logic [3:0] gap;
  logic corrupt, skipping, flushed;

  // head word and start rule
  logic [7:0] head_byte;
  logic head_end, underrun, cut, start;

  logic [3:0][7:0] head_bytes;
  assign head_bytes = head.data;
  assign head_byte = head_bytes[byte_index];
  assign head_end = byte_index == 2'd3 || (head.last && byte_index == head.last_bytes);
  assign underrun = state == DATA && !head_valid;
  assign cut = state == DATA && (underrun || read_held);
  assign start = state == IDLE && !skipping && gap == 4'(GAP_BYTES - 1) &&
                 (stage_count >= (STAGE_BITS+1)'(START_WORDS) || stage_lasts != '0);

  // After an underrun, drop the rest of the frame up to its last word, so that the next start
  // is a frame start. A FIFO reset already removed those words.
  logic skip_pop;
  assign skip_pop = skipping && head_valid;
  assign stage_pop = (state == DATA && !cut && head_end) || skip_pop;

  always_ff @(posedge tx_clock)
    if (tx_reset || read_held) begin
      stage_write <= '0;
      stage_read <= '0;
      stage_count <= '0;
      stage_lasts <= '0;
      head_valid <= 1'b0;
    end else begin
      if (stage_push) stage_write <= stage_write + 1'b1;
      if (head_load) stage_read <= stage_read + 1'b1;
      if (head_load) head_valid <= 1'b1;
      else if (stage_pop) head_valid <= 1'b0;
      stage_count <= stage_count + (STAGE_BITS+1)'(stage_push) - (STAGE_BITS+1)'(stage_pop);
      stage_lasts <= stage_lasts + (STAGE_BITS+1)'(stage_push && fifo_word.last)
                                 - (STAGE_BITS+1)'(stage_pop && head.last);
    end

  // line byte of the next cycle, which enters the CRC and the pins a cycle later
  logic line_enable, line_data, line_check, line_restart;
  logic [7:0] line_byte;
  logic [1:0] line_index;

  // step through preamble, data, pad and FCS
  always_ff @(posedge tx_clock)
    if (tx_reset) begin
      state <= IDLE;
      step <= '0;
      byte_index <= '0;
      sent <= '0;
      gap <= 4'(GAP_BYTES - 1);
      corrupt <= 1'b0;
      skipping <= 1'b0;
      flushed <= 1'b0;
    end else begin
      if ((skip_pop && head.last) || read_held) skipping <= 1'b0;
      if (read_held && state != IDLE) flushed <= 1'b1;

      case (state)
        IDLE: begin
          if (gap != 4'(GAP_BYTES - 1)) gap <= gap + 1'b1;
          if (start) begin
            state <= PREAMBLE;
            step <= '0;
            byte_index <= '0;
            sent <= '0;
            corrupt <= 1'b0;
            flushed <= 1'b0;
          end
        end

        PREAMBLE: begin
          step <= step + 1'b1;
          if (step == 3'(PREAMBLE_BYTES)) state <= DATA;
        end

        DATA:
          if (cut) begin
            state <= CHECK;
            step <= 3'd1;
            corrupt <= 1'b1;
            if (!read_held && !flushed) skipping <= 1'b1;
          end else begin
            if (sent != 6'(PADDED_BYTES)) sent <= sent + 1'b1;
            byte_index <= head_end ? 2'd0 : byte_index + 1'b1;
            if (head.corrupt) corrupt <= 1'b1;
            if (head_end && head.last) begin
              if (sent >= 6'(PADDED_BYTES - 1)) state <= CHECK;
              else state <= PAD;
              step <= '0;
            end
          end

        PAD: begin
          sent <= sent + 1'b1;
          if (sent == 6'(PADDED_BYTES - 1)) begin
            state <= CHECK;
            step <= '0;
          end
        end

        CHECK: begin
          step <= step + 1'b1;
          if (step == 3'd3) begin
            state <= IDLE;
            gap <= '0;
          end
        end

        default:
          state <= IDLE;
      endcase
    end

  // Register the byte and its kind before the CRC, so that the head word and the state decode
  // stay off the CRC. The frame leaves the pins a cycle later with its timing unchanged. A cut
  // frame sends the first byte of its FCS at once, and corrupt is already set when that byte is
  // formed, so it goes out inverted.
  always_ff @(posedge tx_clock)
    if (tx_reset) begin
      line_enable <= 1'b0;
      line_data <= 1'b0;
      line_check <= 1'b0;
      line_restart <= 1'b0;
      line_byte <= '0;
      line_index <= '0;
    end else begin
      line_enable <= state != IDLE;
      line_data <= (state == DATA && !cut) || state == PAD;
      line_check <= state == CHECK || cut;
      line_restart <= state == PREAMBLE;
      line_index <= step[1:0];
      case (state)
        PREAMBLE: line_byte <= step == 3'(PREAMBLE_BYTES) ? 8'hD5 : 8'h55;
        DATA:     line_byte <= cut ? 8'd0 : head_byte;
        default:  line_byte <= 8'd0;
      endcase
    end

  // run the CRC over the registered bytes
  logic [31:0] crc;

  always_ff @(posedge tx_clock)
    if (tx_reset || line_restart) crc <= CRC_INITIAL;
    else if (line_data) crc <= crc_byte(crc, line_byte);

  // byte on the wire
  logic [31:0] fcs;
  logic [3:0][7:0] fcs_bytes;
  logic [7:0] wire_byte;

  assign fcs = ~crc ^ {32{corrupt}};
  assign fcs_bytes = fcs;
  assign wire_byte = line_check ? fcs_bytes[line_index] : line_byte;

  // Start the pins' input registers at zero and clear them without a clock edge, so that the
  // ODDRX1F cells send idle at the first tx_clk edge after power-up or after a stopped clock.
  logic [4:0] pin_rise = '0;
  logic [4:0] pin_fall = '0;

  // register the pins' inputs, TX_ER is never asserted
  always_ff @(posedge tx_clock or posedge tx_reset)
    if (tx_reset) begin
      pin_rise <= '0;
      pin_fall <= '0;
    end else begin
      pin_rise <= {line_enable, wire_byte[3:0]};
      pin_fall <= {line_enable, wire_byte[7:4]};
    end

  assign rise = pin_rise;
  assign fall = pin_fall;

endmodule
