// Four-state reset check of the buffer units
module four_state_bench;
  import router_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic [PORTS-1:0] read_reset;

  assign read_reset = {PORTS{reset}};
  int errors = 0;
  int checked = 0;
  int rows_seen = 0;

  always #5 clock = !clock;

  // cell buffer
  logic [PORTS-1:0] write_valid = '0;
  logic [PORTS-1:0] write_ready;
  cell_t [PORTS-1:0] write_cell = 'x;
  logic [PORTS-1:0] write_half = 'x;
  logic [PORTS-1:0][1:0] write_quarter = 'x;
  logic [PORTS-1:0][QUARTER_BITS-1:0] write_data = 'x;
  logic [PORTS-1:0] read_valid = '0;
  logic [PORTS-1:0] read_ready;
  cell_t [PORTS-1:0] read_cell = 'x;
  logic [PORTS-1:0] read_half = 'x;
  logic punt_read_valid = 1'b0;
  logic punt_read_ready;
  cell_t punt_read_cell = '0;
  logic punt_read_half = 1'b0;
  logic [PORTS-1:0] response_valid;
  logic punt_response_valid;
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
  logic punt_link_valid = 1'b0;
  logic punt_link_ready;
  cell_t punt_link_cell = '0;
  logic punt_link_response_valid;
  logic punt_release_valid = 1'b0;
  logic punt_release_ready;
  cell_t punt_release_head = '0;
  cell_count_t punt_release_cells = '0;

  refcount_manager manager (.*);

  // The two rows of the run. Row 0 (first half) goes through ports 4 to 7 in one cycle, and row 1
  // (second half) through port 2 a quarter at a time.
  localparam logic [ROW_BITS-1:0] FIRST_ROW = 256'h0123_4567_89ab_cdef_fedc_ba98_7654_3210_0f1e_2d3c_4b5a_6978_8796_a5b4_c3d2_e1f0;
  localparam logic [ROW_BITS-1:0] SECOND_ROW = {8{32'h1234_5678}} ^ {4{64'h8000_0000_0000_0001}};

  // Offer quarters at a falling edge and wait for the rising edge that takes them. Every payload
  // is unknown while its port offers nothing, so that a payload taken in the wrong cycle shows as
  // X. A port that has handed over a quarter holds it, so it must not be ready in the next cycle.
  task automatic write_quarters(input logic [PORTS-1:0] ports, input cell_t cell_number, input logic half,
                                input logic [ROW_BITS-1:0] row, input int first_quarter);
    logic [PORTS-1:0] waiting, taken;
    int quarter;
    quarter = first_quarter;
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        write_valid[port] = 1'b1;
        write_cell[port] = cell_number;
        write_half[port] = half;
        write_quarter[port] = 2'(quarter);
        write_data[port] = row[64*quarter +: 64];
        quarter++;
      end
    waiting = ports;
    while (waiting != '0) begin
      #1;
      taken = waiting & write_ready;
      waiting = waiting & ~write_ready;
      @(negedge clock);
      #1;
      if ((write_ready & taken) != '0) begin
        errors++;
        $display("  write_ready %b in the cycle after ports %b handed over a quarter", write_ready, taken);
      end
      for (int port = 0; port < PORTS; port++)
        if (taken[port]) begin
          write_valid[port] = 1'b0;
          write_cell[port] = 'x;
          write_half[port] = 1'bx;
          write_quarter[port] = 2'bx;
          write_data[port] = 'x;
        end
    end
  endtask

  task automatic read_row(input int port, input cell_t cell_number, input logic half);
    read_valid[port] = 1'b1;
    read_cell[port] = cell_number;
    read_half[port] = half;
    #1;
    while (read_ready[port] !== 1'b1) begin
      @(negedge clock);
      #1;
    end
    @(negedge clock);
    read_valid[port] = 1'b0;
    read_cell[port] = 'x;
    read_half[port] = 1'bx;
  endtask

  // every control output must be known once reset has been seen
  always @(negedge clock)
    if (!reset) begin
      checked++;
      if ((^{write_ready, read_ready, response_valid}) === 1'bx
          || (response_valid != '0 && (^{response_reader, response_corrected, response_uncorrectable}) === 1'bx)) begin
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
    while (alloc_ready[3] !== 1'b1) @(negedge clock);
    cell_number = alloc_cell;
    @(negedge clock);
    alloc_valid[3] = 1'b0;
    abort_valid[3] = 1'b1;
    abort_head[3] = cell_number;
    abort_cells[3] = 5'd1;
    while (abort_ready[3] !== 1'b1) @(negedge clock);
    @(negedge clock);
    abort_valid[3] = 1'b0;

    // write both halves of the cell, four ports in one cycle and one port four times
    write_quarters(8'hF0, cell_number, 1'b0, FIRST_ROW, 0);
    for (int quarter = 3; quarter >= 0; quarter--)
      write_quarters(8'h04, cell_number, 1'b1, SECOND_ROW, quarter);

    // read them back
    @(negedge clock);
    read_row(6, cell_number, 1'b0);
    read_row(1, cell_number, 1'b1);
    repeat (12) @(negedge clock);

    if (rows_seen != 2) begin
      errors++;
      $display("  %0d of 2 rows read back", rows_seen);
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

  // check the rows read back
  always @(negedge clock)
    if (response_valid[6] === 1'b1 || response_valid[1] === 1'b1) begin
      logic [ROW_BITS-1:0] expected;
      expected = response_valid[6] ? FIRST_ROW : SECOND_ROW;
      rows_seen++;
      if (response_data !== expected || response_corrected !== '0 || response_uncorrectable !== '0) begin
        errors++;
        $display("  row read back as %h, flags %b %b, expected %h", response_data, response_corrected,
                 response_uncorrectable, expected);
      end
    end

endmodule
