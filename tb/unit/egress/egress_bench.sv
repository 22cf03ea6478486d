// Egress unit with the inject engine
module egress_bench
  import router_pkg::*;
(
  input  logic clock,
  input  logic reset,

  // bundle words from dispatch
  input  logic [PORTS-1:0] queue_write,
  input  bundle_t [PORTS-1:0] queue_word,
  input  logic queue_mark,
  input  logic admit_retired,

  // link state
  input  logic [PORTS-1:0] link_up,
  output logic [PORTS-1:0] queue_flushing,
  output logic [PORTS-1:0] port_flushing,

  // egress copy of the interface records
  input  logic record_write_valid,
  output logic record_write_ready,
  input  logic record_write_epoch,
  input  leg_t record_write_index,
  input  interface_record_t record_write_data,
  input  outer_tag_t record_write_outer,
  input  logic [15:0] record_write_tpid,

  // cell buffer read port
  output logic [PORTS-1:0] row_read_valid,
  input  logic [PORTS-1:0] row_read_ready,
  output cell_t [PORTS-1:0] row_read_cell,
  output logic [PORTS-1:0] row_read_half,
  input  logic [PORTS-1:0] row_response_valid,
  input  logic [ROW_BITS-1:0] row_response_data,
  input  logic [ROW_BITS/64-1:0] row_response_uncorrectable,

  // link table reads
  output logic [PORTS-1:0] link_read_valid,
  input  logic [PORTS-1:0] link_read_ready,
  output cell_t [PORTS-1:0] link_read_cell,
  input  logic [PORTS-1:0] link_response_valid,
  input  cell_t link_response_next,

  // RELEASE and charge
  output logic [PORTS-1:0] release_valid,
  input  logic [PORTS-1:0] release_ready,
  output cell_t [PORTS-1:0] release_head,
  output cell_count_t [PORTS-1:0] release_cells,
  output logic [PORTS-1:0][3:0] release_copies,
  output logic [PORTS-1:0] release_epoch,
  output logic [PORTS-1:0] charge_valid,

  // transmit FIFOs
  output logic [PORTS-1:0] tx_valid,
  input  logic [PORTS-1:0] tx_ready,
  output tx_word_t [PORTS-1:0] tx_word,
  input  logic [PORTS-1:0] tx_held,
  input  logic [PORTS-1:0][9:0] tx_level,

  // inject registers and the record commit's drain
  input  logic inject_length_write,
  input  logic inject_data_write,
  input  logic inject_ports_write,
  input  logic inject_command_write,
  input  logic [15:0] inject_write_data,
  input  logic draining,
  output logic [10:0] inject_length,
  output logic [PORTS-1:0] inject_ports,
  output logic inject_busy,
  output logic inject_aborted,
  output logic inject_refused,
  output logic [PORTS-1:0] inject_dropped,
  output logic [PORTS-1:0] inject_grant,

  // counter events
  output logic [PORTS-1:0] sent_valid,
  output leg_t [PORTS-1:0] sent_interface,
  output logic [PORTS-1:0][10:0] sent_bytes,
  output logic [PORTS-1:0] flushed_valid,
  output leg_t [PORTS-1:0] flushed_interface,
  input  logic [PORTS-1:0] flushed_ready,
  output logic [PORTS-1:0] aborted,
  output logic [PORTS-1:0] corrupted,
  output logic [PORTS-1:0] inject_sent_valid,
  output logic [PORTS-1:0][10:0] inject_sent_bytes,
  output logic [PORTS-1:0] inject_dropped_valid
);

  // engine to readers, wired as in the core
  length_t grant_length;
  logic [PORTS-1:0] done_valid, done_dropped, done_cut, buffer_read;
  logic [PORTS-1:0][8:0] buffer_address;
  logic [31:0] buffer_data;

  egress readers (
    .clock, .reset,
    .queue_write, .queue_word, .queue_mark, .admit_retired,
    .link_up, .queue_flushing, .port_flushing,
    .record_write_valid, .record_write_ready, .record_write_epoch, .record_write_index,
    .record_write_data, .record_write_outer, .record_write_tpid,
    .row_read_valid, .row_read_ready, .row_read_cell, .row_read_half,
    .row_response_valid, .row_response_data, .row_response_uncorrectable,
    .link_read_valid, .link_read_ready, .link_read_cell, .link_response_valid, .link_response_next,
    .release_valid, .release_ready, .release_head, .release_cells, .release_copies, .release_epoch,
    .charge_valid,
    .tx_valid, .tx_ready, .tx_word, .tx_held, .tx_level,
    .inject_grant, .inject_hold(draining), .inject_length(grant_length),
    .inject_done_valid(done_valid), .inject_done_dropped(done_dropped), .inject_done_cut(done_cut),
    .inject_read(buffer_read), .inject_address(buffer_address), .inject_data(buffer_data),
    .sent_valid, .sent_interface, .sent_bytes, .flushed_valid, .flushed_interface, .flushed_ready,
    .aborted, .corrupted,
    .inject_sent_valid, .inject_sent_bytes, .inject_dropped_valid);

  inject_engine injector (
    .clock, .reset,
    .length_write(inject_length_write), .data_write(inject_data_write), .ports_write(inject_ports_write),
    .command_write(inject_command_write), .write_data(inject_write_data),
    .length(inject_length), .ports(inject_ports), .busy(inject_busy), .aborted(inject_aborted),
    .refused(inject_refused), .dropped(inject_dropped), .draining,
    .grant(inject_grant), .grant_length,
    .done_valid, .done_dropped, .done_cut,
    .buffer_read, .buffer_address, .buffer_data);

endmodule
