// Host bus model
`timescale 1ps/1fs
module host_bus_model (
  input  logic host_clk,
  inout  wire  [15:0] host_ad,
  output logic host_ale,
  output logic host_cs_n,
  output logic host_wr_n,
  output logic host_rd_n,
  input  logic host_wait_n,
  input  logic host_irq_n
);

  // The processor changes its outputs this long after a rising edge (t_hco within 1 to 7 ns).
  localparam realtime OUTPUT_DELAY = 2000;
  localparam int TIMEOUT_CYCLES = 1000;

  logic [15:0] drive_value = '0;
  logic drive = 1'b0;
  assign host_ad = drive ? drive_value : 16'bz;

  initial begin
    host_ale = 1'b0;
    host_cs_n = 1'b1;
    host_wr_n = 1'b1;
    host_rd_n = 1'b1;
  end

  int accesses = 0;
  int last_waits = 0;
  int violations = 0;
  int longest_wait = 0;

  function automatic void violation(input string message);
    violations++;
    $display("[%0t] host_bus_model: %s", $time, message);
  endfunction

  // A cycle starts just after a rising edge, and the value that the device sampled or drove for it
  // is read at the falling edge, where nothing changes in a zero-delay simulation.
  task automatic next_cycle();
    @(posedge host_clk);
    #(OUTPUT_DELAY);
  endtask

  task automatic sample(output logic wait_n, output logic [15:0] data);
    @(negedge host_clk);
    wait_n = host_wait_n;
    data = host_ad;
  endtask

  // One access, cycles A, D1, D2 and on, then one idle cycle. The address cycle starts after the
  // rising edge START_EDGES from now, so it ends at the edge after that.
  task automatic access(input bit write, input logic [15:0] address, input logic [15:0] write_data,
                        input int limit, input int start_edges, output logic [15:0] read_data);
    logic wait_n;
    logic [15:0] data;

    // address cycle
    if (start_edges < 1) violation($sformatf("access to %h placed %0d edges from now", address, start_edges));
    repeat (start_edges < 1 ? 1 : start_edges) @(posedge host_clk);
    #(OUTPUT_DELAY);
    host_cs_n = 1'b0;
    host_ale = 1'b1;
    host_wr_n = !write;
    host_rd_n = write;
    drive_value = address;
    drive = 1'b1;

    // D1, the turnaround of a read
    next_cycle();
    host_ale = 1'b0;
    if (write) drive_value = write_data;
    else drive = 1'b0;
    sample(wait_n, data);
    if (!wait_n) violation($sformatf("WAIT_N low in D1 of the access to %h", address));

    // D2 onward, until WAIT_N is high
    last_waits = 0;
    forever begin
      next_cycle();
      sample(wait_n, data);
      if (wait_n) break;
      last_waits++;
      if (last_waits >= TIMEOUT_CYCLES) begin
        violation($sformatf("access to %h still waits after %0d cycles", address, last_waits));
        break;
      end
    end
    read_data = data;
    if (last_waits > limit)
      violation($sformatf("access to %h waited %0d cycles, more than %0d", address, last_waits, limit));
    if (last_waits > longest_wait) longest_wait = last_waits;

    // idle cycle
    next_cycle();
    host_cs_n = 1'b1;
    host_wr_n = 1'b1;
    host_rd_n = 1'b1;
    drive = 1'b0;
    accesses++;
  endtask

  logic [15:0] last_read = '0;

  task automatic write(input logic [15:0] address, input logic [15:0] data, input int limit);
    access(1'b1, address, data, limit, 1, last_read);
  endtask

  task automatic read(input logic [15:0] address, output logic [15:0] data, input int limit);
    access(1'b0, address, 16'd0, limit, 1, last_read);
    data = last_read;
  endtask

  // accesses whose address cycle ends at rising edge EDGES from now
  task automatic write_at(input int edges, input logic [15:0] address, input logic [15:0] data, input int limit);
    access(1'b1, address, data, limit, edges - 1, last_read);
  endtask

  task automatic read_at(input int edges, input logic [15:0] address, output logic [15:0] data, input int limit);
    access(1'b0, address, 16'd0, limit, edges - 1, last_read);
    data = last_read;
  endtask

  function automatic bit interrupt();
    return !host_irq_n;
  endfunction

endmodule
