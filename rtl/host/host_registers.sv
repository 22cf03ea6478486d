// Core-domain registers
module host_registers
  import router_pkg::*;
  import router_regs_pkg::*;
#(
  parameter int RECEIVE_SOURCES = 9,
  parameter int MDC_HALF_PERIOD = 20
) (
  input  logic clock,
  input  logic reset,

  // request handshake from the host domain
  input  logic request_toggle,
  input  logic [15:0] request_address,
  input  logic request_write,
  input  logic [15:0] request_data,
  output logic response_toggle,
  output logic [15:0] response_data,
  output logic core_ready,
  output logic core_irq,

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

  // banked counter folds
  output logic counter_valid,
  input  logic counter_ready,
  output logic [4:0] counter_kind,
  output leg_t counter_index,
  input  logic result_valid,
  input  logic [31:0] result_value,

  // counter events
  input  logic [RECEIVE_SOURCES-1:0] event_valid,
  input  logic [RECEIVE_SOURCES-1:0][4:0] event_kind,
  input  logic [RECEIVE_SOURCES-1:0][7:0] event_index,
  input  logic [RECEIVE_SOURCES-1:0][15:0] event_amount,
  input  logic [PORTS-1:0] sent_valid,
  input  leg_t [PORTS-1:0] sent_interface,
  input  logic [PORTS-1:0][10:0] sent_bytes,
  input  logic [PORTS-1:0] flushed_valid,
  input  leg_t [PORTS-1:0] flushed_interface,
  output logic [PORTS-1:0] flushed_ready,
  input  logic [PORTS-1:0] aborted,
  input  logic [PORTS-1:0] corrupted,
  input  logic [3:0][2:0] global_amount,

  // PHY management
  output logic [1:0] mdc,
  output logic [1:0] mdio_out,
  output logic [1:0] mdio_drive,
  input  logic [1:0] mdio_in,
  output logic [PORTS-1:0] phy_reset_n,
  input  logic [1:0] phy_irq_n
);

  // synchronize the request toggle
  logic toggle_sync;

  bit_sync request_toggle_sync (.clock(clock), .reset(reset), .data_in(request_toggle), .data_out(toggle_sync));

  // Neither end of the handshake is reset. The core adopts the host's toggle when its sweeps are
  // done, long after the host has refused any access that was waiting, so nothing is replayed.
  logic request_seen = 1'b0;
  logic answer_toggle = 1'b0;
  logic rebuilt;

  assign response_toggle = answer_toggle;

  // start-up sweeps
  logic counters_clearing, records_clearing, sweeps_done;

  assign sweeps_done = !counters_clearing && !records_clearing && units_ready;

  // request service
  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_DECODE,
    SERVE_STAGE_READ,
    SERVE_COUNTER,
    SERVE_ANSWER
  } serve_state_t;

  serve_state_t serve_state;
  logic [15:0] address, write_data, read_value;
  logic writing, detect, decode;

  logic table_busy;

  assign detect = core_ready && serve_state == SERVE_IDLE && !table_busy && toggle_sync != request_seen;
  assign decode = serve_state == SERVE_DECODE;

  always_ff @(posedge clock)
    if (reset) begin
      rebuilt <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (sweeps_done && !rebuilt) begin
        rebuilt <= 1'b1;
        request_seen <= toggle_sync;
        answer_toggle <= toggle_sync;
      end
      core_ready <= rebuilt;
      if (detect) request_seen <= toggle_sync;
      if (serve_state == SERVE_ANSWER) answer_toggle <= request_seen;
    end

  always_ff @(posedge clock)
    if (detect) begin
      address <= request_address;
      writing <= request_write;
      write_data <= request_data;
    end

  // address decode
  logic select_irq_status, select_irq_enable, select_phy_reset, select_free_cells;
  logic select_port_control, select_port_status, select_port_charge;
  logic select_mdio_command, select_mdio_data;
  logic select_disp_index, select_disp_low, select_disp_high;
  logic select_entry_stage, select_entry_command, select_entry_status;
  logic select_record_stage, select_record_command, select_record_status;
  logic select_counter_select, select_counter_low, select_counter_high;
  port_t port;
  logic side;

  assign port = address[2:0];
  assign side = address[0];

  always_comb begin
    select_irq_status = address == REG_IRQ_STATUS;
    select_irq_enable = address == REG_IRQ_ENABLE;
    select_phy_reset = address == REG_PHY_RESET;
    select_free_cells = address == REG_FREE_CELLS;
    select_port_control = address[15:3] == REG_PORT_CONTROL[15:3];
    select_port_status = address[15:3] == REG_PORT_STATUS[15:3];
    select_port_charge = address[15:3] == REG_PORT_CHARGE[15:3];
    select_mdio_command = address[15:1] == REG_MDIO_COMMAND[15:1];
    select_mdio_data = address[15:1] == REG_MDIO_DATA[15:1];
    select_disp_index = address == REG_DISP_INDEX;
    select_disp_low = address == REG_DISP_LOW;
    select_disp_high = address == REG_DISP_HIGH;
    select_entry_stage = address >= REG_ENTRY_WORD && address <= REG_ENTRY_BUCKET;
    select_entry_command = address == REG_ENTRY_COMMAND;
    select_entry_status = address == REG_ENTRY_STATUS;
    select_record_stage = address >= REG_RECORD_INDEX && address < REG_RECORD_COMMAND;
    select_record_command = address == REG_RECORD_COMMAND;
    select_record_status = address == REG_RECORD_STATUS;
    select_counter_select = address == REG_COUNTER_SELECT;
    select_counter_low = address == REG_COUNTER_LOW;
    select_counter_high = address == REG_COUNTER_HIGH;
  end

  logic register_write;

  assign register_write = decode && writing;

  // global and port registers
  logic [14:0] irq_status, irq_enable, irq_events;
  logic [PORTS-1:0] phy_reset;
  logic [PORTS-1:0] clock_lost_before;

  always_ff @(posedge clock)
    if (reset) begin
      irq_enable <= '0;
      phy_reset <= PHY_RESET_VALUE[PORTS-1:0];
      port_enable <= '0;
      port_link_up <= '0;
      for (int index = 0; index < PORTS; index++) port_pvid[index] <= vlan_t'(1);
    end else if (register_write) begin
      if (select_irq_enable) irq_enable <= write_data[14:0];
      if (select_phy_reset) phy_reset <= write_data[PORTS-1:0];
      if (select_port_control) begin
        port_enable[port] <= write_data[PORT_CONTROL_ENABLE];
        port_link_up[port] <= write_data[PORT_CONTROL_LINK_UP];
        port_pvid[port] <= write_data[PORT_CONTROL_PVID +: 12];
      end
    end

  assign phy_reset_n = ~phy_reset;

  // MDIO masters
  logic [1:0] mdio_busy, mdio_done, mdio_no_response, mdio_read, mdio_start;
  logic [1:0][4:0] mdio_phy, mdio_register;
  logic [1:0][15:0] mdio_data, mdio_read_data;

  always_ff @(posedge clock)
    if (reset) begin
      mdio_read <= '0;
      mdio_phy <= '0;
      mdio_register <= '0;
      mdio_data <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (mdio_done[index] && mdio_read[index]) mdio_data[index] <= mdio_read_data[index];
        if (register_write && !mdio_busy[index] && side == index[0]) begin
          if (select_mdio_command) begin
            mdio_read[index] <= write_data[MDIO_COMMAND_READ];
            mdio_phy[index] <= write_data[MDIO_COMMAND_PHY +: 5];
            mdio_register[index] <= write_data[MDIO_COMMAND_REGISTER +: 5];
          end
          if (select_mdio_data) mdio_data[index] <= write_data;
        end
      end
    end

  for (genvar index = 0; index < 2; index++) begin : mdio_sides
    assign mdio_start[index] = register_write && select_mdio_command && side == index
                               && write_data[MDIO_COMMAND_START] && !mdio_busy[index];

    host_mdio #(.HALF_PERIOD(MDC_HALF_PERIOD)) master (
      .clock(clock), .reset(reset),
      .start(mdio_start[index]), .read(write_data[MDIO_COMMAND_READ]),
      .phy(write_data[MDIO_COMMAND_PHY +: 5]), .register(write_data[MDIO_COMMAND_REGISTER +: 5]),
      .write_data(mdio_data[index]),
      .busy(mdio_busy[index]), .done(mdio_done[index]), .no_response(mdio_no_response[index]),
      .read_data(mdio_read_data[index]),
      .mdc(mdc[index]), .mdio_out(mdio_out[index]), .mdio_drive(mdio_drive[index]), .mdio_in(mdio_in[index]));
  end

  // records
  logic record_busy, record_draining, record_done;
  leg_t staged_index;
  logic [63:0] staged_record;

  host_records records (
    .clock(clock), .reset(reset), .clearing(records_clearing),
    .stage_write(register_write && select_record_stage), .stage_offset(address[2:0] - REG_RECORD_INDEX[2:0]),
    .stage_data(write_data), .staged_index(staged_index), .staged_record(staged_record),
    .command_write(register_write && select_record_command), .command_data(write_data[1:0]),
    .busy(record_busy), .draining(record_draining), .done(record_done),
    .record_valid(record_valid), .record_ready(record_ready), .record_index(record_index),
    .record_data(record_data), .record_switch_epoch(record_switch_epoch), .active_epoch(active_epoch),
    .epoch_drained(epoch_drained),
    .egress_record_valid(egress_record_valid), .egress_record_ready(egress_record_ready),
    .egress_record_epoch(egress_record_epoch), .egress_record_index(egress_record_index),
    .egress_record_data(egress_record_data));

  // counters
  logic [4:0] select_kind;
  leg_t select_index;
  logic snapshot_request, snapshot_done;
  logic [31:0] snapshot_value;
  logic [15:0] snapshot_high;

  assign snapshot_request = decode && !writing && select_counter_low;

  host_counters #(.RECEIVE_SOURCES(RECEIVE_SOURCES)) counters (
    .clock(clock), .reset(reset), .clearing(counters_clearing),
    .event_valid(event_valid), .event_kind(event_kind), .event_index(event_index), .event_amount(event_amount),
    .sent_valid(sent_valid), .sent_interface(sent_interface), .sent_bytes(sent_bytes),
    .flushed_valid(flushed_valid), .flushed_interface(flushed_interface), .flushed_ready(flushed_ready), .aborted(aborted),
    .corrupted(corrupted), .global_amount(global_amount),
    .fold_valid(counter_valid), .fold_ready(counter_ready), .fold_kind(counter_kind), .fold_index(counter_index),
    .fold_result_valid(result_valid), .fold_result_value(result_value),
    .snapshot_request(snapshot_request), .snapshot_kind(select_kind), .snapshot_index(select_index),
    .snapshot_done(snapshot_done), .snapshot_value(snapshot_value));

  always_ff @(posedge clock)
    if (reset) begin
      select_kind <= '0;
      select_index <= '0;
      snapshot_high <= '0;
    end else begin
      if (register_write && select_counter_select) begin
        select_kind <= write_data[COUNTER_SELECT_KIND +: 5];
        select_index <= write_data[COUNTER_SELECT_INDEX +: 8];
      end
      if (snapshot_done) snapshot_high <= snapshot_value[31:16];
    end

  // Displacement writes answer at once and finish in the background, and the next request
  // waits for them, so the table's own back-pressure never lengthens a bus access.
  logic [H2_BITS-1:0] disp_index;
  logic [15:0] disp_low;
  logic [1:0] disp_high;
  logic table_reading, table_loading;

  assign table_read_index = disp_index;
  assign table_write_index = disp_index;
  assign table_write_data = {disp_high, disp_low};
  assign table_read_valid = table_reading;
  assign table_busy = table_reading || table_loading || table_write_valid;

  always_ff @(posedge clock)
    if (reset) begin
      disp_index <= '0;
      disp_low <= '0;
      disp_high <= '0;
      table_reading <= 1'b0;
      table_loading <= 1'b0;
      table_write_valid <= 1'b0;
    end else begin
      if (register_write && select_disp_index) begin
        disp_index <= write_data[H2_BITS-1:0];
        table_reading <= 1'b1;
      end
      if (register_write && select_disp_low) disp_low <= write_data;
      if (register_write && select_disp_high) begin
        disp_high <= write_data[1:0];
        table_write_valid <= 1'b1;
      end

      if (table_read_valid && table_read_ready) begin
        table_reading <= 1'b0;
        table_loading <= 1'b1;
      end
      if (table_loading && table_read_done) begin
        {disp_high, disp_low} <= table_read_data;
        table_loading <= 1'b0;
      end
      if (table_write_valid && table_write_ready) table_write_valid <= 1'b0;
    end

  // entry staging
  assign stage_address = 5'(address - REG_ENTRY_WORD);
  assign stage_read_address = stage_address;
  assign stage_write = register_write && select_entry_stage;
  assign stage_write_data = write_data;
  assign entry_command_write = register_write && select_entry_command;
  assign entry_command_data = write_data[1:0];

  // interrupts, a new event wins over a clear in the same cycle
  logic ecc_event;

  always_comb begin
    ecc_event = global_amount[3] != '0 || (entry_done && entry_uncorrectable);
    for (int source = 0; source < RECEIVE_SOURCES; source++)
      if (event_valid[source] && event_kind[source] == COUNT_LOOKUP_UNCORRECTABLE) ecc_event = 1'b1;
    irq_events = '0;
    irq_events[IRQ_RX_CLOCK_LOST +: PORTS] = rx_clock_lost & ~clock_lost_before;
    irq_events[IRQ_ECC] = ecc_event;
    irq_events[IRQ_ENTRY_DONE] = entry_done;
    irq_events[IRQ_RECORD_DONE] = record_done;
    irq_events[IRQ_MDIO_DONE +: 2] = mdio_done;
  end

  always_ff @(posedge clock)
    if (reset) begin
      irq_status <= '0;
      clock_lost_before <= '1;
      core_irq <= 1'b0;
    end else begin
      clock_lost_before <= rx_clock_lost;
      irq_status[IRQ_PHY +: 2] <= ~phy_irq_n;
      for (int bit_index = 0; bit_index < IRQ_PHY; bit_index++)
        if (irq_events[bit_index]) irq_status[bit_index] <= 1'b1;
        else if (register_write && select_irq_status && write_data[bit_index]) irq_status[bit_index] <= 1'b0;
      core_irq <= (irq_status & irq_enable) != '0;
    end

  // read data
  logic [15:0] register_value;

  always_comb begin
    register_value = '0;
    if (select_irq_status) register_value = {1'b0, irq_status};
    if (select_irq_enable) register_value = {1'b0, irq_enable};
    if (select_phy_reset) register_value = 16'(phy_reset);
    if (select_free_cells) register_value = 16'(free_cells);
    if (select_port_control)
      register_value = {port_pvid[port], 2'b00, port_link_up[port], port_enable[port]};
    if (select_port_status) begin
      register_value[PORT_STATUS_RX_CLOCK] = !rx_clock_lost[port];
      register_value[PORT_STATUS_LINK_UP] = port_link_up[port] && !rx_clock_lost[port];
      register_value[PORT_STATUS_RX_IN_RESET] = rx_in_reset[port];
      register_value[PORT_STATUS_FLUSHING] = port_flushing[port];
    end
    if (select_port_charge) register_value = 16'(port_charge[port]);
    if (select_mdio_command) begin
      register_value[MDIO_COMMAND_READ] = mdio_read[side];
      register_value[MDIO_COMMAND_BUSY] = mdio_busy[side];
      register_value[MDIO_COMMAND_NO_RESPONSE] = mdio_no_response[side];
      register_value[MDIO_COMMAND_PHY +: 5] = mdio_phy[side];
      register_value[MDIO_COMMAND_REGISTER +: 5] = mdio_register[side];
    end
    if (select_mdio_data) register_value = mdio_data[side];
    if (select_disp_index) register_value = 16'(disp_index);
    if (select_disp_low) register_value = disp_low;
    if (select_disp_high) register_value = 16'(disp_high);
    if (select_entry_status)
      register_value = {12'd0, entry_corrected, entry_uncorrectable, entry_interrupted, entry_busy};
    if (select_record_stage)
      case (address[2:0])
        3'd0: register_value = 16'(staged_index);
        3'd1: register_value = staged_record[15:0];
        3'd2: register_value = staged_record[31:16];
        3'd3: register_value = staged_record[47:32];
        default: register_value = staged_record[63:48];
      endcase
    if (select_record_status) begin
      register_value[RECORD_STATUS_BUSY] = record_busy;
      register_value[RECORD_STATUS_EPOCH] = active_epoch;
      register_value[RECORD_STATUS_DRAINING] = record_draining;
    end
    if (select_counter_select) register_value = {select_index, 3'b000, select_kind};
    if (select_counter_high) register_value = snapshot_high;
  end

  // service sequence
  always_ff @(posedge clock)
    if (reset) begin
      serve_state <= SERVE_IDLE;
      read_value <= '0;
    end else begin
      case (serve_state)
        SERVE_IDLE:
          if (detect) serve_state <= SERVE_DECODE;
        SERVE_DECODE: begin
          read_value <= writing ? '0 : register_value;
          serve_state <= SERVE_ANSWER;
          if (!writing && select_entry_stage) serve_state <= SERVE_STAGE_READ;
          if (!writing && select_counter_low) serve_state <= SERVE_COUNTER;
        end
        SERVE_STAGE_READ: begin
          read_value <= stage_read_data;
          serve_state <= SERVE_ANSWER;
        end
        SERVE_COUNTER:
          if (snapshot_done) begin
            read_value <= snapshot_value[15:0];
            serve_state <= SERVE_ANSWER;
          end
        default:
          serve_state <= SERVE_IDLE;
      endcase
    end

  assign response_data = read_value;

endmodule
