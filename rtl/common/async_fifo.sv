// Asynchronous FIFO with unit reset
module async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit READY_REGISTER = 1'b0,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic write_clock,
  input  logic write_reset,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDRESS_BITS:0] write_level,

  input  logic read_clock,
  input  logic read_reset,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,

  output logic write_held,
  output logic read_held
);

  // hold both sides while either side is in reset
  logic either_reset;
  assign either_reset = write_reset | read_reset;

  reset_sync write_hold_sync (.clock(write_clock), .async_reset(either_reset), .reset(write_held));
  reset_sync read_hold_sync (.clock(read_clock), .async_reset(either_reset), .reset(read_held));

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDRESS_BITS:0] from_gray(input logic [ADDRESS_BITS:0] gray);
    logic [ADDRESS_BITS:0] value;
    value[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index--)
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    return value;
  endfunction

  logic [ADDRESS_BITS:0] write_pointer, write_gray, read_gray_at_write, read_pointer_at_write;
  logic [ADDRESS_BITS:0] read_pointer, read_gray, write_gray_at_read;
  logic push, words_waiting, fetch;

  // write side

  bit_sync #(.WIDTH(ADDRESS_BITS + 1)) read_gray_sync (
    .clock(write_clock), .reset(write_held), .data_in(read_gray), .data_out(read_gray_at_write));

  assign read_pointer_at_write = from_gray(read_gray_at_write);
  assign write_level = write_pointer - read_pointer_at_write;

  // Register the room for the next word both with and without a push in this cycle, so that
  // the gray decode and the subtraction stay off the push and the push only picks a flag for the
  // cycle after. The flags compare gray codes against the read pointer of a cycle before, which
  // only makes them conservative. The FIFO is full when the write pointer equals the read
  // pointer with its two top gray bits inverted.
  logic [ADDRESS_BITS:0] write_gray_next, full_gray;

  assign full_gray = read_gray_at_write ^ ((ADDRESS_BITS + 1)'(3) << (ADDRESS_BITS - 1));
  assign push = write_valid && write_ready;

  // With READY_REGISTER, write_ready is a flip-flop, set at an edge only while the FIFO has room
  // for two words, the word that may be pushed in the cycle before that edge and one more. The
  // writer's ready logic then starts from a register. Back-to-back writes still fill all DEPTH
  // words, and a write after an idle cycle stops at DEPTH - 1.
  if (READY_REGISTER) begin : ready_flop
    logic room_for_two;

    always_ff @(posedge write_clock or posedge write_held)
      if (write_held) room_for_two <= 1'b0;
      else room_for_two <= write_gray != full_gray && write_gray_next != full_gray;

    assign write_ready = room_for_two;
  end else begin : ready_pick
    logic room_now, room_after_push, pushed;

    always_ff @(posedge write_clock or posedge write_held)
      if (write_held) begin
        room_now <= 1'b1;
        room_after_push <= 1'b1;
        pushed <= 1'b0;
      end else begin
        room_now <= write_gray != full_gray;
        room_after_push <= write_gray_next != full_gray;
        pushed <= push;
      end

    assign write_ready = !write_held && (pushed ? room_after_push : room_now);
  end

  always_ff @(posedge write_clock or posedge write_held)
    if (write_held) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_gray_next <= (ADDRESS_BITS + 1)'(1);
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= write_gray_next;
      write_gray_next <= to_gray(write_pointer + (ADDRESS_BITS + 1)'(2));
    end

  // read side: the block RAM output, then a fabric register
  bit_sync #(.WIDTH(ADDRESS_BITS + 1)) write_gray_sync (
    .clock(read_clock), .reset(read_held), .data_in(write_gray), .data_out(write_gray_at_read));

  // Keep the block RAM output off every consumer's logic, because its clock-to-output time alone
  // is about 4.3 ns. A word moves from the RAM output to read_data in one cycle, so one RAM read
  // and one output word are in flight and the FIFO still gives a word every cycle.
  logic [WIDTH-1:0] ram_data;
  logic ram_valid, move;

  assign words_waiting = (write_gray_at_read != to_gray(read_pointer));
  assign move = ram_valid && (!read_valid || read_ready);
  assign fetch = !read_held && words_waiting && (!ram_valid || move);

  always_ff @(posedge read_clock or posedge read_held)
    if (read_held) begin
      read_pointer <= '0;
      read_gray <= '0;
      ram_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
      if (fetch) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end

  always_ff @(posedge read_clock)
    if (move) read_data <= ram_data;

  sdp_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH), .NO_RW_CHECK(1'b1)) storage (
    .write_clock(write_clock), .write_enable(push), .write_address(write_pointer[ADDRESS_BITS-1:0]),
    .write_data(write_data),
    .read_clock(read_clock), .read_enable(fetch), .read_address(read_pointer[ADDRESS_BITS-1:0]),
    .read_data(ram_data));

endmodule
