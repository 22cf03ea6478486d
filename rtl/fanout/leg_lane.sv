// Leg evaluator lane
module leg_lane
  import router_pkg::*;
  import fanout_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clock,
  input  logic reset,
  input  logic [FRAME_CYCLES-1:0] phase,

  // packet at the intake, taken in phase 0
  input  logic take,
  input  logic [5:0] leg_count,
  input  leg_t packet_first_leg,
  input  leg_t packet_second_leg,
  input  port_t packet_port,
  input  vlan_t packet_vlan,
  input  logic [7:0] packet_ttl,
  input  logic [15:0] packet_ip_length,
  input  logic [3:0] packet_zone,

  // the two legs, held until the next phase 0
  output leg_t first_leg,
  output leg_t second_leg,

  // evaluation results, first pass from phase 4 and second pass from phase 0
  output logic first_survivor,
  output port_t first_port,
  output logic second_survivor,
  output port_t second_port,

  // record write in phase 4, clearing sweep after reset
  input  logic record_write,
  input  leg_t record_index,
  input  interface_record_t record_data,
  input  logic sweep,
  input  logic [8:0] sweep_address,

  // prune counter fold, requested in phase 2 for a read in phase 3
  input  logic fold_request,
  input  leg_t fold_interface,
  input  logic [2:0] fold_field,
  output logic [PRUNE_COUNT_BITS-1:0] fold_value
);

  localparam int RAM_BITS = 72;
  localparam int COUNTER_BITS = PRUNE_RULES * PRUNE_COUNT_BITS;

  // load the packet facts in phase 0
  logic first_present, second_present;
  port_t arrival_port;
  vlan_t arrival_vlan;
  logic [7:0] ttl;
  logic [15:0] ip_length;
  logic [ZONES-1:0] zone_mask;

  always_ff @(posedge clock)
    if (reset) begin
      first_present <= 1'b0;
      second_present <= 1'b0;
    end else if (phase[0]) begin
      first_present <= take && 6'(LANE) < leg_count;
      second_present <= take && 6'(LANE + LANES) < leg_count;
    end

  always_ff @(posedge clock)
    if (phase[0]) begin
      first_leg <= packet_first_leg;
      second_leg <= packet_second_leg;
      arrival_port <= packet_port;
      arrival_vlan <= packet_vlan;
      ttl <= packet_ttl;
      ip_length <= packet_ip_length;
      zone_mask <= ZONES'(1) << packet_zone;
    end

  logic ram_write_enable, ram_read_enable;
  logic [8:0] ram_write_address, ram_read_address;
  logic [RAM_BITS-1:0] ram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RAM_BITS-1:0] ram_read_data;
  interface_record_t record;
  /* verilator lint_on UNUSEDSIGNAL */

  logic counter_op_valid, counter_op_fold;
  logic [8:0] counter_op_address;
  logic [2:0] counter_op_field;
  logic counter_write_enable;
  logic [8:0] counter_write_address;
  logic [COUNTER_BITS-1:0] counter_write_data;

  logic [2:0] rule;
  logic hit_disabled, hit_arrival, hit_boundary, hit_ttl, hit_mtu, hit_any;

  // records in rows 0 to 255, prune counters in rows 256 to 511
  fanout_ram #(.WIDTH(RAM_BITS), .DEPTH(512)) storage (
    .clock(clock),
    .write_enable(ram_write_enable), .write_address(ram_write_address), .write_data(ram_write_data),
    .read_enable(ram_read_enable), .read_address(ram_read_address), .read_data(ram_read_data));

  // Choose each read of the RAM a cycle ahead and present it from registers, because the
  // address pins of the two EBRs are the end of the longest routes in the lane.
  logic next_read, next_count, next_fold;
  logic [8:0] next_address;
  logic [2:0] next_field;

  always_comb begin
    next_read = 1'b0;
    next_count = 1'b0;
    next_fold = 1'b0;
    next_address = {1'b1, fold_interface};
    next_field = fold_field;
    if (phase[0]) begin
      next_read = 1'b1;
      next_address = {1'b0, packet_first_leg};
    end else if (phase[1]) begin
      next_read = 1'b1;
      next_address = {1'b0, second_leg};
    end else if (phase[2]) begin
      next_read = fold_request;
      next_count = fold_request;
      next_fold = 1'b1;
    end else if (phase[3]) begin
      next_read = first_present && hit_any;
      next_count = next_read;
      next_address = {1'b1, first_leg};
      next_field = rule - 3'd1;
    end else if (phase[4]) begin
      next_read = second_present && hit_any;
      next_count = next_read;
      next_address = {1'b1, second_leg};
      next_field = rule - 3'd1;
    end
  end

  always_ff @(posedge clock)
    if (reset) begin
      ram_read_enable <= 1'b0;
      counter_op_valid <= 1'b0;
    end else begin
      ram_read_enable <= next_read;
      counter_op_valid <= next_count;
    end

  always_ff @(posedge clock) begin
    ram_read_address <= next_address;
    counter_op_address <= next_address;
    counter_op_fold <= next_fold;
    counter_op_field <= next_field;
  end

  // share the write port
  always_comb begin
    if (sweep) begin
      ram_write_enable = 1'b1;
      ram_write_address = sweep_address;
      ram_write_data = '0;
    end else if (record_write) begin
      ram_write_enable = 1'b1;
      ram_write_address = {1'b0, record_index};
      ram_write_data = {{(RAM_BITS - $bits(interface_record_t)){1'b0}}, record_data};
    end else begin
      ram_write_enable = counter_write_enable;
      ram_write_address = counter_write_address;
      ram_write_data = {{(RAM_BITS - COUNTER_BITS){1'b0}}, counter_write_data};
    end
  end

  // Test the prune rules on the record as it is read and register each result with the record.
  // Tested on the registered record, the compares and the rule's priority lay ten logic levels
  // deep on the path into the RAM's read enable.
  interface_record_t read_record;

  assign read_record = interface_record_t'(ram_read_data[$bits(interface_record_t)-1:0]);

  always_ff @(posedge clock)
    if (phase[2] || phase[3]) begin
      record <= read_record;
      hit_disabled <= !read_record.enable;
      hit_arrival <= read_record.port == arrival_port && read_record.vlan == arrival_vlan;
      hit_boundary <= |(read_record.boundary & zone_mask);
      hit_ttl <= ttl < read_record.ttl_threshold;
      hit_mtu <= ip_length > {2'b00, read_record.mtu};
    end

  // apply the prune rules in priority order
  assign rule = hit_disabled ? PRUNE_DISABLED
              : hit_arrival ? PRUNE_ARRIVAL
              : hit_boundary ? PRUNE_BOUNDARY
              : hit_ttl ? PRUNE_TTL
              : hit_mtu ? PRUNE_MTU
              : PRUNE_NONE;
  assign hit_any = hit_disabled || hit_arrival || hit_boundary || hit_ttl || hit_mtu;

  always_ff @(posedge clock)
    if (reset) begin
      first_survivor <= 1'b0;
      second_survivor <= 1'b0;
    end else begin
      if (phase[3]) first_survivor <= first_present && !hit_any;
      if (phase[4]) second_survivor <= second_present && !hit_any;
    end

  always_ff @(posedge clock) begin
    if (phase[3]) first_port <= record.port;
    if (phase[4]) second_port <= record.port;
  end

  counter_rmw #(.FIELDS(PRUNE_RULES), .FIELD_BITS(PRUNE_COUNT_BITS), .ADDRESS_BITS(9)) counters (
    .clock(clock), .reset(reset),
    .op_valid(counter_op_valid), .op_fold(counter_op_fold), .op_address(counter_op_address),
    .op_field(counter_op_field),
    .read_enable(), .read_address(),
    .read_data(ram_read_data[COUNTER_BITS-1:0]),
    .write_enable(counter_write_enable), .write_address(counter_write_address),
    .write_data(counter_write_data),
    .fold_valid(), .fold_value(fold_value));

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset) begin
      assert (!(counter_write_enable && (sweep || record_write)))
        else $error("leg_lane: counter write meets a record write");
      assert (!(counter_op_valid && (phase[1] || phase[2])))
        else $error("leg_lane: counter read meets a record read");
      if (phase[3] || phase[4])
        assert ({hit_disabled, hit_arrival, hit_boundary, hit_ttl, hit_mtu}
                == {!record.enable, record.port == arrival_port && record.vlan == arrival_vlan,
                    |(record.boundary & zone_mask), ttl < record.ttl_threshold,
                    ip_length > {2'b00, record.mtu}})
          else $error("leg_lane: registered prune tests differ from the record");
    end
`endif

endmodule
