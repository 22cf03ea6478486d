// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic async_reset,
  output logic reset
);

  logic [STAGES-1:0] chain = '1;

  // Assert at once and release on the third edge. Keep every instance apart, so that the FIFOs
  // of different ports do not share one hold net across the die.
  (* keep *) always_ff @(posedge clock or posedge async_reset)
    if (async_reset) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};

  assign reset = chain[STAGES-1];

endmodule
