// Lookup arbiter and bucket hash
module lookup_issue
  import router_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic [PORTS-1:0] request_valid,
  output logic [PORTS-1:0] request_ready,
  input  packet_context_t [PORTS-1:0] request_context,

  input  logic command_valid,
  input  logic [1:0] command_kind,
  input  logic [BUCKET_BITS-1:0] command_bucket,
  output logic command_taken,
  output logic command_pushed,

  input  logic table_write_valid,
  output logic table_write_ready,
  input  logic [H2_BITS-1:0] table_write_index,
  input  displacement_t table_write_data,
  input  logic table_read_valid,
  output logic table_read_ready,
  input  logic [H2_BITS-1:0] table_read_index,
  output logic table_read_done,
  output displacement_t table_read_data,
  output logic table_ready,

  input  logic issue_enable,
  output logic fifo_request_valid,
  input  logic fifo_request_ready,
  output logic [LOOKUP_SEQ_BITS+BUCKET_BITS:0] fifo_request,
  output logic context_valid,
  input  logic context_ready,
  output packet_context_t issue_context
);

  localparam int TABLE_ENTRIES = 1 << H2_BITS;

  // pipeline stages
  logic stage1_valid, stage1_command;
  packet_context_t stage1_context;
  logic [1:0] stage1_kind;
  logic [BUCKET_BITS-1:0] stage1_bucket;

  logic stage2_valid, stage2_command;
  packet_context_t stage2_context;
  logic [1:0] stage2_kind;
  logic [BUCKET_BITS-1:0] stage2_bucket;
  logic [H1_FUNCTIONS-1:0][BUCKET_BITS-1:0] stage2_h1;

  logic stage3_valid, stage3_command;
  packet_context_t stage3_context;
  logic [1:0] stage3_kind;
  logic [BUCKET_BITS-1:0] stage3_bucket;

  logic [LOOKUP_SEQ_BITS-1:0] sequence_number;
  logic advance, push, table_write_fire, table_read_fire, arbitrate;
  logic sweeping;
  logic [H2_BITS-1:0] sweep_index;

  // clear the table after reset
  always_ff @(posedge clock)
    if (reset) begin
      sweeping <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == H2_BITS'(TABLE_ENTRIES - 1)) sweeping <= 1'b0;
    end

  assign table_ready = !sweeping;

  // A host write stalls the whole pipeline for one cycle, so the lookup in stage 1 reads the
  // table after the write and no read meets a write on one address.
  assign table_write_ready = !reset && !sweeping;
  assign table_write_fire = sweeping || (table_write_valid && table_write_ready);

  // Push both FIFOs together. The request FIFO holds at most the context FIFO's lookups and one
  // entry command, so it refuses only while held, and its slow level logic stays off this path.
  logic push_enable;

  assign push_enable = issue_enable && !table_write_fire;
  assign push = stage3_valid && push_enable && (stage3_command || context_ready);
  assign advance = !table_write_fire && (!stage3_valid || push);

  assign fifo_request_valid = push;
  assign context_valid = push && !stage3_command;
  assign fifo_request = stage3_command
    ? {1'b1, {(LOOKUP_SEQ_BITS - 2){1'b0}}, stage3_kind, stage3_bucket}
    : {1'b0, sequence_number, stage3_bucket};

  always_comb begin
    issue_context = stage3_context;
    issue_context.sequence_number = sequence_number;
  end

  assign command_pushed = push && stage3_command;

  // round-robin arbiter
  logic [2:0] priority_port, grant_port;
  logic [PORTS-1:0] grant;
  logic any_request;

  always_comb begin
    grant_port = priority_port;
    any_request = 1'b0;
    for (int offset = PORTS - 1; offset >= 0; offset--)
      if (request_valid[priority_port + 3'(offset)]) begin
        grant_port = priority_port + 3'(offset);
        any_request = 1'b1;
      end
  end

  // Host table reads and entry commands take the stage 1 slot ahead of the ports.
  assign arbitrate = !reset && !sweeping && advance && issue_enable && !table_read_valid && !command_valid;
  assign command_taken = !reset && !sweeping && advance && issue_enable && !table_read_valid && command_valid;
  assign table_read_ready = !reset && !sweeping && advance && !stage1_valid;
  assign table_read_fire = table_read_valid && table_read_ready;

  always_comb begin
    grant = '0;
    grant[grant_port] = arbitrate && any_request;
  end

  assign request_ready = grant;

  always_ff @(posedge clock)
    if (reset) priority_port <= '0;
    else if (arbitrate && any_request) priority_port <= grant_port + 1'b1;

  // stage 1: arbiter output
  always_ff @(posedge clock)
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_command <= 1'b0;
    end else if (advance) begin
      stage1_valid <= (arbitrate && any_request) || command_taken;
      stage1_command <= command_taken;
    end

  always_ff @(posedge clock)
    if (advance) begin
      stage1_context <= request_context[grant_port];
      stage1_kind <= command_kind;
      stage1_bucket <= command_bucket;
    end

  // displacement table
  displacement_t table_data;
  logic [H2_BITS-1:0] table_read_address, table_write_address;
  displacement_t table_write_word;

  assign table_read_address = stage1_valid ? hash_h2(stage1_context.key) : table_read_index;
  assign table_write_address = sweeping ? sweep_index : table_write_index;
  assign table_write_word = sweeping ? '0 : table_write_data;

  sdp_ram #(.WIDTH($bits(displacement_t)), .DEPTH(TABLE_ENTRIES)) displacement_table (
    .write_clock(clock), .write_enable(table_write_fire), .write_address(table_write_address),
    .write_data(table_write_word),
    .read_clock(clock), .read_enable(advance), .read_address(table_read_address),
    .read_data(table_data));

  // return host reads
  logic table_read_slot;

  always_ff @(posedge clock)
    if (reset) begin
      table_read_slot <= 1'b0;
      table_read_done <= 1'b0;
    end else begin
      table_read_slot <= table_read_fire;
      table_read_done <= table_read_slot;
    end

  always_ff @(posedge clock)
    if (table_read_slot) table_read_data <= table_data;

  // stage 2: table read and the four h1 hashes
  always_ff @(posedge clock)
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_command <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
      stage2_command <= stage1_command;
    end

  always_ff @(posedge clock)
    if (advance) begin
      stage2_context <= stage1_context;
      stage2_kind <= stage1_kind;
      stage2_bucket <= stage1_bucket;
      for (int select = 0; select < H1_FUNCTIONS; select++)
        stage2_h1[select] <= hash_h1(stage1_context.key, 2'(select));
    end

  // stage 3: bucket
  always_ff @(posedge clock)
    if (reset) begin
      stage3_valid <= 1'b0;
      stage3_command <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
      stage3_command <= stage2_command;
    end

  always_ff @(posedge clock)
    if (advance) begin
      stage3_context <= stage2_context;
      stage3_kind <= stage2_kind;
      stage3_bucket <= stage2_command ? stage2_bucket : stage2_h1[table_data.select] ^ table_data.displacement;
    end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset && push) assert (fifo_request_ready) else $error("lookup request FIFO full");
`endif

  // number lookups in issue order
  always_ff @(posedge clock)
    if (reset) sequence_number <= '0;
    else if (push && !stage3_command) sequence_number <= sequence_number + 1'b1;

endmodule
