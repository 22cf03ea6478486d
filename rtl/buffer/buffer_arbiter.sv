// Round-robin arbiter
module buffer_arbiter #(
  parameter int REQUESTERS = 8,
  parameter bit KEEP_PREFIXES = 1'b0
) (
  input  logic clock,
  input  logic reset,
  input  logic [REQUESTERS-1:0] request,
  input  logic enable,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] above_last;
  logic [REQUESTERS-1:0] masked_below;
  logic [REQUESTERS-1:0] plain_below;
  logic [REQUESTERS-1:0] masked_first;
  logic [REQUESTERS-1:0] plain_first;
  logic masked_seen;
  logic plain_seen;

  // find the first request above the last grant, and the first of all
  always_comb begin
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      masked_below[index] = masked_seen;
      plain_below[index] = plain_seen;
      masked_first[index] = request[index] && above_last[index] && !masked_seen;
      plain_first[index] = request[index] && !plain_seen;
      masked_seen = masked_seen || (request[index] && above_last[index]);
      plain_seen = plain_seen || request[index];
    end
  end

  assign grant = !enable ? '0 : masked_seen ? masked_first : plain_first;

  // Move the priority past the winner. The requests below the winner are the same
  // prefix that picked it, so the update does not wait for the grant.
  if (KEEP_PREFIXES) begin : kept
    // Keep the prefixes as nets of their own. With many requesters synthesis otherwise forms
    // the update from the grant, which puts a second prefix chain behind the first.
    (* keep *) logic [REQUESTERS-1:0] masked_kept, plain_kept;
    (* keep *) logic masked_seen_kept, plain_seen_kept;

    assign masked_kept = masked_below;
    assign plain_kept = plain_below;
    assign masked_seen_kept = masked_seen;
    assign plain_seen_kept = plain_seen;

    always_ff @(posedge clock)
      if (reset) above_last <= '1;
      else if (enable && plain_seen_kept) above_last <= masked_seen_kept ? masked_kept : plain_kept;
  end else begin : shared
    always_ff @(posedge clock)
      if (reset) above_last <= '1;
      else if (enable && plain_seen) above_last <= masked_seen ? masked_below : plain_below;
  end

endmodule
