// Host port unit testbench
`timescale 1ps/1fs
module host_tb;
  import router_pkg::*;
  import router_regs_pkg::*;

  localparam int RECEIVE_SOURCES = 9;
  localparam int SOURCES = RECEIVE_SOURCES;
  localparam realtime CORE_PERIOD = 11111.111;

  // clocks, the core clock can be stopped to mimic an unlocked PLL
  realtime host_period = 20000.0;
  logic core_clock_free = 1'b0, core_clock_run = 1'b1, core_clock;
  logic host_clock = 1'b0;

  logic core_clock_run_q = 1'b1;
  always #(CORE_PERIOD / 2.0) core_clock_free = !core_clock_free;
  always @(negedge core_clock_free) core_clock_run_q <= core_clock_run;
  assign core_clock = core_clock_free && core_clock_run_q;

  initial begin
    if ($value$plusargs("host_period_ps=%f", host_period)) ;
    forever #(host_period / 2.0) host_clock = !host_clock;
  end

  // resets as the clock and reset block makes them
  logic core_pll_locked = 1'b1, tx_pll_locked = 1'b1, host_reset_n = 1'b0;
  logic core_reset, host_reset;
  logic core_reset_request, sram_reset_request, tx_reset_request;
  logic [7:0] rx_reset_request;

  reset_sync core_reset_sync (
    .clock(core_clock), .async_reset(!core_pll_locked || !tx_pll_locked || core_reset_request), .reset(core_reset));
  reset_sync host_reset_sync (.clock(host_clock), .async_reset(!host_reset_n), .reset(host_reset));

  // pins
  wire  [15:0] host_ad;
  logic host_ale = 1'b0, host_cs_n = 1'b1, host_wr_n = 1'b1, host_rd_n = 1'b1;
  wire  host_wait_n, host_irq_n;
  logic [15:0] host_value = '0;
  logic host_driving = 1'b0;

  assign host_ad = host_driving ? host_value : 'z;

  tri1  [1:0] mdio;
  wire  [1:0] mdc_pin;
  wire  [7:0] phy_reset_n_pin;
  logic [1:0] phy_irq_pin = 2'b11;

  logic [15:0] ad_in, ad_out;
  logic ad_drive, ale, cs_n, wr_n, rd_n, wait_n, irq_n;
  logic [1:0] mdc, mdio_out, mdio_drive, mdio_in, phy_irq_n;
  logic [7:0] phy_reset_n;

  host_io host_pins (
    .host_clock(host_clock), .host_reset(host_reset), .ad_in(ad_in), .ad_out(ad_out), .ad_drive(ad_drive),
    .ale(ale), .cs_n(cs_n), .wr_n(wr_n), .rd_n(rd_n), .wait_n(wait_n), .irq_n(irq_n),
    .host_ad_pin(host_ad), .host_ale_pin(host_ale), .host_cs_n_pin(host_cs_n), .host_wr_n_pin(host_wr_n),
    .host_rd_n_pin(host_rd_n), .host_wait_n_pin(host_wait_n), .host_irq_n_pin(host_irq_n));

  mdio_io management_pins (
    .core_clock(core_clock), .core_reset(core_reset), .mdc(mdc), .mdio_out(mdio_out), .mdio_drive(mdio_drive), .mdio_in(mdio_in),
    .phy_reset_n(phy_reset_n), .phy_irq_n(phy_irq_n),
    .mdc_pin(mdc_pin), .mdio_pin(mdio), .phy_reset_n_pin(phy_reset_n_pin), .phy_irq_n_pin(phy_irq_pin));

  // models of the units around the host port
  logic units_ready;
  logic [PORTS-1:0] rx_clock_lost = '0, rx_in_reset = '0, port_flushing = '0;
  logic [PORTS-1:0][8:0] port_charge = '0;
  logic [CELL_BITS-1:0] free_cells = 12'd2816;
  logic [PORTS-1:0] port_enable, port_link_up;
  vlan_t [PORTS-1:0] port_pvid;

  logic table_write_valid, table_write_ready = 1'b1, table_read_valid, table_read_ready = 1'b1;
  logic [H2_BITS-1:0] table_write_index, table_read_index;
  displacement_t table_write_data, table_read_data = '0;
  logic table_read_done = 1'b0;

  logic stage_write, entry_command_write;
  logic [4:0] stage_address, stage_read_address;
  logic [15:0] stage_write_data, stage_read_data = '0;
  logic [1:0] entry_command_data;
  logic entry_busy = 1'b0, entry_interrupted = 1'b0, entry_uncorrectable = 1'b0, entry_corrected = 1'b0;
  logic entry_done = 1'b0;

  logic record_valid, record_ready = 1'b0, record_switch_epoch;
  leg_t record_index;
  interface_record_t record_data;
  logic active_epoch = 1'b0;
  logic [1:0] epoch_drained;

  logic egress_record_valid, egress_record_ready = 1'b1, egress_record_epoch;
  leg_t egress_record_index;
  interface_record_t egress_record_data;
  outer_tag_t egress_record_outer;
  logic [15:0] egress_record_tpid;

  logic counter_valid, counter_ready, result_valid = 1'b0;
  logic [4:0] counter_kind;
  leg_t counter_index;
  logic [31:0] result_value = '0;

  logic [SOURCES-1:0] event_valid = '0;
  logic [SOURCES-1:0][5:0] event_kind = '0;
  logic [SOURCES-1:0][7:0] event_index = '0;
  logic [SOURCES-1:0][15:0] event_amount = '0;
  logic [3:0][2:0] global_amount = '0;
  logic [PORTS-1:0] sent_valid = '0, flushed_valid = '0, aborted = '0, corrupted = '0;
  logic [PORTS-1:0] flushed_ready;
  leg_t [PORTS-1:0] sent_interface = '0, flushed_interface = '0;
  logic [PORTS-1:0][10:0] sent_bytes = '0;
  logic [PORTS-1:0][2:0] punt_enable;
  logic [PORTS-1:0][3:0] punt_rate;
  logic [PORTS-1:0][7:0] punt_burst;
  logic punt_data_pop, punt_discard, record_draining;
  logic inject_length_write, inject_data_write, inject_ports_write, inject_command_write;
  logic [15:0] inject_write_data;

  // punt store and inject engine as the host port sees them
  logic punt_ready = 1'b0;
  logic [11:0] punt_level = '0;
  logic [15:0] punt_data = '0;
  logic [10:0] inject_length = '0;
  logic [7:0] inject_ports = '0, inject_dropped = '0;
  logic inject_busy = 1'b0, inject_aborted = 1'b0, inject_refused = 1'b0;
  logic [PORTS-1:0] inject_sent_valid = '0, inject_dropped_valid = '0;
  logic [PORTS-1:0][10:0] inject_sent_bytes = '0;

  host_port #(.RECEIVE_SOURCES(RECEIVE_SOURCES)) dut (
    .clock(core_clock), .reset(core_reset), .host_clock(host_clock), .host_reset(host_reset),
    .core_pll_locked(core_pll_locked), .tx_pll_locked(tx_pll_locked), .sram_reset(sram_reset_request),
    .ad_in(ad_in), .ad_out(ad_out), .ad_drive(ad_drive), .ale(ale), .cs_n(cs_n), .wr_n(wr_n), .rd_n(rd_n),
    .wait_n(wait_n), .irq_n(irq_n),
    .core_reset_request(core_reset_request), .sram_reset_request(sram_reset_request),
    .tx_reset_request(tx_reset_request), .rx_reset_request(rx_reset_request),
    .units_ready(units_ready),
    .port_enable(port_enable), .port_link_up(port_link_up), .port_pvid(port_pvid),
    .rx_clock_lost(rx_clock_lost), .rx_in_reset(rx_in_reset), .port_flushing(port_flushing),
    .port_charge(port_charge), .free_cells(free_cells),
    .table_write_valid(table_write_valid), .table_write_ready(table_write_ready),
    .table_write_index(table_write_index), .table_write_data(table_write_data),
    .table_read_valid(table_read_valid), .table_read_ready(table_read_ready), .table_read_index(table_read_index),
    .table_read_done(table_read_done), .table_read_data(table_read_data),
    .stage_write(stage_write), .stage_address(stage_address), .stage_write_data(stage_write_data),
    .stage_read_address(stage_read_address), .stage_read_data(stage_read_data),
    .entry_command_write(entry_command_write), .entry_command_data(entry_command_data),
    .entry_busy(entry_busy), .entry_interrupted(entry_interrupted), .entry_uncorrectable(entry_uncorrectable),
    .entry_corrected(entry_corrected), .entry_done(entry_done),
    .record_valid(record_valid), .record_ready(record_ready), .record_index(record_index),
    .record_data(record_data), .record_switch_epoch(record_switch_epoch), .active_epoch(active_epoch),
    .epoch_drained(epoch_drained),
    .egress_record_valid(egress_record_valid), .egress_record_ready(egress_record_ready),
    .egress_record_epoch(egress_record_epoch), .egress_record_index(egress_record_index),
    .egress_record_data(egress_record_data), .egress_record_outer(egress_record_outer),
    .egress_record_tpid(egress_record_tpid),
    .counter_valid(counter_valid), .counter_ready(counter_ready), .counter_kind(counter_kind),
    .counter_index(counter_index), .result_valid(result_valid), .result_value(result_value),
    .event_valid(event_valid), .event_kind(event_kind), .event_index(event_index), .event_amount(event_amount),
    .sent_valid(sent_valid), .sent_interface(sent_interface), .sent_bytes(sent_bytes),
    .flushed_valid(flushed_valid), .flushed_interface(flushed_interface), .flushed_ready(flushed_ready),
    .aborted(aborted), .corrupted(corrupted),
    .inject_sent_valid(inject_sent_valid), .inject_sent_bytes(inject_sent_bytes),
    .inject_dropped_valid(inject_dropped_valid),
    .global_amount(global_amount),
    .punt_enable(punt_enable), .punt_rate(punt_rate), .punt_burst(punt_burst), .punt_ready(punt_ready),
    .punt_level(punt_level), .punt_data(punt_data), .punt_data_pop(punt_data_pop), .punt_discard(punt_discard),
    .inject_length_write(inject_length_write), .inject_data_write(inject_data_write),
    .inject_ports_write(inject_ports_write), .inject_command_write(inject_command_write),
    .inject_write_data(inject_write_data), .inject_length(inject_length), .inject_ports(inject_ports),
    .inject_busy(inject_busy), .inject_aborted(inject_aborted), .inject_refused(inject_refused),
    .inject_dropped(inject_dropped), .record_draining(record_draining),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_drive(mdio_drive), .mdio_in(mdio_in), .phy_reset_n(phy_reset_n),
    .phy_irq_n(phy_irq_n));

  // results
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL at %t: %s", $realtime, what);
    end
  endtask

  longint core_cycle = 0;
  always @(posedge core_clock) core_cycle <= core_cycle + 1;

  // --------------------------------------------------------------------------------------------
  // lookup model: displacement table and entry staging
  displacement_t table_model [4096];
  int table_writes = 0;
  logic [1:0] table_read_slot = '0;
  int table_stall = 0;
  displacement_t table_read_word;
  logic [15:0] stage_model [25];
  int entry_countdown = 0;
  int entry_commands = 0;
  logic [1:0] entry_command_kind = '0;

  initial begin
    for (int index = 0; index < 4096; index++) table_model[index] = '0;
    for (int index = 0; index < 25; index++) stage_model[index] = '0;
  end

  always @(posedge core_clock) begin
    table_read_done <= table_read_slot[1];
    if (table_read_slot[1]) table_read_data <= table_read_word;
    table_read_slot <= {table_read_slot[0], table_read_valid && table_read_ready};
    if (table_read_valid && table_read_ready) table_read_word <= table_model[table_read_index];
    if (table_write_valid && table_write_ready) begin
      table_model[table_write_index] = table_write_data;
      table_writes++;
    end
    table_read_ready <= table_stall == 0 || ($urandom % 3 == 0);
    table_write_ready <= table_stall == 0 || ($urandom % 3 == 0);

    if (stage_write && !entry_busy) stage_model[stage_address] = stage_write_data;
    stage_read_data <= stage_read_address < 25 ? stage_model[stage_read_address] : '0;
    entry_done <= 1'b0;
    if (entry_countdown > 0) begin
      entry_countdown--;
      if (entry_countdown == 0) begin
        entry_busy <= 1'b0;
        entry_done <= 1'b1;
        entry_uncorrectable <= entry_command_kind == ENTRY_COMMAND_READ && ($urandom % 2 == 0);
      end
    end else if (entry_command_write && !entry_busy
                 && (entry_command_data == ENTRY_COMMAND_COMMIT || entry_command_data == ENTRY_COMMAND_READ)) begin
      entry_busy <= 1'b1;
      entry_countdown = 400 + $urandom % 40;
      entry_command_kind = entry_command_data;
      entry_commands++;
    end
  end

  // --------------------------------------------------------------------------------------------
  // fan-out model: lane records, epochs and the counter fold port
  interface_record_t lane_model [256];
  interface_record_t egress_model [2][256];
  interface_record_t committed [256];
  int outstanding [2] = '{0, 0};
  int record_writes = 0, egress_writes = 0;
  int egress_write_while_busy = 0;
  logic [4:0] phase = 5'b00001;
  logic hold_records = 1'b0;

  // egress outer parts and outer TPIDs, and every egress write in order
  typedef struct {
    logic epoch;
    leg_t index;
    interface_record_t record;
    outer_tag_t outer;
    logic [15:0] tpid;
  } egress_write_t;

  outer_tag_t egress_outer_model [2][256];
  logic [15:0] egress_tpid_model [2];
  outer_tag_t committed_outer [256];
  egress_write_t egress_log [$];

  // the latest commit, which the next commit replays
  egress_write_t last_commit;

  function automatic void clear_record_models();
    for (int index = 0; index < 256; index++) begin
      lane_model[index] = '0;
      egress_model[0][index] = '0;
      egress_model[1][index] = '0;
      committed[index] = '0;
      egress_outer_model[0][index] = '0;
      egress_outer_model[1][index] = '0;
      committed_outer[index] = '0;
    end
    egress_tpid_model[0] = OUTER_TPID_VALUE;
    egress_tpid_model[1] = OUTER_TPID_VALUE;
    last_commit = '{epoch: 1'b0, index: '0, record: '0, outer: '0, tpid: OUTER_TPID_VALUE};
  endfunction

  initial clear_record_models();

  assign epoch_drained[0] = outstanding[0] == 0;
  assign epoch_drained[1] = outstanding[1] == 0;

  always @(posedge core_clock) begin
    phase <= core_reset ? 5'b00001 : {phase[3:0], phase[4]};
    record_ready <= !core_reset && phase[1] && !hold_records;
    if (record_valid && record_ready) begin
      lane_model[record_index] = record_data;
      record_writes++;
      if (record_switch_epoch) active_epoch <= !active_epoch;
    end
    if (egress_record_valid && egress_record_ready) begin
      egress_model[egress_record_epoch][egress_record_index] = egress_record_data;
      egress_outer_model[egress_record_epoch][egress_record_index] = egress_record_outer;
      egress_tpid_model[egress_record_epoch] = egress_record_tpid;
      egress_log.push_back('{epoch: egress_record_epoch, index: egress_record_index, record: egress_record_data,
                             outer: egress_record_outer, tpid: egress_record_tpid});
      egress_writes++;
      if (outstanding[egress_record_epoch] != 0) egress_write_while_busy++;
      if (egress_record_epoch == active_epoch) egress_write_while_busy++;
    end
    egress_record_ready <= ($urandom % 4 != 0);
    if (core_reset) active_epoch <= 1'b0;
  end

  // partial counts of the banked kinds, folded as the fan-out does
  longint partial [6][256];
  longint folded_total [6][256];
  longint last_fold [6][256];
  logic fold_pending = 1'b0, fold_stall = 1'b0;
  logic [2:0] fold_offset;
  leg_t fold_leg;
  logic [4:0] fold_issue = '0;
  longint fold_value [5];
  longint fold_sweep_worst = 0;
  logic fold_bumps = 1'b0, fold_measure = 1'b0;

  initial
    for (int kind = 0; kind < 6; kind++)
      for (int index = 0; index < 256; index++) begin
        partial[kind][index] = 0;
        folded_total[kind][index] = 0;
        last_fold[kind][index] = 0;
      end

  assign counter_ready = !core_reset && !fold_pending && !fold_stall;

  always @(posedge core_clock) begin
    logic issue;
    int bump_kind, bump_index;
    issue = fold_pending && ((fold_offset == 3'd0 && phase[1]) || (fold_offset != 3'd0 && phase[3]));
    bump_kind = $urandom % 6;
    bump_index = $urandom % 256;
    if (!core_reset && fold_bumps && $urandom % 2 == 0) partial[bump_kind][bump_index] += 1;
    result_valid <= fold_issue[4];
    result_value <= 32'(fold_value[4]);
    fold_issue <= {fold_issue[3:0], issue};
    for (int step = 4; step > 0; step--) fold_value[step] = fold_value[step - 1];
    if (issue) begin
      fold_value[0] = partial[fold_offset][fold_leg];
      folded_total[fold_offset][fold_leg] += partial[fold_offset][fold_leg];
      if (fold_measure && last_fold[fold_offset][fold_leg] != 0
          && core_cycle - last_fold[fold_offset][fold_leg] > fold_sweep_worst)
        fold_sweep_worst = core_cycle - last_fold[fold_offset][fold_leg];
      last_fold[fold_offset][fold_leg] = core_cycle;
      partial[fold_offset][fold_leg] = 0;
      fold_pending <= 1'b0;
    end
    if (counter_valid && counter_ready) begin
      fold_pending <= 1'b1;
      fold_offset <= 3'(counter_kind - COUNT_ENQUEUE_DROPS);
      fold_leg <= counter_index;
    end
    if (core_reset) begin
      fold_pending <= 1'b0;
      fold_issue <= '0;
    end
  end

  // --------------------------------------------------------------------------------------------
  // counter events and the reference counts
  longint model_count [64][256];
  logic events_on = 1'b0;
  int event_gap [SOURCES];
  int event_burst [SOURCES];
  logic [SOURCES-1:0][1:0] queued_kind_phase;

  initial
    for (int kind = 0; kind < 64; kind++)
      for (int index = 0; index < 256; index++) model_count[kind][index] = 0;

  function automatic logic [5:0] random_receive_kind();
    int pick;
    pick = $urandom % 18;
    if (pick >= 15) return 6'(COUNT_PUNT_FRAMES + pick - 15);
    return pick == 14 ? COUNT_RX_ABORTED : 6'(COUNT_RX_GOOD + pick);
  endfunction

  // Receive sources send bursts of up to three strobes at least 17 cycles apart, as a parser
  // does at the end of a frame. With short_events set, each parser also sends a runt, a receive
  // error or an overflow in every cycle that those leave free, as for frames without data words.
  logic short_events = 1'b0;
  logic inject = 1'b0;

  // Scripted receive events start in the cycle in which the arbiter pointer reaches
  // script_pointer, and each source fires in the cycles of its script.
  localparam int SCRIPT_CYCLES = 130;
  logic script_armed = 1'b0, script_on = 1'b0;
  int script_pointer = 0, script_cycle = 0;
  longint script_start = 0;
  bit script_fire [SOURCES][SCRIPT_CYCLES];
  logic [5:0] script_kind [SOURCES][SCRIPT_CYCLES];
  logic [7:0] script_index [SOURCES][SCRIPT_CYCLES];
  logic [5:0] inject_kind;
  logic [7:0] inject_index;

  always @(negedge core_clock) begin
    event_valid <= '0;
    global_amount <= '0;
    if (inject) begin
      inject = 1'b0;
      event_valid[8] <= 1'b1;
      event_kind[8] <= inject_kind;
      event_index[8] <= inject_index;
      event_amount[8] <= 16'd1;
      model_count[inject_kind][inject_index] += 1;
    end
    if (script_armed && !core_reset && int'(dut.registers.counters.banks[1].pointer) == script_pointer) begin
      script_armed = 1'b0;
      script_on = 1'b1;
      script_cycle = 0;
      script_start = core_cycle;
    end
    if (script_on) begin
      for (int source = 0; source < SOURCES; source++)
        if (script_fire[source][script_cycle]) begin
          event_valid[source] <= 1'b1;
          event_kind[source] <= script_kind[source][script_cycle];
          event_index[source] <= script_index[source][script_cycle];
          event_amount[source] <= script_kind[source][script_cycle] == COUNT_RX_BYTES ? 16'd64 : 16'd1;
          model_count[script_kind[source][script_cycle]][script_index[source][script_cycle]] +=
            script_kind[source][script_cycle] == COUNT_RX_BYTES ? 64 : 1;
        end
      script_cycle++;
      if (script_cycle == SCRIPT_CYCLES) script_on = 1'b0;
    end
    if (events_on && !core_reset) begin
      for (int source = 0; source < SOURCES; source++) begin
        logic fire, short;
        logic [5:0] kind;
        logic [7:0] index;
        logic [15:0] amount;
        fire = 1'b0;
        short = 1'b0;
        if (event_burst[source] > 0) begin
          fire = 1'b1;
          event_burst[source]--;
        end else if (event_gap[source] > 0) begin
          event_gap[source]--;
        end else if ($urandom % 8 == 0) begin
          fire = 1'b1;
          event_burst[source] = $urandom % 3;
          event_gap[source] = 17;
        end
        if (control_burst && source < 8) begin
          fire = 1'b1;
          short = control_phase > 2;
        end else if (!fire && short_events && source < 8) begin
          fire = 1'b1;
          short = 1'b1;
        end
        if (fire) begin
          if (control_burst && source < 8 && !short) begin
            kind = control_phase == 0 ? COUNT_RX_GOOD : control_phase == 1 ? COUNT_RX_BYTES
                 : 6'(COUNT_PUNT_FRAMES + $urandom % 3);
            index = 8'(source);
            if (control_phase == 2) punt_event_total++;
          end else if (short) begin
            case ($urandom % 3)
              0: kind = COUNT_RX_RUNT;
              1: kind = COUNT_RX_ERROR;
              default: kind = COUNT_RX_OVERFLOW;
            endcase
            index = 8'(source);
          end else if (source < 8) begin
            kind = random_receive_kind();
            index = 8'(source);
          end else begin
            kind = 6'(COUNT_LOOKUP_MISS + $urandom % 3);
            index = 8'($urandom % 8);
          end
          amount = kind == COUNT_RX_BYTES ? 16'(64 + $urandom % 1463) : 16'd1;
          event_valid[source] <= 1'b1;
          event_kind[source] <= kind;
          event_index[source] <= index;
          event_amount[source] <= amount;
          model_count[kind][index] += longint'(amount);
        end
      end
      for (int counter = 0; counter < 4; counter++) begin
        logic [2:0] amount;
        amount = ($urandom % 4 == 0) ? 3'($urandom % (counter < 2 ? 2 : 5)) : 3'd0;
        global_amount[counter] <= amount;
        model_count[COUNT_LOOKUP_DISCARDED + counter][0] += longint'(amount);
      end
    end
  end

  initial
    for (int source = 0; source < SOURCES; source++) begin
      event_gap[source] = 0;
      event_burst[source] = 0;
    end

  // Egress strobes as the readers make them: a port sends a copy at most once per SENT_SPACING
  // cycles, and a flush strobes up to eight copies of a bundle word in consecutive cycles with
  // at least one free cycle before the next word. Aborted and corrupted may come in any cycle.
  localparam int SENT_SPACING = 15;
  logic egress_on = 1'b0, egress_full = 1'b0, port_counts_full = 1'b0;
  int flush_port = -1, flush_left = 0, flush_word = 8, flush_word_left = 0;
  int sent_wait [PORTS];
  longint sent_total = 0, flushed_total = 0, flush_idle_cycles = 0, flush_stall_cycles = 0;

  initial
    for (int port = 0; port < PORTS; port++) sent_wait[port] = 0;

  // deepest receive, sent and flushed queues seen
  int receive_queue_worst = 0, sent_queue_worst = 0, flushed_queue_worst = 0;

  always @(posedge core_clock)
    for (int source = 0; source < RECEIVE_SOURCES; source++)
      if (int'(dut.registers.counters.level[source]) > receive_queue_worst)
        receive_queue_worst = int'(dut.registers.counters.level[source]);

  always @(posedge core_clock)
    for (int port = 0; port < PORTS; port++) begin
      if (int'(dut.registers.counters.level[RECEIVE_SOURCES + port]) > sent_queue_worst)
        sent_queue_worst = int'(dut.registers.counters.level[RECEIVE_SOURCES + port]);
      if (int'(dut.registers.counters.level[RECEIVE_SOURCES + PORTS + port]) > flushed_queue_worst)
        flushed_queue_worst = int'(dut.registers.counters.level[RECEIVE_SOURCES + PORTS + port]);
    end

  // Control frames in step on every port. Each parser ends a frame every 19 cycles with its
  // three events in phases 0 to 2, and in phases 2 and 10 half the ports inject while the other
  // half send a copy, with a drop, an abort and a corruption on every port.
  localparam int CONTROL_FRAME_CYCLES = 19;
  logic control_burst = 1'b0, inject_on = 1'b0;
  int control_phase = 0;
  longint inject_sent_total = 0, inject_dropped_total = 0, punt_event_total = 0;

  always @(posedge core_clock)
    control_phase <= control_phase == CONTROL_FRAME_CYCLES - 1 ? 0 : control_phase + 1;

  // build each cycle's strobes in blocking copies and drive them whole
  logic [PORTS-1:0] sent_next, flushed_next, aborted_next, corrupted_next;
  logic [PORTS-1:0] inject_sent_next, inject_dropped_next;
  leg_t [PORTS-1:0] sent_interface_next, flushed_interface_next;
  logic [PORTS-1:0][10:0] sent_bytes_next, inject_bytes_next;

  always @(negedge core_clock) begin
    sent_next = '0;
    flushed_next = '0;
    aborted_next = '0;
    corrupted_next = '0;
    inject_sent_next = '0;
    inject_dropped_next = '0;
    sent_interface_next = sent_interface;
    sent_bytes_next = sent_bytes;
    inject_bytes_next = inject_sent_bytes;
    flushed_interface_next = flushed_interface;
    if (!core_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        bit send, abort, corrupt, inject_send, inject_drop, burst_slot;
        burst_slot = control_burst && (control_phase == 2 || control_phase == 10);
        abort = port_counts_full || (egress_on && $urandom % 64 == 0) || burst_slot;
        corrupt = port_counts_full || (egress_on && $urandom % 64 == 0) || burst_slot;
        if (sent_wait[port] > 0) sent_wait[port]--;
        if (control_burst) begin
          send = burst_slot && (port % 2 == (control_phase == 2 ? 1 : 0));
          inject_send = burst_slot && !send;
          inject_drop = burst_slot;
        end else begin
          send = sent_wait[port] == 0 && (egress_full || (egress_on && $urandom % 24 == 0));
          inject_send = !send && inject_on && $urandom % 48 == 0;
          inject_drop = inject_on && $urandom % 48 == 0;
        end

        // an inject counts in TX_FRAMES and TX_BYTES of its port and never in COPIES_SENT
        if (inject_send) begin
          logic [10:0] bytes;
          bytes = 11'(64 + $urandom % 1467);
          inject_sent_next[port] = 1'b1;
          inject_bytes_next[port] = bytes;
          model_count[COUNT_INJECT_FRAMES][port] += 1;
          model_count[COUNT_TX_FRAMES][port] += 1;
          model_count[COUNT_TX_BYTES][port] += longint'(bytes);
          inject_sent_total++;
        end
        if (inject_drop) begin
          inject_dropped_next[port] = 1'b1;
          model_count[COUNT_INJECT_DROPS][port] += 1;
          inject_dropped_total++;
        end
        if (send) begin
          leg_t leg;
          logic [10:0] bytes;
          leg = 8'($urandom);
          bytes = 11'(64 + $urandom % 1463);
          sent_next = sent_next | (PORTS'(1) << port);
          sent_interface_next[port] = leg;
          sent_bytes_next[port] = bytes;
          model_count[COUNT_COPIES_SENT][leg] += 1;
          model_count[COUNT_BYTES_SENT][leg] += longint'(bytes);
          model_count[COUNT_TX_FRAMES][port] += 1;
          model_count[COUNT_TX_BYTES][port] += longint'(bytes);
          sent_wait[port] = SENT_SPACING + (egress_full ? 0 : $urandom % 40);
          sent_total++;
        end
        if (abort) begin
          aborted_next = aborted_next | (PORTS'(1) << port);
          model_count[COUNT_TX_ABORTED][port] += 1;
        end
        if (corrupt) begin
          corrupted_next = corrupted_next | (PORTS'(1) << port);
          model_count[COUNT_TX_CORRUPTED][port] += 1;
        end
      end

      // one port at a time flushes, a word of up to eight copies after each free cycle
      if (flush_port < 0 && egress_on && $urandom % 200 == 0) begin
        flush_port = $urandom % PORTS;
        flush_left = 1 + $urandom % 60;
        flush_word = 1 + $urandom % 8;
      end
      if (flush_port >= 0) begin
        if (!flushed_ready[flush_port]) begin
          flush_stall_cycles++;
        end else if (flush_word_left == 0) begin
          flush_word_left = flush_word;
          flush_idle_cycles++;
        end else begin
          leg_t leg;
          leg = 8'($urandom);
          flushed_next = flushed_next | (PORTS'(1) << flush_port);
          flushed_interface_next[flush_port] = leg;
          model_count[COUNT_COPIES_FLUSHED][leg] += 1;
          flushed_total++;
          flush_word_left--;
          flush_left--;
          if (flush_left == 0) begin
            flush_port = -1;
            flush_word_left = 0;
          end
        end
      end
    end else begin
      flush_port = -1;
      flush_left = 0;
      flush_word_left = 0;
    end
    sent_valid <= sent_next;
    sent_interface <= sent_interface_next;
    sent_bytes <= sent_bytes_next;
    flushed_valid <= flushed_next;
    flushed_interface <= flushed_interface_next;
    aborted <= aborted_next;
    corrupted <= corrupted_next;
    inject_sent_valid <= inject_sent_next;
    inject_sent_bytes <= inject_bytes_next;
    inject_dropped_valid <= inject_dropped_next;
  end

  // kinds indexed by port and by nothing
  function automatic bit port_kind(input logic [5:0] kind);
    return (kind >= COUNT_RX_GOOD && kind <= COUNT_RX_ABORTED) || kind == COUNT_TX_CORRUPTED
        || (kind >= COUNT_PUNT_FRAMES && kind <= COUNT_INJECT_DROPS);
  endfunction

  function automatic bit global_kind(input logic [5:0] kind);
    return kind >= COUNT_LOOKUP_DISCARDED && kind <= COUNT_BUFFER_UNCORRECTABLE;
  endfunction

  function automatic longint reference_count(input logic [5:0] kind, input logic [7:0] index);
    if (kind >= COUNT_ENQUEUE_DROPS && kind <= COUNT_PRUNED_MTU)
      return folded_total[kind - COUNT_ENQUEUE_DROPS][index] + partial[kind - COUNT_ENQUEUE_DROPS][index];
    return model_count[kind][index];
  endfunction

  // --------------------------------------------------------------------------------------------
  // punt store: the halfwords at the head, one taken by each pop
  logic [15:0] punt_words [$];
  int punt_pops = 0, punt_discards = 0;

  always @(posedge core_clock) begin
    if (punt_data_pop) begin
      punt_pops++;
      if (punt_words.size() > 0) void'(punt_words.pop_front());
    end
    if (punt_discard) punt_discards++;
  end

  always @(negedge core_clock) punt_data <= punt_words.size() > 0 ? punt_words[0] : 16'hB00F;

  // every strobe toward the inject engine and the store, in order
  typedef enum int {STROBE_LENGTH, STROBE_DATA, STROBE_PORTS, STROBE_COMMAND, STROBE_DISCARD} strobe_kind_t;

  typedef struct {
    strobe_kind_t kind;
    logic [15:0] data;
  } strobe_t;

  strobe_t strobe_log [$];
  int strobe_collisions = 0;

  always @(posedge core_clock) begin
    int count;
    count = int'(inject_length_write) + int'(inject_data_write) + int'(inject_ports_write)
          + int'(inject_command_write) + int'(punt_discard);
    if (count > 1) strobe_collisions++;
    if (inject_length_write) strobe_log.push_back('{kind: STROBE_LENGTH, data: inject_write_data});
    if (inject_data_write) strobe_log.push_back('{kind: STROBE_DATA, data: inject_write_data});
    if (inject_ports_write) strobe_log.push_back('{kind: STROBE_PORTS, data: inject_write_data});
    if (inject_command_write) strobe_log.push_back('{kind: STROBE_COMMAND, data: inject_write_data});
    if (punt_discard) strobe_log.push_back('{kind: STROBE_DISCARD, data: 16'h0000});
  end

  // the inject engine clears busy in a core reset
  always @(posedge core_reset) inject_busy = 1'b0;

  // no egress record is written while the commit waits for its drain
  int draining_writes = 0, draining_cycles = 0;

  always @(posedge core_clock) begin
    if (record_draining) draining_cycles++;
    if (record_draining && egress_record_valid && egress_record_ready) draining_writes++;
  end

  // --------------------------------------------------------------------------------------------
  // PHY models on both MDIO lines
  logic [15:0] phy_register [8][32];
  logic [1:0] phy_drive = '0, phy_value = '0;
  int phy_writes = 0, phy_reads = 0, mdc_errors = 0, mdc_rises [2] = '{0, 0};
  logic [4:0] last_write_phy;
  logic [4:0] last_write_register;
  logic [15:0] last_write_data;

  initial
    for (int phy = 0; phy < 8; phy++)
      for (int register = 0; register < 32; register++) phy_register[phy][register] = 16'(phy * 256 + register * 7 + 1);

  for (genvar side = 0; side < 2; side++) begin : phys
    assign mdio[side] = phy_drive[side] ? phy_value[side] : 1'bz;

    // MDC high and low times of 20 core cycles within a frame
    realtime rise_time = 0, fall_time = 0;
    always @(posedge mdc_pin[side]) begin
      rise_time = $realtime;
      mdc_rises[side]++;
      if (fall_time != 0 && $realtime - fall_time > 20 * CORE_PERIOD + 2 && $realtime - fall_time < 30 * CORE_PERIOD) mdc_errors++;
      if (fall_time != 0 && $realtime - fall_time < 20 * CORE_PERIOD - 2) mdc_errors++;
    end
    always @(negedge mdc_pin[side]) begin
      fall_time = $realtime;
      if ($realtime - rise_time > 20 * CORE_PERIOD + 2 || $realtime - rise_time < 20 * CORE_PERIOD - 2) mdc_errors++;
    end

    // frame decoder, answering reads of PHY addresses 4s to 4s+3 between 1 and 300 ns after MDC rises
    initial begin
      logic [63:0] bits;
      int count;
      forever begin
        @(posedge mdc_pin[side]);
        bits = {bits[62:0], mdio[side]};
        count++;
        if (bits[35:0] == {32'hFFFF_FFFF, 2'b01, 2'b10} || bits[35:0] == {32'hFFFF_FFFF, 2'b01, 2'b01}) count = 36;
        if (count == 46 && bits[11:10] == 2'b10) begin
          logic [4:0] phy, register;
          logic [15:0] data;
          phy = bits[9:5];
          register = bits[4:0];
          if (phy[4:2] == 3'(side)) begin
            data = phy_register[phy[2:0]][register];
            phy_reads++;
            @(posedge mdc_pin[side]);
            #(1000 + $urandom % 299000);
            check(management_pins.side_pins[side].data_pin.release_pad == 1'b1, "MDIO released before the PHY drives");
            phy_value[side] = 1'b0;
            phy_drive[side] = 1'b1;
            for (int bit_index = 15; bit_index >= 0; bit_index--) begin
              @(posedge mdc_pin[side]);
              #(1000 + $urandom % 299000);
              phy_value[side] = data[bit_index];
            end
            @(posedge mdc_pin[side]);
            #(1000 + $urandom % 299000);
            phy_drive[side] = 1'b0;
          end
          count = 0;
          bits = '0;
        end else if (count == 64 && bits[29:28] == 2'b01) begin
          if (bits[17:16] == 2'b10 && bits[27:25] == 3'(side)) begin
            phy_register[bits[25:23]][bits[22:18]] = bits[15:0];
            last_write_phy = bits[27:23];
            last_write_register = bits[22:18];
            last_write_data = bits[15:0];
            phy_writes++;
          end
          count = 0;
          bits = '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------------------------
  // host bus model, one call per access
  int wait_limit_base, wait_limit_counter;
  int worst_wait [2] = '{0, 0};
  logic expect_refusal = 1'b0;

  function automatic int wait_bound(input int service);
    return int'($ceil((4.0 + service) * CORE_PERIOD / host_period)) + 5;
  endfunction

  task automatic access(input bit write, input logic [15:0] address, inout logic [15:0] data, output int waits,
                        input bit check_bound = 1'b1);
    bit done;
    waits = 0;
    @(negedge host_clock);
    host_cs_n = 1'b0;
    host_ale = 1'b1;
    host_wr_n = !write;
    host_rd_n = write;
    host_value = address;
    host_driving = 1'b1;
    @(negedge host_clock);
    check(host_wait_n == 1'b1, $sformatf("WAIT_N high in D1 of 0x%04h", address));
    check(host_pins.data_pins.release_pad == '1, "AD released by the device in D1");
    host_ale = 1'b0;
    if (write) host_value = data;
    else host_driving = 1'b0;
    done = 1'b0;
    while (!done) begin
      @(negedge host_clock);
      if (!write && check_bound) check(host_pins.data_pins.release_pad == '0, "AD driven by the device from D2 of a read");
      if (host_wait_n) begin
        done = 1'b1;
        if (!write) data = host_ad;
      end else begin
        waits++;
        if (waits > 200) begin
          check(1'b0, $sformatf("access to 0x%04h never ends", address));
          done = 1'b1;
        end
      end
    end
    @(negedge host_clock);
    host_cs_n = 1'b1;
    host_wr_n = 1'b1;
    host_rd_n = 1'b1;
    host_driving = 1'b0;
    if (check_bound) begin
      int bound;
      check(host_pins.data_pins.release_pad == '1, "AD released in the idle cycle");
      if (address <= HOST_DOMAIN_LAST || expect_refusal) bound = 0;
      else if (address == REG_COUNTER_LOW) bound = wait_bound(40);
      else bound = wait_bound(4);
      check(waits <= bound, $sformatf("access to 0x%04h waited %0d cycles, bound %0d", address, waits, bound));
      if (address > HOST_DOMAIN_LAST) begin
        if (address == REG_COUNTER_LOW && waits > worst_wait[1]) worst_wait[1] = waits;
        if (address != REG_COUNTER_LOW && waits > worst_wait[0]) worst_wait[0] = waits;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [15:0] value);
    int waits;
    logic [15:0] data;
    data = value;
    access(1'b1, address, data, waits);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [15:0] value);
    int waits;
    value = '0;
    access(1'b0, address, value, waits);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s: 0x%04h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  task automatic wait_ready(input int limit);
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_CORE_READY] && polls < limit);
    check(status[STATUS_CORE_READY] == 1'b1, "core becomes ready");
  endtask

  // read a counter and check it against the reference counts at both ends of the low read
  task automatic check_counter(input logic [5:0] kind, input logic [7:0] index);
    logic [15:0] low, high;
    longint earliest, latest;
    int waits;
    logic [31:0] value;
    bit in_range;
    write_register(REG_COUNTER_SELECT, {index, 2'b00, kind});
    @(negedge host_clock);
    earliest = reference_count(kind, index);
    low = '0;
    access(1'b0, REG_COUNTER_LOW, low, waits);
    latest = reference_count(kind, index);
    read_register(REG_COUNTER_HIGH, high);
    value = {high, low};
    in_range = kind <= COUNT_INJECT_DROPS;
    if (port_kind(kind)) in_range = index < 8;
    if (global_kind(kind)) in_range = index == 0;
    if (!in_range)
      check(value == 0, $sformatf("counter %0d[%0d] out of range reads %0d", kind, index, value));
    else
      check(longint'(value) >= earliest && longint'(value) <= latest,
            $sformatf("counter %0d[%0d] reads %0d, reference %0d to %0d", kind, index, value, earliest, latest));
  endtask

  // --------------------------------------------------------------------------------------------
  // directed and random sequences
  logic [15:0] value;
  int waits;

  // the other units finish their sweeps 600 cycles after the core reset
  int units_count = 0;

  always @(posedge core_clock)
    if (core_reset) units_count <= 0;
    else if (units_count < 600) units_count <= units_count + 1;

  assign units_ready = units_count >= 600;

  // a core reset clears every count, record and epoch
  always @(posedge core_reset) begin
    for (int kind = 0; kind < 64; kind++)
      for (int index = 0; index < 256; index++) model_count[kind][index] = 0;
    for (int kind = 0; kind < 6; kind++)
      for (int index = 0; index < 256; index++) begin
        partial[kind][index] = 0;
        folded_total[kind][index] = 0;
        last_fold[kind][index] = 0;
      end
    clear_record_models();
    outstanding[0] = 0;
    outstanding[1] = 0;
  end

  task automatic registers_test();
    $display("registers: global, port, displacement, staging");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_VERSION, VERSION_VALUE, "VERSION");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after reset");
    expect_register(REG_PHY_RESET, PHY_RESET_VALUE, "PHY_RESET after reset");
    check(phy_reset_n_pin == 8'h00, "every PHY held in reset");
    expect_register(REG_FREE_CELLS, 16'd2816, "FREE_CELLS");
    for (int port = 0; port < PORTS; port++)
      expect_register(REG_PORT_CONTROL + 16'(port), PORT_CONTROL_VALUE, "PORT_CONTROL after reset");

    write_register(REG_PHY_RESET, 16'h00A5);
    expect_register(REG_PHY_RESET, 16'h00A5, "PHY_RESET");
    repeat (4) @(posedge core_clock);
    check(phy_reset_n_pin == 8'h5A, "phy_reset_n follows PHY_RESET");

    begin
      logic [PORTS-1:0][15:0] controls;
      for (int port = 0; port < PORTS; port++) begin
        controls[port] = {12'($urandom), 2'b00, 2'($urandom)};
        write_register(REG_PORT_CONTROL + 16'(port), controls[port] | 16'h000C);
        expect_register(REG_PORT_CONTROL + 16'(port), controls[port], "PORT_CONTROL");
        check(port_enable[port] == controls[port][0] && port_link_up[port] == controls[port][1]
              && port_pvid[port] == controls[port][15:4], "port outputs follow PORT_CONTROL");
      end

      // read every port again, so that a write that reaches another port shows
      for (int port = 0; port < PORTS; port++) begin
        expect_register(REG_PORT_CONTROL + 16'(port), controls[port], "PORT_CONTROL after the other ports' writes");
        check(port_enable[port] == controls[port][0] && port_link_up[port] == controls[port][1]
              && port_pvid[port] == controls[port][15:4], "port outputs keep PORT_CONTROL of their own port");
      end
    end

    rx_clock_lost = 8'b0000_0101;
    rx_in_reset = 8'b1000_0001;
    port_flushing = 8'b0100_0100;
    for (int port = 0; port < PORTS; port++) port_charge[port] = 9'($urandom % 321);
    free_cells = 12'd1234;
    repeat (4) @(posedge core_clock);
    for (int port = 0; port < PORTS; port++) begin
      logic [15:0] expected;
      expected = {12'd0, port_flushing[port], rx_in_reset[port], port_link_up[port] && !rx_clock_lost[port],
                  !rx_clock_lost[port]};
      expect_register(REG_PORT_STATUS + 16'(port), expected, "PORT_STATUS");
      expect_register(REG_PORT_CHARGE + 16'(port), 16'(port_charge[port]), "PORT_CHARGE");
    end
    expect_register(REG_FREE_CELLS, 16'd1234, "FREE_CELLS");
    rx_clock_lost = '0;
    rx_in_reset = '0;

    write_register(16'h0030, 16'hFFFF);
    expect_register(16'h0030, 16'h0000, "unmapped address");
    write_register(REG_FREE_CELLS, 16'h0001);
    expect_register(REG_FREE_CELLS, 16'd1234, "FREE_CELLS ignores writes");

    // displacement table through the window
    table_stall = 1;
    for (int round = 0; round < 40; round++) begin
      int index;
      displacement_t entry;
      index = $urandom % 4096;
      entry = 18'($urandom);
      write_register(REG_DISP_INDEX, 16'(index));
      write_register(REG_DISP_LOW, entry.displacement);
      write_register(REG_DISP_HIGH, 16'(entry.select) | 16'hFFFC);
      expect_register(REG_DISP_HIGH, 16'(entry.select), "DISP_HIGH");
      check(table_model[index] == entry, "DISP_HIGH stores the entry before the next access");
      index = $urandom % 4096;
      write_register(REG_DISP_INDEX, 16'(index));
      expect_register(REG_DISP_LOW, table_model[index].displacement, "DISP_INDEX loads DISP_LOW");
      expect_register(REG_DISP_HIGH, 16'(table_model[index].select), "DISP_INDEX loads DISP_HIGH");
      expect_register(REG_DISP_INDEX, 16'(index), "DISP_INDEX");
    end
    table_stall = 0;

    // entry staging passes through to the lookup unit
    for (int round = 0; round < 60; round++) begin
      int offset;
      logic [15:0] word;
      offset = $urandom % 25;
      word = 16'($urandom);
      write_register(REG_ENTRY_WORD + 16'(offset), word);
      if (!entry_busy) check(stage_model[offset] == word, "ENTRY_WORD write reaches the staging");
      expect_register(REG_ENTRY_WORD + 16'(offset), stage_model[offset], "ENTRY_WORD readback");
    end
    begin
      int earliest;
      earliest = entry_commands;
      write_register(REG_ENTRY_COMMAND, 16'h0001);
      expect_register(REG_ENTRY_STATUS, 16'h0001, "ENTRY_STATUS busy");
      check(entry_commands == earliest + 1, "ENTRY_COMMAND reaches the lookup unit once");
      wait (!entry_busy);
      repeat (3) @(posedge core_clock);
      expect_register(REG_ENTRY_STATUS, 16'h0000, "ENTRY_STATUS idle");
      expect_register(REG_ENTRY_COMMAND, 16'h0000, "ENTRY_COMMAND reads 0");
    end
  endtask

  task automatic counter_test(input int reads);
    $display("counters: %0d random reads under traffic", reads);
    events_on = 1'b1;
    egress_on = 1'b1;
    fold_bumps = 1'b1;
    fold_measure = 1'b0;
    for (int kind = 0; kind < 6; kind++)
      for (int index = 0; index < 256; index++) last_fold[kind][index] = 0;
    fold_measure = 1'b1;
    repeat (2000) @(posedge core_clock);
    for (int round = 0; round < reads; round++) begin
      logic [5:0] kind;
      logic [7:0] index;
      kind = 6'($urandom % 40);
      index = ($urandom % 4 == 0) ? 8'($urandom) : 8'($urandom % 8);
      if (round % 8 == 7) index = 8'($urandom);
      check_counter(kind, index);
      if (round % 100 == 99) $display("  %0d reads, %0d passed, %0d failed", round + 1, passed, failed);
    end
  endtask

  // sum of the gathered kinds over every port
  function automatic longint gathered_total();
    longint total;
    total = 0;
    for (int port = 0; port < PORTS; port++)
      total += model_count[COUNT_RX_RUNT][port] + model_count[COUNT_RX_ERROR][port]
               + model_count[COUNT_RX_OVERFLOW][port];
    return total;
  endfunction

  // every parser sends a gathered kind in each cycle that its frame events leave free
  task automatic short_event_test(input int reads);
    longint start_total;
    $display("receive counters: shortest events on every port, %0d reads", reads);
    start_total = gathered_total();
    events_on = 1'b1;
    short_events = 1'b1;
    receive_queue_worst = 0;
    for (int round = 0; round < reads; round++) begin
      logic [5:0] kind;
      case (round % 4)
        0: kind = COUNT_RX_RUNT;
        1: kind = COUNT_RX_ERROR;
        2: kind = COUNT_RX_OVERFLOW;
        default: kind = 6'(COUNT_RX_GOOD + $urandom % 14);
      endcase
      check_counter(kind, 8'($urandom % 8));
    end
    short_events = 1'b0;
    events_on = 1'b0;
    repeat (100) @(posedge core_clock);
    $display("  %0d gathered events, deepest receive queue %0d of %0d", gathered_total() - start_total,
             receive_queue_worst, dut.registers.counters.QUEUE_DEPTH);
    check(gathered_total() - start_total > longint'(reads) * 8 * 10, "parsers sent gathered events in most cycles");
    for (int port = 0; port < PORTS; port++)
      for (int kind = COUNT_RX_GOOD; kind <= COUNT_RPF_FAIL; kind++) check_counter(6'(kind), 8'(port));
    for (int port = 0; port < PORTS; port++) check_counter(COUNT_RX_ABORTED, 8'(port));
    $display("  every receive counter read, %0d passed, %0d failed", passed, failed);
  endtask

  // Worst case of the lookup's receive queue. Parsers 4 to 7 end a dropped frame every 19 cycles
  // from cycles 0, 0, 10 and 10, and the lookup flushes nine misses of ports 4 to 7 three cycles
  // apart from cycle 50. The first run has no host read. Each later run starts one COUNTER_LOW
  // read of a counter in the same bank a core cycle later than the run before, so that its slot
  // can fall on every cycle of the flush.
  localparam int FLUSH_START = 50;
  localparam int FLUSH_BOUND = 5;
  localparam int LOOKUP_QUEUE_BOUND = 6;
  localparam int WORST_SLOT = 56;
  localparam int PARSER_QUEUE_BOUND = 4;

  logic receive_bound_on = 1'b0;
  int run_lookup_peak = 0, run_parser_peak = 0, run_operate = -1;

  always @(posedge core_clock)
    if (receive_bound_on && script_on) begin
      if (int'(dut.registers.counters.level[PORTS]) > run_lookup_peak)
        run_lookup_peak = int'(dut.registers.counters.level[PORTS]);
      for (int port = 0; port < PORTS; port++)
        if (int'(dut.registers.counters.level[port]) > run_parser_peak)
          run_parser_peak = int'(dut.registers.counters.level[port]);
      if (dut.registers.counters.host_operate && run_operate < 0) run_operate = int'(core_cycle - script_start);
    end

  // closest host slots of back-to-back COUNTER_LOW reads
  localparam int SNAPSHOT_SPACING_BOUND = 20;
  logic spacing_on = 1'b0;
  longint last_operate = -1;
  int operate_spacing = 1000000;

  always @(posedge core_clock)
    if (spacing_on && dut.registers.counters.host_operate) begin
      if (last_operate >= 0 && int'(core_cycle - last_operate) < operate_spacing)
        operate_spacing = int'(core_cycle - last_operate);
      last_operate = core_cycle;
    end

  // clear the script
  task automatic script_clear();
    for (int source = 0; source < SOURCES; source++)
      for (int cycle = 0; cycle < SCRIPT_CYCLES; cycle++) script_fire[source][cycle] = 1'b0;
  endtask

  // one scripted event
  task automatic script_event(input int source, input int cycle, input logic [5:0] kind, input int index);
    script_fire[source][cycle] = 1'b1;
    script_kind[source][cycle] = kind;
    script_index[source][cycle] = 8'(index);
  endtask

  // a dropped frame of parser 4 + PARSER ending in CYCLE, three events in consecutive cycles
  task automatic script_dropped_frame(input int parser, input int cycle);
    script_event(4 + parser, cycle, COUNT_RX_GOOD, 4 + parser);
    script_event(4 + parser, cycle + 1, COUNT_RX_BYTES, 4 + parser);
    script_event(4 + parser, cycle + 2, COUNT_RX_NOT_MULTICAST, 4 + parser);
  endtask

  // nine misses of ports 4 to 7, three cycles apart from FLUSH_START
  task automatic script_flush();
    for (int miss = 0; miss < 9; miss++)
      script_event(PORTS, FLUSH_START + 3 * miss, COUNT_LOOKUP_MISS, 4 + miss % 4);
  endtask

  // Run the script once from arbiter pointer POINTER, with one COUNTER_LOW read READ core cycles
  // into it, or none for a negative READ. The peaks of the run are left in run_lookup_peak,
  // run_parser_peak and run_operate.
  task automatic script_run(input int pointer, input int read);
    int waits;
    logic [15:0] low;
    repeat (200) @(posedge core_clock);
    run_lookup_peak = 0;
    run_parser_peak = 0;
    run_operate = -1;
    receive_bound_on = 1'b1;
    script_pointer = pointer;
    script_armed = 1'b1;
    wait (script_on);
    if (read >= 0) begin
      repeat (read) @(posedge core_clock);
      access(1'b0, REG_COUNTER_LOW, low, waits);
    end
    wait (!script_on);
    receive_bound_on = 1'b0;
  endtask

  task automatic receive_bound_test(input int runs);
    int phases [4] = '{0, 0, 10, 10};
    int quiet_peak, lookup_worst, parser_worst, worst_slot_peak, waits;
    logic [15:0] low;
    $display("receive queues: lookup flush against parsers 4 to 7, %0d runs", runs + 1);

    // build the script
    script_clear();
    for (int parser = 0; parser < 4; parser++)
      for (int cycle = phases[parser]; cycle < 100; cycle += 19) script_dropped_frame(parser, cycle);
    script_flush();

    // run the script without a read, then once per read offset
    write_register(REG_COUNTER_SELECT, {8'd5, 3'b000, COUNT_RX_GOOD});
    quiet_peak = 0;
    lookup_worst = 0;
    parser_worst = 0;
    worst_slot_peak = -1;
    for (int run = -1; run < runs; run++) begin
      script_run(4, run);
      if (run < 0) quiet_peak = run_lookup_peak;
      if (run_operate == WORST_SLOT && run_lookup_peak > worst_slot_peak) worst_slot_peak = run_lookup_peak;
      if (run_lookup_peak > lookup_worst) lookup_worst = run_lookup_peak;
      if (run_parser_peak > parser_worst) parser_worst = run_parser_peak;
    end
    repeat (100) @(posedge core_clock);
    $display("  deepest lookup queue %0d without a read, %0d with the host slot at cycle %0d, %0d in all runs",
             quiet_peak, worst_slot_peak, WORST_SLOT, lookup_worst);
    $display("  deepest parser queue %0d", parser_worst);
    check(quiet_peak == FLUSH_BOUND, $sformatf("deepest lookup queue %0d without a read, bound %0d", quiet_peak, FLUSH_BOUND));
    if (worst_slot_peak < 0)
      $display("  no host slot fell on cycle %0d at this host clock", WORST_SLOT);
    else
      check(worst_slot_peak == LOOKUP_QUEUE_BOUND,
            $sformatf("deepest lookup queue %0d with the host slot at cycle %0d, bound %0d", worst_slot_peak,
                      WORST_SLOT, LOOKUP_QUEUE_BOUND));
    check(lookup_worst <= LOOKUP_QUEUE_BOUND,
          $sformatf("deepest lookup queue %0d, bound %0d", lookup_worst, LOOKUP_QUEUE_BOUND));
    check(parser_worst <= PARSER_QUEUE_BOUND,
          $sformatf("deepest parser queue %0d, bound %0d", parser_worst, PARSER_QUEUE_BOUND));

    // measure how close two host slots can come
    spacing_on = 1'b1;
    repeat (8) access(1'b0, REG_COUNTER_LOW, low, waits);
    spacing_on = 1'b0;
    $display("  closest host slots %0d core cycles apart", operate_spacing);
    check(operate_spacing >= SNAPSHOT_SPACING_BOUND,
          $sformatf("host slots %0d cycles apart, at least %0d assumed", operate_spacing, SNAPSHOT_SPACING_BOUND));

    // every scripted event counted
    for (int port = 4; port < PORTS; port++) begin
      check_counter(COUNT_RX_GOOD, 8'(port));
      check_counter(COUNT_RX_BYTES, 8'(port));
      check_counter(COUNT_RX_NOT_MULTICAST, 8'(port));
      check_counter(COUNT_LOOKUP_MISS, 8'(port));
    end
    $display("  scripted counters read, %0d passed, %0d failed", passed, failed);
  endtask

  // Lookup flush with receive resets. The flush and the parsers are as in receive_bound_test,
  // with every parser of ports 4 to 7 ending a dropped frame in cycles 12, 31 and 50, and each of
  // those ports is then cut by a receive reset, so that its RX_ABORTED comes in cycle 58 instead
  // of the next frame's events. Its next frame ends 43 cycles later.
  localparam int ABORT_PHASE = 12;
  localparam int ABORT_CYCLE = 58;
  localparam int ABORT_POINTER = 3;
  localparam int ABORT_QUIET_PEAK = 6;

  task automatic receive_abort_test(input int runs);
    int quiet_peak, lookup_worst, parser_worst, worst_operate;
    $display("receive queues: lookup flush against parsers 4 to 7 cut by receive resets, %0d runs", runs + 1);

    // build the script
    script_clear();
    for (int parser = 0; parser < 4; parser++) begin
      for (int cycle = ABORT_PHASE; cycle < ABORT_CYCLE - 7 + 1; cycle += 19) script_dropped_frame(parser, cycle);
      script_event(4 + parser, ABORT_CYCLE, COUNT_RX_ABORTED, 4 + parser);
      script_dropped_frame(parser, ABORT_CYCLE + 43);
    end
    script_flush();

    // run the script without a read, then once per read offset
    write_register(REG_COUNTER_SELECT, {8'd5, 3'b000, COUNT_RX_GOOD});
    quiet_peak = 0;
    lookup_worst = 0;
    parser_worst = 0;
    worst_operate = -1;
    for (int run = -1; run < runs; run++) begin
      script_run(ABORT_POINTER, run);
      if (run < 0) quiet_peak = run_lookup_peak;
      if (run_lookup_peak > lookup_worst) begin
        lookup_worst = run_lookup_peak;
        worst_operate = run_operate;
      end
      if (run_parser_peak > parser_worst) parser_worst = run_parser_peak;
    end
    repeat (100) @(posedge core_clock);
    $display("  deepest lookup queue %0d without a read, %0d in all runs (host slot at cycle %0d)",
             quiet_peak, lookup_worst, worst_operate);
    $display("  deepest parser queue %0d", parser_worst);
    check(quiet_peak == ABORT_QUIET_PEAK,
          $sformatf("deepest lookup queue %0d without a read, expected %0d", quiet_peak, ABORT_QUIET_PEAK));
    check(lookup_worst <= LOOKUP_QUEUE_BOUND,
          $sformatf("deepest lookup queue %0d, bound %0d", lookup_worst, LOOKUP_QUEUE_BOUND));
    check(parser_worst <= PARSER_QUEUE_BOUND,
          $sformatf("deepest parser queue %0d, bound %0d", parser_worst, PARSER_QUEUE_BOUND));

    // every scripted event counted
    for (int port = 4; port < PORTS; port++) begin
      check_counter(COUNT_RX_GOOD, 8'(port));
      check_counter(COUNT_RX_BYTES, 8'(port));
      check_counter(COUNT_RX_NOT_MULTICAST, 8'(port));
      check_counter(COUNT_RX_ABORTED, 8'(port));
      check_counter(COUNT_LOOKUP_MISS, 8'(port));
    end
    $display("  scripted counters read, %0d passed, %0d failed", passed, failed);
  endtask

  // stop every event and read every counter once
  task automatic counter_sweep_test();
    $display("counters: full read after the traffic stops");
    events_on = 1'b0;
    egress_on = 1'b0;
    wait (flush_port < 0);
    fold_measure = 1'b0;
    fold_bumps = 1'b0;
    repeat (100) @(posedge core_clock);
    for (int kind = 0; kind < 38; kind++) begin
      int last;
      last = port_kind(6'(kind)) ? 8 : global_kind(6'(kind)) ? 1 : 256;
      for (int index = 0; index < last; index += (last == 256 ? 17 : 1)) check_counter(6'(kind), 8'(index));
    end
  endtask

  // COUNTER_LOW is read-only, so a write there must take no snapshot and change no counter
  task automatic counter_low_write_test();
    logic [5:0] kind;
    logic [7:0] index;
    logic [31:0] counted;
    logic [15:0] low, high;
    logic [15:0] zero_select;
    int waits;
    bit found;
    $display("counters: writes of COUNTER_LOW between snapshots");
    events_on = 1'b0;
    egress_on = 1'b0;
    wait (flush_port < 0);
    repeat (100) @(posedge core_clock);

    // find a quiet counter whose upper half is not zero
    found = 1'b0;
    for (int candidate = 0; candidate < 37 && !found; candidate++)
      for (int port = 0; port < PORTS && !found; port++)
        if (reference_count(6'(candidate), 8'(port)) >= 64'h10000
            && reference_count(6'(candidate), 8'(port)) < 64'h100000000) begin
          kind = 6'(candidate);
          index = 8'(port);
          counted = 32'(reference_count(kind, index));
          found = 1'b1;
        end
    check(found, "a counter with bits 31:16 set exists after the traffic");
    if (!found) return;
    $display("  counter %0d[%0d] holds %0d, RX_GOOD[200] is out of range and reads 0", kind, index, counted);
    zero_select = {8'd200, 3'b000, COUNT_RX_GOOD};

    // keep the snapshot across a write while the out-of-range counter is selected
    write_register(REG_COUNTER_SELECT, {index, 2'b00, kind});
    expect_register(REG_COUNTER_LOW, counted[15:0], "snapshot, bits 15:0");
    expect_register(REG_COUNTER_HIGH, counted[31:16], "snapshot, bits 31:16");
    write_register(REG_COUNTER_SELECT, zero_select);
    low = 16'hA5C3;
    access(1'b1, REG_COUNTER_LOW, low, waits);
    check(waits <= wait_bound(4), $sformatf("COUNTER_LOW write waited %0d cycles, bound %0d", waits, wait_bound(4)));
    repeat (60) @(posedge core_clock);
    expect_register(REG_COUNTER_HIGH, counted[31:16], "COUNTER_HIGH after a COUNTER_LOW write");

    // keep the zero snapshot across a write while the first counter is selected
    expect_register(REG_COUNTER_LOW, 16'h0000, "snapshot of an out-of-range counter, bits 15:0");
    write_register(REG_COUNTER_SELECT, {index, 2'b00, kind});
    low = 16'hFFFF;
    access(1'b1, REG_COUNTER_LOW, low, waits);
    check(waits <= wait_bound(4), $sformatf("COUNTER_LOW write waited %0d cycles, bound %0d", waits, wait_bound(4)));
    repeat (60) @(posedge core_clock);
    expect_register(REG_COUNTER_HIGH, 16'h0000, "COUNTER_HIGH after a COUNTER_LOW write");

    // read the first counter right after a write, which must have left it as it was
    low = 16'h0000;
    access(1'b1, REG_COUNTER_LOW, low, waits);
    read_register(REG_COUNTER_LOW, low);
    read_register(REG_COUNTER_HIGH, high);
    check({high, low} == counted, $sformatf("counter %0d[%0d] reads %0d after COUNTER_LOW writes, expected %0d",
                                          kind, index, {high, low}, counted));
    expect_register(REG_COUNTER_SELECT, {index, 2'b00, kind}, "COUNTER_SELECT after COUNTER_LOW writes");
    $display("  %0d passed, %0d failed", passed, failed);
  endtask

  // every port sends at the closest spacing while one port flushes for a long time
  task automatic egress_rate_test(input int flushes);
    longint sent_before, flushed_before;
    int reads;
    $display("egress strobes: sent on all ports every %0d cycles, %0d flushes of port 3 in words of 8",
             SENT_SPACING, flushes);
    events_on = 1'b1;
    egress_on = 1'b0;
    wait (flush_port < 0);
    sent_before = sent_total;
    flushed_before = flushed_total;
    egress_full = 1'b1;
    port_counts_full = 1'b1;
    flush_word = 8;
    flush_left = flushes;
    flush_port = 3;
    reads = 0;
    while (flush_port >= 0) begin
      logic [5:0] kind;
      logic [7:0] index;
      case (reads % 4)
        0: kind = COUNT_COPIES_FLUSHED;
        1: kind = COUNT_COPIES_SENT;
        2: kind = COUNT_BYTES_SENT;
        default: kind = 6'(COUNT_TX_FRAMES + $urandom % 3);
      endcase
      if (reads % 9 == 8) kind = COUNT_TX_CORRUPTED;
      index = kind >= COUNT_TX_FRAMES ? 8'($urandom % 8) : 8'($urandom);
      check_counter(kind, index);
      reads++;
      if (reads == 60) port_counts_full = 1'b0;
    end
    egress_full = 1'b0;
    port_counts_full = 1'b0;
    events_on = 1'b0;
    $display("  %0d copies sent and %0d flushed during the flush, %0d counter reads, %0d passed, %0d failed",
             sent_total - sent_before, flushed_total - flushed_before, reads, passed, failed);
    check(flushed_total - flushed_before == longint'(flushes), "every flush strobe was driven");
    $display("  deepest sent queue %0d of %0d, deepest flushed queue %0d of 16, %0d flush cycles held back",
             sent_queue_worst, dut.registers.counters.QUEUE_DEPTH, flushed_queue_worst, flush_stall_cycles);
    repeat (100) @(posedge core_clock);
    for (int index = 0; index < 256; index++) begin
      check_counter(COUNT_COPIES_FLUSHED, 8'(index));
      check_counter(COUNT_COPIES_SENT, 8'(index));
      check_counter(COUNT_BYTES_SENT, 8'(index));
    end
    for (int port = 0; port < PORTS; port++)
      for (int kind = COUNT_TX_FRAMES; kind <= COUNT_TX_ABORTED; kind++) check_counter(6'(kind), 8'(port));
    for (int port = 0; port < PORTS; port++) check_counter(COUNT_TX_CORRUPTED, 8'(port));
    $display("  every transmit and interface counter read, %0d passed, %0d failed", passed, failed);
  endtask

  // A record compares without its reserved bits 8:0, which a read returns as 0 and a commit may
  // carry as staged.
  localparam logic [63:0] RECORD_FIELDS = {{55{1'b1}}, 9'd0};
  logic [15:0] staged_tpid = OUTER_TPID_VALUE;

  task automatic stage_record(input int index, input interface_record_t record, input outer_tag_t outer);
    write_register(REG_RECORD_INDEX, 16'(index));
    for (int part = 0; part < 4; part++) write_register(REG_RECORD_DATA + 16'(part), record[16 * part +: 16]);
    write_register(REG_RECORD_OUTER, outer);
  endtask

  task automatic wait_record_idle();
    logic [15:0] status;
    do read_register(REG_RECORD_STATUS, status); while (status[RECORD_STATUS_BUSY]);
  endtask

  // After a commit of the staged record: its replay and its own write reached the egress with
  // their outer parts and TPIDs, the active set and the lanes hold every commit, and the inactive
  // set differs only by the newest record and keeps the TPID of the commit before.
  task automatic check_commit(input int index, input interface_record_t record, input outer_tag_t outer,
                              input logic [15:0] tpid, input string what);
    egress_write_t replay, write;
    logic [15:0] previous_tpid;
    check(egress_log.size() == 2, $sformatf("%s: commit replays and writes one record each (%0d writes)", what,
                                            egress_log.size()));
    if (egress_log.size() == 2) begin
      replay = egress_log[0];
      write = egress_log[1];
      check(replay.epoch == active_epoch && write.epoch == active_epoch, $sformatf("%s: both writes into the new set", what));
      check(replay.index == last_commit.index && (replay.record & RECORD_FIELDS) == (last_commit.record & RECORD_FIELDS),
            $sformatf("%s: replay of interface %0d", what, last_commit.index));
      check(replay.outer == last_commit.outer,
            $sformatf("%s: replay outer part 0x%04h, previous commit 0x%04h", what, replay.outer, last_commit.outer));
      check(replay.tpid == last_commit.tpid,
            $sformatf("%s: replay TPID 0x%04h, previous commit 0x%04h", what, replay.tpid, last_commit.tpid));
      check(write.index == leg_t'(index) && (write.record & RECORD_FIELDS) == (record & RECORD_FIELDS),
            $sformatf("%s: write of interface %0d", what, index));
      check(write.outer == outer, $sformatf("%s: outer part 0x%04h, staged 0x%04h", what, write.outer, outer));
      check(write.tpid == tpid, $sformatf("%s: outer TPID 0x%04h, staged 0x%04h", what, write.tpid, tpid));
    end
    egress_log.delete();
    previous_tpid = last_commit.tpid;
    committed[index] = record;
    committed_outer[index] = outer;
    last_commit = '{epoch: active_epoch, index: leg_t'(index), record: record, outer: outer, tpid: tpid};

    for (int leg = 0; leg < 256; leg++) begin
      if ((egress_model[active_epoch][leg] & RECORD_FIELDS) != (committed[leg] & RECORD_FIELDS)
          || (lane_model[leg] & RECORD_FIELDS) != (committed[leg] & RECORD_FIELDS)
          || egress_outer_model[active_epoch][leg] != committed_outer[leg]) begin
        check(1'b0, $sformatf("%s: active set or lanes differ from the commits at interface %0d", what, leg));
        break;
      end
      if (leg != index && ((egress_model[!active_epoch][leg] & RECORD_FIELDS) != (committed[leg] & RECORD_FIELDS)
                           || egress_outer_model[!active_epoch][leg] != committed_outer[leg])) begin
        check(1'b0, $sformatf("%s: inactive set differs at interface %0d besides the newest record", what, leg));
        break;
      end
    end
    check(egress_tpid_model[active_epoch] == tpid && egress_tpid_model[!active_epoch] == previous_tpid,
          $sformatf("%s: outer TPIDs 0x%04h active and 0x%04h inactive, expected 0x%04h and 0x%04h", what,
                    egress_tpid_model[active_epoch], egress_tpid_model[!active_epoch], tpid, previous_tpid));
  endtask

  // a record read fills RECORD_DATA and RECORD_OUTER from the active set and leaves OUTER_TPID
  task automatic check_record_read(input int index, input string what);
    int writes_before;
    writes_before = egress_writes;
    write_register(REG_RECORD_INDEX, 16'(index));
    write_register(REG_RECORD_COMMAND, 16'h0002);
    wait_record_idle();
    for (int part = 0; part < 4; part++)
      expect_register(REG_RECORD_DATA + 16'(part), 16'((committed[index] & RECORD_FIELDS) >> (16 * part)),
                      $sformatf("%s: RECORD_DATA[%0d] of interface %0d", what, part, index));
    expect_register(REG_RECORD_OUTER, committed_outer[index], $sformatf("%s: RECORD_OUTER of interface %0d", what, index));
    expect_register(REG_OUTER_TPID, staged_tpid, $sformatf("%s: OUTER_TPID after a read", what));
    check(egress_writes == writes_before, $sformatf("%s: a read writes no record", what));
  endtask

  task automatic record_test(input int commits);
    $display("records: %0d commits with copies outstanding, outer parts and outer TPIDs", commits);
    expect_register(REG_RECORD_OUTER, 16'h0000, "RECORD_OUTER after reset");
    expect_register(REG_OUTER_TPID, OUTER_TPID_VALUE, "OUTER_TPID after reset");
    egress_log.delete();
    for (int round = 0; round < commits; round++) begin
      int index;
      interface_record_t record;
      outer_tag_t outer;
      logic [15:0] status;
      int writes_before;
      bit was_draining;
      index = $urandom % 256;
      if (round % 5 == 0) index = 7;
      record = {$urandom, $urandom};
      outer = outer_tag_t'($urandom);
      stage_record(index, record, outer);
      expect_register(REG_RECORD_OUTER, outer, "RECORD_OUTER as written");

      // change the staged TPID now and then
      if (round % 4 == 1) begin
        staged_tpid = 16'($urandom);
        write_register(REG_OUTER_TPID, staged_tpid);
        expect_register(REG_OUTER_TPID, staged_tpid, "OUTER_TPID as written");
      end

      // leave copies on the inactive epoch for some commits
      if (round % 3 == 0) outstanding[!active_epoch] = 1 + $urandom % 3;
      writes_before = egress_writes;
      write_register(REG_RECORD_COMMAND, 16'h0001);
      read_register(REG_RECORD_STATUS, status);
      was_draining = status[RECORD_STATUS_DRAINING];
      if (outstanding[!active_epoch] != 0) begin
        check(status[RECORD_STATUS_BUSY] == 1'b1, "RECORD_STATUS busy while copies are outstanding");
        check(was_draining, "RECORD_STATUS draining while copies are outstanding");
        write_register(REG_RECORD_DATA, 16'h1234);
        expect_register(REG_RECORD_DATA, record[15:0], "RECORD_DATA ignores writes while busy");
        write_register(REG_RECORD_INDEX, 16'h00FF);
        expect_register(REG_RECORD_INDEX, 16'(index), "RECORD_INDEX ignores writes while busy");
        write_register(REG_RECORD_OUTER, ~outer);
        expect_register(REG_RECORD_OUTER, outer, "RECORD_OUTER ignores writes while busy");
        write_register(REG_OUTER_TPID, ~staged_tpid);
        expect_register(REG_OUTER_TPID, staged_tpid, "OUTER_TPID ignores writes while busy");
        check(egress_writes == writes_before, "no egress write while the inactive epoch drains");
        check(record_draining == 1'b1, "record_draining while the commit waits for its drain");
        while (outstanding[!active_epoch] != 0) begin
          repeat (50) @(posedge core_clock);
          outstanding[!active_epoch]--;
        end
      end
      wait_record_idle();
      check(record_draining == 1'b0, "record_draining low once the commit is done");
      read_register(REG_RECORD_STATUS, status);
      check(status[RECORD_STATUS_EPOCH] == active_epoch, "RECORD_STATUS epoch");
      expect_register(REG_RECORD_OUTER, outer, "RECORD_OUTER keeps its value after a commit");
      check_commit(index, record, outer, staged_tpid, $sformatf("commit %0d", round));
      passed++;
    end
    check(egress_write_while_busy == 0, "every egress write went to a drained inactive set");
    check(draining_cycles > 0 && draining_writes == 0,
          $sformatf("record_draining high for %0d cycles with %0d egress writes", draining_cycles, draining_writes));

    // read back through RECORD_COMMAND, with a TPID staged that no epoch holds
    staged_tpid = 16'h0001;
    write_register(REG_OUTER_TPID, staged_tpid);
    for (int round = 0; round < 20; round++) check_record_read(round == 0 ? 7 : $urandom % 256, "record read");
    $display("  %0d commits and 20 reads, %0d passed, %0d failed", commits, passed, failed);
  endtask

  // Interface 9 pushes S-VLAN 300. A read of interface 5, a change of its MTU and a commit must
  // leave interface 5 with its own outer part. Then a TPID change alone, which takes effect
  // only through a commit.
  task automatic record_outer_test();
    interface_record_t record;
    outer_tag_t outer_five;
    logic [15:0] tpids [2];
    int writes_before;
    $display("record outer parts: read, one-field change and commit after another interface's push");
    egress_log.delete();
    staged_tpid = 16'h88A8;
    write_register(REG_OUTER_TPID, staged_tpid);

    for (int variant = 0; variant < 2; variant++) begin
      // interface 5 without the push, then with a push of its own
      outer_five = variant == 0 ? outer_tag_t'(16'h0000) : outer_tag_t'({3'd6, 1'b1, 12'h0AB});
      record = {1'b1, 3'd2, 1'b1, 12'd100, 8'd4, 14'd1500, 16'h0000, 9'd0};
      stage_record(5, record, outer_five);
      write_register(REG_RECORD_COMMAND, 16'h0001);
      wait_record_idle();
      check_commit(5, record, outer_five, staged_tpid, "interface 5 committed");
      stage_record(9, {1'b1, 3'd2, 1'b1, 12'd100, 8'd4, 14'd1500, 16'h0000, 9'd0}, {3'd5, 1'b1, 12'd300});
      write_register(REG_RECORD_COMMAND, 16'h0001);
      wait_record_idle();
      check_commit(9, {1'b1, 3'd2, 1'b1, 12'd100, 8'd4, 14'd1500, 16'h0000, 9'd0}, {3'd5, 1'b1, 12'd300},
                   staged_tpid, "interface 9 pushes S-VLAN 300");

      // read interface 5 and change its MTU, which sits in RECORD_DATA[1] and [2]
      check_record_read(5, "read of interface 5");
      record.mtu = 14'd1496;
      write_register(REG_RECORD_DATA + 16'd1, record[31:16]);
      write_register(REG_RECORD_DATA + 16'd2, record[47:32]);
      write_register(REG_RECORD_COMMAND, 16'h0001);
      wait_record_idle();
      check_commit(5, record, outer_five, staged_tpid, "interface 5 after a change of its MTU");
    end

    // a TPID write alone writes nothing toward the egress
    writes_before = egress_writes;
    tpids = egress_tpid_model;
    staged_tpid = 16'h9100;
    write_register(REG_OUTER_TPID, staged_tpid);
    repeat (100) @(posedge core_clock);
    check(egress_writes == writes_before && egress_tpid_model == tpids, "an OUTER_TPID write alone changes no epoch");

    // a read and commit of one record takes the TPID into the new set
    check_record_read(9, "read of interface 9 for a TPID change");
    write_register(REG_RECORD_COMMAND, 16'h0001);
    wait_record_idle();
    check_commit(9, committed[9] & RECORD_FIELDS, committed_outer[9], 16'h9100, "TPID change by a commit");

    // a read after that leaves a newer staged TPID in place
    staged_tpid = 16'h8100;
    write_register(REG_OUTER_TPID, staged_tpid);
    check_record_read(5, "read with a TPID staged");
    $display("  interface 5 read, changed and committed twice, TPID 0x9100 taken by a commit, %0d passed, %0d failed",
             passed, failed);
  endtask

  // A core reset clears every record and outer part and sets OUTER_TPID and both epochs' TPIDs
  // to 0x88A8. The first commit after it replays a zero record with that TPID.
  task automatic record_reset_test();
    $display("record reset: RECORD_OUTER, OUTER_TPID and the epochs after a core reset");
    stage_record(9, {1'b1, 3'd2, 1'b1, 12'd100, 8'd4, 14'd1500, 16'h0000, 9'd0}, 16'hFFFF);
    write_register(REG_OUTER_TPID, 16'h1234);
    write_register(REG_RECORD_COMMAND, 16'h0001);
    wait_record_idle();
    write_register(REG_CONTROL, 16'h0001);
    write_register(REG_CONTROL, 16'h0000);
    wait_ready(1000);
    write_register(REG_STATUS, 16'h0030);
    staged_tpid = OUTER_TPID_VALUE;
    expect_register(REG_RECORD_OUTER, 16'h0000, "RECORD_OUTER after a core reset");
    expect_register(REG_OUTER_TPID, OUTER_TPID_VALUE, "OUTER_TPID after a core reset");
    check_record_read(9, "read after a core reset");
    egress_log.delete();
    stage_record(9, {1'b1, 3'd2, 1'b1, 12'd100, 8'd4, 14'd1500, 16'h0000, 9'd0}, {3'd7, 1'b1, 12'hFFF});
    write_register(REG_RECORD_COMMAND, 16'h0001);
    wait_record_idle();
    check_commit(9, {1'b1, 3'd2, 1'b1, 12'd100, 8'd4, 14'd1500, 16'h0000, 9'd0}, {3'd7, 1'b1, 12'hFFF},
                 OUTER_TPID_VALUE, "first commit after a core reset");
    $display("  %0d passed, %0d failed", passed, failed);
  endtask

  task automatic mdio_test();
    $display("mdio: write and read frames on both sides");
    for (int round = 0; round < 6; round++) begin
      int side, phy, register;
      logic [15:0] data, status;
      int writes_before, reads_before;
      side = round % 2;
      phy = 4 * side + $urandom % 4;
      register = $urandom % 32;
      data = 16'($urandom);
      writes_before = phy_writes;
      write_register(REG_MDIO_DATA + 16'(side), data);
      write_register(REG_MDIO_COMMAND + 16'(side), 16'h8000 | 16'(phy << 5) | 16'(register));
      read_register(REG_MDIO_COMMAND + 16'(side), status);
      check(status[MDIO_COMMAND_BUSY] == 1'b1, "MDIO busy after start");
      write_register(REG_MDIO_DATA + 16'(side), 16'hBEEF);
      expect_register(REG_MDIO_DATA + 16'(side), data, "MDIO_DATA ignores writes while busy");
      do read_register(REG_MDIO_COMMAND + 16'(side), status); while (status[MDIO_COMMAND_BUSY]);
      check(phy_writes == writes_before + 1 && last_write_phy == 5'(phy) && last_write_register == 5'(register)
            && last_write_data == data, "MDIO write frame reaches the PHY");
      read_register(REG_IRQ_STATUS, status);
      check(status[IRQ_MDIO_DONE +: 2] == 2'(1 << side), "mdio_done set for its side");
      write_register(REG_IRQ_STATUS, 16'h7FFF);

      reads_before = phy_reads;
      write_register(REG_MDIO_COMMAND + 16'(side), 16'hC000 | 16'(phy << 5) | 16'(register));
      do read_register(REG_MDIO_COMMAND + 16'(side), status); while (status[MDIO_COMMAND_BUSY]);
      check(phy_reads == reads_before + 1, "MDIO read frame answered");
      check(status == (16'h4000 | 16'(phy << 5) | 16'(register)), $sformatf("MDIO_COMMAND after a read: %04h", status));
      expect_register(REG_MDIO_DATA + 16'(side), data, "MDIO read returns the PHY register");

      // an absent PHY leaves the pull-up
      write_register(REG_MDIO_COMMAND + 16'(side), 16'hC000 | 16'((4 * (1 - side)) << 5) | 16'(register));
      do read_register(REG_MDIO_COMMAND + 16'(side), status); while (status[MDIO_COMMAND_BUSY]);
      check(status[12] == 1'b1, "MDIO no_response for an absent PHY");
      expect_register(REG_MDIO_DATA + 16'(side), 16'hFFFF, "MDIO read of an absent PHY");
      write_register(REG_IRQ_STATUS, 16'h7FFF);
    end
    check(mdc_errors == 0, $sformatf("MDC half periods of 20 core cycles (%0d wrong)", mdc_errors));
    check(mdc_rises[0] == 3 * 3 * 64 && mdc_rises[1] == 3 * 3 * 64, $sformatf("64 MDC rising edges per frame (%0d, %0d)",
          mdc_rises[0], mdc_rises[1]));
    check(mdc_pin == 2'b00, "MDC low between frames");
  endtask

  task automatic irq_test();
    logic [15:0] status;
    $display("interrupts: set, enable, clear and pin");
    write_register(REG_IRQ_STATUS, 16'h7FFF);
    expect_register(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS clear");
    write_register(REG_IRQ_ENABLE, 16'h7FFF);
    expect_register(REG_IRQ_ENABLE, 16'h7FFF, "IRQ_ENABLE");
    repeat (10) @(posedge host_clock);
    check(host_irq_n == 1'b1, "IRQ_N high with nothing pending");

    rx_clock_lost[3] = 1'b1;
    repeat (3) @(posedge core_clock);
    repeat (4) @(posedge host_clock);
    #1;
    check(host_irq_n == 1'b0, "IRQ_N low within 3 core and 4 host cycles of an event");
    expect_register(REG_IRQ_STATUS, 16'h0008, "rx_clock_lost bit");
    write_register(REG_IRQ_STATUS, 16'h0008);
    repeat (4) @(negedge host_clock);
    check(host_irq_n == 1'b1, "IRQ_N high within 4 host cycles of the clearing write");
    rx_clock_lost[3] = 1'b0;

    phy_irq_pin = 2'b01;
    repeat (10) @(posedge core_clock);
    expect_register(REG_IRQ_STATUS, 16'h4000, "phy bit follows the line");
    write_register(REG_IRQ_STATUS, 16'h4000);
    expect_register(REG_IRQ_STATUS, 16'h4000, "phy bit is not cleared by a write");
    phy_irq_pin = 2'b11;
    repeat (10) @(posedge core_clock);
    expect_register(REG_IRQ_STATUS, 16'h0000, "phy bit clears at the line");

    inject_kind = COUNT_LOOKUP_UNCORRECTABLE;
    inject_index = 8'd2;
    inject = 1'b1;
    repeat (6) @(posedge core_clock);
    expect_register(REG_IRQ_STATUS, 16'h0100, "ecc bit on an uncorrectable lookup");
    write_register(REG_IRQ_STATUS, 16'h0100);
    write_register(REG_ENTRY_COMMAND, 16'h0002);
    wait (entry_done);
    repeat (4) @(posedge core_clock);
    read_register(REG_IRQ_STATUS, status);
    check(status[IRQ_ENTRY_DONE] == 1'b1, "entry_done bit");
    write_register(REG_IRQ_STATUS, 16'h7FFF);
    write_register(REG_IRQ_ENABLE, 16'h0000);
  endtask

  // host accesses across a core reset, latest odd and even access counts
  task automatic core_reset_test(input int accesses_before, input bit by_lock);
    int writes_before;
    $display("core reset by %s after %0d accesses", by_lock ? "lock loss" : "CONTROL", accesses_before);
    for (int round = 0; round < accesses_before; round++) write_register(REG_DISP_LOW, 16'(round));
    writes_before = table_writes;
    if (by_lock) begin
      core_pll_locked = 1'b0;
      #(3 * CORE_PERIOD);
      core_clock_run = 1'b0;
      #(20 * CORE_PERIOD);
    end else begin
      write_register(REG_CONTROL, 16'h0001);
    end

    // refused at once while the core is held
    expect_refusal = 1'b1;
    for (int round = 0; round < 3; round++) begin
      value = '0;
      access(1'b0, REG_DISP_LOW, value, waits);
      check(value == NOT_READY_DATA && waits == 0, "core read refused with 0xDEAD and no wait");
      write_register(REG_DISP_HIGH, 16'h0001);
    end
    expect_refusal = 1'b0;
    read_register(REG_STATUS, value);
    check(value[STATUS_REFUSED] && value[STATUS_CORE_RESET_SEEN] && !value[STATUS_CORE_READY], "STATUS while held");
    check(table_writes == writes_before, "refused writes have no effect");

    if (by_lock) begin
      core_clock_run = 1'b1;
      #(5 * CORE_PERIOD);
      core_pll_locked = 1'b1;
    end else begin
      write_register(REG_CONTROL, 16'h0000);
    end

    // access as soon as core_ready reads 1
    wait_ready(1000);
    write_register(REG_DISP_HIGH, 16'h0002);
    repeat (10) @(posedge core_clock);
    check(table_writes == writes_before + 1, "first write after the reset executed once");
    expect_register(REG_DISP_HIGH, 16'h0002, "first read after the reset");
    read_register(REG_STATUS, value);
    check(value[5:0] == 6'b111111, $sformatf("STATUS after the reset 0x%04h", value));
    write_register(REG_STATUS, 16'h0030);
    expect_register(REG_STATUS, 16'h000F, "STATUS cleared after the reset");
    for (int round = 0; round < 3; round++) write_register(REG_DISP_HIGH, 16'(round));
    repeat (10) @(posedge core_clock);
    check(table_writes == writes_before + 4, "later writes executed once each");
  endtask

  // a waiting access when the core loses its clock ends within 4 cycles
  task automatic reset_during_wait_test();
    realtime dropped;
    int writes_before;
    $display("core reset during a waiting access");
    fold_stall = 1'b1;
    write_register(REG_COUNTER_SELECT, 16'h0003);
    fork
      begin
        value = '0;
        access(1'b0, REG_COUNTER_LOW, value, waits, 1'b0);
      end
      begin
        repeat (6) @(posedge host_clock);
        core_pll_locked = 1'b0;
        dropped = $realtime;
        core_clock_run = 1'b0;
      end
    join
    check(value == NOT_READY_DATA, "waiting read ends with 0xDEAD");
    check($realtime - dropped <= 6 * host_period, "waiting access ends within 4 cycles of the lock loss");
    fold_stall = 1'b0;
    writes_before = table_writes;
    core_clock_run = 1'b1;
    #(5 * CORE_PERIOD);
    core_pll_locked = 1'b1;
    wait_ready(1000);
    write_register(REG_DISP_HIGH, 16'h0001);
    repeat (10) @(posedge core_clock);
    check(table_writes == writes_before + 1, "first write after a cut access executed once");
  endtask

  // host reset in the middle of a waiting access, core running
  task automatic host_reset_test();
    int writes_before, cycles;
    $display("host reset during a waiting access");
    write_register(REG_CONTROL, 16'h0106);
    expect_register(REG_CONTROL, 16'h0106, "CONTROL");
    check(sram_reset_request && tx_reset_request && rx_reset_request == 8'h01 && !core_reset_request, "CONTROL holds");
    fold_stall = 1'b1;
    write_register(REG_COUNTER_SELECT, 16'h0004);
    fork
      begin
        value = '0;
        access(1'b0, REG_COUNTER_LOW, value, waits, 1'b0);
      end
      begin
        repeat (5) @(posedge host_clock);
        host_reset_n = 1'b0;
        repeat (3) @(posedge host_clock);
        fold_stall = 1'b0;
        #1 host_reset_n = 1'b1;
      end
    join
    wait (!host_reset);
    cycles = 0;
    while (!dut.bus.ready && cycles < 100) begin
      @(posedge host_clock);
      cycles++;
    end
    check(cycles <= 32, $sformatf("core_ready within 32 host cycles of the host reset (%0d)", cycles));
    expect_register(REG_CONTROL, 16'h0000, "CONTROL cleared by the host reset");
    check(!sram_reset_request && !tx_reset_request && rx_reset_request == 8'h00, "holds released");
    read_register(REG_STATUS, value);
    check(value[STATUS_CORE_RESET_SEEN] == 1'b1, "core_reset_seen after a host reset");
    writes_before = table_writes;
    write_register(REG_DISP_HIGH, 16'h0003);
    repeat (10) @(posedge core_clock);
    check(table_writes == writes_before + 1, "first write after the host reset executed once");
    expect_register(REG_DISP_HIGH, 16'h0003, "read after the host reset");
  endtask

  // --------------------------------------------------------------------------------------------
  // control-plane registers

  // PUNT_CONTROL, PUNT_RATE and PUNT_BURST of every port as read and as exported
  logic [PORTS-1:0][2:0] punt_control_model;
  logic [PORTS-1:0][3:0] punt_rate_model;
  logic [PORTS-1:0][7:0] punt_burst_model;

  task automatic punt_reset_models();
    for (int port = 0; port < PORTS; port++) begin
      punt_control_model[port] = 3'd0;
      punt_rate_model[port] = 4'd8;
      punt_burst_model[port] = 8'd48;
    end
  endtask

  task automatic check_punt_settings(input string what);
    for (int port = 0; port < PORTS; port++) begin
      expect_register(REG_PUNT_CONTROL + 16'(port), 16'(punt_control_model[port]),
                      $sformatf("%s: PUNT_CONTROL[%0d]", what, port));
      expect_register(REG_PUNT_RATE + 16'(port), 16'(punt_rate_model[port]), $sformatf("%s: PUNT_RATE[%0d]", what, port));
      expect_register(REG_PUNT_BURST + 16'(port), 16'(punt_burst_model[port]),
                      $sformatf("%s: PUNT_BURST[%0d]", what, port));
    end
    check(punt_enable == punt_control_model && punt_rate == punt_rate_model && punt_burst == punt_burst_model,
          $sformatf("%s: punt_enable, punt_rate and punt_burst follow the registers", what));
  endtask

  task automatic punt_settings_test();
    $display("control plane: PUNT_CONTROL, PUNT_RATE and PUNT_BURST of every port");
    expect_register(REG_VERSION, 16'h0102, "VERSION of release 1.2");
    punt_reset_models();
    check_punt_settings("after reset");

    // write every port with its unused bits set, then read them all again
    for (int round = 0; round < 3; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        logic [15:0] control, rate, burst;
        control = round == 0 ? 16'hFFFF : 16'($urandom);
        rate = round == 0 ? 16'hFFF0 | 16'(port) : 16'($urandom);
        burst = round == 0 ? 16'hFF00 | 16'(8 * port + 1) : 16'($urandom);
        write_register(REG_PUNT_CONTROL + 16'(port), control);
        write_register(REG_PUNT_RATE + 16'(port), rate);
        write_register(REG_PUNT_BURST + 16'(port), burst);
        punt_control_model[port] = control[2:0];
        punt_rate_model[port] = rate[3:0];
        punt_burst_model[port] = burst[7:0];
        check(punt_enable[port] == control[2:0] && punt_rate[port] == rate[3:0] && punt_burst[port] == burst[7:0],
              $sformatf("port %0d exports its punt settings at once", port));
      end
      check_punt_settings($sformatf("round %0d", round));
    end

    // COUNTER_SELECT keeps a six-bit kind
    write_register(REG_COUNTER_SELECT, 16'hFFFF);
    expect_register(REG_COUNTER_SELECT, 16'hFF3F, "COUNTER_SELECT kind in bits 5:0");
    write_register(REG_COUNTER_SELECT, {8'd3, 2'b00, COUNT_INJECT_DROPS});
    expect_register(REG_COUNTER_SELECT, {8'd3, 2'b00, COUNT_INJECT_DROPS}, "COUNTER_SELECT of INJECT_DROPS");
    $display("  %0d passed, %0d failed", passed, failed);
  endtask

  // PUNT_STATUS and PUNT_DATA from the store, PUNT_COMMAND to it
  task automatic punt_store_test();
    int pops, discards;
    $display("control plane: PUNT_STATUS, PUNT_DATA and PUNT_COMMAND");
    strobe_log.delete();

    // status from the inputs, including the full store
    for (int round = 0; round < 12; round++) begin
      punt_ready = round % 2 == 1;
      punt_level = round == 0 ? 12'd2048 : round == 1 ? 12'hFFF : round == 2 ? 12'd0 : 12'(1 << (round - 2));
      punt_words.delete();
      punt_words.push_back(16'($urandom));
      repeat (2) @(posedge core_clock);
      expect_register(REG_PUNT_STATUS, {punt_ready, 3'b000, punt_level}, "PUNT_STATUS");
    end
    check(punt_pops == 0, "PUNT_STATUS reads pop nothing");

    // every read with a frame ready returns the next halfword and pops once
    punt_ready = 1'b1;
    punt_level = 12'd17;
    punt_words.delete();
    for (int word = 0; word < 48; word++) punt_words.push_back(word == 5 ? 16'h0000 : word == 6 ? 16'hFFFF : 16'($urandom));
    for (int word = 0; word < 48; word++) begin
      logic [15:0] expected;
      expected = punt_words[0];
      pops = punt_pops;
      expect_register(REG_PUNT_DATA, expected, $sformatf("PUNT_DATA halfword %0d", word));
      repeat (2) @(posedge core_clock);
      check(punt_pops == pops + 1, $sformatf("PUNT_DATA read %0d pops once (%0d pops)", word, punt_pops - pops));
      if (word % 8 == 3) expect_register(REG_PUNT_STATUS, 16'h8011, "PUNT_STATUS between PUNT_DATA reads");
      if (word % 8 == 5) expect_register(REG_INJECT_STATUS, 16'h0000, "another read between PUNT_DATA reads");
    end
    check(punt_pops == 48, $sformatf("48 PUNT_DATA reads, %0d pops", punt_pops));

    // no frame ready: 0 and no pop
    punt_ready = 1'b0;
    punt_words.delete();
    punt_words.push_back(16'hA5A5);
    pops = punt_pops;
    for (int round = 0; round < 4; round++) expect_register(REG_PUNT_DATA, 16'h0000, "PUNT_DATA with no frame ready");
    repeat (4) @(posedge core_clock);
    check(punt_pops == pops, "PUNT_DATA with no frame ready pops nothing");

    // discard on bit 0 only, and writes of the read-only registers do nothing
    discards = punt_discards;
    punt_ready = 1'b1;
    write_register(REG_PUNT_COMMAND, 16'h0001);
    check(punt_discards == discards + 1, "PUNT_COMMAND bit 0 discards once");
    write_register(REG_PUNT_COMMAND, 16'hFFFE);
    check(punt_discards == discards + 1, "PUNT_COMMAND without bit 0 discards nothing");
    write_register(REG_PUNT_COMMAND, 16'hFFFF);
    check(punt_discards == discards + 2, "PUNT_COMMAND 0xFFFF discards once");
    write_register(REG_PUNT_DATA, 16'hFFFF);
    write_register(REG_PUNT_STATUS, 16'hFFFF);
    repeat (4) @(posedge core_clock);
    check(punt_pops == pops && punt_discards == discards + 2, "writes of PUNT_DATA and PUNT_STATUS do nothing");
    expect_register(REG_PUNT_COMMAND, 16'h0000, "PUNT_COMMAND reads 0");
    check(strobe_log.size() == 2 && strobe_log[0].kind == STROBE_DISCARD && strobe_log[1].kind == STROBE_DISCARD,
          $sformatf("two discard strobes and nothing else (%0d strobes)", strobe_log.size()));
    punt_ready = 1'b0;
    punt_level = '0;
    strobe_log.delete();
    $display("  %0d pops, %0d discards, %0d passed, %0d failed", punt_pops, punt_discards, passed, failed);
  endtask

  // INJECT_LENGTH, INJECT_PORTS and INJECT_STATUS from the engine, and one strobe per write
  task automatic inject_register_test(input int writes);
    strobe_t expected [$];
    $display("control plane: inject registers and %0d writes", writes);

    // each field alone, then random values
    for (int round = 0; round < 24; round++) begin
      logic [15:0] status;
      if (round < 11) begin
        inject_length = 11'(1 << round);
        inject_ports = round < 8 ? 8'(1 << round) : 8'h00;
        status = round < 8 ? 16'(1 << (8 + round)) : 16'(1 << (round - 8));
      end else begin
        inject_length = 11'($urandom);
        inject_ports = 8'($urandom);
        status = 16'($urandom) & 16'hFF07;
      end
      inject_busy = status[INJECT_STATUS_BUSY];
      inject_aborted = status[INJECT_STATUS_ABORTED];
      inject_refused = status[INJECT_STATUS_REFUSED];
      inject_dropped = status[15:8];
      repeat (2) @(posedge core_clock);
      expect_register(REG_INJECT_LENGTH, 16'(inject_length), "INJECT_LENGTH");
      expect_register(REG_INJECT_PORTS, 16'(inject_ports), "INJECT_PORTS");
      expect_register(REG_INJECT_STATUS, status, "INJECT_STATUS");
      expect_register(REG_INJECT_DATA, 16'h0000, "INJECT_DATA reads 0");
      expect_register(REG_INJECT_COMMAND, 16'h0000, "INJECT_COMMAND reads 0");
    end
    inject_busy = 1'b0;
    inject_aborted = 1'b0;
    inject_refused = 1'b0;
    inject_dropped = '0;
    inject_length = '0;
    inject_ports = '0;
    repeat (4) @(posedge core_clock);
    check(strobe_log.size() == 0, $sformatf("reads give no strobe (%0d)", strobe_log.size()));

    // writes of the four registers and discards, each one strobe with its data in bus order
    strobe_log.delete();
    for (int round = 0; round < writes; round++) begin
      strobe_kind_t kind;
      logic [15:0] data;
      int size;
      kind = strobe_kind_t'($urandom % 5);
      if (round < 5) kind = strobe_kind_t'(round);
      data = 16'($urandom);
      size = strobe_log.size();
      case (kind)
        STROBE_LENGTH: write_register(REG_INJECT_LENGTH, data);
        STROBE_DATA: write_register(REG_INJECT_DATA, data);
        STROBE_PORTS: write_register(REG_INJECT_PORTS, data);
        STROBE_COMMAND: write_register(REG_INJECT_COMMAND, data);
        default: begin
          data = data | 16'h0001;
          write_register(REG_PUNT_COMMAND, data);
        end
      endcase
      expected.push_back('{kind: kind, data: kind == STROBE_DISCARD ? 16'h0000 : data});
      check(strobe_log.size() == size + 1, $sformatf("write %0d gives one strobe (%0d)", round, strobe_log.size() - size));
    end
    repeat (4) @(posedge core_clock);
    check(strobe_log.size() == expected.size(), $sformatf("%0d strobes for %0d writes", strobe_log.size(), expected.size()));
    for (int index = 0; index < expected.size() && index < strobe_log.size(); index++)
      check(strobe_log[index].kind == expected[index].kind && strobe_log[index].data == expected[index].data,
            $sformatf("strobe %0d is %s 0x%04h, written %s 0x%04h", index, strobe_log[index].kind.name(),
                      strobe_log[index].data, expected[index].kind.name(), expected[index].data));
    check(strobe_collisions == 0, "one strobe per cycle");
    strobe_log.delete();
    $display("  %0d passed, %0d failed", passed, failed);
  endtask

  // IRQ_STATUS.punt_ready follows the store and only IRQ_ENABLE bit 15 lets it reach IRQ_N
  task automatic irq_punt_test();
    $display("control plane: punt_ready interrupt");
    write_register(REG_IRQ_STATUS, 16'h7FFF);
    write_register(REG_IRQ_ENABLE, 16'h7FFF);
    punt_ready = 1'b1;
    repeat (3) @(posedge core_clock);
    repeat (6) @(posedge host_clock);
    expect_register(REG_IRQ_STATUS, 16'h8000, "punt_ready bit while a frame is ready");
    repeat (6) @(posedge host_clock);
    check(host_irq_n == 1'b1, "IRQ_N high with punt_ready disabled");

    write_register(REG_IRQ_ENABLE, 16'h8000);
    expect_register(REG_IRQ_ENABLE, 16'h8000, "IRQ_ENABLE bit 15");
    repeat (4) @(negedge host_clock);
    check(host_irq_n == 1'b0, "IRQ_N low with punt_ready enabled");

    // a write of 1 leaves the live bit
    write_register(REG_IRQ_STATUS, 16'hFFFF);
    expect_register(REG_IRQ_STATUS, 16'h8000, "punt_ready bit after a W1C write");
    repeat (4) @(negedge host_clock);
    check(host_irq_n == 1'b0, "IRQ_N still low after a W1C write of bit 15");

    // the bit falls with the store's flag
    punt_ready = 1'b0;
    repeat (3) @(posedge core_clock);
    repeat (4) @(posedge host_clock);
    #1;
    check(host_irq_n == 1'b1, "IRQ_N high within 3 core and 4 host cycles of punt_ready falling");
    expect_register(REG_IRQ_STATUS, 16'h0000, "punt_ready bit clear with no frame ready");
    punt_ready = 1'b1;
    repeat (3) @(posedge core_clock);
    repeat (4) @(posedge host_clock);
    #1;
    check(host_irq_n == 1'b0, "IRQ_N low within 3 core and 4 host cycles of punt_ready rising");
    punt_ready = 1'b0;
    write_register(REG_IRQ_ENABLE, 16'h0000);
    repeat (10) @(posedge host_clock);
    check(host_irq_n == 1'b1, "IRQ_N high after the test");
    $display("  %0d passed, %0d failed", passed, failed);
  endtask

  // hold the core in reset by CONTROL or by a lock loss, and release it
  task automatic hold_core(input bit by_lock);
    if (by_lock) begin
      core_pll_locked = 1'b0;
      #(3 * CORE_PERIOD);
      core_clock_run = 1'b0;
      #(20 * CORE_PERIOD);
    end else begin
      write_register(REG_CONTROL, 16'h0001);
      repeat (20) @(posedge core_clock);
    end
  endtask

  task automatic release_core(input bit by_lock);
    if (by_lock) begin
      core_clock_run = 1'b1;
      #(5 * CORE_PERIOD);
      core_pll_locked = 1'b1;
    end else begin
      write_register(REG_CONTROL, 16'h0000);
    end
    wait_ready(1000);
  endtask

  task automatic expect_inject_aborted(input bit expected, input string what);
    logic [15:0] status;
    read_register(REG_STATUS, status);
    check(status[STATUS_INJECT_ABORTED] == expected,
          $sformatf("%s: STATUS.inject_aborted %0d, expected %0d", what, status[STATUS_INJECT_ABORTED], expected));
  endtask

  // STATUS.inject_aborted is set by a core reset that begins while busy is 1 and kept until a
  // W1C write or a host reset
  task automatic inject_aborted_test();
    $display("control plane: STATUS.inject_aborted across core and host resets");
    expect_inject_aborted(1'b0, "after start-up");

    // no inject in progress
    inject_busy = 1'b0;
    hold_core(1'b0);
    expect_inject_aborted(1'b0, "core reset by CONTROL while idle");
    release_core(1'b0);
    hold_core(1'b1);
    expect_inject_aborted(1'b0, "core reset by a lock loss while idle");
    release_core(1'b1);
    expect_inject_aborted(1'b0, "after resets while idle");

    // an inject that ended before the reset
    inject_busy = 1'b1;
    repeat (20) @(posedge host_clock);
    inject_busy = 1'b0;
    repeat (20) @(posedge host_clock);
    hold_core(1'b0);
    expect_inject_aborted(1'b0, "core reset 20 host cycles after busy fell");
    release_core(1'b0);

    // a reset in mid-inject, which clears busy
    inject_busy = 1'b1;
    repeat (10) @(posedge host_clock);
    hold_core(1'b0);
    check(inject_busy == 1'b0, "the core reset clears busy");
    expect_inject_aborted(1'b1, "core reset by CONTROL while busy");
    release_core(1'b0);
    expect_inject_aborted(1'b1, "after the core reset");
    write_register(REG_STATUS, 16'hFFBF);
    expect_inject_aborted(1'b1, "after a write with bit 6 clear");
    hold_core(1'b0);
    release_core(1'b0);
    expect_inject_aborted(1'b1, "after a core reset while idle");
    write_register(REG_STATUS, 16'h0040);
    expect_inject_aborted(1'b0, "after a W1C write");

    // a lock loss in mid-inject, then a host reset
    inject_busy = 1'b1;
    repeat (10) @(posedge host_clock);
    hold_core(1'b1);
    expect_inject_aborted(1'b1, "core reset by a lock loss while busy");
    release_core(1'b1);
    expect_inject_aborted(1'b1, "after the lock loss");
    host_reset_n = 1'b0;
    repeat (3) @(posedge host_clock);
    host_reset_n = 1'b1;
    wait (!host_reset);
    wait_ready(1000);
    expect_inject_aborted(1'b0, "after a host reset");
    write_register(REG_STATUS, 16'h0030);
    expect_register(REG_STATUS, 16'h000F, "STATUS after the inject_aborted test");
    $display("  %0d passed, %0d failed", passed, failed);
  endtask

  // An access to each control-plane register while the core is held in reset is refused without
  // effect, and the first access after core_ready rises is executed once.
  typedef struct {
    logic [15:0] address;
    bit write;
    string name;
  } probe_t;

  task automatic first_access_test();
    probe_t probes [$];
    int port;
    port = $urandom % PORTS;
    probes = '{'{REG_PUNT_CONTROL + 16'(port), 1'b1, "PUNT_CONTROL"}, '{REG_PUNT_RATE + 16'(port), 1'b1, "PUNT_RATE"},
               '{REG_PUNT_BURST + 16'(port), 1'b1, "PUNT_BURST"}, '{REG_PUNT_STATUS, 1'b0, "PUNT_STATUS"},
               '{REG_PUNT_DATA, 1'b0, "PUNT_DATA"}, '{REG_PUNT_COMMAND, 1'b1, "PUNT_COMMAND"},
               '{REG_INJECT_LENGTH, 1'b1, "INJECT_LENGTH"}, '{REG_INJECT_DATA, 1'b1, "INJECT_DATA"},
               '{REG_INJECT_PORTS, 1'b1, "INJECT_PORTS"}, '{REG_INJECT_COMMAND, 1'b1, "INJECT_COMMAND"},
               '{REG_INJECT_STATUS, 1'b0, "INJECT_STATUS"}};
    $display("control plane: each register during a core reset and first after it, port %0d", port);

    foreach (probes[number]) begin
      logic [15:0] data, expected;
      int pops, discards;

      // a frame is ready on both sides of the reset, so only the refusal keeps the store still
      punt_ready = 1'b1;
      punt_level = 12'h123;
      punt_words.delete();
      for (int word = 0; word < 4; word++) punt_words.push_back(16'h1111 * 16'(word + 1));
      inject_length = 11'h5A5;
      inject_ports = 8'hC3;
      inject_dropped = 8'h81;
      inject_refused = 1'b1;
      hold_core(1'b0);
      strobe_log.delete();
      pops = punt_pops;
      discards = punt_discards;

      // Refuse three accesses while held, the probe's own direction last, so that a refused
      // request that was sent anyway would leave the toggles apart and be replayed.
      expect_refusal = 1'b1;
      for (int round = 0; round < 3; round++) begin
        bit write;
        write = round == 1 ? !probes[number].write : probes[number].write;
        data = write ? 16'hFFFF : 16'h0000;
        access(write, probes[number].address, data, waits);
        if (write)
          check(waits == 0, $sformatf("%s write during a core reset refused without wait", probes[number].name));
        else
          check(data == NOT_READY_DATA && waits == 0,
                $sformatf("%s read during a core reset returns 0x%04h after %0d waits", probes[number].name, data,
                          waits));
      end
      expect_refusal = 1'b0;
      read_register(REG_STATUS, value);
      check(value[STATUS_REFUSED], $sformatf("%s: STATUS.refused", probes[number].name));
      release_core(1'b0);
      write_register(REG_STATUS, 16'h0030);
      repeat (4) @(posedge core_clock);
      check(strobe_log.size() == 0 && punt_pops == pops && punt_discards == discards,
            $sformatf("%s: refused accesses give no strobe (%0d), pop (%0d) or discard (%0d)", probes[number].name,
                      strobe_log.size(), punt_pops - pops, punt_discards - discards));
      punt_reset_models();
      check(punt_enable == punt_control_model && punt_rate == punt_rate_model && punt_burst == punt_burst_model,
            $sformatf("%s: punt settings at their reset values after the refused write", probes[number].name));

      // first access of the core once it is ready
      @(posedge host_clock iff dut.bus.ready);
      data = probes[number].write ? 16'h0F0F ^ 16'(number << 4) : 16'h0000;
      access(probes[number].write, probes[number].address, data, waits);
      repeat (4) @(posedge core_clock);
      if (!probes[number].write) begin
        case (probes[number].address)
          REG_PUNT_STATUS: expected = 16'h8123;
          REG_PUNT_DATA: expected = 16'h1111;
          default: expected = 16'h8104;
        endcase
        check(data == expected, $sformatf("first %s read returns 0x%04h, expected 0x%04h", probes[number].name, data,
                                          expected));
        check(punt_pops == pops + (probes[number].address == REG_PUNT_DATA ? 1 : 0),
              $sformatf("first %s read pops %0d", probes[number].name, punt_pops - pops));
        check(strobe_log.size() == 0, $sformatf("first %s read gives no strobe", probes[number].name));
      end else if (probes[number].address >= REG_PUNT_CONTROL && probes[number].address < REG_PUNT_STATUS) begin
        if (probes[number].address == REG_PUNT_CONTROL + 16'(port)) punt_control_model[port] = data[2:0];
        if (probes[number].address == REG_PUNT_RATE + 16'(port)) punt_rate_model[port] = data[3:0];
        if (probes[number].address == REG_PUNT_BURST + 16'(port)) punt_burst_model[port] = data[7:0];
        check(punt_enable == punt_control_model && punt_rate == punt_rate_model && punt_burst == punt_burst_model,
              $sformatf("first %s write takes effect on its port only", probes[number].name));
        expect_register(probes[number].address, data & (probes[number].address < REG_PUNT_RATE ? 16'h0007 :
                        probes[number].address < REG_PUNT_BURST ? 16'h000F : 16'h00FF),
                        $sformatf("%s after its first write", probes[number].name));
      end else begin
        strobe_kind_t kind;
        kind = probes[number].address == REG_PUNT_COMMAND ? STROBE_DISCARD :
               strobe_kind_t'(probes[number].address - REG_INJECT_LENGTH);
        check(strobe_log.size() == 1, $sformatf("first %s write gives %0d strobes", probes[number].name,
                                                strobe_log.size()));
        if (strobe_log.size() > 0)
          check(strobe_log[0].kind == kind && (kind == STROBE_DISCARD || strobe_log[0].data == data),
                $sformatf("first %s write strobes %s 0x%04h", probes[number].name, strobe_log[0].kind.name(),
                          strobe_log[0].data));
        check(punt_pops == pops, $sformatf("first %s write pops nothing", probes[number].name));
      end
      strobe_log.delete();
    end
    punt_ready = 1'b0;
    punt_level = '0;
    inject_length = '0;
    inject_ports = '0;
    inject_dropped = '0;
    inject_refused = 1'b0;
    check_punt_settings("after the reset probes");
    $display("  %0d passed, %0d failed", passed, failed);
  endtask

  // per-port counters of the new kinds against the model
  task automatic control_counter_test(input int reads, input int burst_reads);
    longint inject_before, dropped_before, punt_before;
    $display("control plane: counters 32 to 36, %0d reads under random traffic, %0d under bursts on every port", reads,
             burst_reads);
    inject_before = inject_sent_total;
    dropped_before = inject_dropped_total;
    events_on = 1'b1;
    egress_on = 1'b1;
    inject_on = 1'b1;
    for (int round = 0; round < reads + burst_reads; round++) begin
      logic [5:0] kind;
      logic [7:0] index;
      if (round == reads) begin
        egress_on = 1'b0;
        inject_on = 1'b0;
        wait (flush_port < 0);
        punt_before = punt_event_total;
        control_burst = 1'b1;
      end
      case (round % 8)
        0, 1, 2, 3, 4: kind = 6'(COUNT_PUNT_FRAMES + round % 8);
        5: kind = COUNT_TX_FRAMES;
        6: kind = COUNT_TX_BYTES;
        default: kind = 6'(COUNT_RX_GOOD + $urandom % 14);
      endcase
      index = round % 16 == 15 ? 8'(8 + $urandom % 248) : 8'($urandom % 8);
      check_counter(kind, index);
    end
    control_burst = 1'b0;
    events_on = 1'b0;
    repeat (100) @(posedge core_clock);
    $display("  %0d inject frames and %0d inject drops strobed, %0d punt outcomes in step on every port",
             inject_sent_total - inject_before, inject_dropped_total - dropped_before, punt_event_total - punt_before);
    check(punt_event_total - punt_before >= 8 * 20, "bursts of punt outcomes ran");

    // every count exact now that the traffic has stopped
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = COUNT_PUNT_FRAMES; kind <= COUNT_INJECT_DROPS; kind++) begin
        check(model_count[kind][port] > 0, $sformatf("counter %0d[%0d] has events", kind, port));
        check_counter(6'(kind), 8'(port));
      end
      for (int kind = COUNT_RX_GOOD; kind <= COUNT_TX_ABORTED; kind++) check_counter(6'(kind), 8'(port));
      check_counter(COUNT_TX_CORRUPTED, 8'(port));
    end
    for (int index = 0; index < 256; index++) begin
      check_counter(COUNT_COPIES_SENT, 8'(index));
      check_counter(COUNT_BYTES_SENT, 8'(index));
    end
    for (int kind = COUNT_INJECT_DROPS + 1; kind < 64; kind += 9) check_counter(6'(kind), 8'($urandom % 8));
    $display("  every port counter and every copy counter read, %0d passed, %0d failed", passed, failed);
  endtask

  // --------------------------------------------------------------------------------------------
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("host port testbench, host clock period %0.1f ns", host_period / 1000.0);
    repeat (10) @(posedge host_clock);
    host_reset_n = 1'b1;
    repeat (5) @(posedge host_clock);
    wait_ready(2000);
    read_register(REG_STATUS, value);
    check(value == 16'h002F, $sformatf("STATUS after start-up 0x%04h", value));
    write_register(REG_STATUS, 16'h0030);
    expect_register(REG_STATUS, 16'h000F, "STATUS after clearing");

    registers_test();
    irq_test();
    counter_test(400);
    short_event_test(200);
    receive_bound_test(64);
    receive_abort_test(64);
    egress_rate_test(3000);
    record_test(24);
    record_outer_test();
    punt_settings_test();
    punt_store_test();
    inject_register_test(60);
    irq_punt_test();
    control_counter_test(120, 160);
    mdio_test();
    counter_sweep_test();
    counter_low_write_test();
    record_reset_test();
    core_reset_test(3, 1'b0);
    core_reset_test(4, 1'b0);
    core_reset_test(5, 1'b1);
    core_reset_test(6, 1'b1);
    reset_during_wait_test();
    inject_aborted_test();
    first_access_test();
    host_reset_test();
    counter_test(150);
    counter_sweep_test();
    check(fold_sweep_worst > 0 && fold_sweep_worst <= FOLD_INTERVAL_CYCLES,
          $sformatf("every banked counter folded within %0d cycles (worst %0d)", FOLD_INTERVAL_CYCLES, fold_sweep_worst));
    $display("worst wait: %0d host cycles for a register, %0d for COUNTER_LOW (bounds %0d and %0d)",
             worst_wait[0], worst_wait[1], wait_bound(4), wait_bound(40));
    $display("worst fold interval: %0d core cycles", fold_sweep_worst);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(60ms);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
