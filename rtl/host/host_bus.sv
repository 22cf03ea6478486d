// Host bus slave
module host_bus
  import router_regs_pkg::*;
(
  input  logic host_clock,
  input  logic host_reset,

  // pins, registered in the I/O cells
  input  logic [15:0] ad_in,
  output logic [15:0] ad_out,
  output logic ad_drive,
  input  logic ale,
  input  logic cs_n,
  input  logic wr_n,
  input  logic rd_n,
  output logic wait_n,
  output logic irq_n,

  // levels from other domains
  input  logic core_pll_locked,
  input  logic tx_pll_locked,
  input  logic sram_reset,

  // CONTROL holds
  output logic core_reset_request,
  output logic sram_reset_request,
  output logic tx_reset_request,
  output logic [7:0] rx_reset_request,

  // crossing to the core
  output logic request_toggle,
  output logic [15:0] request_address,
  output logic request_write,
  output logic [15:0] request_data,
  input  logic response_toggle,
  input  logic [15:0] response_data,
  input  logic core_ready,
  input  logic core_irq,
  input  logic inject_busy
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE_DATA,
    BUS_LAUNCH,
    BUS_WAIT,
    BUS_HOST_WRITE,
    BUS_END
  } bus_state_t;

  bus_state_t state;

  // synchronizers
  logic core_ready_sync, core_irq_sync, response_sync;
  logic core_locked_sync, tx_locked_sync, sram_reset_sync;

  bit_sync #(.WIDTH(3)) core_status_sync (
    .clock(host_clock), .reset(host_reset),
    .data_in({core_ready, core_irq, response_toggle}), .data_out({core_ready_sync, core_irq_sync, response_sync}));

  // The PLL locks and the SRAM reset are live bits of STATUS, so their synchronizer follows the
  // levels through a host reset and shows them in the first access that the reset lets through.
  bit_sync #(.WIDTH(3)) lock_sync (
    .clock(host_clock), .reset(1'b0),
    .data_in({core_pll_locked, tx_pll_locked, sram_reset}),
    .data_out({core_locked_sync, tx_locked_sync, sram_reset_sync}));

  logic inject_busy_sync;

  bit_sync inject_sync (.clock(host_clock), .reset(host_reset), .data_in(inject_busy), .data_out(inject_busy_sync));

  // host-domain registers
  logic [15:0] control;
  logic refused, core_reset_seen, inject_aborted;

  assign core_reset_request = control[CONTROL_CORE_RESET];
  assign sram_reset_request = control[CONTROL_SRAM_RESET];
  assign tx_reset_request = control[CONTROL_TX_RESET];
  assign rx_reset_request = control[CONTROL_RX_RESET +: 8];

  // The core's ready flag freezes if the core clock stops, so after a lock loss or a
  // CONTROL hold the flag must be seen low once before it is believed again.
  logic core_held, core_gone, core_live, handshake_idle, ready;
  logic [1:0] settle;

  // trust the synchronizers only after a host reset has let them refill
  always_ff @(posedge host_clock)
    if (host_reset) settle <= '0;
    else settle <= {settle[0], 1'b1};

  assign core_held = !core_locked_sync || !tx_locked_sync || control[CONTROL_CORE_RESET];

  always_ff @(posedge host_clock)
    if (host_reset) core_gone <= 1'b0;
    else if (settle[1] && core_held) core_gone <= 1'b1;
    else if (!core_ready_sync) core_gone <= 1'b0;

  assign core_live = settle[1] && core_ready_sync && !core_held && !core_gone;
  assign handshake_idle = response_sync == request_toggle;
  assign ready = core_live && handshake_idle;

  // register reads
  logic [15:0] status, host_read_data;

  always_comb begin
    status = '0;
    status[STATUS_CORE_READY] = ready;
    status[STATUS_CORE_PLL_LOCKED] = core_locked_sync;
    status[STATUS_TX_PLL_LOCKED] = tx_locked_sync;
    status[STATUS_SRAM_READY] = !sram_reset_sync;
    status[STATUS_REFUSED] = refused;
    status[STATUS_CORE_RESET_SEEN] = core_reset_seen;
    status[STATUS_INJECT_ABORTED] = inject_aborted;
    case (ad_in[1:0])
      REG_ID[1:0]: host_read_data = ID_VALUE;
      REG_VERSION[1:0]: host_read_data = VERSION_VALUE;
      REG_STATUS[1:0]: host_read_data = status;
      default: host_read_data = control;
    endcase
  end

  // access decode in the cycle after the address cycle
  logic address_cycle, host_domain, refuse_now, answer;
  logic [1:0] host_register;
  logic reading;

  assign address_cycle = state == BUS_IDLE && !host_reset && ale && !cs_n && !(rd_n && wr_n);
  assign host_domain = ad_in <= HOST_DOMAIN_LAST;
  logic core_access;

  assign core_access = state == BUS_WRITE_DATA || state == BUS_LAUNCH || state == BUS_WAIT;
  assign answer = state == BUS_WAIT && handshake_idle;
  assign refuse_now = (address_cycle && !host_domain && !ready) || (core_access && !core_live && !answer);

  always_comb begin
    wait_n = 1'b1;
    ad_drive = 1'b0;
    ad_out = NOT_READY_DATA;
    if (address_cycle) begin
      ad_drive = !rd_n;
      if (host_domain) ad_out = host_read_data;
      else wait_n = !ready;
    end else if (core_access) begin
      ad_drive = reading;
      if (answer) ad_out = response_data;
      else wait_n = refuse_now;
    end
    if (host_reset) begin
      wait_n = 1'b1;
      ad_drive = 1'b0;
    end
  end

  assign irq_n = host_reset || !(core_irq_sync && core_live);

  // access state
  logic launch;

  assign launch = state == BUS_LAUNCH && core_live;

  always_ff @(posedge host_clock)
    if (host_reset) begin
      state <= BUS_IDLE;
      reading <= 1'b0;
      host_register <= '0;
    end else begin
      case (state)
        BUS_IDLE:
          if (address_cycle) begin
            reading <= !rd_n;
            host_register <= ad_in[1:0];
            if (host_domain && rd_n) state <= BUS_HOST_WRITE;
            else if (host_domain || !ready) state <= BUS_END;
            else if (rd_n) state <= BUS_WRITE_DATA;
            else state <= BUS_LAUNCH;
          end
        BUS_WRITE_DATA:
          if (refuse_now) state <= BUS_END;
          else state <= BUS_LAUNCH;
        BUS_LAUNCH:
          if (refuse_now) state <= BUS_END;
          else state <= BUS_WAIT;
        BUS_WAIT:
          if (answer || refuse_now) state <= BUS_END;
        default:
          state <= BUS_IDLE;
      endcase
    end

  // The request bus and toggle keep their values through a host reset, so a request already
  // sent is answered once and the core never sees a toggle that it did not send.
  logic toggle = 1'b0;
  logic [15:0] address_held = '0;
  logic write_held = 1'b0;
  logic [15:0] data_held = '0;

  always_ff @(posedge host_clock) begin
    if (address_cycle && !host_domain) begin
      address_held <= ad_in;
      write_held <= rd_n;
    end
    if (state == BUS_WRITE_DATA && !host_reset) data_held <= ad_in;
    if (launch && !host_reset) toggle <= !toggle;
  end

  assign request_toggle = toggle;
  assign request_address = address_held;
  assign request_write = write_held;
  assign request_data = data_held;

  // A core reset begins when the core's ready flag falls or the host starts to hold the core.
  // The busy copy is kept a cycle longer, because its synchronizer may settle a cycle before
  // that of the ready flag when both fall together.
  logic ready_before, held_before, busy_before, core_reset_begins;

  always_ff @(posedge host_clock)
    if (host_reset) begin
      ready_before <= 1'b0;
      held_before <= 1'b1;
      busy_before <= 1'b0;
    end else begin
      ready_before <= core_ready_sync;
      held_before <= core_held;
      busy_before <= inject_busy_sync;
    end

  assign core_reset_begins = settle[1] && ((ready_before && !core_ready_sync) || (!held_before && core_held));

  // CONTROL and the sticky STATUS bits
  logic host_write, refusal;

  assign host_write = state == BUS_HOST_WRITE;
  assign refusal = refuse_now && !host_reset;

  always_ff @(posedge host_clock)
    if (host_reset) begin
      control <= '0;
      refused <= 1'b0;
      core_reset_seen <= 1'b1;
      inject_aborted <= 1'b0;
    end else begin
      if (host_write && host_register == REG_CONTROL[1:0]) control <= ad_in & 16'hFF07;
      if (refusal) refused <= 1'b1;
      else if (host_write && host_register == REG_STATUS[1:0] && ad_in[STATUS_REFUSED]) refused <= 1'b0;
      if (!core_live || (state == BUS_IDLE && !handshake_idle)) core_reset_seen <= 1'b1;
      else if (host_write && host_register == REG_STATUS[1:0] && ad_in[STATUS_CORE_RESET_SEEN])
        core_reset_seen <= 1'b0;
      if (core_reset_begins && (inject_busy_sync || busy_before)) inject_aborted <= 1'b1;
      else if (host_write && host_register == REG_STATUS[1:0] && ad_in[STATUS_INJECT_ABORTED])
        inject_aborted <= 1'b0;
    end

endmodule
