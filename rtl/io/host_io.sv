// Host bus pins
module host_io #(
  parameter int INPUT_DELAY_VALUE = 127
) (
  input  logic host_clock,
  input  logic host_reset,

  output logic [15:0] ad_in,
  input  logic [15:0] ad_out,
  input  logic ad_drive,
  output logic ale,
  output logic cs_n,
  output logic wr_n,
  output logic rd_n,
  input  logic wait_n,
  input  logic irq_n,

  inout  wire  [15:0] host_ad_pin,
  input  logic host_ale_pin,
  input  logic host_cs_n_pin,
  input  logic host_wr_n_pin,
  input  logic host_rd_n_pin,
  output logic host_wait_n_pin,
  output logic host_irq_n_pin
);

  // delay and register the strobes in the I/O cells
  logic [3:0] strobe_pins, strobe_delayed;
  (* syn_useioff = 1 *) logic [3:0] strobe_q;
  assign strobe_pins = {host_ale_pin, host_cs_n_pin, host_wr_n_pin, host_rd_n_pin};

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : strobe
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_VALUE)) delay (
      .A(strobe_pins[bit_index]), .Z(strobe_delayed[bit_index]));
  end

  always_ff @(posedge host_clock)
    strobe_q <= strobe_delayed;

  assign {ale, cs_n, wr_n, rd_n} = strobe_q;

  // Register WAIT_N and IRQ_N in output flops of the I/O cells preset by the host reset, so both
  // pins go high while host_clk is stopped. The ODDRX1F of output_register clears to 0 instead.
  logic [1:0] status_next, status_pins;
  assign status_next = {wait_n, irq_n};

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : status_out
    (* keep = 1, syn_useioff = 1 *)
    FD1S3BX register (.CK(host_clock), .PD(host_reset), .D(status_next[bit_index]), .Q(status_pins[bit_index]));
  end

  assign {host_wait_n_pin, host_irq_n_pin} = status_pins;

  // drive AD from output flops too, and release it at once through the preset enable flops
  bidir_register #(.WIDTH(16), .DELAY_VALUE(INPUT_DELAY_VALUE), .OUTPUT_CELL("OREG")) data_pins (
    .clock(host_clock), .reset(host_reset), .out_data(ad_out), .drive(ad_drive), .in_data(ad_in), .pin(host_ad_pin));

endmodule
