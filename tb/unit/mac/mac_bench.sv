// Receive and transmit MAC bench top
module mac_bench
  import router_pkg::*;
(
  input  logic rx_clock,
  input  logic rx_reset,
  input  logic [4:0] rx_rise,
  input  logic [4:0] rx_fall,

  input  logic core_clock,
  input  logic core_reset,
  output logic rx_word_valid,
  input  logic rx_word_ready,
  output logic [35:0] rx_word,
  output logic rx_held,
  output logic rx_store,
  output logic [35:0] rx_store_word,
  output logic rx_write_held,
  input  logic tx_word_valid,
  output logic tx_word_ready,
  input  logic [35:0] tx_word,
  output logic tx_held,
  output logic [9:0] tx_level,

  input  logic tx_clock,
  input  logic tx_reset,
  output logic [4:0] tx_rise,
  output logic [4:0] tx_fall
);

  rx_word_t received;
  assign rx_word = received;

  mac_rx receiver (
    .rx_clock, .rx_reset, .rise(rx_rise), .fall(rx_fall),
    .core_clock, .core_reset, .word_valid(rx_word_valid), .word_ready(rx_word_ready), .word(received),
    .held(rx_held));

  // probe the receive FIFO write port
  assign rx_store = receiver.receive_fifo.push;
  assign rx_store_word = receiver.receive_fifo.write_data;

  // probe the write-side hold, whose end releases the MAC
  assign rx_write_held = receiver.write_held;

  mac_tx transmitter (
    .core_clock, .core_reset, .word_valid(tx_word_valid), .word_ready(tx_word_ready), .word(tx_word_t'(tx_word)),
    .held(tx_held), .write_level(tx_level),
    .tx_clock, .tx_reset, .rise(tx_rise), .fall(tx_fall));

endmodule
