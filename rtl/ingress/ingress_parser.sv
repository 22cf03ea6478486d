// Ingress parser and key builder
module ingress_parser
  import router_pkg::*;
  import router_regs_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clock,
  input  logic reset,

  input  logic port_enable,
  input  vlan_t pvid,
  input  logic port_lost,

  input  logic word_valid,
  output logic word_ready,
  input  rx_word_t word,
  input  logic word_held,

  output logic row_valid,
  input  logic row_ready,
  output cell_t row_cell,
  output logic row_half,
  output logic [1:0] row_quarter,
  output logic [QUARTER_BITS-1:0] row_data,

  output logic alloc_valid,
  input  logic alloc_ready,
  output logic alloc_first,
  output cell_t alloc_previous,
  input  cell_t alloc_cell,
  input  logic alloc_empty,

  output logic abort_valid,
  input  logic abort_ready,
  output cell_t abort_head,
  output cell_count_t abort_cells,

  output logic request_valid,
  input  logic request_ready,
  output packet_context_t request_context,

  input  logic [2:0] punt_enable,
  output logic punt_valid,
  input  logic punt_ready,
  input  punt_outcome_t punt_outcome,
  output punt_request_t punt_request,

  output logic count_valid,
  output logic [COUNTER_KIND_BITS-1:0] count_kind,
  output length_t count_amount
);

  localparam int CELL_WORDS = CELL_BYTES / 4;
  localparam int WORD_COUNT_BITS = 10;
  localparam int MAX_WORDS = FRAME_CELLS_MAX * CELL_WORDS;

  // The receive MAC shows a frame's words only once it has 15 data words (60 bytes) and withdraws
  // the words of a runt, so a frame with data words and fewer than 15 of them is a fault that is
  // counted as a runt after its cells are taken.
  localparam int MINIMUM_WORDS = (FRAME_MIN - FCS_BYTES) / 4;

  typedef logic [WORD_COUNT_BITS-1:0] word_count_t;
  typedef logic [COUNTER_KIND_BITS-1:0] count_kind_t;

  typedef enum logic [1:0] {
    RECEIVE,
    FINISH,
    ABORT,
    HOLD
  } state_t;

  state_t state;

  // input register
  logic in_valid, take, take_data, take_status;

  // the status word gives the length, so last_bytes is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  rx_word_t in_word;
  rx_status_t status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][7:0] in_bytes;
  logic stall;

  logic in_data, in_status;

  assign in_bytes = in_word.data;
  assign take = in_valid && state == RECEIVE && !port_lost && !word_held && !stall;
  assign take_data = take && in_data;
  assign take_status = take && in_status;

  // The FIFO's ready is the empty flag of a spare register, so that the FIFO read waits on no
  // parser logic. A word handed over while the input register stays full waits there, and the
  // input register takes it ahead of the FIFO, so every word reaches the input register in the
  // same cycle as with a ready formed from the take.
  logic in_load, spare_valid, source_valid;
  rx_word_t spare_word, source_word;

  assign in_load = !word_held && (state == HOLD || !in_valid || take);
  assign spare_valid = !word_ready;
  assign source_valid = spare_valid || word_valid;
  assign source_word = spare_valid ? spare_word : word;

  always_ff @(posedge clock)
    if (reset || word_held) word_ready <= 1'b1;
    else if (spare_valid) word_ready <= in_load;
    else word_ready <= !word_valid || in_load;

  always_ff @(posedge clock)
    if (!spare_valid) spare_word <= word;

  always_ff @(posedge clock)
    if (reset || word_held || state == HOLD) in_valid <= 1'b0;
    else if (in_load) in_valid <= source_valid;

  always_ff @(posedge clock)
    if (in_load) in_word <= source_word;

  // Decode the word kind as the word is loaded, so that the take starts from two flops of its
  // own rather than from the compare on in_word.
  always_ff @(posedge clock)
    if (in_load) begin
      in_data <= source_word.kind == RX_WORD_DATA;
      in_status <= source_word.kind == RX_WORD_STATUS;
    end

  // Compare the tag and the frame length as the word is loaded, so that the decisions at the
  // status word start from registers. The length result is only used for a status word after 15
  // data words, long after total_bound was last written.
  logic in_tag, length_over;
  logic [16:0] total_bound;
  /* verilator lint_off UNUSEDSIGNAL */
  rx_status_t word_status;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_status = source_word.data;

  always_ff @(posedge clock)
    if (in_load) begin
      in_tag <= source_word.data[15:0] == 16'h0081;
      length_over <= total_bound > {6'd0, word_status.length};
    end

  // frame progress
  word_count_t words;
  logic in_frame, enabled, frame_enabled, oversize;
  cell_count_t allocated, cells_wanted;
  logic allocated_none, cells_met;
  cell_t head, current_cell;
  logic no_buffer;

  assign frame_enabled = in_frame ? enabled : port_enable;

  // An outgoing quarter and a frame end belong to a frame already started, so the offers to the
  // cell buffer and the lookup use the registered enable and never the port_enable input.
  logic frame_storing;

  // A status word with no data word before it (a frame of up to four bytes or a bad burst) needs
  // no FINISH. Its event goes straight into the event register, which no other event can claim
  // in that cycle, so the parser keeps up with one such frame per cycle, faster than the 16 ns of
  // the shortest of them.
  logic take_short;

  assign take_short = take_status && !in_frame;

  // Count the cells that the words taken so far need, one more at the first word of every cell.
  logic cell_due;

  assign cell_due = take_data && frame_enabled && !oversize && words != word_count_t'(MAX_WORDS) &&
                    words[3:0] == '0;

  // Quarter assembly: an even word waits in the half register and the odd word after it
  // completes the outgoing quarter. Quarter q of a row holds words 2q and 2q + 1.
  logic [31:0] half_word;
  logic out_full;
  cell_count_t out_cells;
  logic out_half;
  logic [1:0] out_quarter;
  logic [2:0] position;
  logic storing, row_offered, tail_pending;
  logic [1:0] tail_quarter;

  assign position = words[2:0];
  assign storing = frame_enabled && !no_buffer;
  assign frame_storing = enabled && !no_buffer;
  assign row_offered = out_full && frame_storing && allocated == out_cells;

  // Frame end decision, held through FINISH. A candidate is stored whole, either for the lookup or
  // for the punt hand-off, and is kept unless it met an empty free list.
  logic final_good, final_candidate, final_lookup, final_control, final_resolved, final_forward, final_drop;
  count_kind_t final_mac_kind, final_parser_kind;
  length_t final_length, final_stored_length;
  logic final_enabled;
  vlan_t final_vlan;
  punt_class_t final_class;

  assign final_resolved = !alloc_valid && (no_buffer || !frame_storing || !final_candidate || cells_met);
  assign final_forward = final_candidate && !no_buffer;
  assign final_drop = !final_forward;

  // Data word stalls: a completed quarter needs the outgoing register. A status word waits three
  // cycles after the last checksum input so that the registered checksum result is current.
  logic checksum_changed, pair_valid, terms_valid;

  always_comb begin
    stall = 1'b0;
    if (in_data && position[0] && out_full && frame_storing && !oversize)
      stall = 1'b1;
    if (in_status && (terms_valid || pair_valid || checksum_changed)) stall = 1'b1;
  end

  // allocation, blocked while the outgoing quarter still needs the current cell
  logic alloc_needed, alloc_blocked;

  assign alloc_blocked = out_full && allocated == out_cells;

  always_comb begin
    alloc_needed = storing && !alloc_blocked && (!cells_met || cell_due);
    if (state == FINISH && !final_candidate) alloc_needed = 1'b0;
    if (state == ABORT || state == HOLD) alloc_needed = 1'b0;
  end

  assign alloc_first = allocated == '0;
  assign alloc_previous = current_cell;

  always_ff @(posedge clock)
    if (reset) begin
      alloc_valid <= 1'b0;
    end else if (alloc_valid) begin
      if (alloc_ready) alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= alloc_needed;
    end

  // outgoing quarter
  assign row_valid = row_offered;

  // The cell buffer holds a quarter that it has taken until its grant, and is ready again in the
  // cycle after. An abort waits until then, so that no quarter of the chain is still to be stored
  // when its cells can be handed out again.
  logic quarter_pending;

  always_ff @(posedge clock)
    if (reset) quarter_pending <= 1'b0;
    else if (row_valid && row_ready) quarter_pending <= 1'b1;
    else if (row_ready) quarter_pending <= 1'b0;
  assign row_cell = current_cell;
  assign row_half = out_half;
  assign row_quarter = out_quarter;

  // header fields
  logic frame_tagged, type_ok, version_ok, mac_prefix_ok, group_ok, checksum_ok;
  logic [11:0] vid;
  logic [3:0] ihl;
  logic [15:0] total_length;
  logic [7:0] ttl, protocol;
  logic [31:0] source, group;
  logic [22:0] mac_low;
  logic [17:0] checksum_sum;

  // Track the IPv4 header with small counters. It always starts in the upper half of a word, at
  // word 3, or at word 4 behind a tag.
  logic tag_here, ip_start, header_open;
  logic [2:0] ip_position;
  logic [3:0] header_left;

  assign tag_here = in_tag;
  assign ip_start = (words == word_count_t'(3) && !tag_here) || (words == word_count_t'(4) && frame_tagged);

  logic include_low, include_high;
  logic [15:0] low_half, high_half;

  assign low_half = {in_bytes[0], in_bytes[1]};
  assign high_half = {in_bytes[2], in_bytes[3]};
  assign include_high = in_frame && (ip_start || (header_open && header_left != '0));
  assign include_low = in_frame && !ip_start && header_open;

  // Register the included halves, add them a cycle later and accumulate a cycle after that. The
  // halves are chosen by the header position alone and only the valid waits for the take, so that
  // the stall does not feed the adder.
  logic [15:0] low_term, high_term;
  logic [16:0] pair_sum;

  always_ff @(posedge clock) begin
    low_term <= include_low ? low_half : 16'd0;
    high_term <= include_high ? high_half : 16'd0;
    terms_valid <= take_data && (include_low || include_high);
    pair_sum <= {1'b0, low_term} + {1'b0, high_term};
    pair_valid <= terms_valid;
    if (reset) begin
      terms_valid <= 1'b0;
      pair_valid <= 1'b0;
    end
  end

  logic [16:0] checksum_fold;
  logic [15:0] checksum_final;

  assign checksum_fold = {1'b0, checksum_sum[15:0]} + {15'd0, checksum_sum[17:16]};
  assign checksum_final = checksum_fold[15:0] + {15'd0, checksum_fold[16]};

  // Match the enabled control classes ahead of the status word, the first class winning, so that
  // the decision there takes one flag. The group is in place five words or more before the status
  // word, and the flag follows it two cycles later.
  logic link_local, control_hit;
  logic [2:0] class_hits;
  punt_class_t control_class;

  assign class_hits = punt_enable & {link_local, protocol == 8'd103, protocol == 8'd2};

  always_ff @(posedge clock) begin
    control_hit <= class_hits != '0;
    if (class_hits[PUNT_CONTROL_IGMP]) control_class <= PUNT_CLASS_IGMP;
    else if (class_hits[PUNT_CONTROL_PIM]) control_class <= PUNT_CLASS_PIM;
    else control_class <= PUNT_CLASS_LINK_LOCAL;
  end

  // status word checks, in the order of the specification
  count_kind_t mac_kind, parser_kind;
  logic mac_good, candidate, control;

  logic status_overflow, status_too_long, status_rx_error, status_runt, status_fcs_error;
  length_t status_length;

  assign status = in_word.data;
  assign status_overflow = status.overflow;
  assign status_too_long = status.too_long;
  assign status_rx_error = status.rx_error;
  assign status_runt = status.runt;
  assign status_fcs_error = status.fcs_error;
  assign status_length = status.length;

  always_comb begin
    mac_good = 1'b0;
    if (status_overflow) mac_kind = COUNT_RX_OVERFLOW;
    else if (status_too_long || oversize) mac_kind = COUNT_RX_TOO_LONG;
    else if (status_rx_error) mac_kind = COUNT_RX_ERROR;
    else if (status_runt || words < word_count_t'(MINIMUM_WORDS)) mac_kind = COUNT_RX_RUNT;
    else if (status_fcs_error) mac_kind = COUNT_RX_FCS_ERROR;
    else begin
      mac_kind = COUNT_RX_GOOD;
      mac_good = 1'b1;
    end

    candidate = 1'b0;
    control = 1'b0;
    if (!type_ok) parser_kind = COUNT_RX_NOT_MULTICAST;
    else if (!version_ok || ihl < 4'd5) parser_kind = COUNT_RX_HEADER_ERROR;
    else if (total_length < {10'd0, ihl, 2'd0} || length_over) parser_kind = COUNT_RX_HEADER_ERROR;
    else if (!checksum_ok) parser_kind = COUNT_RX_HEADER_ERROR;
    else if (!group_ok) parser_kind = COUNT_RX_NOT_MULTICAST;
    else if (control_hit) begin
      parser_kind = COUNT_RX_NO_BUFFER;
      control = mac_good && enabled;
    end else if (ttl < 8'd2) parser_kind = COUNT_RX_TTL_EXPIRED;
    else begin
      parser_kind = COUNT_RX_NO_BUFFER;
      candidate = mac_good && enabled;
    end
  end

  // counter events, one a cycle
  logic [1:0] event_step;
  logic events_done, finish_done, abort_done, handed_over;

  logic [1:0] event_next;
  logic event_valid;
  count_kind_t event_kind, punt_kind;
  length_t event_amount;

  // punt answer, its outcome kept from the cycle of the handshake
  logic punt_answered, punt_refused;
  punt_outcome_t punt_answer;

  always_comb
    case (punt_answer)
      PUNT_TAKEN: punt_kind = COUNT_PUNT_FRAMES;
      PUNT_REFUSED_POLICED: punt_kind = COUNT_PUNT_POLICED;
      default: punt_kind = COUNT_PUNT_DROPS;
    endcase

  always_comb begin
    event_valid = 1'b0;
    event_kind = final_mac_kind;
    event_amount = length_t'(1);
    events_done = 1'b1;
    event_next = event_step;
    if (state == FINISH && final_enabled)
      case (event_step)
        2'd0: begin
          event_valid = 1'b1;
          events_done = !final_good;
          event_next = final_good ? 2'd1 : 2'd3;
        end
        2'd1: begin
          event_valid = 1'b1;
          event_kind = COUNT_RX_BYTES;
          event_amount = final_length;
          // Let a kept control frame through as well. Its answer sets handed_over no earlier than
          // step 2, so the frame still ends after its punt event.
          events_done = final_forward && final_resolved;
          event_next = 2'd2;
        end
        2'd2: begin
          event_valid = final_resolved && (final_drop || punt_answered);
          event_kind = punt_answered ? punt_kind : final_candidate ? COUNT_RX_NO_BUFFER : final_parser_kind;
          events_done = final_resolved;
          if (final_resolved && (final_drop || !final_control || punt_answered)) event_next = 2'd3;
        end
        default: ;
      endcase
    if (abort_done && in_frame) begin
      event_valid = 1'b1;
      event_kind = COUNT_RX_ABORTED;
    end
  end

  // The counter block sits far from the parser, so every event leaves from a register, a cycle
  // after it is decided. A short frame event needs RECEIVE and every other event FINISH or ABORT,
  // so the two never meet.
  always_ff @(posedge clock) begin
    count_valid <= event_valid || (take_short && frame_enabled);
    count_kind <= take_short ? mac_kind : event_kind;
    count_amount <= take_short ? length_t'(1) : event_amount;
    if (reset) count_valid <= 1'b0;
  end

  // lookup request, punt offer and chain abort
  assign request_valid = state == FINISH && final_lookup && !no_buffer && final_resolved && !handed_over;

  logic abort_offer, punt_offer;

  assign abort_offer = ((state == FINISH && ((final_drop && final_resolved) || punt_refused)) || state == ABORT) &&
                       !alloc_valid && !out_full && !quarter_pending && !allocated_none && !handed_over;

  // A control frame waits like an abort until every quarter of its chain has been granted, tail
  // included, because the punt engine can read its last row a few cycles after the hand-off.
  assign punt_offer = state == FINISH && final_control && !no_buffer && final_resolved && !tail_pending &&
                      !alloc_valid && !out_full && !quarter_pending && !allocated_none && !handed_over &&
                      !punt_answered;

  // offer the punt from a register, as the abort
  always_ff @(posedge clock)
    if (reset) punt_valid <= 1'b0;
    else punt_valid <= punt_offer && !(punt_valid && punt_ready);

  always_ff @(posedge clock)
    if (punt_valid) punt_answer <= punt_outcome;

  // Offer the abort from a register, a cycle after its condition holds, so that the round trip
  // through the refcount manager's arbiter starts at a flip-flop. The condition stays true until
  // the handshake, because no cell, quarter or state change can come in FINISH or ABORT first.
  always_ff @(posedge clock)
    if (reset) abort_valid <= 1'b0;
    else abort_valid <= abort_offer && !(abort_valid && abort_ready);
  assign abort_head = head;
  assign abort_cells = allocated;

  always_comb begin
    request_context = '0;
    request_context.key = {source, group};
    request_context.head = head;
    request_context.cells = allocated;
    request_context.length = final_stored_length;
    request_context.port = port_t'(PORT);
    request_context.vlan = final_vlan;
    request_context.vlan_tagged = frame_tagged;
    request_context.ttl = ttl;
    request_context.ip_length = total_length;
  end

  always_comb begin
    punt_request.head = head;
    punt_request.cells = allocated;
    punt_request.length = final_stored_length;
    punt_request.vlan = final_vlan;
    punt_request.vlan_tagged = frame_tagged;
    punt_request.punt_class = final_class;
  end

  // A frame ends only from handed_over, never in the cycle of the handshake, so that the lookup,
  // refcount and punt readies reach no register but handed_over, punt_answered and the valids.
  assign finish_done = state == FINISH && events_done && !out_full && !tail_pending &&
                       (handed_over || (final_drop && final_resolved && allocated_none));
  assign abort_done = state == ABORT && !alloc_valid && !out_full && (allocated_none || handed_over);

  // A cell given and a chain ended, the only two moves of the cell count
  logic cell_given, chain_cleared;

  assign cell_given = alloc_valid && alloc_ready && !alloc_empty;
  assign chain_cleared = finish_done || abort_done;

  // Keep the empty-chain flag in a register of its own, so that the compare behind alloc_first
  // feeds the refcount manager alone. That compare is packed beside the register that takes
  // alloc_first in the middle of the die, and while the frame end also used it, every path
  // from allocated into state went there and back.
  always_ff @(posedge clock)
    if (reset || chain_cleared) allocated_none <= 1'b1;
    else if (cell_given) allocated_none <= 1'b0;

  // Keep allocated == cells_wanted in a register as well. The compare sat at the head of the frame
  // end, which clears most of the parser's registers, and made it the deepest logic of the core.
  always_ff @(posedge clock)
    if (reset || chain_cleared) cells_met <= 1'b1;
    else if (cell_due && !cell_given) cells_met <= 1'b0;
    else if (cell_given && !cell_due) cells_met <= cells_wanted == allocated + 1'b1;

  // main sequence
  always_ff @(posedge clock)
    if (reset) begin
      state <= RECEIVE;
      words <= '0;
      in_frame <= 1'b0;
      enabled <= 1'b0;
      oversize <= 1'b0;
      allocated <= '0;
      cells_wanted <= '0;
      no_buffer <= 1'b0;
      out_full <= 1'b0;
      tail_pending <= 1'b0;
      event_step <= '0;
      handed_over <= 1'b0;
      punt_answered <= 1'b0;
      punt_refused <= 1'b0;
      checksum_changed <= 1'b0;
      final_enabled <= 1'b0;
      final_good <= 1'b0;
      final_candidate <= 1'b0;
      final_lookup <= 1'b0;
      final_control <= 1'b0;
    end else begin
      checksum_changed <= pair_valid;

      // cell allocation answers
      if (alloc_valid && alloc_ready) begin
        if (alloc_empty) begin
          no_buffer <= 1'b1;
        end else begin
          current_cell <= alloc_cell;
          allocated <= allocated + 1'b1;
          if (allocated_none) head <= alloc_cell;
        end
      end

      // outgoing quarter written, or discarded when it can no longer be stored
      if (row_valid && row_ready) out_full <= 1'b0;
      else if (out_full && !row_offered && (!frame_storing || state == ABORT || (state == FINISH && final_drop)))
        out_full <= 1'b0;

      if (cell_due) cells_wanted <= cells_wanted + 1'b1;

      // data words
      if (take_data) begin
        if (!in_frame) enabled <= port_enable;
        in_frame <= 1'b1;
        if (words == word_count_t'(MAX_WORDS)) begin
          oversize <= 1'b1;
        end else if (!oversize) begin
          words <= words + 1'b1;
          if (position[0]) begin
            out_full <= 1'b1;
            out_cells <= cell_count_t'(words >> 4) + 1'b1;
            out_half <= words[3];
            out_quarter <= position[2:1];
            row_data <= {in_word.data, half_word};
          end else begin
            half_word <= in_word.data;
          end
        end
      end

      // Load the decision in every RECEIVE cycle and keep it through FINISH, so that the take,
      // and the port_lost and word_held inputs behind it, only move the state.
      if (state == RECEIVE) begin
        event_step <= '0;
        final_enabled <= enabled;
        final_good <= mac_good;
        final_candidate <= candidate || control;
        final_lookup <= candidate;
        final_control <= control;
        final_class <= control_class;
        final_mac_kind <= mac_kind;
        final_parser_kind <= parser_kind;
        final_length <= status_length;
        final_stored_length <= status_length - length_t'(FCS_BYTES);
        final_vlan <= frame_tagged && vid != '0 ? vid : pvid;
        tail_pending <= position != '0 && (candidate || control);
        tail_quarter <= position[2:1];
      end

      // status word of a frame with data
      if (take_status && !take_short) state <= FINISH;

      // request, abort or punt taken
      if ((request_valid && request_ready) || (abort_valid && abort_ready) ||
          (punt_valid && punt_ready && punt_outcome == PUNT_TAKEN))
        handed_over <= 1'b1;
      if (punt_valid && punt_ready) begin
        punt_answered <= 1'b1;
        punt_refused <= punt_outcome != PUNT_TAKEN;
      end

      // end of frame
      if (state == FINISH) begin
        event_step <= event_next;
        // Fill the rest of the last row, one quarter at a time, with the half register and the
        // status word as they stand, so that every quarter of the row is written for this frame.
        // No reader takes the words past the frame, because every read stops at the frame length.
        if (tail_pending && !out_full) begin
          tail_quarter <= tail_quarter + 1'b1;
          if (tail_quarter == 2'd3 || !final_forward) tail_pending <= 1'b0;
          if (final_forward) begin
            out_full <= 1'b1;
            out_cells <= cell_count_t'(words >> 4) + 1'b1;
            out_half <= words[3];
            out_quarter <= tail_quarter;
            row_data <= {in_word.data, half_word};
          end
        end
        if (finish_done) begin
          handed_over <= 1'b0;
          punt_answered <= 1'b0;
          punt_refused <= 1'b0;
          if (port_lost || word_held) state <= ABORT;
          else state <= RECEIVE;
          words <= '0;
          in_frame <= 1'b0;
          oversize <= 1'b0;
          allocated <= '0;
          cells_wanted <= '0;
          no_buffer <= 1'b0;
        end
      end

      // lost port or FIFO reset, release the partial frame
      if (state == RECEIVE && (port_lost || word_held)) state <= ABORT;
      if (abort_done) begin
        state <= HOLD;
        words <= '0;
        in_frame <= 1'b0;
        oversize <= 1'b0;
        allocated <= '0;
        cells_wanted <= '0;
        no_buffer <= 1'b0;
        handed_over <= 1'b0;
        punt_answered <= 1'b0;
        punt_refused <= 1'b0;
      end
      if (state == HOLD && !port_lost && !word_held) state <= RECEIVE;
    end

  // Header fields from the data words. They are cleared at the first word of the next frame
  // rather than at the end of this one, so that the lookup and abort readies, which end a frame,
  // reach none of these registers.
  always_ff @(posedge clock)
    if (reset || state == HOLD) begin
      frame_tagged <= 1'b0;
      type_ok <= 1'b0;
      version_ok <= 1'b0;
      mac_prefix_ok <= 1'b0;
      ihl <= '0;
      total_length <= '0;
      total_bound <= '0;
      ttl <= '0;
      protocol <= '0;
      header_open <= 1'b0;
      header_left <= '0;
      ip_position <= '0;
    end else if (take_data) begin
      case (words)
        word_count_t'(0): begin
          mac_prefix_ok <= in_bytes[0] == 8'h01 && in_bytes[1] == 8'h00 && in_bytes[2] == 8'h5E && !in_bytes[3][7];
          mac_low[22:16] <= in_bytes[3][6:0];
        end
        word_count_t'(1):
          mac_low[15:0] <= {in_bytes[0], in_bytes[1]};
        word_count_t'(3): begin
          frame_tagged <= tag_here;
          vid <= {in_bytes[2][3:0], in_bytes[3]};
          type_ok <= low_half == 16'h0800;
        end
        word_count_t'(4):
          if (frame_tagged) type_ok <= low_half == 16'h0800;
        default: ;
      endcase

      if (ip_start) begin
        version_ok <= in_bytes[2][7:4] == 4'd4;
        ihl <= in_bytes[2][3:0];
        header_left <= in_bytes[2][3:0] - 1'b1;
        header_open <= 1'b1;
        ip_position <= 3'd1;
      end else begin
        if (header_open) begin
          if (header_left == '0) header_open <= 1'b0;
          else header_left <= header_left - 1'b1;
        end
        if (ip_position != '0 && ip_position != '1) ip_position <= ip_position + 1'b1;
        case (ip_position)
          3'd1: begin
            total_length <= low_half;
            total_bound <= {1'b0, low_half} + (frame_tagged ? 17'd22 : 17'd18);
          end
          3'd2: begin
            ttl <= in_bytes[2];
            protocol <= in_bytes[3];
          end
          3'd3:
            source[31:16] <= high_half;
          3'd4: begin
            source[15:0] <= low_half;
            group[31:16] <= high_half;
          end
          3'd5:
            group[15:0] <= low_half;
          default: ;
        endcase
      end

      // clear what the last frame left, word 0 having set its own fields above
      if (!in_frame) begin
        frame_tagged <= 1'b0;
        type_ok <= 1'b0;
        version_ok <= 1'b0;
        ihl <= '0;
        total_length <= '0;
        total_bound <= '0;
        ttl <= '0;
        protocol <= '0;
        header_open <= 1'b0;
        header_left <= '0;
        ip_position <= '0;
      end
    end

  // accumulate the header checksum, folding the carries back in
  always_ff @(posedge clock)
    if (reset || state == HOLD || (take_data && !in_frame)) checksum_sum <= '0;
    else if (pair_valid) checksum_sum <= {2'd0, checksum_sum[15:0]} + {16'd0, checksum_sum[17:16]} + {1'b0, pair_sum};

  // results of the field checks, a cycle after their last input
  always_ff @(posedge clock) begin
    checksum_ok <= checksum_final == 16'hFFFF;
    group_ok <= mac_prefix_ok && group[31:28] == 4'hE && group[22:0] == mac_low;
    link_local <= group[31:8] == 24'hE00000;
  end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset) begin
      assert (allocated <= cell_count_t'(FRAME_CELLS_MAX)) else $error("ingress_parser: more than 24 cells");
      assert (!(out_full && allocated > out_cells)) else $error("ingress_parser: quarter behind its cell");
      assert (allocated <= cells_wanted) else $error("ingress_parser: more cells than words");
      assert (allocated_none == (allocated == '0))
        else $error("ingress_parser: empty-chain flag differs from allocated");
      assert (cells_met == (allocated == cells_wanted))
        else $error("ingress_parser: cell count flag differs from the counts");
      assert (!spare_valid || in_valid)
        else $error("ingress_parser: spare word waits behind an empty input register");
      assert (!out_full || in_frame) else $error("ingress_parser: quarter held outside a frame");
      assert (!abort_valid || abort_offer) else $error("ingress_parser: abort offered after its condition fell");
      assert (!(take_short && event_valid)) else $error("ingress_parser: short frame event meets another event");
      assert (!punt_valid || punt_offer) else $error("ingress_parser: punt offered after its condition fell");
      assert (!punt_ready || punt_valid) else $error("ingress_parser: punt answered without an offer");
      assert (!(abort_valid && punt_valid)) else $error("ingress_parser: abort and punt offered together");
      assert (!(finish_done && final_control && !no_buffer && !punt_answered))
        else $error("ingress_parser: control frame ended before its punt answer");
      assert (!punt_ready || punt_outcome == PUNT_TAKEN || punt_outcome == PUNT_REFUSED_POLICED ||
              punt_outcome == PUNT_REFUSED_DROPPED)
        else $error("ingress_parser: punt answer with an unknown outcome");
      assert (!(take_status && in_frame && words >= word_count_t'(MINIMUM_WORDS) &&
                link_local != (group[31:8] == 24'hE00000)))
        else $error("ingress_parser: link-local group compared before the group was written");
      assert (!(take_status && in_frame && words >= word_count_t'(MINIMUM_WORDS) &&
                length_over != (total_bound > {6'd0, status_length})))
        else $error("ingress_parser: length compared before total_bound was written");
    end
`endif

endmodule
