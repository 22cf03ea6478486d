// Egress queues, readers and rewrite
module egress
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  interface_record_t record_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // RELEASE, and the charge returned with it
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

  // inject engine
  input  logic [PORTS-1:0] inject_grant,
  input  logic inject_hold,
  input  length_t inject_length,
  output logic [PORTS-1:0] inject_done_valid,
  output logic [PORTS-1:0] inject_done_dropped,
  output logic [PORTS-1:0] inject_done_cut,
  output logic [PORTS-1:0] inject_read,
  output logic [PORTS-1:0][8:0] inject_address,
  input  logic [31:0] inject_data,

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

  localparam int MARK_DEPTH = 16;
  localparam int MARK_BITS = $clog2(MARK_DEPTH);
  localparam logic [15:0] RESET_TPID = 16'h88A8;

  // link state
  logic [PORTS-1:0] link_down;

  always_ff @(posedge clock)
    if (reset) link_down <= '1;
    else link_down <= ~link_up;

  assign queue_flushing = link_down;

  // Count each queue's words of the packet being dispatched, and keep them per packet until
  // its ADMIT retires. Packets retire in the order of their marks.
  typedef logic [PORTS-1:0][2:0] mark_t;

  mark_t packet_words, marked_words, retiring_words;
  mark_t marks [MARK_DEPTH];
  logic [MARK_BITS-1:0] mark_write, mark_read;
  logic [MARK_BITS:0] mark_count;

  for (genvar port = 0; port < PORTS; port++) begin : packet_counts
    assign marked_words[port] = packet_words[port] + 3'(queue_write[port]);
  end

  always_ff @(posedge clock)
    if (queue_mark) marks[mark_write] <= marked_words;

  assign retiring_words = admit_retired ? marks[mark_read] : '0;

  always_ff @(posedge clock)
    if (reset) begin
      packet_words <= '0;
      mark_write <= '0;
      mark_read <= '0;
      mark_count <= '0;
    end else begin
      packet_words <= queue_mark ? '0 : marked_words;
      if (queue_mark) mark_write <= mark_write + 1'b1;
      if (admit_retired) mark_read <= mark_read + 1'b1;
      mark_count <= mark_count + (MARK_BITS+1)'(queue_mark) - (MARK_BITS+1)'(admit_retired);
    end

  // record store, tag_out, VLAN and outer part of two epochs of 256 interfaces
  typedef struct packed {
    logic tag_out;
    vlan_t vlan;
    outer_tag_t outer;
  } egress_record_t;

  logic sweeping;
  logic [8:0] sweep_address;

  always_ff @(posedge clock)
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 9'd511) sweeping <= 1'b0;
    end

  assign record_write_ready = !sweeping;

  egress_record_t stored_record, record_read_data, record_data;
  logic [8:0] record_read_address;
  logic record_read_enable;

  always_comb begin
    stored_record.tag_out = record_write_data.tag_out;
    stored_record.vlan = record_write_data.vlan;
    stored_record.outer = record_write_outer;
  end

  sdp_ram #(.WIDTH($bits(egress_record_t)), .DEPTH(2 * INTERFACES)) records (
    .write_clock(clock),
    .write_enable(sweeping || record_write_valid),
    .write_address(sweeping ? sweep_address : {record_write_epoch, record_write_index}),
    .write_data(sweeping ? '0 : stored_record),
    .read_clock(clock), .read_enable(record_read_enable), .read_address(record_read_address),
    .read_data(record_read_data));

  // Serve record reads in fixed slots, reader s in every cycle whose slot count is s. A reader
  // waits at most seven cycles, and the answer comes back two cycles after its slot.
  logic [2:0] record_slot;
  logic [PORTS-1:0] record_request, record_epoch, record_grant;
  leg_t [PORTS-1:0] record_index;
  logic [PORTS-1:0] record_read, record_response;

  always_comb begin
    record_grant = '0;
    record_grant[record_slot] = record_request[record_slot];
  end

  assign record_read_enable = record_request[record_slot];
  assign record_read_address = {record_epoch[record_slot], record_index[record_slot]};

  always_ff @(posedge clock)
    if (reset) begin
      record_slot <= '0;
      record_read <= '0;
      record_response <= '0;
    end else begin
      record_slot <= record_slot + 1'b1;
      record_read <= record_grant;
      record_response <= record_read;
    end

  always_ff @(posedge clock)
    record_data <= record_read_data;

  // outer TPID of each epoch, taken with every record written to that epoch
  logic [1:0][15:0] outer_tpid;
  logic tpid_epoch;
  logic [15:0] record_tpid;

  always_ff @(posedge clock)
    if (reset) outer_tpid <= {2{RESET_TPID}};
    else if (record_write_valid && record_write_ready) outer_tpid[record_write_epoch] <= record_write_tpid;

  // read the TPID of the slot's epoch in step with the record
  always_ff @(posedge clock) begin
    tpid_epoch <= record_epoch[record_slot];
    record_tpid <= outer_tpid[tpid_epoch];
  end

  // Work out the inject sizes once for all readers. The length is steady from before a send until
  // busy clears, and a reader takes its grant two cycles after it rises at the earliest.
  localparam int PADDED_BYTES = FRAME_MIN - FCS_BYTES;

  logic [8:0] inject_words, inject_penultimate;
  logic inject_single;
  logic [1:0] inject_last_bytes;
  logic [10:0] inject_bytes;

  always_ff @(posedge clock) begin
    inject_words <= 9'((inject_length + 11'd3) >> 2);
    inject_penultimate <= 9'((inject_length + 11'd3) >> 2) - 9'd2;
    inject_single <= inject_length <= 11'd4;
    inject_last_bytes <= 2'(inject_length - 11'd1);
    inject_bytes <= (inject_length < 11'(PADDED_BYTES) ? 11'(PADDED_BYTES) : inject_length) + 11'(FCS_BYTES);
  end

  assign inject_sent_bytes = {PORTS{inject_bytes}};

  // hold every reader's inject while a record commit drains
  logic inject_hold_seen;

  always_ff @(posedge clock)
    if (reset) inject_hold_seen <= 1'b0;
    else inject_hold_seen <= inject_hold;

  // one queue and one reader per port
  for (genvar port = 0; port < PORTS; port++) begin : ports
    logic word_valid, word_ready, word_flush, holds_words, reader_busy;
    bundle_t word;

    egress_queue queue (
      .clock, .reset,
      .write_valid(queue_write[port]), .write_word(queue_word[port]),
      .retired_words(retiring_words[port]), .link_down(link_down[port]),
      .word_valid, .word_ready, .word, .word_flush, .holds_words);

    egress_reader reader (
      .clock, .reset, .link_up(link_up[port]),
      .word_valid, .word_ready, .word, .word_flush, .busy(reader_busy),
      .record_request(record_request[port]), .record_epoch(record_epoch[port]),
      .record_index(record_index[port]), .record_grant(record_grant[port]),
      .record_response(record_response[port]), .record_tag_out(record_data.tag_out),
      .record_vlan(record_data.vlan), .record_outer(record_data.outer), .record_tpid(record_tpid),
      .row_valid(row_read_valid[port]), .row_ready(row_read_ready[port]), .row_cell(row_read_cell[port]),
      .row_half(row_read_half[port]), .row_response(row_response_valid[port]), .row_data(row_response_data),
      .row_uncorrectable(row_response_uncorrectable),
      .link_valid(link_read_valid[port]), .link_ready(link_read_ready[port]), .link_cell(link_read_cell[port]),
      .link_response(link_response_valid[port]), .link_next(link_response_next),
      .release_valid(release_valid[port]), .release_ready(release_ready[port]),
      .release_head(release_head[port]), .release_cells(release_cells[port]),
      .release_copies(release_copies[port]), .release_epoch(release_epoch[port]),
      .tx_valid(tx_valid[port]), .tx_ready(tx_ready[port]), .tx_word(tx_word[port]), .tx_held(tx_held[port]),
      .tx_level(tx_level[port]),
      .inject_grant(inject_grant[port]), .inject_hold(inject_hold_seen), .inject_words, .inject_penultimate, .inject_single,
      .inject_last_bytes, .inject_read(inject_read[port]),
      .inject_address(inject_address[port]), .inject_data,
      .inject_done_valid(inject_done_valid[port]), .inject_done_dropped(inject_done_dropped[port]),
      .inject_done_cut(inject_done_cut[port]),
      .sent_valid(sent_valid[port]), .sent_interface(sent_interface[port]), .sent_bytes(sent_bytes[port]),
      .flushed_valid(flushed_valid[port]), .flushed_interface(flushed_interface[port]),
      .flushed_ready(flushed_ready[port]),
      .aborted(aborted[port]), .corrupted(corrupted[port]),
      .inject_sent_valid(inject_sent_valid[port]), .inject_dropped_valid(inject_dropped_valid[port]));

    assign port_flushing[port] = link_down[port] && (holds_words || reader_busy);
    assign charge_valid[port] = release_valid[port] && release_ready[port];
  end

`ifndef SYNTHESIS
  // marks and retirements must pair up in order
  always @(posedge clock)
    if (!reset) begin
      assert (!(admit_retired && mark_count == '0))
        else $error("egress: ADMIT retired with no packet marked");
      assert (!(queue_mark && !admit_retired && mark_count == (MARK_BITS+1)'(MARK_DEPTH)))
        else $error("egress: more than %0d packets wait for their ADMIT", MARK_DEPTH);
      assert (!(record_write_valid && sweeping))
        else $error("egress: record written during the start-up sweep");
    end
`endif

endmodule
