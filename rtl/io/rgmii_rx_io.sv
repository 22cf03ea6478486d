// RGMII receive pins
module rgmii_rx_io #(
  parameter int DELAY_VALUE = 0
) (
  input  logic rx_clock,
  input  logic rx_ctl_pin,
  input  logic [3:0] rxd_pin,
  output logic [4:0] rise,
  output logic [4:0] fall
);

  logic [4:0] pins, delayed;
  assign pins = {rx_ctl_pin, rxd_pin};

  // delay data against the RXC insertion delay, then capture both edges
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : lane
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_VALUE)) delay (
      .A(pins[bit_index]), .Z(delayed[bit_index]));
    IDDRX1F capture (
      .D(delayed[bit_index]), .SCLK(rx_clock), .RST(1'b0), .Q0(rise[bit_index]), .Q1(fall[bit_index]));
  end

endmodule
