// Round-robin arbiter
module buffer_arbiter #(
  parameter int REQUESTERS = 8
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
  always_ff @(posedge clock)
    if (reset) above_last <= '1;
    else if (enable && plain_seen) above_last <= masked_seen ? masked_below : plain_below;

endmodule
