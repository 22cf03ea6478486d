// Synchronous FIFO
module sync_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic clock,
  input  logic reset,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [ADDRESS_BITS:0] level
);

  logic [ADDRESS_BITS:0] write_pointer, read_pointer;
  logic [WIDTH-1:0] ram_data;
  logic push, fetch, move, words_waiting, ram_valid;

  // read through a fabric register to keep the RAM output off the consumer's logic
  assign write_ready = (write_pointer - read_pointer) != DEPTH[ADDRESS_BITS:0];
  assign push = write_valid && write_ready;
  assign words_waiting = write_pointer != read_pointer;
  assign move = ram_valid && (!read_valid || read_ready);
  assign fetch = words_waiting && (!ram_valid || move);
  assign level = write_pointer - read_pointer + {{ADDRESS_BITS{1'b0}}, ram_valid} + {{ADDRESS_BITS{1'b0}}, read_valid};

  always_ff @(posedge clock)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ram_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      if (fetch) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end

  always_ff @(posedge clock)
    if (move) read_data <= ram_data;

  sdp_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH), .NO_RW_CHECK(1'b1)) storage (
    .write_clock(clock), .write_enable(push), .write_address(write_pointer[ADDRESS_BITS-1:0]),
    .write_data(write_data),
    .read_clock(clock), .read_enable(fetch), .read_address(read_pointer[ADDRESS_BITS-1:0]),
    .read_data(ram_data));

endmodule
