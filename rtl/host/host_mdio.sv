// MDIO master, clause 22
module host_mdio #(
  parameter int HALF_PERIOD = 20
) (
  input  logic clock,
  input  logic reset,

  input  logic start,
  input  logic read,
  input  logic [4:0] phy,
  input  logic [4:0] register,
  input  logic [15:0] write_data,
  output logic busy,
  output logic done,
  output logic no_response,
  output logic [15:0] read_data,

  output logic mdc,
  output logic mdio_out,
  output logic mdio_drive,
  input  logic mdio_in
);

  localparam int PERIOD = 2 * HALF_PERIOD;
  localparam int FRAME_BITS = 64;
  localparam int READ_RELEASE_BIT = 46;
  localparam int TURNAROUND_BIT = 47;
  localparam int DATA_BIT = 48;

  // Each bit period starts at the falling edge (phase HALF_PERIOD), MDC rises at phase 0, and a
  // frame ends half a period after the rising edge of bit 63.
  logic [$clog2(PERIOD)-1:0] phase;
  logic [6:0] bit_number;
  logic [FRAME_BITS-1:0] frame;
  logic reading, sample, last_cycle;

  assign sample = busy && phase == '0;
  assign last_cycle = busy && bit_number == 7'(FRAME_BITS) && phase == ($bits(phase))'(PERIOD - 1);

  always_ff @(posedge clock)
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      no_response <= 1'b0;
      read_data <= '0;
      phase <= '0;
      bit_number <= '0;
      reading <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          reading <= read;
          phase <= ($bits(phase))'(HALF_PERIOD);
          bit_number <= '0;
          frame <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register, read ? 2'b11 : 2'b10,
                    read ? 16'hFFFF : write_data};
        end
      end else begin
        phase <= (phase == ($bits(phase))'(PERIOD - 1)) ? '0 : phase + 1'b1;
        if (phase == ($bits(phase))'(HALF_PERIOD - 1)) begin
          bit_number <= bit_number + 7'd1;
          frame <= {frame[FRAME_BITS-2:0], 1'b1};
        end

        // sample one cycle before the rising edge
        if (sample && reading && bit_number == 7'(TURNAROUND_BIT)) no_response <= mdio_in;
        if (sample && reading && bit_number >= 7'(DATA_BIT)) read_data <= {read_data[14:0], mdio_in};

        if (last_cycle) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end

  assign mdc = busy && bit_number < 7'(FRAME_BITS) && phase < ($bits(phase))'(HALF_PERIOD);
  assign mdio_out = frame[FRAME_BITS-1];
  assign mdio_drive = busy && bit_number < (reading ? 7'(READ_RELEASE_BIT) : 7'(FRAME_BITS));

endmodule
