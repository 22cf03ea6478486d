// Local reset copy
module reset_copy #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_in,
  output logic reset
);

  logic [STAGES:0] chain;

  assign chain[0] = reset_in;

  // Register the reset in flops that yosys must not merge with another copy's, so that each
  // unit keeps a reset net of its own.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : stages
    (* keep *) always_ff @(posedge clock)
      chain[stage] <= chain[stage-1];
  end

  assign reset = chain[STAGES];

endmodule
