// Receive FIFO that shows a frame's words only once the frame can no longer be a runt
module frame_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int SHOW_WORDS = 15,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic clock,
  input  logic reset,
  // A data word (write_end low) is shown once SHOW_WORDS full words of its frame are written.
  // The word that ends a frame (write_end high) shows the frame if it is shown already, and
  // otherwise withdraws the frame's data words and is written alone in their place.
  input  logic write_valid,
  output logic write_ready,
  input  logic write_end,
  input  logic write_full,
  input  logic [WIDTH-1:0] write_data,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [ADDRESS_BITS:0] level
);

  localparam int COUNT_BITS = $clog2(SHOW_WORDS + 1);

  // write_pointer is the next free place and shown_pointer the end of the words shown to the
  // reader. While a frame is not shown, shown_pointer stays at its first data word.
  logic [ADDRESS_BITS:0] write_pointer, shown_pointer, read_pointer;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [COUNT_BITS-1:0] frame_words;
  logic shown;
  logic [WIDTH-1:0] ram_data;
  logic push, show_now, fetch, move, words_waiting, ram_valid;

  assign write_ready = (write_pointer - read_pointer) != DEPTH[ADDRESS_BITS:0];
  assign push = write_valid && write_ready;
  assign show_now = !write_end && write_full && frame_words == COUNT_BITS'(SHOW_WORDS - 1);
  assign write_address = write_end ? shown_pointer[ADDRESS_BITS-1:0] : write_pointer[ADDRESS_BITS-1:0];
  assign words_waiting = shown_pointer != read_pointer;
  assign move = ram_valid && (!read_valid || read_ready);
  assign fetch = words_waiting && (!ram_valid || move);
  assign level = write_pointer - read_pointer + {{ADDRESS_BITS{1'b0}}, ram_valid} + {{ADDRESS_BITS{1'b0}}, read_valid};

  always_ff @(posedge clock)
    if (reset) begin
      write_pointer <= '0;
      shown_pointer <= '0;
      read_pointer <= '0;
      frame_words <= '0;
      shown <= 1'b0;
      ram_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (push) begin
        if (write_end) begin
          // The end word goes to the first place after the shown words, which is the frame's
          // first data word when the frame was not shown.
          write_pointer <= shown_pointer + 1'b1;
          shown_pointer <= shown_pointer + 1'b1;
          frame_words <= '0;
          shown <= 1'b0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
          if (shown || show_now) begin
            shown_pointer <= write_pointer + 1'b1;
            shown <= 1'b1;
          end
          if (!shown) frame_words <= frame_words + 1'b1;
        end
      end
      if (fetch) read_pointer <= read_pointer + 1'b1;
      if (fetch) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end

  always_ff @(posedge clock)
    if (move) read_data <= ram_data;

  sdp_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH), .NO_RW_CHECK(1'b1)) storage (
    .write_clock(clock), .write_enable(push), .write_address,
    .write_data(write_data),
    .read_clock(clock), .read_enable(fetch), .read_address(read_pointer[ADDRESS_BITS-1:0]),
    .read_data(ram_data));

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset) begin
      assert (!shown || shown_pointer == write_pointer) else $error("frame_fifo: shown frame behind its words");
      assert ((write_pointer - shown_pointer) <= (ADDRESS_BITS + 1)'(SHOW_WORDS))
        else $error("frame_fifo: more than %0d words held back", SHOW_WORDS);
    end
`endif

endmodule
