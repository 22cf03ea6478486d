// Package vectors for the reference model
module package_vectors;
  import router_pkg::*;
  import router_regs_pkg::*;

  logic [63:0] state;
  logic [63:0] word;
  flow_key_t key;
  interface_record_t record;
  outer_tag_t outer;
  entry_control_t control;
  bundle_t bundle;
  punt_descriptor_t descriptor;

  // step a 64-bit xorshift
  function automatic logic [63:0] next_state(input logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  initial begin
    state = 64'h9e3779b97f4a7c15;

    // sizes
    $display("size PORTS %0d", PORTS);
    $display("size LANES %0d", LANES);
    $display("size LEGS %0d", LEGS);
    $display("size GROUP_SLOTS %0d", GROUP_SLOTS);
    $display("size INTERFACES %0d", INTERFACES);
    $display("size ZONES %0d", ZONES);
    $display("size CELLS %0d", CELLS);
    $display("size CELL_BYTES %0d", CELL_BYTES);
    $display("size FRAME_CELLS_MAX %0d", FRAME_CELLS_MAX);
    $display("size PORT_LIMIT_CELLS %0d", PORT_LIMIT_CELLS);
    $display("size RESERVE_CELLS %0d", RESERVE_CELLS);
    $display("size FRAME_MIN %0d", FRAME_MIN);
    $display("size FRAME_MAX %0d", FRAME_MAX);
    $display("size FCS_BYTES %0d", FCS_BYTES);
    $display("size ENTRY_WORDS %0d", ENTRY_WORDS);
    $display("size BUCKET_BITS %0d", BUCKET_BITS);
    $display("size H2_BITS %0d", H2_BITS);
    $display("size H1_FUNCTIONS %0d", H1_FUNCTIONS);
    $display("size PUNT_STORE_WORDS %0d", PUNT_STORE_WORDS);
    $display("size PUNT_CHARGE_CELLS %0d", PUNT_CHARGE_CELLS);
    $display("size PUNT_TICK_CYCLES %0d", PUNT_TICK_CYCLES);
    $display("size PUNT_TOKEN_FRACTION_BITS %0d", PUNT_TOKEN_FRACTION_BITS);
    $display("size INJECT_BYTES_MAX %0d", INJECT_BYTES_MAX);

    // prune rule values
    $display("prune none %0d", PRUNE_NONE);
    $display("prune disabled %0d", PRUNE_DISABLED);
    $display("prune arrival %0d", PRUNE_ARRIVAL);
    $display("prune boundary %0d", PRUNE_BOUNDARY);
    $display("prune ttl %0d", PRUNE_TTL);
    $display("prune mtu %0d", PRUNE_MTU);

    // counter kinds
    $display("counter copies_sent %0d", COUNT_COPIES_SENT);
    $display("counter bytes_sent %0d", COUNT_BYTES_SENT);
    $display("counter enqueue_drops %0d", COUNT_ENQUEUE_DROPS);
    $display("counter pruned_disabled %0d", COUNT_PRUNED_DISABLED);
    $display("counter pruned_arrival %0d", COUNT_PRUNED_ARRIVAL);
    $display("counter pruned_boundary %0d", COUNT_PRUNED_BOUNDARY);
    $display("counter pruned_ttl %0d", COUNT_PRUNED_TTL);
    $display("counter pruned_mtu %0d", COUNT_PRUNED_MTU);
    $display("counter rx_good %0d", COUNT_RX_GOOD);
    $display("counter rx_bytes %0d", COUNT_RX_BYTES);
    $display("counter rx_fcs_error %0d", COUNT_RX_FCS_ERROR);
    $display("counter rx_error %0d", COUNT_RX_ERROR);
    $display("counter rx_runt %0d", COUNT_RX_RUNT);
    $display("counter rx_too_long %0d", COUNT_RX_TOO_LONG);
    $display("counter rx_overflow %0d", COUNT_RX_OVERFLOW);
    $display("counter rx_not_multicast %0d", COUNT_RX_NOT_MULTICAST);
    $display("counter rx_header_error %0d", COUNT_RX_HEADER_ERROR);
    $display("counter rx_ttl_expired %0d", COUNT_RX_TTL_EXPIRED);
    $display("counter rx_no_buffer %0d", COUNT_RX_NO_BUFFER);
    $display("counter lookup_miss %0d", COUNT_LOOKUP_MISS);
    $display("counter lookup_uncorrectable %0d", COUNT_LOOKUP_UNCORRECTABLE);
    $display("counter rpf_fail %0d", COUNT_RPF_FAIL);
    $display("counter tx_frames %0d", COUNT_TX_FRAMES);
    $display("counter tx_bytes %0d", COUNT_TX_BYTES);
    $display("counter tx_aborted %0d", COUNT_TX_ABORTED);
    $display("counter rx_aborted %0d", COUNT_RX_ABORTED);
    $display("counter copies_flushed %0d", COUNT_COPIES_FLUSHED);
    $display("counter tx_corrupted %0d", COUNT_TX_CORRUPTED);
    $display("counter lookup_discarded %0d", COUNT_LOOKUP_DISCARDED);
    $display("counter sram_corrected %0d", COUNT_SRAM_CORRECTED);
    $display("counter buffer_corrected %0d", COUNT_BUFFER_CORRECTED);
    $display("counter buffer_uncorrectable %0d", COUNT_BUFFER_UNCORRECTABLE);
    $display("counter punt_frames %0d", COUNT_PUNT_FRAMES);
    $display("counter punt_policed %0d", COUNT_PUNT_POLICED);
    $display("counter punt_drops %0d", COUNT_PUNT_DROPS);
    $display("counter inject_frames %0d", COUNT_INJECT_FRAMES);
    $display("counter inject_drops %0d", COUNT_INJECT_DROPS);

    // hashes and check bits of pseudo-random keys
    for (int index = 0; index < 2000; index++) begin
      state = next_state(state);
      key = state;
      $display("hash %016h %03h %04h %04h %04h %04h", key, hash_h2(key), hash_h1(key, 2'd0),
               hash_h1(key, 2'd1), hash_h1(key, 2'd2), hash_h1(key, 2'd3));
      $display("secded %016h %02h", state, secded_check(state));
    end

    // record layout from random bits
    for (int index = 0; index < 200; index++) begin
      state = next_state(state);
      record = state;
      $display("record %016h %0d %0d %0d %0d %0d %0d %0d %0d", record, record.enable, record.port,
               record.tag_out, record.vlan, record.ttl_threshold, record.mtu, record.boundary,
               record.reserved);
    end

    // outer part layout from random bits
    for (int index = 0; index < 200; index++) begin
      state = next_state(state);
      outer = state[15:0];
      $display("outer %04h %0d %0d %0d", outer, outer.outer_pcp, outer.push, outer.outer_vid);
    end
    $display("value OUTER_TPID %04h", OUTER_TPID_VALUE);
    $display("value PUNT_RATE %04h", PUNT_RATE_VALUE);
    $display("value PUNT_BURST %04h", PUNT_BURST_VALUE);

    // entry control layout, reserved fields cleared
    for (int index = 0; index < 200; index++) begin
      state = next_state(state);
      control = state;
      control.reserved_high = '0;
      control.reserved_low = '0;
      $display("control %016h %0d %0d %0d %0d %0d %0d", control, control.valid, control.rpf_check,
               control.arrival_port, control.arrival_vlan, control.scope_zone, control.leg_count);
    end

    // bundle layout, reserved field cleared
    for (int index = 0; index < 200; index++) begin
      state = next_state(state);
      word = state;
      state = next_state(state);
      bundle = {state[43:0], word};
      bundle.reserved = '0;
      $display("bundle %011h %016h %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", bundle[107:64],
               bundle[63:0], bundle.head, bundle.cells, bundle.length, bundle.epoch, bundle.ingress_tagged,
               bundle.copies, bundle.legs[0], bundle.legs[1], bundle.legs[2], bundle.legs[3],
               bundle.legs[4], bundle.legs[5], bundle.legs[6], bundle.legs[7]);
    end

    // punt descriptor layout, reserved bits cleared and class within its three values
    for (int index = 0; index < 200; index++) begin
      state = next_state(state);
      descriptor = state[31:0];
      descriptor.reserved_high = 1'b0;
      descriptor.reserved_low = 1'b0;
      if (descriptor.punt_class == 2'd3) descriptor.punt_class = PUNT_CLASS_LINK_LOCAL;
      $display("descriptor %08h %0d %0d %0d %0d %0d %0d", descriptor, descriptor.length, descriptor.port,
               descriptor.vlan, descriptor.punt_class, descriptor.vlan_tagged, descriptor.uncorrectable);
    end

    $display("end");
    $finish(0);
  end

endmodule
