// Shared cell buffer
module cell_buffer
  import router_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic [PORTS-1:0] read_reset,

  input  logic [PORTS-1:0] write_valid,
  output logic [PORTS-1:0] write_ready,
  input  cell_t [PORTS-1:0] write_cell,
  input  logic [PORTS-1:0] write_half,
  input  logic [PORTS-1:0][1:0] write_quarter,
  input  logic [PORTS-1:0][QUARTER_BITS-1:0] write_data,

  input  logic [PORTS-1:0] read_valid,
  output logic [PORTS-1:0] read_ready,
  input  cell_t [PORTS-1:0] read_cell,
  input  logic [PORTS-1:0] read_half,

  input  logic punt_read_valid,
  output logic punt_read_ready,
  input  cell_t punt_read_cell,
  input  logic punt_read_half,

  output logic [PORTS-1:0] response_valid,
  output logic punt_response_valid,
  output port_t response_reader,
  output logic [ROW_BITS-1:0] response_data,
  output logic [ROW_BITS/64-1:0] response_corrected,
  output logic [ROW_BITS/64-1:0] response_uncorrectable
);

  localparam int QUARTERS = ROW_BITS / 64;
  localparam int STORED_BITS = ROW_BITS + ROW_CHECK_BITS;
  localparam int STORED_QUARTER_BITS = STORED_BITS / QUARTERS;
  localparam int ROW_ADDRESS_BITS = $clog2(BANK_ROWS);
  localparam int BANK_LOW = ROW_ADDRESS_BITS - 1;
  localparam int BANK_BITS = CELL_BITS - BANK_LOW;
  localparam int BANK_GROUPS = 3;
  localparam int GROUP_BANKS = 4;
  localparam int SLICE_BITS = 36;
  localparam int SLICES = STORED_BITS / SLICE_BITS;

  typedef logic [STORED_BITS-1:0] stored_row_t;
  typedef logic [ROW_ADDRESS_BITS-1:0] row_address_t;

  // Quarter q of a row is stored beside its check byte in bits 72q to 72q + 71, so that it fills
  // slices 2q and 2q + 1 and is encoded and checked next to those EBRs.
  localparam int QUARTER_SLICES = STORED_QUARTER_BITS / SLICE_BITS;

  // syndrome column of each data bit
  function automatic logic [7:0] column(input int data_bit);
    logic [7:0] result;
    for (int check_bit = 0; check_bit < 8; check_bit++)
      result[check_bit] = router_hash_pkg::SECDED_MASK[64*check_bit + data_bit];
    return result;
  endfunction

  // Classify all 256 syndromes up front, so that each flag is a table lookup on the
  // syndrome and not a wide OR over the 64 column matches.
  function automatic logic [255:0] uncorrectable_syndromes();
    logic [255:0] table_bits;
    table_bits = '1;
    table_bits[0] = 1'b0;
    for (int check_bit = 0; check_bit < 8; check_bit++) table_bits[1 << check_bit] = 1'b0;
    for (int data_bit = 0; data_bit < 64; data_bit++) table_bits[column(data_bit)] = 1'b0;
    return table_bits;
  endfunction

  localparam logic [255:0] UNCORRECTABLE = uncorrectable_syndromes();

  // Write path, one write port for each quarter. Each parser's quarter is first taken into a
  // holding register of its own, and each quarter's arbiter grants among the held quarters, so
  // that write_ready does not depend on write_valid and no grant travels to a parser and back in
  // one cycle. Each quarter port has its own arbiter, row mux, encoder and bank controls, next to
  // the two slices that it writes, so that a quarter's data goes to those EBRs only.
  logic [PORTS-1:0] quarter_held;
  cell_t [PORTS-1:0] held_cell;
  logic [PORTS-1:0] held_half;
  logic [PORTS-1:0][1:0] held_quarter;
  logic [PORTS-1:0][QUARTER_BITS-1:0] held_data;
  logic [PORTS-1:0] held_granted;
  logic [QUARTERS-1:0][PORTS-1:0] write_grant;
  logic [QUARTERS-1:0][QUARTER_SLICES:0][PORTS-1:0] selected_port;
  logic [QUARTERS-1:0] write_accept_valid;
  cell_t [QUARTERS-1:0] write_accept_cell;
  logic [QUARTERS-1:0] write_accept_half;
  logic [QUARTERS-1:0][QUARTER_BITS-1:0] write_accept_data;
  logic [SLICES-1:0][BUFFER_BANKS-1:0] bank_write_enable;
  row_address_t [SLICES-1:0] bank_write_address;
  stored_row_t bank_write_data;

  assign write_ready = reset ? '0 : ~quarter_held;

  always_comb begin
    held_granted = '0;
    for (int quarter = 0; quarter < QUARTERS; quarter++) held_granted = held_granted | write_grant[quarter];
  end

  // Hold each quarter until its grant. Its data are read from the holding register in the cycle
  // after the grant, before a new quarter can be taken into it at the end of that cycle.
  always_ff @(posedge clock) begin
    for (int port = 0; port < PORTS; port++)
      if (write_valid[port] && write_ready[port]) begin
        held_cell[port] <= write_cell[port];
        held_half[port] <= write_half[port];
        held_quarter[port] <= write_quarter[port];
        held_data[port] <= write_data[port];
      end
    quarter_held <= (quarter_held & ~held_granted) | (write_valid & write_ready);
    if (reset) quarter_held <= '0;
  end

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : write_ports
    logic [PORTS-1:0] request;

    for (genvar port = 0; port < PORTS; port++) begin : requests
      assign request[port] = quarter_held[port] && held_quarter[port] == 2'(quarter);
    end

    buffer_arbiter #(.REQUESTERS(PORTS)) write_arbiter (
      .clock, .reset, .request, .enable(!reset), .grant(write_grant[quarter]));

    // Register the grant once for each of the quarter's two slices and once for the valid, so
    // that no select net spans the whole mux.
    for (genvar copy = 0; copy <= QUARTER_SLICES; copy++) begin : select_copies
      (* keep *) always_ff @(posedge clock)
        if (reset) selected_port[quarter][copy] <= '0;
        else selected_port[quarter][copy] <= write_grant[quarter];
    end

    // Select the granted quarter with the registered grant, each slice's data bits with that
    // slice's copy and the cell and half with the copy of the valid. Selecting the cell with the
    // grant itself put the arbiter and a 13-bit mux over eight distant registers in one cycle.
    always_ff @(posedge clock) begin
      logic [QUARTER_BITS-1:0] data;
      cell_t cell_number;
      logic half;
      data = '0;
      cell_number = '0;
      half = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        data = data | (held_data[port] & {{QUARTER_BITS - SLICE_BITS{selected_port[quarter][1][port]}},
                                           {SLICE_BITS{selected_port[quarter][0][port]}}});
        cell_number = cell_number | (held_cell[port] & {CELL_BITS{selected_port[quarter][QUARTER_SLICES][port]}});
        half = half | (held_half[port] & selected_port[quarter][QUARTER_SLICES][port]);
      end
      write_accept_valid[quarter] <= selected_port[quarter][QUARTER_SLICES] != '0;
      write_accept_cell[quarter] <= cell_number;
      write_accept_half[quarter] <= half;
      write_accept_data[quarter] <= data;
      if (reset) write_accept_valid[quarter] <= 1'b0;
    end

    // Encode, and steer to one bank with a copy of the enables and the row address for each of the
    // quarter's slices. The block RAMs of one slice of all banks are placed together (see the
    // floorplan), so each copy stays within its slice.
    always_ff @(posedge clock)
      bank_write_data[STORED_QUARTER_BITS*quarter +: STORED_QUARTER_BITS] <=
        {secded_check(write_accept_data[quarter]), write_accept_data[quarter]};

    for (genvar member = 0; member < QUARTER_SLICES; member++) begin : write_copies
      localparam int SLICE = QUARTER_SLICES * quarter + member;
      (* keep *) always_ff @(posedge clock) begin
        for (int bank = 0; bank < BUFFER_BANKS; bank++)
          bank_write_enable[SLICE][bank] <= write_accept_valid[quarter]
                                            && write_accept_cell[quarter][CELL_BITS-1:BANK_LOW] == BANK_BITS'(bank);
        bank_write_address[SLICE] <= {write_accept_cell[quarter][BANK_LOW-1:0], write_accept_half[quarter]};
        if (reset) bank_write_enable[SLICE] <= '0;
      end
    end
  end

  // Read path. Each reader's request is taken into a register of its own, and the arbiter
  // grants among those registers, so that no grant travels to a reader and back in one cycle.
  // A port is ready whenever its register is empty, so read_ready does not depend on read_valid.
  logic [PORTS-1:0] request_held;
  cell_t [PORTS-1:0] request_cell;
  logic [PORTS-1:0] request_half;
  logic [PORTS-1:0] read_grant;
  logic read_accept_valid;
  cell_t read_accept_cell;
  logic read_accept_half;
  logic [PORTS-1:0] read_accept_reader;
  logic read_accept_punt;

  // Hold each ready low with a reset copy of its own, asserted in the same cycles as reset. The
  // ready feeds a reader's whole row request, and the shared reset net reached the far readers
  // across the die in the same cycle.
  assign read_ready = ~read_reset & ~request_held;

  // hold each request until its grant
  always_ff @(posedge clock) begin
    for (int port = 0; port < PORTS; port++)
      if (read_valid[port] && read_ready[port]) begin
        request_cell[port] <= read_cell[port];
        request_half[port] <= read_half[port];
      end
    request_held <= (request_held & ~read_grant) | (read_valid & read_ready);
    if (reset) request_held <= '0;
  end

  // Give the punt engine one fixed slot in PUNT_SLOT_CYCLES. Its request waits in a register of
  // its own, and punt_slot_taken is registered in the cycle before the slot, so the readers'
  // arbiter sees one more flop on its enable and no ninth requester.
  localparam int SLOT_BITS = $clog2(PUNT_SLOT_CYCLES);
  localparam int READ_SLOT_PHASE = 0;

  logic [SLOT_BITS-1:0] slot_count;
  logic punt_held;
  logic punt_held_next;
  cell_t punt_cell;
  logic punt_half;
  logic punt_slot_taken;

  assign punt_read_ready = !reset && !punt_held;
  assign punt_held_next = (punt_held && !punt_slot_taken) || (punt_read_valid && punt_read_ready);

  always_ff @(posedge clock) begin
    slot_count <= slot_count + 1'b1;
    if (punt_read_valid && punt_read_ready) begin
      punt_cell <= punt_read_cell;
      punt_half <= punt_read_half;
    end
    punt_held <= punt_held_next;
    punt_slot_taken <= slot_count == SLOT_BITS'(READ_SLOT_PHASE - 1) && punt_held_next;
    if (reset) begin
      slot_count <= '0;
      punt_held <= 1'b0;
      punt_slot_taken <= 1'b0;
    end
  end

  buffer_arbiter #(.REQUESTERS(PORTS)) read_arbiter (
    .clock, .reset, .request(request_held), .enable(!reset && !punt_slot_taken), .grant(read_grant));

  // latch the granted request, or the engine's in its slot
  always_ff @(posedge clock) begin
    cell_t cell_number;
    logic half;
    cell_number = punt_cell & {CELL_BITS{punt_slot_taken}};
    half = punt_half & punt_slot_taken;
    for (int port = 0; port < PORTS; port++) begin
      cell_number = cell_number | (request_cell[port] & {CELL_BITS{read_grant[port]}});
      half = half | (request_half[port] & read_grant[port]);
    end
    read_accept_valid <= read_grant != '0 || punt_slot_taken;
    read_accept_cell <= cell_number;
    read_accept_half <= half;
    read_accept_reader <= read_grant;
    read_accept_punt <= punt_slot_taken;
    if (reset) begin
      read_accept_valid <= 1'b0;
      read_accept_reader <= '0;
      read_accept_punt <= 1'b0;
    end
  end

  // Copy the bank selects and the row address once per bit slice, next to that slice's EBRs. A
  // bank that is not read holds its read port in synchronous reset, so that its output is zero
  // in the next cycle and the bank mux is a plain OR of the EBR outputs.
  logic [SLICES-1:0][BUFFER_BANKS-1:0] bank_read_idle;
  row_address_t [SLICES-1:0] bank_read_address;

  for (genvar slice = 0; slice < SLICES; slice++) begin : read_copies
    (* keep *) always_ff @(posedge clock) begin
      for (int bank = 0; bank < BUFFER_BANKS; bank++)
        bank_read_idle[slice][bank] <= !(read_accept_valid
                                         && read_accept_cell[CELL_BITS-1:BANK_LOW] == BANK_BITS'(bank));
      bank_read_address[slice] <= {read_accept_cell[BANK_LOW-1:0], read_accept_half};
      if (reset) bank_read_idle[slice] <= '1;
    end
  end

  // bank storage, one EBR per bank and slice
  stored_row_t [BUFFER_BANKS-1:0] bank_read_data;

  for (genvar bank = 0; bank < BUFFER_BANKS; bank++) begin : banks
    for (genvar slice = 0; slice < SLICES; slice++) begin : slices
      // Leave read-during-write of one row undefined to keep yosys from adding bypass logic to
      // every EBR. A row is never written while it can be read, because a cell is read only
      // after its packet has been admitted and is written again only after it has been freed.
      (* no_rw_check *) logic [SLICE_BITS-1:0] memory [BANK_ROWS];

      always_ff @(posedge clock)
        if (bank_write_enable[slice][bank])
          memory[bank_write_address[slice]] <= bank_write_data[SLICE_BITS*slice +: SLICE_BITS];

      always_ff @(posedge clock)
        if (bank_read_idle[slice][bank]) bank_read_data[bank][SLICE_BITS*slice +: SLICE_BITS] <= '0;
        else bank_read_data[bank][SLICE_BITS*slice +: SLICE_BITS] <= memory[bank_read_address[slice]];
    end
  end

  // merge the banks in two registered levels
  stored_row_t [BANK_GROUPS-1:0] group_output;
  stored_row_t merged_row;

  always_ff @(posedge clock) begin
    for (int group = 0; group < BANK_GROUPS; group++) begin
      stored_row_t group_row;
      group_row = '0;
      for (int member = 0; member < GROUP_BANKS; member++)
        if (GROUP_BANKS * group + member < BUFFER_BANKS)
          group_row = group_row | bank_read_data[GROUP_BANKS * group + member];
      group_output[group] <= group_row;
    end
    merged_row <= group_output[0] | group_output[1] | group_output[2];
  end

  // carry the requester beside the data
  localparam int TAG_STAGES = 5;
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-1:0][PORTS-1:0] tag_reader;
  logic [TAG_STAGES-1:0] tag_punt;

  always_ff @(posedge clock) begin
    tag_valid <= {tag_valid[TAG_STAGES-2:0], read_accept_valid};
    tag_reader <= {tag_reader[TAG_STAGES-2:0], read_accept_reader};
    tag_punt <= {tag_punt[TAG_STAGES-2:0], read_accept_punt};
    if (reset) begin
      tag_valid <= '0;
      tag_reader <= '0;
      tag_punt <= '0;
    end
  end

  // syndromes
  logic [ROW_BITS-1:0] checked_data;
  logic [QUARTERS-1:0][7:0] syndrome;

  always_ff @(posedge clock)
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      checked_data[64*quarter +: 64] <= merged_row[STORED_QUARTER_BITS*quarter +: 64];
      syndrome[quarter] <= merged_row[STORED_QUARTER_BITS*quarter + 64 +: 8]
                           ^ secded_check(merged_row[STORED_QUARTER_BITS*quarter +: 64]);
    end

  // correct and flag
  logic [ROW_BITS-1:0] corrected_data;
  logic [QUARTERS-1:0] single_error;
  logic [QUARTERS-1:0] double_error;

  always_comb
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      for (int data_bit = 0; data_bit < 64; data_bit++)
        corrected_data[64*quarter + data_bit] = checked_data[64*quarter + data_bit]
                                                ^ (syndrome[quarter] == column(data_bit));
      // Shift the table instead of indexing it. Synthesis turns an indexed constant into a ROM
      // and merges the syndrome register into its address, which puts the syndrome trees and
      // the table in one cycle.
      double_error[quarter] = 1'(UNCORRECTABLE >> syndrome[quarter]);
      single_error[quarter] = syndrome[quarter] != '0 && !double_error[quarter];
    end

  always_ff @(posedge clock) begin
    response_data <= corrected_data;
    response_corrected <= single_error;
    response_uncorrectable <= double_error;
    response_valid <= tag_valid[TAG_STAGES-1] ? tag_reader[TAG_STAGES-1] : '0;
    punt_response_valid <= tag_valid[TAG_STAGES-1] && tag_punt[TAG_STAGES-1];
    for (int port = 0; port < PORTS; port++)
      if (tag_reader[TAG_STAGES-1][port]) response_reader <= port_t'(port);
    if (reset) begin
      response_valid <= '0;
      punt_response_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clock)
    assert (read_reset == {PORTS{reset}})
      else $error("cell_buffer: read port reset copies %b differ from reset %b", read_reset, reset);

  // a cell number above the last bank is a requester fault
  always @(posedge clock)
    if (!reset) begin
      for (int quarter = 0; quarter < QUARTERS; quarter++)
        if (write_accept_valid[quarter])
          assert (write_accept_cell[quarter] < cell_t'(CELLS))
          else $error("cell_buffer: write to cell %0d", write_accept_cell[quarter]);
      if (read_accept_valid)
        assert (read_accept_cell < cell_t'(CELLS)) else $error("cell_buffer: read of cell %0d", read_accept_cell);
      if (punt_slot_taken)
        assert (slot_count == SLOT_BITS'(READ_SLOT_PHASE) && read_grant == '0 && punt_held)
        else $error("cell_buffer: punt read granted at slot count %0d with reader grant %b", slot_count, read_grant);
      for (int slice = 0; slice < SLICES; slice++)
        if ((bank_write_enable[slice] & ~bank_read_idle[slice]) != '0)
          assert (bank_write_address[slice] != bank_read_address[slice])
          else $error("cell_buffer: banks %b row %0d slice %0d read and written in one cycle",
                      bank_write_enable[slice] & ~bank_read_idle[slice], bank_read_address[slice], slice);
      for (int slice = 1; slice < SLICES; slice++)
        assert (bank_read_idle[slice] === bank_read_idle[0] && bank_read_address[slice] === bank_read_address[0])
          else $error("cell_buffer: read control copies of slice %0d differ", slice);
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        logic [QUARTER_SLICES:0][PORTS-1:0] copies;
        copies = selected_port[quarter];
        assert (bank_write_enable[QUARTER_SLICES*quarter + 1] === bank_write_enable[QUARTER_SLICES*quarter]
                && bank_write_address[QUARTER_SLICES*quarter + 1] === bank_write_address[QUARTER_SLICES*quarter]
                && copies[0] === copies[QUARTER_SLICES] && copies[1] === copies[QUARTER_SLICES])
          else $error("cell_buffer: write control copies of quarter %0d differ", quarter);
      end
    end
`endif

endmodule
