// Fan-out block RAM
module fanout_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic clock,
  input  logic write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  // A read of the address being written in the same cycle is left undefined, so that yosys
  // maps the array to DP16KD without a bypass. Every user forwards its own recent writes.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clock)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge clock)
    if (read_enable) begin
      read_data <= memory[read_address];
`ifndef SYNTHESIS
      // corrupt a colliding read so that a missing forward shows up in simulation
      if (write_enable && write_address == read_address) read_data <= ~memory[read_address];
`endif
    end

endmodule
