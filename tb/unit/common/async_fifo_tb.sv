// Asynchronous FIFO testbench
`timescale 1ps/1fs
module async_fifo_tb #(
  // 1 tests the registered write ready
  parameter bit READY_REGISTER = 1'b0
);

  localparam int WIDTH = 36;
  localparam int DEPTH = 512;

  logic write_clock = 1'b0, read_clock = 1'b0;
  logic write_reset = 1'b1, read_reset = 1'b1;
  logic write_valid = 1'b0, read_ready = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic write_ready, read_valid, write_held, read_held;
  logic [WIDTH-1:0] read_data;
  logic [$clog2(DEPTH):0] write_level;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .READY_REGISTER(READY_REGISTER)) dut (.*);

  always #4000 write_clock = !write_clock;
  always #5555 read_clock = !read_clock;

  int checks = 0, failures = 0;
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endtask

  // reference queue of written words
  logic [WIDTH-1:0] expected [$];
  int written = 0, read_count = 0, order_errors = 0;
  bit random_read = 1'b0, random_write = 1'b0;

  always @(posedge write_clock) begin
    if (write_valid && write_ready) begin
      expected.push_back(write_data);
      written++;
    end
  end

  always @(posedge read_clock) begin
    if (read_valid && read_ready) begin
      if (expected.size() == 0 || read_data != expected[0]) order_errors++;
      if (expected.size() != 0) void'(expected.pop_front());
      read_count++;
    end
  end

  task automatic write_words(input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge write_clock);
      write_valid = !random_write || ($urandom_range(0, 3) != 0);
      write_data = {$urandom, 4'(index)};
      @(posedge write_clock);
      while (!(write_valid && write_ready)) begin
        @(negedge write_clock);
        write_valid = 1'b1;
        @(posedge write_clock);
      end
    end
    @(negedge write_clock) write_valid = 1'b0;
  endtask

  always @(negedge read_clock)
    if (random_read) read_ready = $urandom_range(0, 2) != 0;

  initial begin
    $display("async_fifo_tb: READY_REGISTER %0d, reset", READY_REGISTER);
    repeat (4) @(posedge write_clock);
    write_reset = 1'b0;
    read_reset = 1'b0;
    repeat (8) @(posedge read_clock);
    check(!read_valid, "empty after reset");

    $display("async_fifo_tb: fill to the depth with the reader stopped");
    read_ready = 1'b0;
    for (int index = 0; index < DEPTH + 8; index++) begin
      @(negedge write_clock);
      write_valid = 1'b1;
      write_data = WIDTH'(index);
    end
    @(negedge write_clock) write_valid = 1'b0;
    repeat (8) @(posedge write_clock);
    // back-to-back writes fill every word with either form of the ready
    check(written == DEPTH + 2, $sformatf("accepted %0d words with two in the output stages, expected %0d", written, DEPTH + 2));
    check(!write_ready, "not ready when full");

    $display("async_fifo_tb: drain in order");
    read_ready = 1'b1;
    repeat (3 * DEPTH) @(posedge read_clock);
    check(read_count == written, $sformatf("read %0d of %0d words", read_count, written));
    check(order_errors == 0, $sformatf("%0d words out of order or wrong", order_errors));

    $display("async_fifo_tb: random traffic with back-pressure");
    random_read = 1'b1;
    random_write = 1'b1;
    write_words(3000);
    repeat (4 * DEPTH) @(posedge read_clock);
    random_read = 1'b0;
    read_ready = 1'b1;
    repeat (2 * DEPTH) @(posedge read_clock);
    check(read_count == written, $sformatf("read %0d of %0d words", read_count, written));
    check(order_errors == 0, $sformatf("%0d words out of order or wrong", order_errors));

    $display("async_fifo_tb: reset of one side empties both");
    read_ready = 1'b0;
    write_words(20);
    repeat (10) @(posedge read_clock);
    @(negedge write_clock) write_reset = 1'b1;
    repeat (2) @(posedge read_clock);
    check(read_held && write_held, "both sides held while the write side is in reset");
    check(!read_valid && !write_ready, "neither side ready during the reset");
    @(negedge write_clock) write_reset = 1'b0;
    expected.delete();
    repeat (10) @(posedge read_clock);
    check(!read_valid, "no stale word after the reset");
    check(write_ready, "write side ready after the reset");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "async_fifo_tb: failed");
    $finish;
  end

endmodule
