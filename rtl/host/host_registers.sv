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
  output outer_tag_t egress_record_outer,
  output logic [15:0] egress_record_tpid,

  // banked counter folds
  output logic counter_valid,
  input  logic counter_ready,
  output logic [4:0] counter_kind,
  output leg_t counter_index,
  input  logic result_valid,
  input  logic [31:0] result_value,

  // counter events
  input  logic [RECEIVE_SOURCES-1:0] event_valid,
  input  logic [RECEIVE_SOURCES-1:0][5:0] event_kind,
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
  input  logic [PORTS-1:0] inject_sent_valid,
  input  logic [PORTS-1:0][10:0] inject_sent_bytes,
  input  logic [PORTS-1:0] inject_dropped_valid,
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
    SERVE_GATHER,
    SERVE_COLLECT,
    SERVE_COUNTER,
    SERVE_ANSWER
  } serve_state_t;

  serve_state_t serve_state;
  logic [15:0] write_data, read_value;
  logic [2:0] address, read_index;
  logic writing, detect;

  logic table_busy;

  assign detect = core_ready && serve_state == SERVE_IDLE && !table_busy && toggle_sync != request_seen;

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

  // The request bus is sampled in every cycle and used only when the synchronized toggle has
  // turned. The host loads the bus a host cycle before it flips the toggle, so the sample taken
  // in the cycle before detect has settled, and the decode below runs entirely on core_clk.
  logic [15:0] sampled_address, sampled_data;
  logic sampled_write;

  always_ff @(posedge clock) begin
    sampled_address <= request_address;
    sampled_write <= request_write;
    sampled_data <= request_data;
  end

  always_ff @(posedge clock)
    if (detect) begin
      writing <= sampled_write;
      write_data <= sampled_data;
    end

  // Load the inject engine's write data into a register of its own, because it sits far from the
  // other users of write_data and yosys would merge the two equal registers.
  (* keep *)
  always_ff @(posedge clock)
    if (detect) inject_write_data <= sampled_data;

  // Load the write offset, the read index and the staging address each into a register of its
  // own. Their low bits are equal, and yosys would otherwise merge them into one register that
  // drives the lookup unit across the die as well as the read multiplexers.
  (* keep *)
  always_ff @(posedge clock)
    if (detect) address <= sampled_address[2:0];

  (* keep *)
  always_ff @(posedge clock)
    if (detect) read_index <= sampled_address[2:0];

