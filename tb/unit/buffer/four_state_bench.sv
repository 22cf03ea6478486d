// Four-state reset check of the buffer units
module four_state_bench;
  import router_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  int errors = 0;
  int checked = 0;
  bit row_seen = 1'b0;

  always #5 clock = !clock;

  // cell buffer
  logic [PORTS-1:0] write_valid = '0;
  logic [PORTS-1:0] write_ready;
  cell_t [PORTS-1:0] write_cell = '0;
  logic [PORTS-1:0] write_half = '0;
  logic [PORTS-1:0][ROW_BITS-1:0] write_data = '0;
  logic [PORTS-1:0] read_valid = '0;
  logic [PORTS-1:0] read_ready;
  cell_t [PORTS-1:0] read_cell = '0;
  logic [PORTS-1:0] read_half = '0;
  logic [PORTS-1:0] response_valid;
  port_t response_reader;
  logic [ROW_BITS-1:0] response_data;
  logic [3:0] response_corrected;
  logic [3:0] response_uncorrectable;

  cell_buffer buffer (.*);

  // refcount manager
  logic ready;
  logic [CELL_BITS-1:0] free_cells;
  logic [PORTS-1:0] alloc_valid = '0;
  logic [PORTS-1:0] alloc_ready;
  logic [PORTS-1:0] alloc_first = '1;
  cell_t [PORTS-1:0] alloc_previous = '0;
  cell_t alloc_cell;
  logic alloc_empty;
  logic admit_valid = 1'b0;
  logic admit_ready;
  cell_t admit_head = '0;
  cell_count_t admit_cells = '0;
  logic [5:0] admit_copies = '0;
  logic admit_retired;
  cell_t admit_retired_head;
  logic [PORTS-1:0] release_valid = '0;
  logic [PORTS-1:0] release_ready;
  cell_t [PORTS-1:0] release_head = '0;
  cell_count_t [PORTS-1:0] release_cells = '0;
  logic [PORTS-1:0][3:0] release_copies = '0;
  logic [PORTS-1:0][8:0] charge_return;
  logic [PORTS-1:0] abort_valid = '0;
  logic [PORTS-1:0] abort_ready;
  cell_t [PORTS-1:0] abort_head = '0;
  cell_count_t [PORTS-1:0] abort_cells = '0;
  logic miss_valid = 1'b0;
  logic miss_ready;
  cell_t miss_head = '0;
  cell_count_t miss_cells = '0;
  logic [PORTS-1:0] link_valid = '0;
  logic [PORTS-1:0] link_ready;
  cell_t [PORTS-1:0] link_cell = '0;
  logic [PORTS-1:0] link_response_valid;
  cell_t link_response_next;

  refcount_manager manager (.*);

  // every control output must be known once reset has been seen
  always @(negedge clock)
    if (!reset) begin
      checked++;
      if ((^{write_ready, read_ready, response_valid}) === 1'bx) begin
        errors++;
        if (errors < 10) $display("  unknown cell buffer control output at %0t", $time);
      end
      if ((^{ready, free_cells, alloc_ready, alloc_empty, admit_ready, admit_retired, release_ready,
             charge_return, abort_ready, miss_ready, link_ready, link_response_valid}) === 1'bx) begin
        errors++;
        if (errors < 10) $display("  unknown refcount manager control output at %0t", $time);
      end
    end

  initial begin
    cell_t cell_number;
    $display("four-state reset check");
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    // wait for the sweep, then take one cell and give it back
    wait (ready === 1'b1);
    @(negedge clock);
    alloc_valid[3] = 1'b1;
    @(negedge clock);
    cell_number = alloc_cell;
    alloc_valid[3] = 1'b0;
    abort_valid[3] = 1'b1;
    abort_head[3] = cell_number;
    abort_cells[3] = 5'd1;
    @(negedge clock);
    abort_valid[3] = 1'b0;

    // write one row and read it back
    write_valid[2] = 1'b1;
    write_cell[2] = cell_number;
    write_data[2] = {8{32'h1234_5678}};
    @(negedge clock);
    write_valid[2] = 1'b0;
    repeat (10) @(negedge clock);
    read_valid[6] = 1'b1;
    read_cell[6] = cell_number;
    @(negedge clock);
    read_valid[6] = 1'b0;
    repeat (12) @(negedge clock);

    if (!row_seen) begin
      errors++;
      $display("  no response to the read");
    end
    if (free_cells !== 12'(CELLS)) begin
      errors++;
      $display("  free_cells %0d after the abort", free_cells);
    end
    $display("%0d cycles checked", checked);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200_000;
    $display("  time-out before the end of the run");
    $display("0 passed, 1 failed");
    $finish;
  end

  // read back the row
  always @(negedge clock)
    if (response_valid[6] === 1'b1) begin
      row_seen = 1'b1;
      if (response_data !== {8{32'h1234_5678}}) begin
        errors++;
        $display("  row read back as %h", response_data);
      end
    end

endmodule
