// Punt path testbench top
module punt_system
  import router_pkg::*;
  import router_regs_pkg::PUNT_RATE_BITS;
  import router_regs_pkg::PUNT_BURST_BITS;
(
  input  logic clock,
  input  logic reset,
  output logic ready,
  output logic [CELL_BITS-1:0] free_cells,

  // parsers
  input  logic [PORTS-1:0] alloc_valid,
  output logic [PORTS-1:0] alloc_ready,
  input  logic [PORTS-1:0] alloc_first,
  input  cell_t [PORTS-1:0] alloc_previous,
  output cell_t alloc_cell,
  output logic alloc_empty,
  input  logic [PORTS-1:0] write_valid,
  output logic [PORTS-1:0] write_ready,
  input  cell_t [PORTS-1:0] write_cell,
  input  logic [PORTS-1:0] write_half,
  input  logic [PORTS-1:0][1:0] write_quarter,
  input  logic [PORTS-1:0][QUARTER_BITS-1:0] write_data,
  input  logic [PORTS-1:0] abort_valid,
  output logic [PORTS-1:0] abort_ready,
  input  cell_t [PORTS-1:0] abort_head,
  input  cell_count_t [PORTS-1:0] abort_cells,
  input  logic [PORTS-1:0] punt_valid,
  input  punt_request_t [PORTS-1:0] punt_request,
  output logic [PORTS-1:0] punt_ready,
  output punt_outcome_t punt_outcome,

  // readers
  input  logic [PORTS-1:0] read_valid,
  output logic [PORTS-1:0] read_ready,
  input  cell_t [PORTS-1:0] read_cell,
  input  logic [PORTS-1:0] read_half,
  output logic [PORTS-1:0] response_valid,
  output port_t response_reader,
  output logic [ROW_BITS/64-1:0] response_uncorrectable,
  input  logic [PORTS-1:0] link_valid,
  output logic [PORTS-1:0] link_ready,
  input  cell_t [PORTS-1:0] link_cell,
  output logic [PORTS-1:0] link_response_valid,
  output cell_t link_response_next,

  // policers and host
  input  logic [PORTS-1:0][PUNT_RATE_BITS-1:0] rate,
  input  logic [PORTS-1:0][PUNT_BURST_BITS-1:0] burst,
  output logic [11:0] store_level,
  output logic host_ready,
  output logic [15:0] host_data,
  input  logic data_pop,
  input  logic discard,

  // engine, seen by the bench
  output logic engine_idle,
  output logic punt_response_valid,
  output logic punt_link_response_valid,
  output logic release_valid,
  output logic release_ready,
  output logic charge_return_valid,
  output cell_count_t charge_return_cells,
  output logic store_write,
  output logic [10:0] store_address,
  output logic [31:0] store_data,
  output logic store_frame_done,
  output logic free_valid,
  output logic [8:0] free_words
);

  logic frame_valid;
  punt_request_t frame;
  port_t frame_port;
  logic engine_read_valid;
  logic engine_read_ready;
  cell_t engine_read_cell;
  logic engine_read_half;
  logic [ROW_BITS-1:0] response_data;
  logic [ROW_BITS/64-1:0] response_corrected;
  logic engine_link_valid;
  logic engine_link_ready;
  cell_t engine_link_cell;
  cell_t release_head;
  cell_count_t release_cells;

  // buffer and refcounts
  cell_buffer buffer (
    .clock, .reset, .read_reset({PORTS{reset}}),
    .write_valid, .write_ready, .write_cell, .write_half, .write_quarter, .write_data,
    .read_valid, .read_ready, .read_cell, .read_half,
    .punt_read_valid(engine_read_valid), .punt_read_ready(engine_read_ready),
    .punt_read_cell(engine_read_cell), .punt_read_half(engine_read_half),
    .response_valid, .punt_response_valid, .response_reader, .response_data,
    .response_corrected, .response_uncorrectable);

  refcount_manager refcounts (
    .clock, .reset, .ready, .free_cells,
    .alloc_valid, .alloc_ready, .alloc_first, .alloc_previous, .alloc_cell, .alloc_empty,
    .admit_valid(1'b0), .admit_ready(), .admit_head('0), .admit_cells('0), .admit_copies('0),
    .admit_retired(), .admit_retired_head(),
    .release_valid('0), .release_ready(), .release_head('0), .release_cells('0), .release_copies('0),
    .charge_return(),
    .abort_valid, .abort_ready, .abort_head, .abort_cells,
    .miss_valid(1'b0), .miss_ready(), .miss_head('0), .miss_cells('0),
    .link_valid, .link_ready, .link_cell, .link_response_valid, .link_response_next,
    .punt_link_valid(engine_link_valid), .punt_link_ready(engine_link_ready),
    .punt_link_cell(engine_link_cell), .punt_link_response_valid,
    .punt_release_valid(release_valid), .punt_release_ready(release_ready),
    .punt_release_head(release_head), .punt_release_cells(release_cells));

  // punt path
  punt_handoff handoff (
    .clock, .reset,
    .request_valid(punt_valid), .request(punt_request), .answer_valid(punt_ready), .answer_outcome(punt_outcome),
    .rate, .burst,
    .frame_valid, .frame_ready(engine_idle), .frame, .frame_port,
    .charge_return_valid, .charge_return_cells, .free_valid, .free_words, .store_level);

  punt_engine engine (
    .clock, .reset,
    .frame_valid, .frame_ready(engine_idle), .frame, .frame_port,
    .read_valid(engine_read_valid), .read_ready(engine_read_ready), .read_cell(engine_read_cell),
    .read_half(engine_read_half), .read_response_valid(punt_response_valid),
    .read_response_data(response_data), .read_response_uncorrectable(response_uncorrectable),
    .link_valid(engine_link_valid), .link_ready(engine_link_ready), .link_cell(engine_link_cell),
    .link_response_valid(punt_link_response_valid), .link_response_next,
    .release_valid, .release_ready, .release_head, .release_cells,
    .charge_return_valid, .charge_return_cells,
    .store_write, .store_address, .store_data, .store_frame_done);

  punt_store store (
    .clock, .reset,
    .store_write, .store_address, .store_data, .store_frame_done,
    .ready(host_ready), .data(host_data), .data_pop, .discard, .free_valid, .free_words);

endmodule
