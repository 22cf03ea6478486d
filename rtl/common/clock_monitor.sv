// Receive clock activity monitor
module clock_monitor #(
  parameter int TIMEOUT_CYCLES = 90
) (
  input  logic watched_clock,
  input  logic clock,
  input  logic reset,
  output logic lost
);

  // Toggle every eight cycles of the watched clock, slow enough to sample at 90 MHz. The divider
  // has no reset because its stopping is what the monitor detects.
  logic [3:0] divider = '0;

  always_ff @(posedge watched_clock)
    divider <= divider + 1'b1;

  logic toggle_sync, toggle_last;

  bit_sync toggle_synchronizer (.clock(clock), .reset(reset), .data_in(divider[3]), .data_out(toggle_sync));

  // count core cycles since the last toggle edge
  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] idle;

  always_ff @(posedge clock)
    if (reset) begin
      toggle_last <= 1'b0;
      idle <= '0;
      lost <= 1'b1;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last) begin
        idle <= '0;
        lost <= 1'b0;
      end else if (idle == TIMEOUT_CYCLES[$bits(idle)-1:0]) begin
        lost <= 1'b1;
      end else begin
        idle <= idle + 1'b1;
      end
    end

endmodule