`ifndef SYNTHESIS
  // check that the host held the bus
  always @(posedge clock)
    if (detect)
      assert (request_address == sampled_address && request_write == sampled_write && request_data == sampled_data)
        else $error("host_registers: request bus changed in the cycle before its toggle was seen");
`endif

  // address decode
  logic match_irq_status, match_irq_enable, match_phy_reset, match_free_cells;
  logic match_port_control, match_port_status, match_port_charge;
  logic match_mdio_command, match_mdio_data;
  logic match_disp_index, match_disp_low, match_disp_high;
  logic match_entry_stage, match_entry_command, match_entry_status;
  logic match_record_stage, match_record_command, match_record_status, match_outer_tpid;
  logic match_counter_select, match_counter_low, match_counter_high;
  logic match_punt_control, match_punt_rate, match_punt_burst, match_punt_store, match_punt_command;
  logic match_inject, match_inject_length, match_inject_data, match_inject_ports, match_inject_command;

  always_comb begin
    match_irq_status = sampled_address == REG_IRQ_STATUS;
    match_irq_enable = sampled_address == REG_IRQ_ENABLE;
    match_phy_reset = sampled_address == REG_PHY_RESET;
    match_free_cells = sampled_address == REG_FREE_CELLS;
    match_port_control = sampled_address[15:3] == REG_PORT_CONTROL[15:3];
    match_port_status = sampled_address[15:3] == REG_PORT_STATUS[15:3];
    match_port_charge = sampled_address[15:3] == REG_PORT_CHARGE[15:3];
    match_mdio_command = sampled_address[15:1] == REG_MDIO_COMMAND[15:1];
    match_mdio_data = sampled_address[15:1] == REG_MDIO_DATA[15:1];
    match_disp_index = sampled_address == REG_DISP_INDEX;
    match_disp_low = sampled_address == REG_DISP_LOW;
    match_disp_high = sampled_address == REG_DISP_HIGH;
    match_entry_stage = sampled_address >= REG_ENTRY_WORD && sampled_address <= REG_ENTRY_BUCKET;
    match_entry_command = sampled_address == REG_ENTRY_COMMAND;
    match_entry_status = sampled_address == REG_ENTRY_STATUS;
    match_record_stage = (sampled_address >= REG_RECORD_INDEX && sampled_address < REG_RECORD_COMMAND)
                         || sampled_address == REG_RECORD_OUTER;
    match_record_command = sampled_address == REG_RECORD_COMMAND;
    match_record_status = sampled_address == REG_RECORD_STATUS;
    match_outer_tpid = sampled_address == REG_OUTER_TPID;
    match_counter_select = sampled_address == REG_COUNTER_SELECT;
    match_counter_low = sampled_address == REG_COUNTER_LOW;
    match_counter_high = sampled_address == REG_COUNTER_HIGH;
    match_punt_control = sampled_address[15:3] == REG_PUNT_CONTROL[15:3];
    match_punt_rate = sampled_address[15:3] == REG_PUNT_RATE[15:3];
    match_punt_burst = sampled_address[15:3] == REG_PUNT_BURST[15:3];
    match_punt_store = sampled_address[15:1] == REG_PUNT_STATUS[15:1];
    match_punt_command = sampled_address == REG_PUNT_COMMAND;
    match_inject = sampled_address[15:3] == REG_INJECT_LENGTH[15:3];
    match_inject_length = sampled_address == REG_INJECT_LENGTH;
    match_inject_data = sampled_address == REG_INJECT_DATA;
    match_inject_ports = sampled_address == REG_INJECT_PORTS;
    match_inject_command = sampled_address == REG_INJECT_COMMAND;
  end

  // register the read selects for the access
  logic select_irq_status, select_irq_enable, select_phy_reset, select_free_cells;
  logic select_port_control, select_port_status, select_port_charge;
  logic select_mdio_command, select_mdio_data;
  logic select_disp_index, select_disp_low, select_disp_high;
  logic select_entry_stage, select_entry_status;
  logic select_record_stage, select_record_status, select_outer_tpid;
  logic select_counter_select, select_counter_low, select_counter_high;
  logic select_punt_control, select_punt_rate, select_punt_burst, select_punt_store, select_inject;
  port_t port;
  logic side;

  assign port = read_index;
  assign side = read_index[0];

  always_ff @(posedge clock)
    if (detect) begin
      select_irq_status <= match_irq_status;
      select_irq_enable <= match_irq_enable;
      select_phy_reset <= match_phy_reset;
      select_free_cells <= match_free_cells;
      select_port_control <= match_port_control;
      select_port_status <= match_port_status;
      select_port_charge <= match_port_charge;
      select_mdio_command <= match_mdio_command;
      select_mdio_data <= match_mdio_data;
      select_disp_index <= match_disp_index;
      select_disp_low <= match_disp_low;
      select_disp_high <= match_disp_high;
      select_entry_stage <= match_entry_stage;
      select_entry_status <= match_entry_status;
      select_record_stage <= match_record_stage;
      select_record_status <= match_record_status;
      select_outer_tpid <= match_outer_tpid;
      select_counter_select <= match_counter_select;
      select_counter_low <= match_counter_low;
      select_counter_high <= match_counter_high;
      select_punt_control <= match_punt_control;
      select_punt_rate <= match_punt_rate;
      select_punt_burst <= match_punt_burst;
      select_punt_store <= match_punt_store;
      select_inject <= match_inject;
    end

  // register the write commands, each high in the decode cycle only
  logic write_irq_status, write_irq_enable, write_phy_reset;
  logic [PORTS-1:0] write_port_control;
  logic [1:0] write_mdio_command, write_mdio_data;
  logic write_disp_index, write_disp_low, write_disp_high;
  logic write_record_stage, write_record_command, write_outer_tpid, write_counter_select;
  logic [PORTS-1:0] write_punt_control, write_punt_rate, write_punt_burst;
  logic snapshot_command;
  logic detect_write;

  assign detect_write = detect && sampled_write;

  always_ff @(posedge clock)
    if (reset) begin
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_phy_reset <= 1'b0;
      write_port_control <= '0;
      write_mdio_command <= '0;
      write_mdio_data <= '0;
      write_disp_index <= 1'b0;
      write_disp_low <= 1'b0;
      write_disp_high <= 1'b0;
      stage_write <= 1'b0;
      entry_command_write <= 1'b0;
      write_record_stage <= 1'b0;
      write_record_command <= 1'b0;
      write_outer_tpid <= 1'b0;
      write_counter_select <= 1'b0;
      write_punt_control <= '0;
      write_punt_rate <= '0;
      write_punt_burst <= '0;
      punt_discard <= 1'b0;
      inject_length_write <= 1'b0;
      inject_data_write <= 1'b0;
      inject_ports_write <= 1'b0;
      inject_command_write <= 1'b0;
      snapshot_command <= 1'b0;
    end else begin
      write_irq_status <= detect_write && match_irq_status;
      write_irq_enable <= detect_write && match_irq_enable;
      write_phy_reset <= detect_write && match_phy_reset;
      for (int index = 0; index < PORTS; index++)
        write_port_control[index] <= detect_write && match_port_control && sampled_address[2:0] == index[2:0];
      for (int index = 0; index < 2; index++) begin
        write_mdio_command[index] <= detect_write && match_mdio_command && sampled_address[0] == index[0];
        write_mdio_data[index] <= detect_write && match_mdio_data && sampled_address[0] == index[0];
      end
      write_disp_index <= detect_write && match_disp_index;
      write_disp_low <= detect_write && match_disp_low;
      write_disp_high <= detect_write && match_disp_high;
      stage_write <= detect_write && match_entry_stage;
      entry_command_write <= detect_write && match_entry_command;
      write_record_stage <= detect_write && match_record_stage;
      write_record_command <= detect_write && match_record_command;
      write_outer_tpid <= detect_write && match_outer_tpid;
      write_counter_select <= detect_write && match_counter_select;
      for (int index = 0; index < PORTS; index++) begin
        write_punt_control[index] <= detect_write && match_punt_control && sampled_address[2:0] == index[2:0];
        write_punt_rate[index] <= detect_write && match_punt_rate && sampled_address[2:0] == index[2:0];
        write_punt_burst[index] <= detect_write && match_punt_burst && sampled_address[2:0] == index[2:0];
      end
      punt_discard <= detect_write && match_punt_command && sampled_data[PUNT_COMMAND_DISCARD];
      inject_length_write <= detect_write && match_inject_length;
      inject_data_write <= detect_write && match_inject_data;
      inject_ports_write <= detect_write && match_inject_ports;
      inject_command_write <= detect_write && match_inject_command;
      snapshot_command <= detect && !sampled_write && match_counter_low;
    end

  // global and port registers
  logic [15:0] irq_status, irq_enable;
  logic [IRQ_PHY-1:0] irq_events;
  logic [PORTS-1:0] phy_reset;
  logic [PORTS-1:0] clock_lost_before;

  always_ff @(posedge clock)
    if (reset) begin
      irq_enable <= '0;
      phy_reset <= PHY_RESET_VALUE[PORTS-1:0];
      port_enable <= '0;
      port_link_up <= '0;
      for (int index = 0; index < PORTS; index++) port_pvid[index] <= vlan_t'(1);
    end else begin
      if (write_irq_enable) irq_enable <= write_data;
      if (write_phy_reset) phy_reset <= write_data[PORTS-1:0];
      for (int index = 0; index < PORTS; index++)
        if (write_port_control[index]) begin
          port_enable[index] <= write_data[PORT_CONTROL_ENABLE];
          port_link_up[index] <= write_data[PORT_CONTROL_LINK_UP];
          port_pvid[index] <= write_data[PORT_CONTROL_PVID +: 12];
        end
    end

  assign phy_reset_n = ~phy_reset;

  // punt class enables and policers
  always_ff @(posedge clock)
    if (reset) begin
      punt_enable <= '0;
      for (int index = 0; index < PORTS; index++) begin
        punt_rate[index] <= PUNT_RATE_VALUE[PUNT_RATE_BITS-1:0];
        punt_burst[index] <= PUNT_BURST_VALUE[PUNT_BURST_BITS-1:0];
      end
    end else
      for (int index = 0; index < PORTS; index++) begin
        if (write_punt_control[index]) punt_enable[index] <= write_data[2:0];
        if (write_punt_rate[index]) punt_rate[index] <= write_data[PUNT_RATE_BITS-1:0];
        if (write_punt_burst[index]) punt_burst[index] <= write_data[PUNT_BURST_BITS-1:0];
      end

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
        if (write_mdio_command[index] && !mdio_busy[index]) begin
          mdio_read[index] <= write_data[MDIO_COMMAND_READ];
          mdio_phy[index] <= write_data[MDIO_COMMAND_PHY +: 5];
          mdio_register[index] <= write_data[MDIO_COMMAND_REGISTER +: 5];
        end
        if (write_mdio_data[index] && !mdio_busy[index]) mdio_data[index] <= write_data;
      end
    end

  for (genvar index = 0; index < 2; index++) begin : mdio_sides
    assign mdio_start[index] = write_mdio_command[index] && write_data[MDIO_COMMAND_START] && !mdio_busy[index];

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
  logic record_busy, record_done;
  leg_t staged_index;
  logic [63:0] staged_record;
  outer_tag_t staged_outer;
  logic [15:0] staged_tpid;

  host_records records (
    .clock(clock), .reset(reset), .clearing(records_clearing),
    .stage_write(write_record_stage), .stage_offset(address[2:0] - REG_RECORD_INDEX[2:0]),
    .stage_data(write_data), .tpid_write(write_outer_tpid), .staged_index(staged_index),
    .staged_record(staged_record), .staged_outer(staged_outer), .staged_tpid(staged_tpid),
    .command_write(write_record_command), .command_data(write_data[1:0]),
    .busy(record_busy), .draining(record_draining), .done(record_done),
    .record_valid(record_valid), .record_ready(record_ready), .record_index(record_index),
    .record_data(record_data), .record_switch_epoch(record_switch_epoch), .active_epoch(active_epoch),
    .epoch_drained(epoch_drained),
    .egress_record_valid(egress_record_valid), .egress_record_ready(egress_record_ready),
    .egress_record_epoch(egress_record_epoch), .egress_record_index(egress_record_index),
    .egress_record_data(egress_record_data),
    .egress_record_outer(egress_record_outer), .egress_record_tpid(egress_record_tpid));

  // counters
  logic [5:0] select_kind;
  leg_t select_index;
  logic snapshot_request, snapshot_done;
  logic [31:0] snapshot_value;
  logic [15:0] snapshot_high;

  assign snapshot_request = snapshot_command;

  host_counters #(.RECEIVE_SOURCES(RECEIVE_SOURCES)) counters (
    .clock(clock), .reset(reset), .clearing(counters_clearing),
    .event_valid(event_valid), .event_kind(event_kind), .event_index(event_index), .event_amount(event_amount),
    .sent_valid(sent_valid), .sent_interface(sent_interface), .sent_bytes(sent_bytes),
    .flushed_valid(flushed_valid), .flushed_interface(flushed_interface), .flushed_ready(flushed_ready), .aborted(aborted),
    .corrupted(corrupted), .inject_sent_valid(inject_sent_valid), .inject_sent_bytes(inject_sent_bytes),
    .inject_dropped_valid(inject_dropped_valid), .global_amount(global_amount),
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
      if (write_counter_select) begin
        select_kind <= write_data[COUNTER_SELECT_KIND +: COUNTER_KIND_BITS];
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
      if (write_disp_index) begin
        disp_index <= write_data[H2_BITS-1:0];
        table_reading <= 1'b1;
      end
      if (write_disp_low) disp_low <= write_data;
      if (write_disp_high) begin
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

  // entry staging, read from a copy of the address that can sit beside the staging registers
  (* keep *)
  always_ff @(posedge clock)
    if (detect) stage_address <= 5'(sampled_address - REG_ENTRY_WORD);

  (* keep *)
  always_ff @(posedge clock) stage_read_address <= stage_address;
  assign stage_write_data = write_data;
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
      // follow the punt store, a write never clears it
      irq_status[IRQ_PUNT_READY] <= punt_ready;
      for (int bit_index = 0; bit_index < IRQ_PHY; bit_index++)
        if (irq_events[bit_index]) irq_status[bit_index] <= 1'b1;
        else if (write_irq_status && write_data[bit_index]) irq_status[bit_index] <= 1'b0;
      core_irq <= (irq_status & irq_enable) != '0;
    end

  // Gather the values of other units in a tree of registers, so that no path runs from the
  // decode across the die and back. Each unit's values pass through a stage with its own copy of
  // the select, which the placer can put beside that unit. The host's own registers go straight
  // into read_value. The selects are one-hot and an idle stage holds zero, so read_value is an
  // OR of the stages.
  logic [15:0] port_read, egress_read, fanout_read, epoch_read, buffer_read, lookup_read, gathered;
  logic [PORTS-1:0][15:0] port_status_values, flushing_values, charge_values;
  logic [15:0] entry_status_value, epoch_value;
  logic gathering;

  // format the per-port values
  for (genvar index = 0; index < PORTS; index++) begin : port_values
    logic [15:0] status, flushing;

    always_comb begin
      status = '0;
      status[PORT_STATUS_RX_CLOCK] = !rx_clock_lost[index];
      status[PORT_STATUS_LINK_UP] = port_link_up[index] && !rx_clock_lost[index];
      status[PORT_STATUS_RX_IN_RESET] = rx_in_reset[index];
      flushing = '0;
      flushing[PORT_STATUS_FLUSHING] = port_flushing[index];
    end

    assign port_status_values[index] = status;
    assign flushing_values[index] = flushing;
    assign charge_values[index] = 16'(port_charge[index]);
  end

  host_read_stage #(.SOURCES(PORTS)) read_ports (
    .clock(clock), .select(select_port_status), .index(read_index), .values(port_status_values),
    .value(port_read));

  host_read_stage #(.SOURCES(PORTS)) read_egress (
    .clock(clock), .select(select_port_status), .index(read_index), .values(flushing_values),
    .value(egress_read));

  host_read_stage #(.SOURCES(PORTS)) read_fanout (
    .clock(clock), .select(select_port_charge), .index(read_index), .values(charge_values),
    .value(fanout_read));

  always_comb begin
    epoch_value = '0;
    epoch_value[RECORD_STATUS_EPOCH] = active_epoch;
  end

  host_read_stage #(.SOURCES(1)) read_epoch (
    .clock(clock), .select(select_record_status), .index(1'b0), .values(epoch_value), .value(epoch_read));

  host_read_stage #(.SOURCES(1)) read_buffer (
    .clock(clock), .select(select_free_cells), .index(1'b0), .values(16'(free_cells)), .value(buffer_read));

  assign entry_status_value = {12'd0, entry_corrected, entry_uncorrectable, entry_interrupted, entry_busy};

  host_read_stage #(.SOURCES(1)) read_lookup (
    .clock(clock), .select(select_entry_status), .index(1'b0), .values(entry_status_value),
    .value(lookup_read));

  // Stage the punt store's values beside the store. Its ready flag is staged with the data, so
  // that a read which returned no frame pops nothing.
  logic [15:0] punt_read, inject_read;
  logic [1:0][15:0] punt_values;
  logic [PORTS-1:0][15:0] inject_values;
  logic punt_select_copy, punt_index_copy, punt_data_staged;

  always_comb begin
    punt_values[0] = '0;
    punt_values[0][PUNT_STATUS_READY] = punt_ready;
    punt_values[0][PUNT_STATUS_LEVEL +: 12] = punt_level;
    punt_values[1] = punt_ready ? punt_data : '0;
  end

  (* keep *)
  always_ff @(posedge clock) begin
    punt_select_copy <= select_punt_store;
    punt_index_copy <= read_index[0];
  end

  always_ff @(posedge clock) begin
    punt_read <= punt_select_copy ? punt_values[punt_index_copy] : '0;
    punt_data_staged <= punt_select_copy && punt_index_copy && punt_ready;
  end

  // stage the inject engine's values, by the low address bits
  always_comb begin
    inject_values = '0;
    inject_values[REG_INJECT_LENGTH[2:0]] = 16'(inject_length);
    inject_values[REG_INJECT_PORTS[2:0]] = 16'(inject_ports);
    inject_values[REG_INJECT_STATUS[2:0]][INJECT_STATUS_BUSY] = inject_busy;
    inject_values[REG_INJECT_STATUS[2:0]][INJECT_STATUS_ABORTED] = inject_aborted;
    inject_values[REG_INJECT_STATUS[2:0]][INJECT_STATUS_REFUSED] = inject_refused;
    inject_values[REG_INJECT_STATUS[2:0]][INJECT_STATUS_DROPPED +: 8] = inject_dropped;
  end

  host_read_stage #(.SOURCES(PORTS)) read_inject (
    .clock(clock), .select(select_inject), .index(read_index), .values(inject_values), .value(inject_read));

  // select among the own registers
  logic [15:0] register_value;
  logic [15:0] port_control_value, mdio_command_value, record_stage_value, record_status_value;

  always_comb begin
    port_control_value = {port_pvid[port], 2'b00, port_link_up[port], port_enable[port]};

    mdio_command_value = '0;
    mdio_command_value[MDIO_COMMAND_READ] = mdio_read[side];
    mdio_command_value[MDIO_COMMAND_BUSY] = mdio_busy[side];
    mdio_command_value[MDIO_COMMAND_NO_RESPONSE] = mdio_no_response[side];
    mdio_command_value[MDIO_COMMAND_PHY +: 5] = mdio_phy[side];
    mdio_command_value[MDIO_COMMAND_REGISTER +: 5] = mdio_register[side];

    case (read_index)
      3'd0: record_stage_value = 16'(staged_index);
      3'd1: record_stage_value = staged_record[15:0];
      3'd2: record_stage_value = staged_record[31:16];
      3'd3: record_stage_value = staged_record[47:32];
      3'd4: record_stage_value = staged_record[63:48];
      default: record_stage_value = staged_outer;
    endcase

    record_status_value = '0;
    record_status_value[RECORD_STATUS_BUSY] = record_busy;
    record_status_value[RECORD_STATUS_DRAINING] = record_draining;

    register_value = {16{select_irq_status}} & irq_status
      | {16{select_irq_enable}} & irq_enable
      | {16{select_phy_reset}} & 16'(phy_reset)
      | {16{select_port_control}} & port_control_value
      | {16{select_mdio_command}} & mdio_command_value
      | {16{select_mdio_data}} & mdio_data[side]
      | {16{select_disp_index}} & 16'(disp_index)
      | {16{select_disp_low}} & disp_low
      | {16{select_disp_high}} & 16'(disp_high)
      | {16{select_record_stage}} & record_stage_value
      | {16{select_record_status}} & record_status_value
      | {16{select_outer_tpid}} & staged_tpid
      | {16{select_counter_select}} & {select_index, 2'b00, select_kind}
      | {16{select_counter_high}} & snapshot_high
      | {16{select_punt_control}} & 16'(punt_enable[port])
      | {16{select_punt_rate}} & 16'(punt_rate[port])
      | {16{select_punt_burst}} & 16'(punt_burst[port]);
  end

  // The staging registers of the lookup unit are read through their own output register, which
  // holds the word from the third cycle after the decode.
  assign gathered = register_value | port_read | egress_read | fanout_read | epoch_read | buffer_read
                  | lookup_read | punt_read | inject_read | {16{select_entry_stage}} & stage_read_data;

  assign gathering = select_port_status || select_port_charge || select_record_status || select_free_cells
                     || select_entry_status || select_entry_stage || select_punt_store || select_inject;

  // Answer a write and a read of the own registers after the decode, and a read of another
  // unit's values once its stage is full.
  always_ff @(posedge clock)
    if (reset) begin
      serve_state <= SERVE_IDLE;
      read_value <= '0;
    end else begin
      case (serve_state)
        SERVE_IDLE:
          if (detect) serve_state <= SERVE_DECODE;
        SERVE_DECODE:
          if (writing) begin
            read_value <= '0;
            serve_state <= SERVE_ANSWER;
          end else if (select_counter_low) begin
            serve_state <= SERVE_COUNTER;
          end else if (gathering) begin
            serve_state <= SERVE_GATHER;
          end else begin
            read_value <= register_value;
            serve_state <= SERVE_ANSWER;
          end
        SERVE_GATHER:
          serve_state <= SERVE_COLLECT;
        SERVE_COLLECT: begin
          read_value <= gathered;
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

  // Pop the punt store once its word has gone into the response, and only if a frame was ready.
  always_ff @(posedge clock)
    if (reset) punt_data_pop <= 1'b0;
    else punt_data_pop <= serve_state == SERVE_COLLECT && punt_data_staged;

`ifndef SYNTHESIS
  // check that the store has had its 4 cycles after a pop before the next word is staged
  int since_pop = 4;

  always @(posedge clock) begin
    if (reset || punt_data_pop) since_pop <= 0;
    else if (since_pop < 4) since_pop <= since_pop + 1;
    if (!reset && serve_state == SERVE_GATHER && punt_select_copy && punt_index_copy)
      assert (since_pop >= 4) else $error("host_registers: PUNT_DATA staged %0d cycles after a pop", since_pop);
  end
`endif

endmodule
