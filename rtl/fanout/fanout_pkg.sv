// Fan-out types
package fanout_pkg;

  import router_pkg::*;

  // cycles between two packets at the intake
  localparam int FRAME_CYCLES = 5;

  // partial counter widths
  localparam int PRUNE_RULES = 5;
  localparam int PRUNE_COUNT_BITS = 14;
  localparam int DROP_COUNT_BITS = 16;

  // packets between the intake and their ADMIT handshake
  localparam int ADMIT_DEPTH = 4;

  // outstanding copies of one epoch, at most 320 per port
  localparam int OUTSTANDING_BITS = 12;

  // bundle fields common to every port
  typedef struct packed {
    cell_t head;
    cell_count_t cells;
    length_t length;
    logic epoch;
    logic ingress_tagged;
  } packet_header_t;

  // one dense slot of a group
  typedef struct packed {
    logic valid;
    leg_t leg;
    port_t port;
  } slot_t;

  // counter fold classes
  typedef enum logic [1:0] {
    FOLD_NONE = 2'd0,
    FOLD_PRUNE = 2'd1,
    FOLD_DROP = 2'd2
  } fold_class_t;

  // small products as shifts and adds, so that no multiplier block is used
  function automatic logic [8:0] times(input logic [4:0] cells, input logic [3:0] copies);
    logic [8:0] low, high;
    low = (copies[0] ? 9'(cells) : 9'd0) + (copies[1] ? 9'(cells) << 1 : 9'd0);
    high = (copies[2] ? 9'(cells) << 2 : 9'd0) + (copies[3] ? 9'(cells) << 3 : 9'd0);
    return low + high;
  endfunction

  // balanced adder trees
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int index = 0; index < 4; index++) pair[index] = 2'(bits[2*index]) + 2'(bits[2*index+1]);
    for (int index = 0; index < 2; index++) quad[index] = 3'(pair[2*index]) + 3'(pair[2*index+1]);
    return 4'(quad[0]) + 4'(quad[1]);
  endfunction

  function automatic logic [6:0] sum_nibbles(input logic [7:0][3:0] values);
    logic [4:0] pair [4];
    logic [5:0] quad [2];
    for (int index = 0; index < 4; index++) pair[index] = 5'(values[2*index]) + 5'(values[2*index+1]);
    for (int index = 0; index < 2; index++) quad[index] = 6'(pair[2*index]) + 6'(pair[2*index+1]);
    return 7'(quad[0]) + 7'(quad[1]);
  endfunction

endpackage
