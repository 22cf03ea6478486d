// Interface record staging and commit
module host_records
  import router_pkg::*;
  import router_regs_pkg::*;
(
  input  logic clock,
  input  logic reset,
  output logic clearing,

  // staging registers, offset 0 is RECORD_INDEX, 1 to 4 are RECORD_DATA and 7 is RECORD_OUTER
  input  logic stage_write,
  input  logic [2:0] stage_offset,
  input  logic [15:0] stage_data,
  input  logic tpid_write,
  output leg_t staged_index,
  output logic [63:0] staged_record,
  output outer_tag_t staged_outer,
  output logic [15:0] staged_tpid,

  input  logic command_write,
  input  logic [1:0] command_data,
  output logic busy,
  output logic draining,
  output logic done,

  // lane copies in the fan-out
  output logic record_valid,
  input  logic record_ready,
  output leg_t record_index,
  output interface_record_t record_data,
  output logic record_switch_epoch,
  input  logic active_epoch,
  input  logic [1:0] epoch_drained,

  // egress copy, two epochs
  output logic egress_record_valid,
  input  logic egress_record_ready,
  output logic egress_record_epoch,
  output leg_t egress_record_index,
  output interface_record_t egress_record_data,
  output outer_tag_t egress_record_outer,
  output logic [15:0] egress_record_tpid
);

  typedef enum logic [3:0] {
    RECORD_IDLE,
    RECORD_DRAIN,
    RECORD_REPLAY,
    RECORD_EGRESS,
    RECORD_LANES,
    RECORD_SHADOW_LOW,
    RECORD_SHADOW_HIGH,
    RECORD_READ_LOW,
    RECORD_READ_HIGH,
    RECORD_READ_DATA
  } record_state_t;

  record_state_t state;
  leg_t previous_index;
  interface_record_t previous_record;
  outer_tag_t previous_outer;
  logic [15:0] previous_tpid;
  logic drain_settled, drain_seen;

  // Draining is a flip-flop set and cleared with the state, because the inject engine reads it
  // from across the die.
  assign busy = state != RECORD_IDLE;

  // Shadow of the active set for RECORD_COMMAND reads, two 36-bit words per record. The
  // reserved bits 8:0 are left out, so the outer part fits beside the record in one EBR.
  logic [8:0] clear_address;
  logic shadow_write;
  logic [8:0] shadow_write_address, shadow_read_address;
  logic [71:0] shadow_entry;
  logic [35:0] shadow_write_data, shadow_read_data;

  always_ff @(posedge clock)
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) clearing <= 1'b0;
    end

  always_comb begin
    shadow_write = clearing || state == RECORD_SHADOW_LOW || state == RECORD_SHADOW_HIGH;
    shadow_write_address = clearing ? clear_address : {staged_index, state == RECORD_SHADOW_HIGH};
    shadow_entry = {1'b0, staged_outer, staged_record[63:9]};
    shadow_write_data = '0;
    if (!clearing) shadow_write_data = (state == RECORD_SHADOW_HIGH) ? shadow_entry[71:36] : shadow_entry[35:0];
    shadow_read_address = {staged_index, state == RECORD_READ_HIGH};
  end

  sdp_ram #(.WIDTH(36), .DEPTH(512)) shadow (
    .write_clock(clock), .write_enable(shadow_write), .write_address(shadow_write_address),
    .write_data(shadow_write_data),
    .read_clock(clock), .read_enable(1'b1), .read_address(shadow_read_address), .read_data(shadow_read_data));

  // ports toward the fan-out and the egress
  assign record_valid = state == RECORD_LANES;
  assign record_index = staged_index;
  assign record_data = staged_record;
  assign record_switch_epoch = 1'b1;

  assign egress_record_valid = state == RECORD_REPLAY || state == RECORD_EGRESS;
  assign egress_record_epoch = !active_epoch;
  assign egress_record_index = state == RECORD_REPLAY ? previous_index : staged_index;
  assign egress_record_data = state == RECORD_REPLAY ? previous_record : interface_record_t'(staged_record);
  assign egress_record_outer = state == RECORD_REPLAY ? previous_outer : staged_outer;
  assign egress_record_tpid = state == RECORD_REPLAY ? previous_tpid : staged_tpid;

  // Register the inactive epoch's drained flag before the state takes it, because the flag and the
  // epoch come from the fan-out unit across the die. The register reads the flag a cycle after the
  // drain has settled, so the commit sees the value that it saw without the register, a cycle later.
  always_ff @(posedge clock)
    if (reset) drain_seen <= 1'b0;
    else drain_seen <= drain_settled && epoch_drained[!active_epoch];

  always_ff @(posedge clock)
    if (reset) begin
      state <= RECORD_IDLE;
      done <= 1'b0;
      draining <= 1'b0;
      drain_settled <= 1'b0;
      staged_index <= '0;
      staged_record <= '0;
      staged_outer <= '0;
      staged_tpid <= OUTER_TPID_VALUE;
      previous_index <= '0;
      previous_record <= '0;
      previous_outer <= '0;
      previous_tpid <= OUTER_TPID_VALUE;
    end else begin
      done <= 1'b0;
      case (state)
        RECORD_IDLE: begin
          if (stage_write && stage_offset == 3'd0) staged_index <= stage_data[7:0];
          if (stage_write)
            case (stage_offset)
              3'd1: staged_record[15:0] <= stage_data;
              3'd2: staged_record[31:16] <= stage_data;
              3'd3: staged_record[47:32] <= stage_data;
              3'd4: staged_record[63:48] <= stage_data;
              3'd7: staged_outer <= stage_data;
              default: ;
            endcase
          if (tpid_write) staged_tpid <= stage_data;
          if (command_write && command_data == RECORD_COMMAND_COMMIT && !clearing) begin
            state <= RECORD_DRAIN;
            draining <= 1'b1;
            drain_settled <= 1'b0;
          end
          if (command_write && command_data == RECORD_COMMAND_READ && !clearing) state <= RECORD_READ_LOW;
        end

        // wait until nothing of the inactive epoch is outstanding
        RECORD_DRAIN: begin
          drain_settled <= 1'b1;
          if (drain_settled && drain_seen) begin
            state <= RECORD_REPLAY;
            draining <= 1'b0;
          end
        end

        RECORD_REPLAY:
          if (egress_record_ready) state <= RECORD_EGRESS;
        RECORD_EGRESS:
          if (egress_record_ready) state <= RECORD_LANES;

        // the lanes take the record between packets and switch the epoch with it
        RECORD_LANES:
          if (record_ready) begin
            previous_index <= staged_index;
            previous_record <= staged_record;
            previous_outer <= staged_outer;
            previous_tpid <= staged_tpid;
            state <= RECORD_SHADOW_LOW;
          end
        RECORD_SHADOW_LOW:
          state <= RECORD_SHADOW_HIGH;
        RECORD_SHADOW_HIGH: begin
          state <= RECORD_IDLE;
          done <= 1'b1;
        end

        // read the active record back into the staging registers
        RECORD_READ_LOW:
          state <= RECORD_READ_HIGH;
        RECORD_READ_HIGH: begin
          staged_record[44:0] <= {shadow_read_data, 9'd0};
          state <= RECORD_READ_DATA;
        end
        default: begin
          {staged_outer, staged_record[63:45]} <= shadow_read_data[34:0];
          state <= RECORD_IDLE;
          done <= 1'b1;
        end
      endcase
    end

`ifndef SYNTHESIS
  // check the draining flag against the state
  always @(posedge clock)
    if (!reset) assert (draining == (state == RECORD_DRAIN)) else $error("host_records: draining left its state");

  // the drained flag that the commit acts on must still be set
  always @(posedge clock)
    if (!reset && state == RECORD_DRAIN && drain_settled && drain_seen)
      assert (epoch_drained[!active_epoch])
        else $error("host_records: epoch %0d drained a cycle ago and not now", !active_epoch);
`endif

endmodule
