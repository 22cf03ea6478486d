// Simple dual-port block RAM
module sdp_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit NO_RW_CHECK = 1'b0,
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

  // A user that never reads the address it writes in the same cycle sets NO_RW_CHECK, so yosys
  // leaves out the bypass that would return the old word (about 45 LUTs and 83 flops per EBR).
  if (NO_RW_CHECK) begin : unchecked
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clock)
      if (write_enable) memory[write_address] <= write_data;

    always_ff @(posedge read_clock)
      if (read_enable) read_data <= memory[read_address];

`ifndef SYNTHESIS
    always @(posedge read_clock)
      if (read_enable && write_enable && read_address == write_address)
        $error("sdp_ram: read and write of address %0d in one cycle", read_address);
`endif
  end else begin : checked
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clock)
      if (write_enable) memory[write_address] <= write_data;

    always_ff @(posedge read_clock)
      if (read_enable) read_data <= memory[read_address];
  end

endmodule
