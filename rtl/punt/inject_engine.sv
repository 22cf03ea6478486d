// Host inject buffer and engine
module inject_engine
  import router_pkg::*;
  import router_regs_pkg::*;
(
  input  logic clock,
  input  logic reset,

  // host register writes
  input  logic length_write,
  input  logic data_write,
  input  logic ports_write,
  input  logic command_write,
  input  logic [15:0] write_data,

  // register contents
  output logic [10:0] length,
  output logic [PORTS-1:0] ports,
  output logic busy,
  output logic aborted,
  output logic refused,
  output logic [PORTS-1:0] dropped,

  // record commit waiting for its drain
  input  logic draining,

  // one reader at a time
  output logic [PORTS-1:0] grant,
  output logic [10:0] grant_length,
  input  logic [PORTS-1:0] done_valid,
  input  logic [PORTS-1:0] done_dropped,
  input  logic [PORTS-1:0] done_cut,

  // buffer reads of the granted reader
  input  logic [PORTS-1:0] buffer_read,
  input  logic [PORTS-1:0][8:0] buffer_address,
  output logic [31:0] buffer_data
);

  localparam int ADDRESS_BITS = $clog2(INJECT_WORDS);
  localparam int HALF_BITS = ADDRESS_BITS + 1;

  // host writes, taken only while idle
  logic idle_write_length, idle_write_data, idle_write_ports, send;
  logic [HALF_BITS:0] data_pointer;
  logic buffer_full;

  assign buffer_full = data_pointer[HALF_BITS];
  assign idle_write_length = length_write && !busy;
  assign idle_write_data = data_write && !busy && !buffer_full;
  assign idle_write_ports = ports_write && !busy;
  // Take a send only when exactly the frame's halfwords were written since INJECT_LENGTH, so that
  // a frame cut by a reset on either side of the bus is never sent with a good FCS.
  logic send_asked, frame_whole;

  assign frame_whole = data_pointer == (HALF_BITS + 1)'((length + 11'd1) >> 1);
  assign send_asked = command_write && write_data[INJECT_COMMAND_SEND];
  assign send = send_asked && !busy && length != '0 && length <= 11'(INJECT_BYTES_MAX) && ports != '0
                && frame_whole;

  // note an ignored write or send until the next send is taken
  always_ff @(posedge clock)
    if (reset || send) refused <= 1'b0;
    else if (busy && (length_write || data_write || ports_write || command_write)) refused <= 1'b1;
    else if (send_asked && !send) refused <= 1'b1;

  always_ff @(posedge clock)
    if (reset) begin
      length <= '0;
      ports <= '0;
      data_pointer <= '0;
    end else begin
      if (idle_write_length) begin
        length <= write_data[10:0];
        data_pointer <= '0;
      end
      if (idle_write_ports) ports <= write_data[PORTS-1:0];
      if (idle_write_data) data_pointer <= data_pointer + 1'b1;
    end

  // Write the whole word on every halfword, the first half from a copy kept here. A frame that
  // ends on a first half is then stored without a later write to complete its word.
  logic [15:0] first_half;
  logic [31:0] word_data;

  always_ff @(posedge clock)
    if (idle_write_data && !data_pointer[0]) first_half <= {write_data[7:0], write_data[15:8]};

  assign word_data = data_pointer[0] ? {write_data[7:0], write_data[15:8], first_half}
                                     : {16'd0, write_data[7:0], write_data[15:8]};

  // read address of the granted reader
  logic read_enable;
  logic [ADDRESS_BITS-1:0] read_address;

  always_comb begin
    read_enable = 1'b0;
    read_address = '0;
    for (int port = 0; port < PORTS; port++)
      if (grant[port]) begin
        read_enable = read_enable | buffer_read[port];
        read_address = read_address | buffer_address[port];
      end
  end

  sdp_ram #(.WIDTH(32), .DEPTH(INJECT_WORDS), .NO_RW_CHECK(1'b1)) buffer (
    .write_clock(clock), .write_enable(idle_write_data),
    .write_address(data_pointer[HALF_BITS-1:1]), .write_data(word_data),
    .read_clock(clock), .read_enable(read_enable), .read_address(read_address),
    .read_data(buffer_data));

  // serve the ports of the mask in ascending order
  logic [PORTS-1:0] remaining, lowest, answered;
  logic granting;

  assign lowest = remaining & (~remaining + 1'b1);
  assign answered = grant & done_valid;
  assign granting = grant == '0 && remaining != '0 && !draining;
  assign grant_length = length;

  always_ff @(posedge clock)
    if (reset) begin
      busy <= 1'b0;
      aborted <= 1'b0;
      dropped <= '0;
      remaining <= '0;
      grant <= '0;
    end else begin
      if (send) begin
        busy <= 1'b1;
        aborted <= 1'b0;
        dropped <= '0;
        remaining <= ports;
      end

      if (granting) grant <= lowest;

      if (answered != '0) begin
        grant <= '0;
        remaining <= remaining & ~answered;
        dropped <= dropped | (answered & done_dropped);
        if ((answered & done_cut) != '0) aborted <= 1'b1;
        if ((remaining & ~answered) == '0) busy <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // ports of the send still to answer
  logic [PORTS-1:0] owed;

  always @(posedge clock)
    if (reset) owed <= '0;
    else owed <= (send ? ports : owed) & ~(grant & done_valid);

  always @(posedge clock)
    if (!reset) begin
      assert ($onehot0(grant)) else $error("inject_engine: more than one reader granted");
      assert ((done_valid & ~grant) == '0)
        else $error("inject_engine: done from reader %b that holds no grant", done_valid & ~grant);
      assert (((done_dropped | done_cut) & ~done_valid) == '0)
        else $error("inject_engine: dropped or cut without done");
      assert ((done_dropped & done_cut) == '0)
        else $error("inject_engine: a share both dropped and cut");
      assert ((buffer_read & ~grant) == '0)
        else $error("inject_engine: buffer read by reader %b that holds no grant", buffer_read & ~grant);
      assert (!(busy && remaining == '0 && grant == '0))
        else $error("inject_engine: busy with no port left to serve");
      assert (busy || owed == '0)
        else $error("inject_engine: busy cleared with ports %b not answered", owed);
      assert ((grant & ~owed) == '0)
        else $error("inject_engine: grant to a port outside the send's mask");
    end
`endif

endmodule
