// Pipelined NBT SRAM, 512K x 72
`timescale 1ps/1ps
module sram_model #(
  // Delays in ps from the device's own clock edge as seen at the device pins, so they include
  // the forwarded clock path and the trace out and back (assumed figures of the read budget).
  parameter int ENABLE_DELAY = 3500,
  parameter int OUTPUT_DELAY = 8000,
  parameter int READ_TO_WRITE_IDLE = 2,
  parameter int WRITE_TO_READ_IDLE = 1,
  parameter bit CHECK_RULES = 1'b1
) (
  input  logic clock,
  input  logic [18:0] address,
  input  logic ce_n,
  input  logic we_n,
  input  logic adv_ld_n,
  input  logic oe_n,
  input  logic controller_reset,
  inout  wire  [71:0] dq,
  output logic driving
);

  typedef struct packed {
    logic read;
    logic write;
    logic [18:0] address;
  } command_t;

  // Unwritten words read as zero, which is a clean code word with valid clear. A real part
  // powers up with random contents.
  logic [71:0] memory [bit [18:0]];
  int violations = 0;
  bit reset_since_read = 1'b0;
  longint reads = 0, writes = 0;

  command_t command_now, command_last, command_before;
  int deselects = 0;
  int since_read = 100, since_write = 100;
  logic [71:0] output_word = '0;
  logic output_valid = 1'b0;

  function automatic logic [71:0] peek(input logic [18:0] location);
    return memory.exists(location) ? memory[location] : 72'd0;
  endfunction

  task automatic load(input logic [18:0] location, input logic [71:0] word);
    memory[location] = word;
  endtask

  task automatic flip(input logic [18:0] location, input int position);
    logic [71:0] word;
    word = peek(location);
    word[position] = !word[position];
    memory[location] = word;
  endtask

  task automatic violation(input string message);
    violations++;
    $display("[%0t] sram_model: %s", $time, message);
  endtask

  initial begin
    command_last = '0;
    command_before = '0;
  end

  always @(posedge clock) begin
    command_now = '{read: !ce_n && we_n, write: !ce_n && !we_n, address: address};
    if (!ce_n && adv_ld_n) violation("burst advance is not modelled");

    // take write data two edges after its command
    if (command_before.write) begin
      if ($isunknown(dq)) violation("write data not driven");
      memory[command_before.address] = dq;
      writes++;
    end

    // load the output register one edge after a read
    output_valid = command_last.read;
    if (command_last.read) begin
      output_word = peek(command_last.address);
      reads++;
    end

    // Turn the drivers on early and the data late, so a capture on the wrong edge sees a stale word.
    fork
      begin
        automatic logic drive_now = output_valid && !oe_n;
        automatic logic [71:0] word_now = output_word;
        if (drive_now) begin
          #(ENABLE_DELAY);
          drive_late = 1'b1;
          #(OUTPUT_DELAY - ENABLE_DELAY);
        end else begin
          #(OUTPUT_DELAY);
          drive_late = 1'b0;
        end
        word_late = word_now;
      end
    join_none

    // check bus rules once the controller has come out of its power-up state
    if (deselects < 4) deselects = ce_n === 1'b1 ? deselects + 1 : 0;
    else if (CHECK_RULES) begin
      if (command_now.write && since_read <= READ_TO_WRITE_IDLE)
        violation($sformatf("write %0d edges after a read", since_read));
      if (command_now.read && since_write <= WRITE_TO_READ_IDLE)
        violation($sformatf("read %0d edges after a write", since_write));
      if (command_last.read && oe_n !== 1'b0 && !reset_since_read && !controller_reset)
        violation("OE_N high at the data edge of a read");
    end
    // a read cut by the controller's own reset may lose its data edge
    reset_since_read = controller_reset || (reset_since_read && !command_now.read);
    since_read = command_now.read ? 1 : since_read + 1;
    since_write = command_now.write ? 1 : since_write + 1;

    command_before = command_last;
    command_last = command_now;
  end

  logic drive_late = 1'b0;
  logic [71:0] word_late = '0;

  assign dq = drive_late ? word_late : 72'bz;
  assign driving = drive_late;

endmodule
