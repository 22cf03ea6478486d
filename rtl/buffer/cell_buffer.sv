// Shared cell buffer
module cell_buffer
  import router_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic [PORTS-1:0] write_valid,
  output logic [PORTS-1:0] write_ready,
  input  cell_t [PORTS-1:0] write_cell,
  input  logic [PORTS-1:0] write_half,
  input  logic [PORTS-1:0][ROW_BITS-1:0] write_data,

  input  logic [PORTS-1:0] read_valid,
  output logic [PORTS-1:0] read_ready,
  input  cell_t [PORTS-1:0] read_cell,
  input  logic [PORTS-1:0] read_half,

  output logic [PORTS-1:0] response_valid,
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

  // Store each quarter beside its check byte, so that quarter q fills slices 2q and 2q + 1 and
  // its code is formed and checked next to those EBRs.
  function automatic stored_row_t encode_row(input logic [ROW_BITS-1:0] data);
    stored_row_t stored;
    for (int quarter = 0; quarter < QUARTERS; quarter++)
      stored[STORED_QUARTER_BITS*quarter +: STORED_QUARTER_BITS] =
        {secded_check(data[64*quarter +: 64]), data[64*quarter +: 64]};
    return stored;
  endfunction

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

  // write path
  logic [PORTS-1:0] write_grant;
  logic [SLICES:0][PORTS-1:0] selected_port;
  cell_t granted_cell;
  logic granted_half;

  // Grant a row straight from its parser's outgoing register. The parser keeps the row through
  // the cycle after the grant, in which the row mux reads it.
  assign write_ready = write_grant;

  buffer_arbiter #(.REQUESTERS(PORTS)) write_arbiter (
    .clock, .reset, .request(write_valid), .enable(!reset), .grant(write_grant));

  // take the cell and half of the granted row at the grant
  always_ff @(posedge clock) begin
    cell_t cell_number;
    logic half;
    cell_number = '0;
    half = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      cell_number = cell_number | (write_cell[port] & {CELL_BITS{write_grant[port]}});
      half = half | (write_half[port] & write_grant[port]);
    end
    granted_cell <= cell_number;
    granted_half <= half;
  end

  // Register the grant once per bit slice of the row mux and once for the valid, and keep the
  // copies apart, so that no select net spans the whole mux.
  for (genvar copy = 0; copy <= SLICES; copy++) begin : select_copies
    (* keep *) always_ff @(posedge clock)
      if (reset) selected_port[copy] <= '0;
      else selected_port[copy] <= write_grant;
  end

  // spread each slice's select copy over the data bits of that slice
  logic [PORTS-1:0][ROW_BITS-1:0] data_select;

  for (genvar port = 0; port < PORTS; port++) begin : select_ports
    for (genvar data_bit = 0; data_bit < ROW_BITS; data_bit++) begin : select_bits
      assign data_select[port][data_bit] =
        selected_port[(STORED_QUARTER_BITS * (data_bit / 64) + data_bit % 64) / SLICE_BITS][port];
    end
  end

  // select the granted row
  logic write_accept_valid;
  cell_t write_accept_cell;
  logic write_accept_half;
  logic [ROW_BITS-1:0] write_accept_data;

  always_ff @(posedge clock) begin
    logic [ROW_BITS-1:0] data;
    data = '0;
    for (int port = 0; port < PORTS; port++)
      data = data | (write_data[port] & data_select[port]);
    write_accept_valid <= selected_port[SLICES] != '0;
    write_accept_cell <= granted_cell;
    write_accept_half <= granted_half;
    write_accept_data <= data;
    if (reset) write_accept_valid <= 1'b0;
  end

  // Encode, and steer to one bank with a copy of the enables and the row address for each bit
  // slice. The block RAMs of one slice of all banks are placed together (see the floorplan), so
  // each copy stays within its slice.
  logic [SLICES-1:0][BUFFER_BANKS-1:0] bank_write_enable;
  row_address_t [SLICES-1:0] bank_write_address;
  stored_row_t bank_write_data;

  always_ff @(posedge clock)
    bank_write_data <= encode_row(write_accept_data);

  for (genvar slice = 0; slice < SLICES; slice++) begin : write_copies
    (* keep *) always_ff @(posedge clock) begin
      for (int bank = 0; bank < BUFFER_BANKS; bank++)
        bank_write_enable[slice][bank] <= write_accept_valid
                                          && write_accept_cell[CELL_BITS-1:BANK_LOW] == BANK_BITS'(bank);
      bank_write_address[slice] <= {write_accept_cell[BANK_LOW-1:0], write_accept_half};
      if (reset) bank_write_enable[slice] <= '0;
    end
  end

  // read path
  logic [PORTS-1:0] read_grant;
  logic read_accept_valid;
  cell_t read_accept_cell;
  logic read_accept_half;
  logic [PORTS-1:0] read_accept_reader;

  buffer_arbiter #(.REQUESTERS(PORTS)) read_arbiter (
    .clock, .reset, .request(read_valid), .enable(!reset), .grant(read_grant));

  assign read_ready = read_grant;

  // latch the granted request
  always_ff @(posedge clock) begin
    read_accept_valid <= 1'b0;
    for (int port = 0; port < PORTS; port++)
      if (read_grant[port]) begin
        read_accept_valid <= 1'b1;
        read_accept_cell <= read_cell[port];
        read_accept_half <= read_half[port];
      end
    read_accept_reader <= read_grant;
    if (reset) begin
      read_accept_valid <= 1'b0;
      read_accept_reader <= '0;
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

  always_ff @(posedge clock) begin
    tag_valid <= {tag_valid[TAG_STAGES-2:0], read_accept_valid};
    tag_reader <= {tag_reader[TAG_STAGES-2:0], read_accept_reader};
    if (reset) begin
      tag_valid <= '0;
      tag_reader <= '0;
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
      double_error[quarter] = UNCORRECTABLE[syndrome[quarter]];
      single_error[quarter] = syndrome[quarter] != '0 && !double_error[quarter];
    end

  always_ff @(posedge clock) begin
    response_data <= corrected_data;
    response_corrected <= single_error;
    response_uncorrectable <= double_error;
    response_valid <= tag_valid[TAG_STAGES-1] ? tag_reader[TAG_STAGES-1] : '0;
    for (int port = 0; port < PORTS; port++)
      if (tag_reader[TAG_STAGES-1][port]) response_reader <= port_t'(port);
    if (reset) response_valid <= '0;
  end

`ifndef SYNTHESIS
  // a cell number above the last bank is a requester fault
  always @(posedge clock)
    if (!reset) begin
      if (write_accept_valid)
        assert (write_accept_cell < cell_t'(CELLS)) else $error("cell_buffer: write to cell %0d", write_accept_cell);
      if (read_accept_valid)
        assert (read_accept_cell < cell_t'(CELLS)) else $error("cell_buffer: read of cell %0d", read_accept_cell);
      for (int bank = 0; bank < BUFFER_BANKS; bank++)
        if (bank_write_enable[0][bank] && !bank_read_idle[0][bank])
          assert (bank_write_address[0] != bank_read_address[0])
          else $error("cell_buffer: bank %0d row %0d read and written in one cycle", bank, bank_read_address[0]);
      for (int slice = 1; slice < SLICES; slice++)
        assert (bank_write_enable[slice] === bank_write_enable[0] && bank_read_idle[slice] === bank_read_idle[0]
                && bank_write_address[slice] === bank_write_address[0]
                && bank_read_address[slice] === bank_read_address[0] && selected_port[slice] === selected_port[SLICES])
          else $error("cell_buffer: control copies of slice %0d differ", slice);
    end
`endif

endmodule
