// RGMII transmit pins
module rgmii_tx_io (
  input  logic tx_clock,
  input  logic [4:0] rise,
  input  logic [4:0] fall,
  output logic txc_pin,
  output logic tx_ctl_pin,
  output logic [3:0] txd_pin
);

  logic [4:0] pins;
  assign {tx_ctl_pin, txd_pin} = pins;

  // forward TXC edge-aligned, the PHY adds the delay
  ODDRX1F clock_out (.SCLK(tx_clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_pin));

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : lane
    ODDRX1F data_out (
      .SCLK(tx_clock), .RST(1'b0), .D0(rise[bit_index]), .D1(fall[bit_index]), .Q(pins[bit_index]));
  end

endmodule
