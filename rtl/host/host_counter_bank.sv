// Counter bank with read-modify-write
module host_counter_bank #(
  parameter int DEPTH = 512,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic clock,
  input  logic reset,

  input  logic op_valid,
  input  logic [ADDRESS_BITS-1:0] op_address,
  input  logic [31:0] op_amount,
  input  logic op_write,
  input  logic op_capture,

  output logic capture_valid,
  output logic [31:0] capture_value
);

  typedef struct packed {
    logic valid;
    logic [ADDRESS_BITS-1:0] address;
    logic [31:0] amount;
    logic write;
    logic capture;
  } op_t;

  typedef struct packed {
    logic valid;
    logic [ADDRESS_BITS-1:0] address;
    logic [31:0] value;
  } result_t;

  op_t op_stage, read_stage, add_stage;
  result_t write_stage, written;
  logic [31:0] settled;
  logic [31:0] read_data, raw, base, sum;
  logic [2:0] match, add_match;

  // register the operation, so the arbiters in front need not reach the RAM address
  always_ff @(posedge clock)
    if (reset) op_stage <= '0;
    else op_stage <= {op_valid, op_address, op_amount, op_write, op_capture};

  // The RAM answers two cycles after the read address, so the three results that were written
  // or are being written in that window are forwarded in place of the RAM word.
  sdp_ram #(.WIDTH(32), .DEPTH(DEPTH)) storage (
    .write_clock(clock), .write_enable(write_stage.valid), .write_address(write_stage.address),
    .write_data(write_stage.value),
    .read_clock(clock), .read_enable(1'b1), .read_address(op_stage.address), .read_data(read_data));

  // compare one stage early
  always_comb begin
    match[0] = add_stage.valid && add_stage.address == read_stage.address;
    match[1] = write_stage.valid && write_stage.address == read_stage.address;
    match[2] = written.valid && written.address == read_stage.address;
  end

  always_comb begin
    if (add_match[0]) base = write_stage.value;
    else if (add_match[1]) base = written.value;
    else if (add_match[2]) base = settled;
    else base = raw;
    sum = add_stage.write ? add_stage.amount : base + add_stage.amount;
  end

  always_ff @(posedge clock)
    if (reset) begin
      read_stage <= '0;
      add_stage <= '0;
      write_stage <= '0;
      written <= '0;
      settled <= '0;
      add_match <= '0;
      capture_valid <= 1'b0;
    end else begin
      read_stage <= op_stage;
      add_stage <= read_stage;
      add_match <= read_stage.valid ? match : '0;
      raw <= read_data;
      write_stage <= {add_stage.valid, add_stage.address, sum};
      written <= write_stage;
      settled <= written.value;
      capture_valid <= add_stage.valid && add_stage.capture;
    end

  always_ff @(posedge clock)
    if (add_stage.valid && add_stage.capture) capture_value <= sum;

endmodule
