// Survivor compaction
module fanout_compaction
  import router_pkg::*;
  import fanout_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic [FRAME_CYCLES-1:0] phase,

  // reset and phase of each lane, for the registers of its two legs
  input  logic [LANES-1:0] lane_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][FRAME_CYCLES-1:0] lane_phase,
  /* verilator lint_on UNUSEDSIGNAL */

  // lane results, sampled in phase 0
  input  logic packet_valid,
  input  packet_header_t packet_header,
  input  logic [LEGS-1:0] survivor,
  input  leg_t [LEGS-1:0] legs,
  input  port_t [LEGS-1:0] ports,

  // groups 0 to 3 of a packet in phases 0, 1, 2 and 3
  output logic group_valid,
  output logic group_last,
  output packet_header_t group_header,
  output slot_t [GROUP_SLOTS-1:0] group_slots
);

  localparam int BLOCKS = LEGS / GROUP_SLOTS;

  // rank of each leg among the survivors before it in its block
  logic [LEGS-1:0][2:0] rank;
  logic [BLOCKS-2:0][3:0] total;

  for (genvar block = 0; block < BLOCKS; block++) begin : blocks
    for (genvar index = 0; index < GROUP_SLOTS; index++) begin : ranks
      logic [GROUP_SLOTS-1:0] earlier;

      assign earlier = survivor[block*GROUP_SLOTS +: GROUP_SLOTS] & GROUP_SLOTS'((1 << index) - 1);
      assign rank[block*GROUP_SLOTS + index] = 3'(count_ones(earlier));
    end

    // the last block's total is never needed
    if (block < BLOCKS - 1) begin : totals
      assign total[block] = count_ones(survivor[block*GROUP_SLOTS +: GROUP_SLOTS]);
    end
  end

  // register the survivors with their block ranks
  logic counted_valid;
  packet_header_t counted_header;
  logic [LEGS-1:0] counted_survivor;
  leg_t [LEGS-1:0] counted_legs;
  port_t [LEGS-1:0] counted_ports;
  logic [LEGS-1:0][2:0] block_rank;
  logic [BLOCKS-2:0][3:0] block_total;

  always_ff @(posedge clock)
    if (reset) begin
      counted_valid <= 1'b0;
    end else if (phase[0]) begin
      counted_valid <= packet_valid;
      counted_header <= packet_header;
      block_total <= total;
    end

  // legs on the reset and phase of their lane
  for (genvar leg = 0; leg < LEGS; leg++) begin : counted
    always_ff @(posedge clock)
      if (!lane_reset[leg % LANES] && lane_phase[leg % LANES][0]) begin
        counted_survivor[leg] <= survivor[leg];
        counted_legs[leg] <= legs[leg];
        counted_ports[leg] <= ports[leg];
        block_rank[leg] <= rank[leg];
      end
  end

  // dense slot of every survivor
  logic placed_valid;
  packet_header_t placed_header;
  leg_t [LEGS-1:0] placed_legs;
  port_t [LEGS-1:0] placed_ports;
  logic [1:0] placed_group [LEGS];
  logic [GROUP_SLOTS-1:0] placed_position [LEGS];

  logic [BLOCKS-1:0][4:0] offset;

  assign offset[0] = '0;
  assign offset[1] = 5'(block_total[0]);
  assign offset[2] = 5'(block_total[0]) + 5'(block_total[1]);
  assign offset[3] = (5'(block_total[0]) + 5'(block_total[1])) + 5'(block_total[2]);

  always_ff @(posedge clock)
    if (reset) placed_valid <= 1'b0;
    else if (phase[1]) placed_valid <= counted_valid;

  always_ff @(posedge clock)
    if (phase[1]) placed_header <= counted_header;

  for (genvar leg = 0; leg < LEGS; leg++) begin : slots_of_legs
    logic [4:0] slot;

    assign slot = offset[leg / GROUP_SLOTS] + 5'(block_rank[leg]);

    always_ff @(posedge clock)
      if (lane_phase[leg % LANES][1]) begin
        placed_legs[leg] <= counted_legs[leg];
        placed_ports[leg] <= counted_ports[leg];
        placed_group[leg] <= slot[4:3];
        placed_position[leg] <= counted_survivor[leg] ? GROUP_SLOTS'(1) << slot[2:0] : '0;
      end
  end

  // Find the legs of the next group one cycle ahead, so that the select below is a plain
  // AND-OR of registered terms.
  logic [1:0] next_group;
  logic preparing;
  logic [GROUP_SLOTS-1:0] hit [LEGS];
  logic selecting, selecting_last;
  logic gathered_valid, gathered_last;
  packet_header_t gathered_header;

  always_comb begin
    preparing = 1'b1;
    next_group = 2'd0;
    if (phase[2]) next_group = 2'd0;
    else if (phase[3]) next_group = 2'd1;
    else if (phase[4]) next_group = 2'd2;
    else if (phase[0]) next_group = 2'd3;
    else preparing = 1'b0;
  end

  for (genvar leg = 0; leg < LEGS; leg++) begin : hits
    always_ff @(posedge clock)
      hit[leg] <= (placed_group[leg] == next_group) ? placed_position[leg] : '0;
  end

  always_ff @(posedge clock)
    if (reset) begin
      selecting <= 1'b0;
      selecting_last <= 1'b0;
      gathered_valid <= 1'b0;
      gathered_last <= 1'b0;
      group_valid <= 1'b0;
      group_last <= 1'b0;
    end else begin
      selecting <= preparing && placed_valid;
      selecting_last <= preparing && placed_valid && next_group == 2'd3;
      gathered_valid <= selecting;
      gathered_last <= selecting_last;
      group_valid <= gathered_valid;
      group_last <= gathered_last;
    end

  always_ff @(posedge clock) begin
    gathered_header <= placed_header;
    group_header <= gathered_header;
  end

  // Select in two registered levels: each block of eight legs picks for every slot, and the four
  // blocks are then ORed. A block's select stays next to its own lanes, so the 32-leg select no
  // longer gathers in one place. A leg can only fall into a slot at or below its own number.
  slot_t [BLOCKS-1:0][GROUP_SLOTS-1:0] gathered;

  for (genvar block = 0; block < BLOCKS; block++) begin : block_selects
    for (genvar slot = 0; slot < GROUP_SLOTS; slot++) begin : slots
      slot_t chosen;

      always_comb begin
        chosen = '0;
        for (int leg = block * GROUP_SLOTS; leg < (block + 1) * GROUP_SLOTS; leg++)
          if (leg >= slot && hit[leg][slot]) chosen = chosen | {1'b1, placed_legs[leg], placed_ports[leg]};
      end

      always_ff @(posedge clock)
        gathered[block][slot] <= chosen;
    end
  end

  for (genvar slot = 0; slot < GROUP_SLOTS; slot++) begin : slots
    always_ff @(posedge clock)
      group_slots[slot] <= gathered[0][slot] | gathered[1][slot] | gathered[2][slot] | gathered[3][slot];
  end

endmodule
