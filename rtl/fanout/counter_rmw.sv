// Partial counter update
module counter_rmw #(
  parameter int FIELDS = 5,
  parameter int FIELD_BITS = 14,
  parameter int ADDRESS_BITS = 9,
  localparam int ROW_BITS = FIELDS * FIELD_BITS,
  localparam int FIELD_INDEX_BITS = (FIELDS > 1) ? $clog2(FIELDS) : 1
) (
  input  logic clock,
  input  logic reset,

  // one operation per cycle, fold reads the field and clears it
  input  logic op_valid,
  input  logic op_fold,
  input  logic [ADDRESS_BITS-1:0] op_address,
  input  logic [FIELD_INDEX_BITS-1:0] op_field,

  output logic read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [ROW_BITS-1:0] read_data,
  output logic write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [ROW_BITS-1:0] write_data,

  output logic fold_valid,
  output logic [FIELD_BITS-1:0] fold_value
);

  typedef struct packed {
    logic valid;
    logic fold;
    logic [ADDRESS_BITS-1:0] address;
    logic [FIELD_INDEX_BITS-1:0] field;
  } operation_t;

  typedef struct packed {
    logic valid;
    logic [ADDRESS_BITS-1:0] address;
    logic [ROW_BITS-1:0] row;
  } written_t;

  operation_t read_stage, modify_stage;
  logic [ROW_BITS-1:0] read_row;
  logic match_newest, match_newer, match_older;
  written_t written, newer_write;
  logic [ROW_BITS-1:0] older_row;
  logic [ROW_BITS-1:0] current_row, next_row;

  // read
  assign read_enable = op_valid;
  assign read_address = op_address;

  always_ff @(posedge clock)
    if (reset) begin
      read_stage <= '0;
      modify_stage <= '0;
    end else begin
      read_stage.valid <= op_valid;
      read_stage.fold <= op_fold;
      read_stage.address <= op_address;
      read_stage.field <= op_field;
      modify_stage <= read_stage;
    end

  // The row is written three cycles after its read, so the read cannot have seen the writes
  // of the three operations before it. Compare against them one cycle early: the one being
  // modified, the one being written and the one written last.
  always_ff @(posedge clock) begin
    read_row <= read_data;
    match_newest <= modify_stage.valid && modify_stage.address == read_stage.address;
    match_newer <= written.valid && written.address == read_stage.address;
    match_older <= newer_write.valid && newer_write.address == read_stage.address;
  end

  // forward the latest write
  always_comb begin
    if (match_newest) current_row = written.row;
    else if (match_newer) current_row = newer_write.row;
    else if (match_older) current_row = older_row;
    else current_row = read_row;
  end

  // modify one field
  always_comb begin
    next_row = current_row;
    for (int field = 0; field < FIELDS; field++)
      if (FIELDS == 1 || modify_stage.field == FIELD_INDEX_BITS'(field)) begin
        if (modify_stage.fold) next_row[field*FIELD_BITS +: FIELD_BITS] = '0;
        else next_row[field*FIELD_BITS +: FIELD_BITS] = current_row[field*FIELD_BITS +: FIELD_BITS] + 1'b1;
      end
  end

  // write from a register, and keep the two writes before
  always_ff @(posedge clock)
    if (reset) begin
      written <= '0;
      newer_write <= '0;
      older_row <= '0;
    end else begin
      written.valid <= modify_stage.valid;
      written.address <= modify_stage.address;
      written.row <= next_row;
      newer_write <= written;
      older_row <= newer_write.row;
    end

  assign write_enable = written.valid;
  assign write_address = written.address;
  assign write_data = written.row;

  // return the folded field
  always_ff @(posedge clock)
    if (reset) begin
      fold_valid <= 1'b0;
      fold_value <= '0;
    end else begin
      fold_valid <= modify_stage.valid && modify_stage.fold;
      fold_value <= '0;
      for (int field = 0; field < FIELDS; field++)
        if (FIELDS == 1 || modify_stage.field == FIELD_INDEX_BITS'(field))
          fold_value <= current_row[field*FIELD_BITS +: FIELD_BITS];
    end

endmodule
