// Bidirectional pins with every register in the I/O cell
module bidir_register #(
  parameter int WIDTH = 1,
  parameter int DELAY_VALUE = 0,
  parameter string OUTPUT_CELL = "ODDRX1F"
) (
  input  logic clock,
  input  logic reset,
  input  logic [WIDTH-1:0] out_data,
  input  logic drive,
  output logic [WIDTH-1:0] in_data,
  inout  wire  [WIDTH-1:0] pin
);

  logic [WIDTH-1:0] to_pad, release_pad, from_pad, delayed;
  (* syn_useioff = 1 *) logic [WIDTH-1:0] in_q;

  // Instantiate the enable flop and the buffer per pin, because yosys merges inferred enable
  // flops that share an input and nextpnr can then place none of them in an I/O cell.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : pin_cell
    if (OUTPUT_CELL == "OREG") begin : output_flop
      (* keep = 1, syn_useioff = 1 *)
      FD1S3DX out_register (.CK(clock), .CD(reset), .D(out_data[bit_index]), .Q(to_pad[bit_index]));
    end else begin : output_ddr
      ODDRX1F out_register (
        .SCLK(clock), .RST(reset), .D0(out_data[bit_index]), .D1(out_data[bit_index]), .Q(to_pad[bit_index]));
    end

    (* keep = 1, syn_useioff = 1 *)
    FD1S3BX release_register (.CK(clock), .PD(reset), .D(!drive), .Q(release_pad[bit_index]));

    BB buffer (.I(to_pad[bit_index]), .T(release_pad[bit_index]), .O(from_pad[bit_index]), .B(pin[bit_index]));

    if (DELAY_VALUE > 0) begin : input_delay
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_VALUE)) delay (.A(from_pad[bit_index]), .Z(delayed[bit_index]));
    end else begin : no_delay
      assign delayed[bit_index] = from_pad[bit_index];
    end
  end

  // Capture in the I/O cell. The capture flop shares the cell's one reset line with the output
  // and enable registers, so it is cleared by the same reset.
  always_ff @(posedge clock or posedge reset)
    if (reset) in_q <= '0;
    else in_q <= delayed;

  assign in_data = in_q;

endmodule
