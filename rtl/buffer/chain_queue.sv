// Short chain queue in distributed RAM
module chain_queue #(
  parameter int WIDTH = 17,
  parameter int DEPTH = 16,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int LEVEL_BITS = $clog2(DEPTH + 1)
) (
  input  logic clock,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [LEVEL_BITS-1:0] level
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0] next_level;

  assign head = entries[read_pointer];
  assign next_level = level + LEVEL_BITS'(push) - LEVEL_BITS'(pop);

  always_ff @(posedge clock)
    if (push) entries[write_pointer] <= push_data;

  always_ff @(posedge clock) begin
    if (push) write_pointer <= write_pointer + 1'b1;
    if (pop) read_pointer <= read_pointer + 1'b1;
    level <= next_level;
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset) begin
      if (pop) assert (level != '0) else $error("chain_queue: pop when empty");
      if (push) assert (level < LEVEL_BITS'(DEPTH) || pop) else $error("chain_queue: push when full");
    end
`endif

endmodule
