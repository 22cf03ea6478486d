// Router types and sizes
package router_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int LANES = 16;
  localparam int LEGS = 32;
  localparam int GROUP_SLOTS = 8;
  localparam int INTERFACES = 256;
  localparam int ZONES = 16;

  localparam int CELLS = 2816;
  localparam int CELL_BITS = 12;
  localparam int CELL_BYTES = 64;
  localparam int ROW_BYTES = 32;
  localparam int ROW_BITS = 256;
  localparam int ROW_CHECK_BITS = 32;
  localparam int QUARTER_BITS = 64;
  localparam int ROW_QUARTERS = ROW_BITS / QUARTER_BITS;
  localparam int BUFFER_BANKS = 11;
  localparam int BANK_ROWS = 512;
  localparam int FRAME_CELLS_MAX = 24;
  localparam int PORT_LIMIT_CELLS = 320;
  localparam int RESERVE_CELLS = 256;

  // control-plane path
  localparam int PUNT_STORE_WORDS = 2048;
  localparam int PUNT_CHARGE_CELLS = 24;
  localparam int PUNT_SLOT_CYCLES = 16;
  localparam int PUNT_TICK_CYCLES = 5625;
  localparam int PUNT_TOKEN_FRACTION_BITS = 4;
  localparam int INJECT_BYTES_MAX = 1526;
  localparam int INJECT_WORDS = 512;

  // frame lengths count destination address through FCS
  localparam int FRAME_MIN = 64;
  localparam int FRAME_MAX = 1522;
  localparam int FCS_BYTES = 4;

  localparam int SRAM_ADDR_BITS = 19;
  localparam int SRAM_WORD_BITS = 72;
  localparam int ENTRY_WORDS = 6;
  localparam int BUCKET_BITS = 16;
  localparam int H2_BITS = 12;
  localparam int H1_FUNCTIONS = 4;
  localparam int LOOKUP_SEQ_BITS = 8;

  typedef logic [CELL_BITS-1:0] cell_t;
  typedef logic [2:0] port_t;
  typedef logic [7:0] leg_t;
  typedef logic [11:0] vlan_t;
  typedef logic [10:0] length_t;
  typedef logic [4:0] cell_count_t;

  // flow key, source above group
  typedef struct packed {
    logic [31:0] source;
    logic [31:0] group;
  } flow_key_t;

  // displacement table entry, 4096 of them indexed by h2
  typedef struct packed {
    logic [1:0] select;
    logic [BUCKET_BITS-1:0] displacement;
  } displacement_t;

  // SRAM entry word 1
  typedef struct packed {
    logic valid;
    logic rpf_check;
    logic [1:0] reserved_high;
    port_t arrival_port;
    vlan_t arrival_vlan;
    logic [3:0] scope_zone;
    logic [34:0] reserved_low;
    logic [5:0] leg_count;
  } entry_control_t;

  // interface record, one per logical interface
  typedef struct packed {
    logic enable;
    port_t port;
    logic tag_out;
    vlan_t vlan;
    logic [7:0] ttl_threshold;
    logic [13:0] mtu;
    logic [ZONES-1:0] boundary;
    logic [8:0] reserved;
  } interface_record_t;

  // outer part of an interface record, laid out as RECORD_OUTER
  typedef struct packed {
    logic [2:0] outer_pcp;
    logic push;
    vlan_t outer_vid;
  } outer_tag_t;

  // prune rules in priority order
  typedef enum logic [2:0] {
    PRUNE_NONE = 3'd0,
    PRUNE_DISABLED = 3'd1,
    PRUNE_ARRIVAL = 3'd2,
    PRUNE_BOUNDARY = 3'd3,
    PRUNE_TTL = 3'd4,
    PRUNE_MTU = 3'd5
  } prune_rule_t;

  // receive FIFO word, 36 bits
  typedef enum logic [1:0] {
    RX_WORD_DATA = 2'b01,
    RX_WORD_STATUS = 2'b10
  } rx_word_kind_t;

  typedef struct packed {
    rx_word_kind_t kind;
    logic [1:0] last_bytes;
    logic [31:0] data;
  } rx_word_t;

  // status word payload, in the data field of an RX_WORD_STATUS word
  typedef struct packed {
    logic [15:0] reserved;
    logic overflow;
    logic runt;
    logic too_long;
    logic rx_error;
    logic fcs_error;
    length_t length;
  } rx_status_t;

  // transmit FIFO word, 36 bits
  typedef struct packed {
    logic last;
    logic corrupt;
    logic [1:0] last_bytes;
    logic [31:0] data;
  } tx_word_t;

  // lookup request, core to SRAM domain
  typedef struct packed {
    logic [LOOKUP_SEQ_BITS-1:0] sequence_number;
    logic [BUCKET_BITS-1:0] bucket;
  } lookup_request_t;

  // lookup response word, SRAM domain to core, six per request
  typedef struct packed {
    logic [2:0] sequence_low;
    logic [2:0] word_index;
    logic uncorrectable;
    logic corrected;
    logic [63:0] data;
  } lookup_response_t;

  // packet context held in the core during lookup
  typedef struct packed {
    flow_key_t key;
    logic [LOOKUP_SEQ_BITS-1:0] sequence_number;
    cell_t head;
    cell_count_t cells;
    length_t length;
    port_t port;
    vlan_t vlan;
    logic vlan_tagged;
    logic [7:0] ttl;
    logic [15:0] ip_length;
  } packet_context_t;

  // surviving leg after evaluation
  typedef struct packed {
    logic valid;
    leg_t leg;
    port_t port;
  } survivor_t;

  // egress bundle word, 108 bits
  typedef struct packed {
    logic [9:0] reserved;
    cell_t head;
    cell_count_t cells;
    length_t length;
    logic epoch;
    logic ingress_tagged;
    logic [3:0] copies;
    leg_t [GROUP_SLOTS-1:0] legs;
  } bundle_t;

  // control frame classes, in priority order
  typedef enum logic [1:0] {
    PUNT_CLASS_IGMP = 2'd0,
    PUNT_CLASS_PIM = 2'd1,
    PUNT_CLASS_LINK_LOCAL = 2'd2
  } punt_class_t;

  // answer of the hand-off to a parser
  typedef enum logic [1:0] {
    PUNT_TAKEN = 2'd0,
    PUNT_REFUSED_POLICED = 2'd1,
    PUNT_REFUSED_DROPPED = 2'd2
  } punt_outcome_t;

  // hand-off request of a parser, length without the FCS
  typedef struct packed {
    cell_t head;
    cell_count_t cells;
    length_t length;
    vlan_t vlan;
    logic vlan_tagged;
    punt_class_t punt_class;
  } punt_request_t;

  // punt store descriptor word, ahead of each frame
  typedef struct packed {
    logic uncorrectable;
    logic vlan_tagged;
    punt_class_t punt_class;
    vlan_t vlan;
    logic reserved_high;
    port_t port;
    logic reserved_low;
    length_t length;
  } punt_descriptor_t;

  // SECDED(72,64) check bits
  function automatic logic [7:0] secded_check(input logic [63:0] data);
    logic [7:0] check;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      check[bit_index] = ^(data & router_hash_pkg::SECDED_MASK[64*bit_index +: 64]);
    return check;
  endfunction

  // bucket hash functions
  function automatic logic [H2_BITS-1:0] hash_h2(input flow_key_t key);
    logic [H2_BITS-1:0] result;
    for (int bit_index = 0; bit_index < H2_BITS; bit_index++)
      result[bit_index] = ^(key & router_hash_pkg::H2_MASK[64*bit_index +: 64]);
    return result;
  endfunction

  function automatic logic [BUCKET_BITS-1:0] hash_h1(input flow_key_t key, input logic [1:0] select);
    logic [BUCKET_BITS-1:0] result;
    for (int bit_index = 0; bit_index < BUCKET_BITS; bit_index++)
      result[bit_index] = ^(key & router_hash_pkg::H1_MASK[64*(BUCKET_BITS*select + bit_index) +: 64]);
    return result;
  endfunction

endpackage
