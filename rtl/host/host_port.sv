// Host port
module host_port
  import router_pkg::*;
  import router_regs_pkg::*;
#(
  parameter int RECEIVE_SOURCES = 9,
  parameter int MDC_HALF_PERIOD = 20
) (
  input  logic clock,
  input  logic reset,
  input  logic host_clock,
  input  logic host_reset,
  input  logic core_pll_locked,
  input  logic tx_pll_locked,
  input  logic sram_reset,

  // host bus, registered in the I/O cells
  input  logic [15:0] ad_in,
  output logic [15:0] ad_out,
  output logic ad_drive,
  input  logic ale,
  input  logic cs_n,
  input  logic wr_n,
  input  logic rd_n,
  output logic wait_n,
  output logic irq_n,

  // CONTROL holds
  output logic core_reset_request,
  output logic sram_reset_request,
  output logic tx_reset_request,
  output logic [7:0] rx_reset_request,

  // start-up sweeps of the other units are done
  input  logic units_ready,

  // ports
  output logic [PORTS-1:0] port_enable,
  output logic [PORTS-1:0] port_link_up,
  output vlan_t [PORTS-1:0] port_pvid,
  input  logic [PORTS-1:0] rx_clock_lost,
  input  logic [PORTS-1:0] rx_in_reset,
  input  logic [PORTS-1:0] port_flushing,
  input  logic [PORTS-1:0][8:0] port_charge,
  input  logic [CELL_BITS-1:0] free_cells,

  // displacement table
  output logic table_write_valid,
  input  logic table_write_ready,
  output logic [H2_BITS-1:0] table_write_index,
  output displacement_t table_write_data,
  output logic table_read_valid,
  input  logic table_read_ready,
  output logic [H2_BITS-1:0] table_read_index,
  input  logic table_read_done,
  input  displacement_t table_read_data,

  // SRAM entry staging and commands
  output logic stage_write,
  output logic [4:0] stage_address,
  output logic [15:0] stage_write_data,
  output logic [4:0] stage_read_address,
  input  logic [15:0] stage_read_data,
  output logic entry_command_write,
  output logic [1:0] entry_command_data,
  input  logic entry_busy,
  input  logic entry_interrupted,
  input  logic entry_uncorrectable,
  input  logic entry_corrected,
  input  logic entry_done,

  // lane records and epochs
  output logic record_valid,
  input  logic record_ready,
  output leg_t record_index,
  output interface_record_t record_data,
  output logic record_switch_epoch,
  input  logic active_epoch,
  input  logic [1:0] epoch_drained,

  // egress records
  output logic egress_record_valid,
  input  logic egress_record_ready,
  output logic egress_record_epoch,
  output leg_t egress_record_index,
  output interface_record_t egress_record_data,
  output outer_tag_t egress_record_outer,
  output logic [15:0] egress_record_tpid,

  // banked counter folds
  output logic counter_valid,
  input  logic counter_ready,
  output logic [4:0] counter_kind,
  output leg_t counter_index,
  input  logic result_valid,
  input  logic [31:0] result_value,

  // receive counter events
  input  logic [RECEIVE_SOURCES-1:0] event_valid,
  input  logic [RECEIVE_SOURCES-1:0][5:0] event_kind,
  input  logic [RECEIVE_SOURCES-1:0][7:0] event_index,
  input  logic [RECEIVE_SOURCES-1:0][15:0] event_amount,

  // egress counter strobes
  input  logic [PORTS-1:0] sent_valid,
  input  leg_t [PORTS-1:0] sent_interface,
  input  logic [PORTS-1:0][10:0] sent_bytes,
  input  logic [PORTS-1:0] flushed_valid,
  input  leg_t [PORTS-1:0] flushed_interface,
  output logic [PORTS-1:0] flushed_ready,
  input  logic [PORTS-1:0] aborted,
  input  logic [PORTS-1:0] corrupted,
  input  logic [PORTS-1:0] inject_sent_valid,
  input  logic [PORTS-1:0][10:0] inject_sent_bytes,
  input  logic [PORTS-1:0] inject_dropped_valid,

  // device-wide counts
  input  logic [3:0][2:0] global_amount,

  // punt policers and store
  output logic [PORTS-1:0][2:0] punt_enable,
  output logic [PORTS-1:0][PUNT_RATE_BITS-1:0] punt_rate,
  output logic [PORTS-1:0][PUNT_BURST_BITS-1:0] punt_burst,
  input  logic punt_ready,
  input  logic [11:0] punt_level,
  input  logic [15:0] punt_data,
  output logic punt_data_pop,
  output logic punt_discard,

  // inject engine
  output logic inject_length_write,
  output logic inject_data_write,
  output logic inject_ports_write,
  output logic inject_command_write,
  output logic [15:0] inject_write_data,
  input  logic [10:0] inject_length,
  input  logic [7:0] inject_ports,
  input  logic inject_busy,
  input  logic inject_aborted,
  input  logic inject_refused,
  input  logic [7:0] inject_dropped,
  output logic record_draining,

  // PHY management
  output logic [1:0] mdc,
  output logic [1:0] mdio_out,
  output logic [1:0] mdio_drive,
  input  logic [1:0] mdio_in,
  output logic [PORTS-1:0] phy_reset_n,
  input  logic [1:0] phy_irq_n

);

  // handshake between the two domains
  logic request_toggle, request_write, response_toggle, core_ready, core_irq;
  logic [15:0] request_address, request_data, response_data;

  host_bus bus (
    .host_clock(host_clock), .host_reset(host_reset),
    .ad_in(ad_in), .ad_out(ad_out), .ad_drive(ad_drive), .ale(ale), .cs_n(cs_n), .wr_n(wr_n), .rd_n(rd_n),
    .wait_n(wait_n), .irq_n(irq_n),
    .core_pll_locked(core_pll_locked), .tx_pll_locked(tx_pll_locked), .sram_reset(sram_reset),
    .core_reset_request(core_reset_request), .sram_reset_request(sram_reset_request),
    .tx_reset_request(tx_reset_request), .rx_reset_request(rx_reset_request),
    .request_toggle(request_toggle), .request_address(request_address), .request_write(request_write),
    .request_data(request_data), .response_toggle(response_toggle), .response_data(response_data),
    .core_ready(core_ready), .core_irq(core_irq), .inject_busy(inject_busy));

  host_registers #(.RECEIVE_SOURCES(RECEIVE_SOURCES), .MDC_HALF_PERIOD(MDC_HALF_PERIOD)) registers (
    .request_toggle(request_toggle), .request_address(request_address), .request_write(request_write),
    .request_data(request_data), .response_toggle(response_toggle), .response_data(response_data),
    .core_ready(core_ready), .core_irq(core_irq),
    .clock(clock), .reset(reset), .units_ready(units_ready), .port_enable(port_enable),
    .port_link_up(port_link_up), .port_pvid(port_pvid), .rx_clock_lost(rx_clock_lost),
    .rx_in_reset(rx_in_reset), .port_flushing(port_flushing), .port_charge(port_charge),
    .free_cells(free_cells), .table_write_valid(table_write_valid), .table_write_ready(table_write_ready),
    .table_write_index(table_write_index), .table_write_data(table_write_data),
    .table_read_valid(table_read_valid), .table_read_ready(table_read_ready),
    .table_read_index(table_read_index), .table_read_done(table_read_done),
    .table_read_data(table_read_data), .stage_write(stage_write), .stage_address(stage_address),
    .stage_write_data(stage_write_data), .stage_read_address(stage_read_address),
    .stage_read_data(stage_read_data), .entry_command_write(entry_command_write),
    .entry_command_data(entry_command_data), .entry_busy(entry_busy), .entry_interrupted(entry_interrupted),
    .entry_uncorrectable(entry_uncorrectable), .entry_corrected(entry_corrected), .entry_done(entry_done),
    .record_valid(record_valid), .record_ready(record_ready), .record_index(record_index),
    .record_data(record_data), .record_switch_epoch(record_switch_epoch), .active_epoch(active_epoch),
    .epoch_drained(epoch_drained), .egress_record_valid(egress_record_valid),
    .egress_record_ready(egress_record_ready), .egress_record_epoch(egress_record_epoch),
    .egress_record_index(egress_record_index), .egress_record_data(egress_record_data),
    .egress_record_outer(egress_record_outer), .egress_record_tpid(egress_record_tpid),
    .counter_valid(counter_valid), .counter_ready(counter_ready), .counter_kind(counter_kind),
    .counter_index(counter_index), .result_valid(result_valid), .result_value(result_value),
    .event_valid(event_valid), .event_kind(event_kind), .event_index(event_index),
    .event_amount(event_amount), .sent_valid(sent_valid), .sent_interface(sent_interface),
    .sent_bytes(sent_bytes), .flushed_valid(flushed_valid), .flushed_interface(flushed_interface), .flushed_ready(flushed_ready),
    .aborted(aborted), .corrupted(corrupted), .inject_sent_valid(inject_sent_valid),
    .inject_sent_bytes(inject_sent_bytes), .inject_dropped_valid(inject_dropped_valid),
    .global_amount(global_amount),
    .punt_enable(punt_enable), .punt_rate(punt_rate), .punt_burst(punt_burst), .punt_ready(punt_ready),
    .punt_level(punt_level), .punt_data(punt_data), .punt_data_pop(punt_data_pop), .punt_discard(punt_discard),
    .inject_length_write(inject_length_write), .inject_data_write(inject_data_write),
    .inject_ports_write(inject_ports_write), .inject_command_write(inject_command_write),
    .inject_write_data(inject_write_data), .inject_length(inject_length), .inject_ports(inject_ports),
    .inject_busy(inject_busy), .inject_aborted(inject_aborted), .inject_refused(inject_refused), .inject_dropped(inject_dropped),
    .record_draining(record_draining),
    .mdc(mdc), .mdio_out(mdio_out),
    .mdio_drive(mdio_drive), .mdio_in(mdio_in), .phy_reset_n(phy_reset_n), .phy_irq_n(phy_irq_n));

endmodule
