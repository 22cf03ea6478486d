// Router core
module router_core
  import router_pkg::*;
(
  input  logic core_clock,
  input  logic core_reset,
  input  logic sram_clock,
  input  logic sram_reset,
  input  logic tx_clock,
  input  logic [7:0] tx_reset,
  input  logic [7:0] rx_clock,
  input  logic [7:0] rx_reset,
  input  logic host_clock,
  input  logic host_reset,
  input  logic core_pll_locked,
  input  logic tx_pll_locked,

  output logic core_reset_request,
  output logic sram_reset_request,
  output logic tx_reset_request,
  output logic [7:0] rx_reset_request,
  output logic [7:0] rx_clock_lost,

  input  logic [7:0][4:0] rx_rise,
  input  logic [7:0][4:0] rx_fall,
  output logic [7:0][4:0] tx_rise,
  output logic [7:0][4:0] tx_fall,

  output logic [18:0] sram_address,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld_n,
  output logic sram_oe_n,
  output logic [71:0] sram_write_data,
  output logic sram_drive,
  input  logic [71:0] sram_read_data,

  input  logic [15:0] host_ad_in,
  output logic [15:0] host_ad_out,
  output logic host_ad_drive,
  input  logic host_ale,
  input  logic host_cs_n,
  input  logic host_wr_n,
  input  logic host_rd_n,
  output logic host_wait_n,
  output logic host_irq_n,

  output logic [1:0] mdc,
  output logic [1:0] mdio_out,
  output logic [1:0] mdio_drive,
  input  logic [1:0] mdio_in,
  output logic [7:0] phy_reset_n,
  input  logic [1:0] phy_irq_n
);

  localparam int RECEIVE_SOURCES = PORTS + 1;

  // port control from the host
  logic [PORTS-1:0] port_enable, port_link_up, port_flushing, queue_flushing;
  vlan_t [PORTS-1:0] port_pvid;
  logic [PORTS-1:0][8:0] port_charge;

  // receive MAC to parser
  logic [PORTS-1:0] rx_word_valid, rx_word_ready, rx_word_held;
  rx_word_t [PORTS-1:0] rx_word;

  // parser to cell buffer, refcount manager and lookup
  logic [PORTS-1:0] row_valid, row_ready, row_half;
  cell_t [PORTS-1:0] row_cell;
  logic [PORTS-1:0][1:0] row_quarter;
  logic [PORTS-1:0][QUARTER_BITS-1:0] row_data;
  logic [PORTS-1:0] alloc_valid, alloc_ready, alloc_first;
  cell_t [PORTS-1:0] alloc_previous;
  cell_t alloc_cell;
  logic alloc_empty;
  logic [PORTS-1:0] abort_valid, abort_ready;
  cell_t [PORTS-1:0] abort_head;
  cell_count_t [PORTS-1:0] abort_cells;
  logic [PORTS-1:0] request_valid, request_ready;
  packet_context_t [PORTS-1:0] request_context;

  // parser to punt hand-off
  logic [PORTS-1:0][2:0] punt_enable;
  logic [PORTS-1:0] punt_valid, punt_ready;
  punt_request_t [PORTS-1:0] punt_request;
  punt_outcome_t punt_outcome;

  // counter events of the receive side
  logic [RECEIVE_SOURCES-1:0] event_valid;
  logic [RECEIVE_SOURCES-1:0][5:0] event_kind;
  logic [RECEIVE_SOURCES-1:0][7:0] event_index;
  logic [RECEIVE_SOURCES-1:0][15:0] event_amount;

  // egress to transmit MAC
  logic [PORTS-1:0] tx_valid, tx_ready, tx_held;
  tx_word_t [PORTS-1:0] tx_word;
  logic [PORTS-1:0][9:0] tx_level;

  // Give each unit its own copy of the core reset, two cycles behind it, so that no reset net
  // spans the die and every unit leaves reset in the same cycle. The fan-out unit takes a
  // one-stage copy and registers it once more for each of its parts. The MAC FIFOs take
  // core_reset itself, because they must hold their other side without a core clock.
  logic lookup_reset, dispatch_reset, buffer_reset, refcount_reset, egress_reset, host_unit_reset, glue_reset;

  reset_copy lookup_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(lookup_reset));
  reset_copy #(.STAGES(1)) dispatch_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(dispatch_reset));
  reset_copy buffer_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(buffer_reset));

  // one copy more for each read port of the cell buffer, placed by its reader
  logic [PORTS-1:0] buffer_read_reset;

  for (genvar port = 0; port < PORTS; port++) begin : buffer_read_resets
    reset_copy buffer_read_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(buffer_read_reset[port]));
  end
  reset_copy refcount_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(refcount_reset));
  reset_copy egress_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(egress_reset));
  reset_copy host_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(host_unit_reset));
  reset_copy glue_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(glue_reset));

  logic punt_reset, inject_reset;

  reset_copy punt_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(punt_reset));
  reset_copy inject_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(inject_reset));

  // receive and transmit per port
  localparam int LOST_TIMEOUT_CYCLES = 90;

  logic [PORTS-1:0] link_lost, status_lost;

  for (genvar port = 0; port < PORTS; port++) begin : port_path
    length_t count_amount;
    logic port_reset;

    reset_copy port_reset_copy (.clock(core_clock), .reset_in(core_reset), .reset(port_reset));

    // The monitor stands apart from the units that use its flag, so each of them takes its own
    // copy from a register placed beside it. The monitor times out a cycle early to make up for
    // that register, so every unit still sees the loss 90 cycles after the last toggle.
    logic monitor_lost, parser_lost;

    clock_monitor #(.TIMEOUT_CYCLES(LOST_TIMEOUT_CYCLES - 1)) monitor (
      .watched_clock(rx_clock[port]), .clock(core_clock), .reset(port_reset), .lost(monitor_lost));

    // copy the flag once per consumer
    (* keep *) always_ff @(posedge core_clock)
      if (port_reset) parser_lost <= 1'b1;
      else parser_lost <= monitor_lost;

    (* keep *) always_ff @(posedge core_clock)
      if (port_reset) link_lost[port] <= 1'b1;
      else link_lost[port] <= monitor_lost;

    (* keep *) always_ff @(posedge core_clock)
      if (port_reset) status_lost[port] <= 1'b1;
      else status_lost[port] <= monitor_lost;

    (* keep *) always_ff @(posedge core_clock)
      if (port_reset) rx_clock_lost[port] <= 1'b1;
      else rx_clock_lost[port] <= monitor_lost;

    mac_rx receive (
      .rx_clock(rx_clock[port]), .rx_reset(rx_reset[port]), .rise(rx_rise[port]), .fall(rx_fall[port]),
      .core_clock, .core_reset, .word_valid(rx_word_valid[port]), .word_ready(rx_word_ready[port]),
      .word(rx_word[port]), .held(rx_word_held[port]));

    ingress_parser #(.PORT(port)) parser (
      .clock(core_clock), .reset(port_reset),
      .port_enable(port_enable[port]), .pvid(port_pvid[port]), .port_lost(parser_lost),
      .word_valid(rx_word_valid[port]), .word_ready(rx_word_ready[port]), .word(rx_word[port]),
      .word_held(rx_word_held[port]),
      .row_valid(row_valid[port]), .row_ready(row_ready[port]), .row_cell(row_cell[port]),
      .row_half(row_half[port]), .row_quarter(row_quarter[port]), .row_data(row_data[port]),
      .alloc_valid(alloc_valid[port]), .alloc_ready(alloc_ready[port]), .alloc_first(alloc_first[port]),
      .alloc_previous(alloc_previous[port]), .alloc_cell, .alloc_empty,
      .abort_valid(abort_valid[port]), .abort_ready(abort_ready[port]), .abort_head(abort_head[port]),
      .abort_cells(abort_cells[port]),
      .request_valid(request_valid[port]), .request_ready(request_ready[port]),
      .request_context(request_context[port]),
      .punt_enable(punt_enable[port]), .punt_valid(punt_valid[port]), .punt_ready(punt_ready[port]),
      .punt_outcome, .punt_request(punt_request[port]),
      .count_valid(event_valid[port]), .count_kind(event_kind[port]), .count_amount);

    assign event_index[port] = 8'(port);
    assign event_amount[port] = 16'(count_amount);

    mac_tx transmit (
      .core_clock, .core_reset, .word_valid(tx_valid[port]), .word_ready(tx_ready[port]), .word(tx_word[port]),
      .held(tx_held[port]), .write_level(tx_level[port]), .tx_clock, .tx_reset(tx_reset[port]),
      .rise(tx_rise[port]), .fall(tx_fall[port]));
  end

  // group lookup
  logic hit_valid, hit_ready;
  packet_context_t hit_context;
  entry_control_t hit_control;
  leg_t [LEGS-1:0] hit_legs;
  logic miss_valid, miss_ready;
  cell_t miss_head;
  cell_count_t miss_cells;
  port_t lookup_count_port;
  logic lookup_discard, lookup_corrected;
  logic table_write_valid, table_write_ready, table_read_valid, table_read_ready, table_read_done, table_ready;
  logic [H2_BITS-1:0] table_write_index, table_read_index;
  displacement_t table_write_data, table_read_data;
  logic stage_write, entry_command_write;
  logic [4:0] stage_address, stage_read_address;
  logic [15:0] stage_write_data, stage_read_data;
  logic [1:0] entry_command_data;
  logic entry_busy, entry_interrupted, entry_uncorrectable, entry_corrected, entry_done;

  lookup_unit lookup (
    .clock(core_clock), .reset(lookup_reset), .sram_clock, .sram_reset,
    .request_valid, .request_ready, .request_context,
    .hit_valid, .hit_ready, .hit_context, .hit_control, .hit_legs,
    .abort_valid(miss_valid), .abort_ready(miss_ready), .abort_head(miss_head), .abort_cells(miss_cells),
    .count_valid(event_valid[PORTS]), .count_kind(event_kind[PORTS]), .count_port(lookup_count_port),
    .discard_event(lookup_discard), .corrected_event(lookup_corrected),
    .table_write_valid, .table_write_ready, .table_write_index, .table_write_data,
    .table_read_valid, .table_read_ready, .table_read_index, .table_read_done, .table_read_data, .table_ready,
    .stage_write, .stage_address, .stage_write_data, .stage_read_address, .stage_read_data,
    .command_write(entry_command_write), .command_data(entry_command_data),
    .entry_busy, .entry_interrupted, .entry_uncorrectable, .entry_corrected, .entry_done,
    .sram_address, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_write_data, .sram_drive,
    .sram_read_data);

  assign event_index[PORTS] = 8'(lookup_count_port);
  assign event_amount[PORTS] = 16'd1;

  // Leave these outputs open on purpose. The refcount manager returns every charge, the queues
  // retire admissions in order, the host waits on the drained flags and each reader has its own
  // response strobe.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0] charge_valid;
  cell_t admit_retired_head;
  logic [1:0][fanout_pkg::OUTSTANDING_BITS-1:0] epoch_outstanding;
  port_t buffer_response_reader;
  /* verilator lint_on UNUSEDSIGNAL */

  // leg evaluation, compaction and dispatch
  logic record_valid, record_ready, record_switch_epoch;
  leg_t record_index;
  interface_record_t record_data;
  logic [PORTS-1:0] queue_write;
  bundle_t [PORTS-1:0] queue_word;
  logic queue_mark;
  logic [PORTS-1:0] release_valid, release_ready, release_epoch;
  cell_t [PORTS-1:0] release_head;
  cell_count_t [PORTS-1:0] release_cells;
  logic [PORTS-1:0][3:0] release_copies;
  logic [PORTS-1:0][8:0] charge_return;
  logic admit_valid, admit_ready, admit_retired;
  cell_t admit_head;
  cell_count_t admit_cells;
  logic [5:0] admit_copies;
  logic active_epoch;
  logic [1:0] epoch_drained;
  logic counter_valid, counter_ready, result_valid;
  logic [4:0] counter_kind;
  leg_t counter_index;
  logic [31:0] result_value;

  // count a release for the epoch only when the refcount manager takes it
  logic [PORTS-1:0] release_taken;
  assign release_taken = release_valid & release_ready;

  fanout dispatch (
    .clock(core_clock), .reset(dispatch_reset),
    .packet_valid(hit_valid), .packet_ready(hit_ready), .packet_context(hit_context),
    .packet_control(hit_control), .packet_legs(hit_legs),
    .record_valid, .record_ready, .record_index, .record_data, .record_switch_epoch,
    .queue_flushing, .queue_write, .queue_word, .queue_mark,
    .release_valid(release_taken), .release_copies, .release_epoch, .charge_return,
    .port_charge,
    .admit_valid, .admit_ready, .admit_head, .admit_cells, .admit_copies,
    .active_epoch, .epoch_outstanding, .epoch_drained,
    .counter_valid, .counter_ready, .counter_kind, .counter_index, .result_valid, .result_value);

  // cell buffer and refcount manager
  logic [PORTS-1:0] buffer_read_valid, buffer_read_ready, buffer_read_half, buffer_response_valid;
  cell_t [PORTS-1:0] buffer_read_cell;
  logic [ROW_BITS-1:0] buffer_response_data;
  logic [ROW_BITS/64-1:0] buffer_response_corrected, buffer_response_uncorrectable;
  logic [PORTS-1:0] link_read_valid, link_read_ready, link_response_valid;
  cell_t [PORTS-1:0] link_read_cell;
  cell_t link_response_next;
  logic punt_read_valid, punt_read_ready, punt_read_half, punt_response_valid;
  cell_t punt_read_cell;
  logic punt_link_valid, punt_link_ready, punt_link_response_valid;
  cell_t punt_link_cell;
  logic punt_release_valid, punt_release_ready;
  cell_t punt_release_head;
  cell_count_t punt_release_cells;
  logic buffer_ready;
  logic [CELL_BITS-1:0] free_cells;

  cell_buffer buffer (
    .clock(core_clock), .reset(buffer_reset), .read_reset(buffer_read_reset),
    .write_valid(row_valid), .write_ready(row_ready), .write_cell(row_cell), .write_half(row_half),
    .write_quarter(row_quarter), .write_data(row_data),
    .read_valid(buffer_read_valid), .read_ready(buffer_read_ready), .read_cell(buffer_read_cell),
    .read_half(buffer_read_half),
    .response_valid(buffer_response_valid), .response_reader(buffer_response_reader),
    .response_data(buffer_response_data), .response_corrected(buffer_response_corrected),
    .response_uncorrectable(buffer_response_uncorrectable),
    .punt_read_valid, .punt_read_ready, .punt_read_cell, .punt_read_half, .punt_response_valid);

  refcount_manager refcount (
    .clock(core_clock), .reset(refcount_reset), .ready(buffer_ready), .free_cells,
    .alloc_valid, .alloc_ready, .alloc_first, .alloc_previous, .alloc_cell, .alloc_empty,
    .admit_valid, .admit_ready, .admit_head, .admit_cells, .admit_copies, .admit_retired, .admit_retired_head,
    .release_valid, .release_ready, .release_head, .release_cells, .release_copies, .charge_return,
    .abort_valid, .abort_ready, .abort_head, .abort_cells,
    .miss_valid, .miss_ready, .miss_head, .miss_cells,
    .link_valid(link_read_valid), .link_ready(link_read_ready), .link_cell(link_read_cell),
    .link_response_valid, .link_response_next,
    .punt_link_valid, .punt_link_ready, .punt_link_cell, .punt_link_response_valid,
    .punt_release_valid, .punt_release_ready, .punt_release_head, .punt_release_cells);

  // punt hand-off, engine and store
  logic punt_frame_valid, punt_frame_ready;
  punt_request_t punt_frame;
  port_t punt_frame_port;
  logic punt_charge_valid, punt_free_valid, punt_store_write, punt_frame_done;
  cell_count_t punt_charge_cells;
  logic [8:0] punt_free_words;
  logic [11:0] punt_level;
  logic [10:0] punt_store_address;
  logic [31:0] punt_store_data;
  logic punt_data_ready, punt_data_pop, punt_discard;
  logic [15:0] punt_data;
  logic [PORTS-1:0][router_regs_pkg::PUNT_RATE_BITS-1:0] punt_rate;
  logic [PORTS-1:0][router_regs_pkg::PUNT_BURST_BITS-1:0] punt_burst;

  punt_handoff handoff (
    .clock(core_clock), .reset(punt_reset),
    .request_valid(punt_valid), .request(punt_request), .answer_valid(punt_ready), .answer_outcome(punt_outcome),
    .rate(punt_rate), .burst(punt_burst),
    .frame_valid(punt_frame_valid), .frame_ready(punt_frame_ready), .frame(punt_frame), .frame_port(punt_frame_port),
    .charge_return_valid(punt_charge_valid), .charge_return_cells(punt_charge_cells),
    .free_valid(punt_free_valid), .free_words(punt_free_words), .store_level(punt_level));

  punt_engine engine (
    .clock(core_clock), .reset(punt_reset),
    .frame_valid(punt_frame_valid), .frame_ready(punt_frame_ready), .frame(punt_frame), .frame_port(punt_frame_port),
    .read_valid(punt_read_valid), .read_ready(punt_read_ready), .read_cell(punt_read_cell), .read_half(punt_read_half),
    .read_response_valid(punt_response_valid), .read_response_data(buffer_response_data),
    .read_response_uncorrectable(buffer_response_uncorrectable),
    .link_valid(punt_link_valid), .link_ready(punt_link_ready), .link_cell(punt_link_cell),
    .link_response_valid(punt_link_response_valid), .link_response_next,
    .release_valid(punt_release_valid), .release_ready(punt_release_ready), .release_head(punt_release_head),
    .release_cells(punt_release_cells),
    .charge_return_valid(punt_charge_valid), .charge_return_cells(punt_charge_cells),
    .store_write(punt_store_write), .store_address(punt_store_address), .store_data(punt_store_data),
    .store_frame_done(punt_frame_done));

  punt_store store (
    .clock(core_clock), .reset(punt_reset),
    .store_write(punt_store_write), .store_address(punt_store_address), .store_data(punt_store_data),
    .store_frame_done(punt_frame_done),
    .ready(punt_data_ready), .data(punt_data), .data_pop(punt_data_pop), .discard(punt_discard),
    .free_valid(punt_free_valid), .free_words(punt_free_words));

  // egress queues, readers and rewrite
  logic egress_record_valid, egress_record_ready, egress_record_epoch;
  leg_t egress_record_index;
  interface_record_t egress_record_data;
  outer_tag_t egress_record_outer;
  logic [15:0] egress_record_tpid;
  logic [PORTS-1:0] sent_valid, flushed_valid, flushed_ready, tx_aborted, tx_corrupted;
  leg_t [PORTS-1:0] sent_interface, flushed_interface;
  logic [PORTS-1:0][10:0] sent_bytes;

  // inject path
  logic inject_length_write, inject_data_write, inject_ports_write, inject_command_write;
  logic [15:0] inject_write_data;
  logic [10:0] inject_length, inject_grant_length;
  logic [7:0] inject_ports, inject_dropped;
  logic inject_busy, inject_aborted, inject_refused, record_draining;
  logic [PORTS-1:0] inject_grant, inject_done_valid, inject_done_dropped, inject_done_cut, inject_read;
  logic [PORTS-1:0][8:0] inject_address;
  logic [31:0] inject_data;
  logic [PORTS-1:0] inject_sent_valid, inject_dropped_valid;
  logic [PORTS-1:0][10:0] inject_sent_bytes;

  // a port whose receive clock is lost counts as down
  logic [PORTS-1:0] link_up;
  assign link_up = port_link_up & ~link_lost;

  egress readers (
    .clock(core_clock), .reset(egress_reset),
    .queue_write, .queue_word, .queue_mark, .admit_retired,
    .link_up, .queue_flushing, .port_flushing,
    .record_write_valid(egress_record_valid), .record_write_ready(egress_record_ready),
    .record_write_epoch(egress_record_epoch), .record_write_index(egress_record_index),
    .record_write_data(egress_record_data), .record_write_outer(egress_record_outer),
    .record_write_tpid(egress_record_tpid),
    .row_read_valid(buffer_read_valid), .row_read_ready(buffer_read_ready), .row_read_cell(buffer_read_cell),
    .row_read_half(buffer_read_half), .row_response_valid(buffer_response_valid),
    .row_response_data(buffer_response_data), .row_response_uncorrectable(buffer_response_uncorrectable),
    .link_read_valid, .link_read_ready, .link_read_cell, .link_response_valid, .link_response_next,
    .release_valid, .release_ready, .release_head, .release_cells, .release_copies, .release_epoch,
    .charge_valid,
    .tx_valid, .tx_ready, .tx_word, .tx_held,
    .sent_valid, .sent_interface, .sent_bytes, .flushed_valid, .flushed_interface, .flushed_ready,
    .aborted(tx_aborted), .corrupted(tx_corrupted),
    .tx_level,
    .inject_grant, .inject_hold(record_draining), .inject_length(inject_grant_length), .inject_done_valid, .inject_done_dropped,
    .inject_done_cut, .inject_read, .inject_address, .inject_data,
    .inject_sent_valid, .inject_sent_bytes, .inject_dropped_valid);

  // inject buffer and engine
  inject_engine injector (
    .clock(core_clock), .reset(inject_reset),
    .length_write(inject_length_write), .data_write(inject_data_write), .ports_write(inject_ports_write),
    .command_write(inject_command_write), .write_data(inject_write_data),
    .length(inject_length), .ports(inject_ports), .busy(inject_busy), .aborted(inject_aborted),
    .refused(inject_refused),
    .dropped(inject_dropped), .draining(record_draining),
    .grant(inject_grant), .grant_length(inject_grant_length),
    .done_valid(inject_done_valid), .done_dropped(inject_done_dropped), .done_cut(inject_done_cut),
    .buffer_read(inject_read), .buffer_address(inject_address), .buffer_data(inject_data));

  // device-wide counts of corrected and uncorrectable words
  logic [3:0][2:0] global_amount;

  always_ff @(posedge core_clock)
    if (glue_reset) global_amount <= '0;
    else begin
      global_amount[0] <= 3'(lookup_discard);
      global_amount[1] <= 3'(lookup_corrected);
      global_amount[2] <= buffer_response_valid != '0 || punt_response_valid ?
                          3'($countones(buffer_response_corrected)) : 3'd0;
      global_amount[3] <= buffer_response_valid != '0 || punt_response_valid ?
                          3'($countones(buffer_response_uncorrectable)) : 3'd0;
    end

  // host port
  logic units_ready;
  assign units_ready = table_ready && buffer_ready;

  host_port host (
    .clock(core_clock), .reset(host_unit_reset), .host_clock, .host_reset, .core_pll_locked, .tx_pll_locked,
    .sram_reset,
    .ad_in(host_ad_in), .ad_out(host_ad_out), .ad_drive(host_ad_drive), .ale(host_ale), .cs_n(host_cs_n),
    .wr_n(host_wr_n), .rd_n(host_rd_n), .wait_n(host_wait_n), .irq_n(host_irq_n),
    .core_reset_request, .sram_reset_request, .tx_reset_request, .rx_reset_request,
    .units_ready,
    .port_enable, .port_link_up, .port_pvid, .rx_clock_lost(status_lost), .rx_in_reset(rx_word_held), .port_flushing,
    .port_charge, .free_cells,
    .table_write_valid, .table_write_ready, .table_write_index, .table_write_data,
    .table_read_valid, .table_read_ready, .table_read_index, .table_read_done, .table_read_data,
    .stage_write, .stage_address, .stage_write_data, .stage_read_address, .stage_read_data,
    .entry_command_write, .entry_command_data, .entry_busy, .entry_interrupted, .entry_uncorrectable,
    .entry_corrected, .entry_done,
    .record_valid, .record_ready, .record_index, .record_data, .record_switch_epoch, .active_epoch,
    .epoch_drained,
    .egress_record_valid, .egress_record_ready, .egress_record_epoch, .egress_record_index,
    .egress_record_data, .egress_record_outer, .egress_record_tpid,
    .counter_valid, .counter_ready, .counter_kind, .counter_index, .result_valid, .result_value,
    .event_valid, .event_kind, .event_index, .event_amount,
    .sent_valid, .sent_interface, .sent_bytes, .flushed_valid, .flushed_interface, .flushed_ready,
    .aborted(tx_aborted), .corrupted(tx_corrupted),
    .global_amount,
    .punt_enable, .punt_rate, .punt_burst, .punt_ready(punt_data_ready), .punt_level, .punt_data, .punt_data_pop,
    .punt_discard,
    .inject_length_write, .inject_data_write, .inject_ports_write, .inject_command_write, .inject_write_data,
    .inject_length, .inject_ports, .inject_busy, .inject_aborted, .inject_refused, .inject_dropped,
    .inject_sent_valid, .inject_sent_bytes, .inject_dropped_valid, .record_draining,
    .mdc, .mdio_out, .mdio_drive, .mdio_in, .phy_reset_n, .phy_irq_n);

endmodule
