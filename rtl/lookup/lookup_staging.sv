// Entry staging and host commands
module lookup_staging
  import router_pkg::*;
  import router_regs_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic held,

  input  logic stage_write,
  input  logic [4:0] stage_address,
  input  logic [15:0] stage_write_data,
  input  logic [4:0] stage_read_address,
  output logic [15:0] stage_read_data,

  input  logic command_write,
  input  logic [1:0] command_data,
  output logic busy,
  output logic interrupted,
  output logic uncorrectable,
  output logic corrected,
  output logic done,
  output logic [2:0] corrected_words,

  output logic command_valid,
  output logic [1:0] command_kind,
  output logic [BUCKET_BITS-1:0] command_bucket,
  input  logic command_taken,
  input  logic command_pushed,

  output logic [ENTRY_WORDS-1:0][63:0] staged_words,
  input  logic done_toggle,
  input  logic [ENTRY_WORDS-1:0][63:0] readback_words,
  input  logic readback_uncorrectable,
  input  logic readback_corrected,
  input  logic [2:0] readback_corrected_words
);

  localparam int BUCKET_ADDRESS = 4 * ENTRY_WORDS;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_PENDING,
    COMMAND_PIPELINE,
    COMMAND_FLIGHT
  } command_state_t;

  command_state_t state;
  logic done_sync, done_seen, finished, cut;

  // completion toggle from the SRAM domain
  bit_sync done_synchronizer (.clock(clock), .reset(held), .data_in(done_toggle), .data_out(done_sync));

  always_ff @(posedge clock)
    if (held) done_seen <= 1'b0;
    else if (finished) done_seen <= done_sync;

  assign finished = state == COMMAND_FLIGHT && done_sync != done_seen && !held;

  // A hold of the FIFOs while the marker is past the push stage either loses it in the FIFO or
  // stops the SRAM side. A read is then sent again and a commit ends as cut.
  assign cut = state == COMMAND_FLIGHT && held && command_kind == ENTRY_COMMAND_COMMIT;

  assign busy = state != COMMAND_IDLE;
  assign command_valid = state == COMMAND_PENDING;

  always_ff @(posedge clock)
    if (reset) begin
      state <= COMMAND_IDLE;
      command_kind <= '0;
      interrupted <= 1'b0;
      uncorrectable <= 1'b0;
      corrected <= 1'b0;
      done <= 1'b0;
      corrected_words <= '0;
    end else begin
      done <= finished || cut;
      corrected_words <= finished && command_kind == ENTRY_COMMAND_READ ? readback_corrected_words : 3'd0;
      case (state)
        COMMAND_IDLE:
          if (command_write && (command_data == ENTRY_COMMAND_COMMIT || command_data == ENTRY_COMMAND_READ)) begin
            state <= COMMAND_PENDING;
            command_kind <= command_data;
            if (command_data == ENTRY_COMMAND_COMMIT) interrupted <= 1'b0;
          end
        COMMAND_PENDING:
          if (command_taken) state <= COMMAND_PIPELINE;
        COMMAND_PIPELINE:
          if (command_pushed) state <= COMMAND_FLIGHT;
        default:
          if (cut) begin
            state <= COMMAND_IDLE;
            interrupted <= 1'b1;
          end else if (held) begin
            state <= COMMAND_PENDING;
          end else if (finished) begin
            state <= COMMAND_IDLE;
            if (command_kind == ENTRY_COMMAND_READ) begin
              uncorrectable <= readback_uncorrectable;
              corrected <= readback_corrected;
            end
          end
      endcase
    end

  // staging registers, part k of word w at 4w + k
  logic [BUCKET_ADDRESS-1:0][15:0] staged_parts;
  logic copy;

  assign staged_words = staged_parts;

  assign copy = finished && command_kind == ENTRY_COMMAND_READ;

  always_ff @(posedge clock)
    if (reset) begin
      staged_parts <= '0;
      command_bucket <= '0;
    end else if (copy) begin
      staged_parts <= readback_words;
    end else if (stage_write && !busy) begin
      if (stage_address == 5'(BUCKET_ADDRESS)) command_bucket <= stage_write_data;
      else if (stage_address < 5'(BUCKET_ADDRESS)) staged_parts[stage_address] <= stage_write_data;
    end

  // register reads
  always_ff @(posedge clock)
    if (stage_read_address == 5'(BUCKET_ADDRESS)) stage_read_data <= command_bucket;
    else if (stage_read_address < 5'(BUCKET_ADDRESS)) stage_read_data <= staged_parts[stage_read_address];
    else stage_read_data <= '0;

endmodule
