// Level synchronizer
module bit_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clock,
  input  logic reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_meta;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      first_meta <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      first_meta <= data_in;
      data_out <= first_meta;
    end

endmodule
