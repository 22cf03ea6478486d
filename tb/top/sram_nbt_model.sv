// Pipelined NBT SRAM model, 512K x 72
`timescale 1ps/1fs
module sram_nbt_model #(
  // Read data reaches the device's input registers in a window that opens 8.61 ns after the edge
  // that follows the command's edge and closes 4.88 ns after the edge after that (read budget of
  // the SRAM, with the forwarded clock and the board folded in). Outside the window the bus
  // carries the inverted word, so a capture on a wrong edge reads wrong data. The drivers turn on
  // and off at the device pins after the fastest and slowest CLK path, trace and tKQLZ or tKQHZ.
  parameter int WINDOW_OPEN = 8610,
  parameter int WINDOW_CLOSE = 4880,
  parameter int DRIVE_ON = 3660,
  parameter int DRIVE_OFF = 7436
) (
  input  logic clock,
  input  logic [18:0] address,
  input  logic ce_n,
  input  logic we_n,
  input  logic adv_ld_n,
  input  logic oe_n,
  inout  wire  [71:0] dq,
  input  logic device_driving
);

  // Unwritten words read as zero, a clean code word with valid clear. The testbench commits every
  // bucket that it uses, and the reference model starts from the same contents.
  logic [71:0] memory [0:(1 << 19) - 1];

  initial
    for (int location = 0; location < (1 << 19); location++) memory[location] = '0;

  function automatic logic [71:0] peek(input logic [18:0] location);
    return memory[location];
  endfunction

  function automatic void poke(input logic [18:0] location, input logic [71:0] word);
    memory[location] = word;
  endfunction

  int violations = 0;
  int reads = 0, writes = 0, lookups = 0, commits = 0;
  bit checking = 1'b0;

  // Checking switched on during traffic starts at the next deselect or lookup start, because a
  // burst joined in its middle would count as out of order.
  bit check_armed = 1'b0;

  function automatic void start_checking();
    check_armed = 1'b1;
  endfunction

  function automatic void stop_checking();
    check_armed = 1'b0;
    checking = 1'b0;
  endfunction

  function automatic void violation(input string message);
    if (!checking) return;
    violations++;
    if (violations <= 20) $display("[%0t] sram_nbt_model: %s", $time, message);
  endfunction

  // data drivers
  logic [71:0] output_word = '0;
  logic driving = 1'b0;
  assign dq = driving ? output_word : 72'bz;

  // command pipeline, index 0 is this edge
  typedef struct packed {
    logic read;
    logic write;
    logic [18:0] address;
  } command_t;

  command_t now, last, older;

  // Each read word is shown by one of two processes that take turns, because its window outlasts
  // one period. A delayed assignment would not do, since it takes the value that its source
  // variable has when the delay ends.
  logic [1:0] show_start = '0;
  logic [71:0] show_value [2];
  longint show_cycle [2];
  bit show_turn = 1'b0;

  for (genvar turn = 0; turn < 2; turn++) begin : shower
    always @(posedge show_start[turn]) begin
      logic [71:0] held;
      held = show_value[turn];
      show_start[turn] = 1'b0;
      #(WINDOW_OPEN) output_word = held;
      #(show_cycle[turn] + 64'(WINDOW_CLOSE - WINDOW_OPEN)) output_word = ~held;
    end
  end

  function automatic void show_word(input logic [71:0] word, input longint cycle);
    show_value[show_turn] = word;
    show_cycle[show_turn] = cycle;
    show_start[show_turn] = 1'b1;
    show_turn = !show_turn;
  endfunction
  longint period = 6667, edge_time = 0;
  int since_read = 100, since_write = 100;
  logic [18:0] run_address = '0;
  int run_length = 0;
  int write_step = 0;
  logic [15:0] write_bucket = '0;

  initial begin
    last = '0;
    older = '0;
  end

  // word sequence of a commit: word 1 invalid, 0, 2, 3, 4, 5, word 1 as staged
  function automatic logic [2:0] commit_word(input int step);
    case (step)
      0: return 3'd1;
      1: return 3'd0;
      6: return 3'd1;
      default: return 3'(step);
    endcase
  endfunction

  always @(posedge clock) begin
    logic [71:0] word;
    if (edge_time > 0) period = $time - edge_time;
    edge_time = $time;
    now.read = !ce_n && we_n;
    now.write = !ce_n && !we_n;
    now.address = address;

    // join the bus between bursts
    if (check_armed && (ce_n || (now.read && address[2:0] == 3'd0))) begin
      check_armed = 1'b0;
      checking = 1'b1;
      run_length = 0;
      write_step = 0;
    end

    // store write data two edges after its command
    if (older.write) begin
      word = dq;
      if (!device_driving) violation($sformatf("write data for %h not driven by the device", older.address));
      if (word[71:64] != router_pkg::secded_check(word[63:0]))
        violation($sformatf("write of %h carries wrong check bits", older.address));
      memory[older.address] = word;
      writes++;
    end

    // start the data phase of a read one edge after its command
    if (last.read) begin
      word = peek(last.address);
      reads++;
      driving <= #(DRIVE_ON) 1'b1;
      show_word(word, period);
    end else if (older.read) begin
      driving <= #(DRIVE_OFF) 1'b0;
    end

    // bus rules of Interface, section SRAM
    if (checking) begin
      if (adv_ld_n !== 1'b0) violation("ADV_LD_N high");
      if (!ce_n && oe_n !== 1'b0) violation("command with OE_N high");
      if (now.write && since_read <= 2) violation($sformatf("write %0d edges after a read", since_read));
      if (now.read && since_write <= 1) violation($sformatf("read %0d edges after a write", since_write));
      if ((now.read || now.write) && address[2:0] > 3'd5) violation($sformatf("access to unused word %h", address));
      if (device_driving && !older.write && !last.write)
        violation("device drives DQ outside the data edges of a commit and their lead");

      // a lookup or entry read is six reads of one bucket in word order
      if (now.read) begin
        if (address[2:0] == 3'd0) begin
          if (run_length != 0 && run_length != 6) violation($sformatf("read burst of %0d words", run_length));
          run_length = 1;
          run_address = address;
        end else if (!last.read || address != run_address + 19'(run_length)) begin
          violation($sformatf("read of %h out of order", address));
        end else begin
          run_length++;
        end
        if (run_length == 6) lookups++;
      end else if (run_length != 0 && run_length != 6) begin
        violation($sformatf("read burst of %0d words", run_length));
        run_length = 0;
      end

      // a commit is seven writes to one bucket
      if (now.write) begin
        if (write_step == 0) write_bucket = address[18:3];
        if (address != {write_bucket, commit_word(write_step)} || (write_step > 0 && !last.write))
          violation($sformatf("commit write %0d to %h out of order", write_step, address));
        write_step = write_step == 6 ? 0 : write_step + 1;
        if (write_step == 0) commits++;
      end else if (write_step != 0) begin
        violation($sformatf("commit stopped after %0d writes", write_step));
        write_step = 0;
      end

      // the first word 1 of a commit goes in invalid
      if (older.write && older.address[2:0] == 3'd1 && dq[63] && last.write)
        violation($sformatf("word 1 of %h written valid ahead of its entry", older.address));
    end

    since_read = now.read ? 1 : since_read + 1;
    since_write = now.write ? 1 : since_write + 1;
    older = last;
    last = now;
  end

  // two drivers on DQ at once
  always @(driving or device_driving)
    if (checking && driving && device_driving) violation("DQ driven by the SRAM and the device at once");

endmodule
