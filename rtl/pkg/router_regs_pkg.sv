// Host register map
package router_regs_pkg;

  // host domain, served without the core
  localparam logic [15:0] HOST_DOMAIN_LAST = 16'h0003;
  localparam logic [15:0] NOT_READY_DATA = 16'hDEAD;

  // identification and global control
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_VERSION = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_CONTROL = 16'h0003;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0005;
  localparam logic [15:0] REG_PHY_RESET = 16'h0006;
  localparam logic [15:0] REG_FREE_CELLS = 16'h0007;

  localparam logic [15:0] ID_VALUE = 16'h4D52;
  localparam logic [15:0] VERSION_VALUE = 16'h0102;
  localparam logic [15:0] PHY_RESET_VALUE = 16'h00FF;

  // STATUS bits
  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_CORE_PLL_LOCKED = 1;
  localparam int STATUS_TX_PLL_LOCKED = 2;
  localparam int STATUS_SRAM_READY = 3;
  localparam int STATUS_REFUSED = 4;
  localparam int STATUS_CORE_RESET_SEEN = 5;
  localparam int STATUS_INJECT_ABORTED = 6;

  // CONTROL bits, each holds its domain in reset while set, receive port p at CONTROL_RX_RESET + p
  localparam int CONTROL_CORE_RESET = 0;
  localparam int CONTROL_SRAM_RESET = 1;
  localparam int CONTROL_TX_RESET = 2;
  localparam int CONTROL_RX_RESET = 8;

  // IRQ bits, port p at IRQ_RX_CLOCK_LOST + p, side s at IRQ_MDIO_DONE + s and IRQ_PHY + s
  localparam int IRQ_RX_CLOCK_LOST = 0;
  localparam int IRQ_ECC = 8;
  localparam int IRQ_ENTRY_DONE = 9;
  localparam int IRQ_RECORD_DONE = 10;
  localparam int IRQ_MDIO_DONE = 11;
  localparam int IRQ_PHY = 13;
  localparam int IRQ_PUNT_READY = 15;

  // per-port control and status, base plus port
  localparam logic [15:0] REG_PORT_CONTROL = 16'h0008;
  localparam logic [15:0] REG_PORT_STATUS = 16'h0010;
  localparam logic [15:0] REG_PORT_CHARGE = 16'h0018;
  localparam logic [15:0] PORT_CONTROL_VALUE = 16'h0010;
  localparam int PORT_CONTROL_ENABLE = 0;
  localparam int PORT_CONTROL_LINK_UP = 1;
  localparam int PORT_CONTROL_PVID = 4;
  localparam int PORT_STATUS_RX_CLOCK = 0;
  localparam int PORT_STATUS_LINK_UP = 1;
  localparam int PORT_STATUS_RX_IN_RESET = 2;
  localparam int PORT_STATUS_FLUSHING = 3;

  // MDIO masters, base plus side (0 left, 1 right)
  localparam logic [15:0] REG_MDIO_COMMAND = 16'h0020;
  localparam logic [15:0] REG_MDIO_DATA = 16'h0022;
  localparam int MDIO_COMMAND_START = 15;
  localparam int MDIO_COMMAND_READ = 14;
  localparam int MDIO_COMMAND_BUSY = 13;
  localparam int MDIO_COMMAND_NO_RESPONSE = 12;
  localparam int MDIO_COMMAND_PHY = 5;
  localparam int MDIO_COMMAND_REGISTER = 0;

  // displacement table, writing DISP_INDEX loads the entry and writing DISP_HIGH stores it
  localparam logic [15:0] REG_DISP_INDEX = 16'h0040;
  localparam logic [15:0] REG_DISP_LOW = 16'h0041;
  localparam logic [15:0] REG_DISP_HIGH = 16'h0042;

  // SRAM entry staging, word w part k at ENTRY_WORD + 4w + k
  localparam logic [15:0] REG_ENTRY_WORD = 16'h0050;
  localparam logic [15:0] REG_ENTRY_BUCKET = 16'h0068;
  localparam logic [15:0] REG_ENTRY_COMMAND = 16'h0069;
  localparam logic [15:0] REG_ENTRY_STATUS = 16'h006A;
  localparam logic [1:0] ENTRY_COMMAND_COMMIT = 2'd1;
  localparam logic [1:0] ENTRY_COMMAND_READ = 2'd2;
  localparam int ENTRY_STATUS_BUSY = 0;
  localparam int ENTRY_STATUS_INTERRUPTED = 1;
  localparam int ENTRY_STATUS_UNCORRECTABLE = 2;
  localparam int ENTRY_STATUS_CORRECTED = 3;

  // interface records, part k of the staged record at RECORD_DATA + k
  localparam logic [15:0] REG_RECORD_INDEX = 16'h0070;
  localparam logic [15:0] REG_RECORD_DATA = 16'h0071;
  localparam logic [15:0] REG_RECORD_COMMAND = 16'h0075;
  localparam logic [15:0] REG_RECORD_STATUS = 16'h0076;
  localparam logic [15:0] REG_RECORD_OUTER = 16'h0077;
  localparam logic [15:0] REG_OUTER_TPID = 16'h0078;
  localparam logic [15:0] OUTER_TPID_VALUE = 16'h88A8;
  localparam logic [1:0] RECORD_COMMAND_COMMIT = 2'd1;
  localparam logic [1:0] RECORD_COMMAND_READ = 2'd2;
  localparam int RECORD_STATUS_BUSY = 0;
  localparam int RECORD_STATUS_EPOCH = 1;
  localparam int RECORD_STATUS_DRAINING = 2;

  // control-plane path, per-port registers at base plus port
  localparam logic [15:0] REG_PUNT_CONTROL = 16'h0090;
  localparam logic [15:0] REG_PUNT_RATE = 16'h0098;
  localparam logic [15:0] REG_PUNT_BURST = 16'h00A0;
  localparam logic [15:0] REG_PUNT_STATUS = 16'h00A8;
  localparam logic [15:0] REG_PUNT_DATA = 16'h00A9;
  localparam logic [15:0] REG_PUNT_COMMAND = 16'h00AA;
  localparam logic [15:0] REG_INJECT_LENGTH = 16'h00B0;
  localparam logic [15:0] REG_INJECT_DATA = 16'h00B1;
  localparam logic [15:0] REG_INJECT_PORTS = 16'h00B2;
  localparam logic [15:0] REG_INJECT_COMMAND = 16'h00B3;
  localparam logic [15:0] REG_INJECT_STATUS = 16'h00B4;
  localparam int PUNT_CONTROL_IGMP = 0;
  localparam int PUNT_CONTROL_PIM = 1;
  localparam int PUNT_CONTROL_LINK_LOCAL = 2;
  localparam logic [15:0] PUNT_RATE_VALUE = 16'h0008;
  localparam logic [15:0] PUNT_BURST_VALUE = 16'h0030;
  localparam int PUNT_RATE_BITS = 4;
  localparam int PUNT_BURST_BITS = 8;
  localparam int PUNT_STATUS_LEVEL = 0;
  localparam int PUNT_STATUS_READY = 15;
  localparam int PUNT_COMMAND_DISCARD = 0;
  localparam int INJECT_COMMAND_SEND = 0;
  localparam int INJECT_STATUS_BUSY = 0;
  localparam int INJECT_STATUS_ABORTED = 1;
  localparam int INJECT_STATUS_REFUSED = 2;
  localparam int INJECT_STATUS_DROPPED = 8;

  // counters, reading LOW takes a snapshot whose upper half HIGH returns
  localparam logic [15:0] REG_COUNTER_SELECT = 16'h0080;
  localparam logic [15:0] REG_COUNTER_LOW = 16'h0081;
  localparam logic [15:0] REG_COUNTER_HIGH = 16'h0082;
  localparam int COUNTER_SELECT_KIND = 0;
  localparam int COUNTER_KIND_BITS = 6;
  localparam int COUNTER_SELECT_INDEX = 8;

  // per-interface counter kinds
  localparam logic [5:0] COUNT_COPIES_SENT = 6'd0;
  localparam logic [5:0] COUNT_BYTES_SENT = 6'd1;
  localparam logic [5:0] COUNT_ENQUEUE_DROPS = 6'd2;
  localparam logic [5:0] COUNT_PRUNED_DISABLED = 6'd3;
  localparam logic [5:0] COUNT_PRUNED_ARRIVAL = 6'd4;
  localparam logic [5:0] COUNT_PRUNED_BOUNDARY = 6'd5;
  localparam logic [5:0] COUNT_PRUNED_TTL = 6'd6;
  localparam logic [5:0] COUNT_PRUNED_MTU = 6'd7;

  // per-port counter kinds
  localparam logic [5:0] COUNT_RX_GOOD = 6'd8;
  localparam logic [5:0] COUNT_RX_BYTES = 6'd9;
  localparam logic [5:0] COUNT_RX_FCS_ERROR = 6'd10;
  localparam logic [5:0] COUNT_RX_ERROR = 6'd11;
  localparam logic [5:0] COUNT_RX_RUNT = 6'd12;
  localparam logic [5:0] COUNT_RX_TOO_LONG = 6'd13;
  localparam logic [5:0] COUNT_RX_OVERFLOW = 6'd14;
  localparam logic [5:0] COUNT_RX_NOT_MULTICAST = 6'd15;
  localparam logic [5:0] COUNT_RX_HEADER_ERROR = 6'd16;
  localparam logic [5:0] COUNT_RX_TTL_EXPIRED = 6'd17;
  localparam logic [5:0] COUNT_RX_NO_BUFFER = 6'd18;
  localparam logic [5:0] COUNT_LOOKUP_MISS = 6'd19;
  localparam logic [5:0] COUNT_LOOKUP_UNCORRECTABLE = 6'd20;
  localparam logic [5:0] COUNT_RPF_FAIL = 6'd21;
  localparam logic [5:0] COUNT_TX_FRAMES = 6'd22;
  localparam logic [5:0] COUNT_TX_BYTES = 6'd23;
  localparam logic [5:0] COUNT_TX_ABORTED = 6'd24;
  localparam logic [5:0] COUNT_RX_ABORTED = 6'd25;

  // further kinds, per interface, per port and device-wide (index 0)
  localparam logic [5:0] COUNT_COPIES_FLUSHED = 6'd26;
  localparam logic [5:0] COUNT_TX_CORRUPTED = 6'd27;
  localparam logic [5:0] COUNT_LOOKUP_DISCARDED = 6'd28;
  localparam logic [5:0] COUNT_SRAM_CORRECTED = 6'd29;
  localparam logic [5:0] COUNT_BUFFER_CORRECTED = 6'd30;
  localparam logic [5:0] COUNT_BUFFER_UNCORRECTABLE = 6'd31;

  // per-port kinds of the control-plane path
  localparam logic [5:0] COUNT_PUNT_FRAMES = 6'd32;
  localparam logic [5:0] COUNT_PUNT_POLICED = 6'd33;
  localparam logic [5:0] COUNT_PUNT_DROPS = 6'd34;
  localparam logic [5:0] COUNT_INJECT_FRAMES = 6'd35;
  localparam logic [5:0] COUNT_INJECT_DROPS = 6'd36;

  // banked kinds are folded from partial counts on a low-half read
  localparam int FOLD_INTERVAL_CYCLES = 8192;
  localparam int PARTIAL_COUNT_BITS_MIN = 14;

endpackage
