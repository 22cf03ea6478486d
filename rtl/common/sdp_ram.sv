// Simple dual-port block RAM
module sdp_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic write_clock,
  input  logic write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic read_clock,
  input  logic read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge write_clock)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge read_clock)
    if (read_enable) read_data <= memory[read_address];

endmodule
