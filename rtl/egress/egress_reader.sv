// Egress reader and rewrite
module egress_reader
  import router_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic link_up,

  // bundle queue
  input  logic word_valid,
  output logic word_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bundle_t word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic word_flush,
  output logic busy,

  // record reads in this reader's slot
  output logic record_request,
  output logic record_epoch,
  output leg_t record_index,
  input  logic record_grant,
  input  logic record_response,
  input  logic record_tag_out,
  input  vlan_t record_vlan,
  input  outer_tag_t record_outer,
  input  logic [15:0] record_tpid,

  // cell buffer read port
  output logic row_valid,
  input  logic row_ready,
  output cell_t row_cell,
  output logic row_half,
  input  logic row_response,
  input  logic [ROW_BITS-1:0] row_data,
  input  logic [ROW_BITS/64-1:0] row_uncorrectable,

  // link table reads
  output logic link_valid,
  input  logic link_ready,
  output cell_t link_cell,
  input  logic link_response,
  input  cell_t link_next,

  // RELEASE
  output logic release_valid,
  input  logic release_ready,
  output cell_t release_head,
  output cell_count_t release_cells,
  output logic [3:0] release_copies,
  output logic release_epoch,

  // transmit FIFO
  output logic tx_valid,
  input  logic tx_ready,
  output tx_word_t tx_word,
  input  logic tx_held,
  input  logic [9:0] tx_level,

  // inject buffer, while granted
  input  logic inject_grant,
  input  logic inject_hold,
  input  logic [8:0] inject_words,
  input  logic [8:0] inject_penultimate,
  input  logic inject_single,
  input  logic [1:0] inject_last_bytes,
  output logic inject_read,
  output logic [8:0] inject_address,
  input  logic [31:0] inject_data,
  output logic inject_done_valid,
  output logic inject_done_dropped,
  output logic inject_done_cut,

  // counter events
  output logic sent_valid,
  output leg_t sent_interface,
  output logic [10:0] sent_bytes,
  output logic flushed_valid,
  output leg_t flushed_interface,
  input  logic flushed_ready,
  output logic aborted,
  output logic corrupted,
  output logic inject_sent_valid,
  output logic inject_dropped_valid
);

  localparam int ROW_WORDS = ROW_BITS / 32;
  localparam logic [15:0] TPID = 16'h8100;
  localparam int PADDED_BYTES = FRAME_MIN - FCS_BYTES;
  localparam int TX_FIFO_WORDS = 512;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    COPY,
    FINISH,
    FLUSH,
    INJECT
  } state_t;

  state_t state;

  // bundle word and its sizes
  cell_t head;
  cell_count_t cells;
  length_t length;
  logic epoch, arrived_tagged;
  logic [3:0] copies, copy;
  leg_t [GROUP_SLOTS-1:0] legs;
  logic [5:0] rows_total;
  logic [8:0] last_index;
  logic [1:0] last_bytes;

  // per-copy state
  logic [5:0] requested, received;
  logic started, finished, streaming, discarding, flush_rest, copy_corrupt;
  logic tag_out, push;
  vlan_t vlan;
  logic [31:0] outer_word;
  logic [15:0] new_checksum;
  logic first_row;

  // row buffers, one catching the response bus and one shifting words out
  logic [ROW_BITS-1:0] catch_data, shift_data;
  logic catch_valid, shift_valid;
  logic [8:0] word_index;

  // position of the word at the bottom of the shift register
  // at_insert holds that word while an added tag goes out, and at_outer makes the added tag the
  // outer one. A tagged arrival without tag_out gets the outer tag in place of its own tag.
  logic at_last, at_row_end, at_tag, at_outer, at_insert, at_strip, at_ttl, at_checksum;

  // link walk
  cell_t current_cell, next_cell;
  logic next_valid, link_pending;

  // register the link and the FIFO hold
  // Keep a copy of the link state here, registered from the same input as the queue's copy,
  // because that one sits by the fan-out. The reader and the queue then see a drop in the same
  // cycle. This copy holds the link up and not the link down, so that synthesis does not merge
  // the two flip-flops into one.
  logic link_seen, link_down, fifo_held;

  always_ff @(posedge clock)
    if (reset) link_seen <= 1'b0;
    else link_seen <= link_up;

  assign link_down = !link_seen;

  // The reader sees tx_held a cycle late. The FIFO's ready falls with the hold and stays low in
  // the cycle after it ends, so no word enters the FIFO meanwhile. A copy whose first word is
  // buffered in the first cycle of a hold is cut in the next cycle, before any word leaves.
  always_ff @(posedge clock)
    if (reset) fifo_held <= 1'b1;
    else fifo_held <= tx_held;

  assign word_ready = state == IDLE && !release_valid;
  assign busy = state != IDLE || tx_valid;

  // start a copy of the held bundle word
  logic start_copy;
  logic [3:0] start_index;

  // new checksum, RFC 1624 eqn. 3 with m' = m - 256
  function automatic logic [15:0] checksum_after_decrement(input logic [15:0] checksum);
    logic [16:0] sum;
    logic [15:0] folded;
    sum = {1'b0, ~checksum} + 17'h0FEFF;
    folded = sum[15:0] + 16'(sum[16]);
    return ~folded;
  endfunction

  // network-order 16-bit field from two bytes of a word
  function automatic logic [15:0] network_order(input logic [15:0] data);
    return {data[7:0], data[15:8]};
  endfunction

  // row request side
  logic [1:0] rows_held;
  logic [1:0] in_flight;
  logic row_wanted, row_load, even_row;
  cell_t wanted_cell;

  assign in_flight = 2'(requested - received);
  assign rows_held = 2'(catch_valid) + 2'(shift_valid);
  assign even_row = !requested[0];
  assign wanted_cell = requested == '0 ? head : even_row ? next_cell : current_cell;
  assign row_wanted = state == COPY && !discarding && requested != rows_total
                      && 3'(in_flight) + 3'(rows_held) < 3'd2
                      && (requested == '0 || !even_row || next_valid);
  assign row_load = row_wanted && (!row_valid || row_ready);

  // word side
  logic output_free, take_word, first_ready, consume, emit, emit_first, insert_now, strip_now;
  logic [31:0] rewritten;
  logic cut, ready_seen, inner_insert;
  logic [1:0] out_count;
  tx_word_t out_second, out_new;

  assign tx_valid = out_count != '0;
  assign output_free = out_count != 2'd2;
  assign insert_now = at_insert;
  assign inner_insert = tag_out && !arrived_tagged;
  assign strip_now = at_strip;
  assign take_word = streaming && shift_valid;

  // Keep a link drop until the word is done. The copies after the one being sent were visible
  // when the link went down, so they are flushed even if the link comes back before they start.
  // The flag is formed from link_up a cycle ahead, so that it equals the registered link down or
  // a drop kept since, and no gate sits between these flops and the start of a copy.
  logic flushing, flushing_next, start_blocked;

  assign flushing_next = !link_up || (state != IDLE && flushing);

  always_ff @(posedge clock)
    if (reset) begin
      flushing <= 1'b1;
      start_blocked <= 1'b1;
    end else begin
      flushing <= flushing_next;
      start_blocked <= flushing_next || tx_held;
    end

  // Start a copy only into an empty output buffer and while the FIFO took words in the last
  // cycle, so that a copy does not count as started while it waits behind a full FIFO.
  assign first_ready = !start_blocked && out_count == '0 && ready_seen;
  assign emit_first = take_word && !started && first_ready;
  assign emit = take_word && ((!started && first_ready) || (started && output_free && !strip_now));
  assign consume = take_word && ((!started && first_ready) || (started && output_free && !insert_now));

  // a transmit reset cuts a copy whose last word is not yet in the FIFO
  assign cut = state == COPY && started && !discarding && fifo_held && (!finished || tx_valid);

  always_comb begin
    rewritten = shift_data[31:0];
    if (arrived_tagged && at_tag)
      rewritten = {vlan[7:0], shift_data[23:20], vlan[11:8], shift_data[15:0]};
    if (at_ttl)
      rewritten[23:16] = shift_data[23:16] - 8'd1;
    if (at_checksum)
      rewritten[15:0] = {new_checksum[7:0], new_checksum[15:8]};
    if (insert_now)
      rewritten = {vlan[7:0], 4'd0, vlan[11:8], TPID[7:0], TPID[15:8]};
    if (at_outer)
      rewritten = outer_word;
  end

  // bytes on the wire, FCS included
  // Work out the size of a strip once per bundle word and the size of the copy when its record
  // arrives, off the path of the first word. A stored frame has at least 60 bytes, so only a
  // strip can need padding. Every other copy adds whole words, its FCS among them.
  logic [10:0] bytes_stripped, copy_bytes;
  logic [1:0] words_added;
  logic record_strips;

  always_ff @(posedge clock)
    bytes_stripped <= (length < 11'(PADDED_BYTES + 4) ? 11'(PADDED_BYTES) : length - 11'd4) + 11'(FCS_BYTES);

  assign words_added = 2'(record_tag_out) + 2'(record_outer.push) + 2'(!arrived_tagged);
  assign record_strips = arrived_tagged && !record_tag_out && !record_outer.push;

  // copy end
  logic copy_done;
  assign copy_done = state == COPY && requested == received && !row_valid && !link_valid && !link_pending
                     && (discarding || (finished && !tx_valid));

  // inject grant, taken once at a copy boundary
  // The engine drops the grant a few cycles after the answer, so the reader takes it on its rise
  // and not again while it stays high.
  logic grant_seen, grant_open, grant_parked, inject_resume, inject_withdraw;

  always_ff @(posedge clock)
    if (reset) begin
      grant_seen <= 1'b0;
      grant_open <= 1'b0;
      grant_parked <= 1'b0;
    end else begin
      grant_seen <= inject_grant;
      grant_open <= (inject_grant && !grant_seen) || (grant_open && state != INJECT) || (grant_parked && !inject_hold);
      grant_parked <= inject_withdraw || (grant_parked && inject_hold);
    end

  always_ff @(posedge clock)
    if (state != INJECT) inject_resume <= state != IDLE;

  // room in the FIFO for the whole inject frame
  logic [9:0] level_seen;
  logic [10:0] level_after;
  logic room;

  assign level_after = 11'(level_seen) + 11'(inject_words);

  always_ff @(posedge clock) begin
    level_seen <= tx_level;
    room <= level_after < 11'(TX_FIFO_WORDS);
  end

  // inject move, reads then a captured word then the output register, one word per cycle
  // The FIFO level comes from the MAC two registers late. Wait three cycles in INJECT before
  // trusting it, so that it counts the last word of the copy before, and ask for one word less
  // than the FIFO holds, because its registered ready needs two free words after an idle cycle.
  logic [1:0] settle;
  logic inject_moving, inject_started, read_last, data_valid, data_last;
  logic inject_word_valid, inject_word_first;
  tx_word_t inject_word;
  logic inject_start, inject_drop, inject_cut, inject_last_pop, inject_done, inject_clear;

  assign inject_start = state == INJECT && !inject_moving && settle == 2'd3 && room && !start_blocked && ready_seen
                        && !inject_hold;
  assign inject_drop = state == INJECT && !inject_started && start_blocked;
  assign inject_last_pop = state == INJECT && tx_valid && tx_ready && tx_word.last;
  assign inject_cut = state == INJECT && inject_started && fifo_held && !inject_last_pop;
  assign inject_done = inject_drop || inject_cut || inject_last_pop;

  // A record commit that starts to drain before the move puts the grant aside until the drain
  // ends, so that no inject frame enters the FIFO during the commit's wait.
  assign inject_withdraw = state == INJECT && !inject_moving && inject_hold && !start_blocked;
  assign inject_clear = state != INJECT || inject_done || inject_withdraw;

  always_ff @(posedge clock)
    if (reset || inject_clear) begin
      settle <= '0;
      inject_moving <= 1'b0;
      inject_started <= 1'b0;
      inject_read <= 1'b0;
      data_valid <= 1'b0;
      inject_word_valid <= 1'b0;
      inject_word_first <= 1'b0;
    end else begin
      if (settle != 2'd3) settle <= settle + 1'b1;

      // read from word 0 up, one address per cycle
      if (inject_start) begin
        inject_moving <= 1'b1;
        inject_read <= 1'b1;
        inject_address <= '0;
        read_last <= inject_single;
      end else if (inject_read) begin
        inject_address <= inject_address + 1'b1;
        read_last <= inject_address == inject_penultimate;
        if (read_last) inject_read <= 1'b0;
      end

      data_valid <= inject_read;
      data_last <= read_last;

      // Capture the buffer word with no logic in front, because it comes from the engine's EBR.
      // The first word decides the start, as for a copy.
      inject_word_valid <= data_valid;
      inject_word_first <= data_valid && !inject_started;
      if (data_valid) inject_started <= 1'b1;
      inject_word.data <= inject_data;
      inject_word.last <= data_last;
      inject_word.last_bytes <= data_last ? inject_last_bytes : 2'd3;
      inject_word.corrupt <= 1'b0;
    end

  // answer the engine and strobe the counters
  always_ff @(posedge clock)
    if (reset) begin
      inject_done_valid <= 1'b0;
      inject_done_dropped <= 1'b0;
      inject_done_cut <= 1'b0;
      inject_dropped_valid <= 1'b0;
      inject_sent_valid <= 1'b0;
    end else begin
      inject_done_valid <= inject_done;
      inject_done_dropped <= inject_drop;
      inject_done_cut <= inject_cut;
      inject_dropped_valid <= inject_drop;
      inject_sent_valid <= inject_word_valid && inject_word_first;
    end

  // bundle word and copy sequence
  assign start_copy = state == LOAD || (state == FINISH && !release_valid && !flush_rest && copy != copies - 4'd1);
  assign start_index = state == LOAD ? 4'd0 : copy + 4'd1;

  // Take the word straight from the queue RAM and work out its sizes a cycle later in LOAD,
  // because the EBR output leaves no time for an adder.
  always_ff @(posedge clock) begin
    if (state == IDLE && word_valid && word_ready) begin
      head <= word.head;
      cells <= word.cells;
      length <= word.length;
      epoch <= word.epoch;
      arrived_tagged <= word.ingress_tagged;
      copies <= word.copies;
      legs <= word.legs;
    end
    rows_total <= 6'((length + 11'd31) >> 5);
    last_index <= 9'((length + 11'd3) >> 2) - 9'd1;
    last_bytes <= 2'(length - 11'd1);
  end

  always_ff @(posedge clock)
    if (reset) begin
      state <= IDLE;
      copy <= '0;
      release_valid <= 1'b0;
      flushed_valid <= 1'b0;
    end else begin
      flushed_valid <= 1'b0;
      if (release_valid && release_ready) release_valid <= 1'b0;

      case (state)
        IDLE:
          if (word_valid && word_ready) begin
            copy <= '0;
            if (word_flush || link_down) begin
              state <= FLUSH;
              release_valid <= 1'b1;
              release_head <= word.head;
              release_cells <= word.cells;
              release_copies <= word.copies;
              release_epoch <= word.epoch;
            end else begin
              state <= LOAD;
            end
          end else if (grant_open) begin
            state <= INJECT;
          end

        // an inject goes ahead of the copy, which waits with its record read under way
        LOAD:
          if (grant_open) state <= INJECT;
          else state <= COPY;

        COPY:
          if (copy_done) state <= FINISH;

        // release the copy, or the copy and the rest of the word after a link went down
        FINISH:
          if (!release_valid) begin
            release_valid <= 1'b1;
            release_head <= head;
            release_cells <= cells;
            release_copies <= flush_rest ? copies - copy : 4'd1;
            release_epoch <= epoch;
            if (flush_rest) state <= FLUSH;
            else if (copy == copies - 4'd1) state <= IDLE;
            else begin
              if (grant_open) state <= INJECT;
              else state <= COPY;
              copy <= copy + 4'd1;
            end
          end

        // count every copy of the released word from the current one on, as the counters take them
        FLUSH:
          if (flushed_ready) begin
            flushed_valid <= 1'b1;
            flushed_interface <= legs[copy];
            copy <= copy + 4'd1;
            if (copy == copies - 4'd1) state <= IDLE;
          end

        INJECT:
          if (inject_done || inject_withdraw) begin
            if (inject_resume) state <= COPY;
            else state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end

  // record read for each copy
  logic record_in_flight;

  always_ff @(posedge clock)
    if (reset) begin
      record_request <= 1'b0;
      record_in_flight <= 1'b0;
    end else begin
      if (start_copy) begin
        record_request <= 1'b1;
        record_epoch <= epoch;
        record_index <= legs[start_index];
      end else if (record_grant) begin
        record_request <= 1'b0;
        record_in_flight <= 1'b1;
      end
      if (record_response) begin
        record_in_flight <= 1'b0;
        tag_out <= record_tag_out;
        vlan <= record_vlan;
        push <= record_outer.push;
        copy_bytes <= record_strips ? bytes_stripped : {length[10:2] + 9'(words_added), length[1:0]};
        outer_word <= {record_outer.outer_vid[7:0], record_outer.outer_pcp, 1'b0, record_outer.outer_vid[11:8],
                       record_tpid[7:0], record_tpid[15:8]};
      end
    end

  // row requests and the link walk
  always_ff @(posedge clock)
    if (reset) begin
      requested <= '0;
      received <= '0;
      row_valid <= 1'b0;
      link_valid <= 1'b0;
      link_pending <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (start_copy) begin
        requested <= '0;
        received <= '0;
        next_valid <= 1'b0;
      end

      if (row_valid && row_ready) row_valid <= 1'b0;
      if (row_load) begin
        row_valid <= 1'b1;
        row_cell <= wanted_cell;
        row_half <= requested[0];
        requested <= requested + 1'b1;
        if (even_row) begin
          current_cell <= wanted_cell;
          next_valid <= 1'b0;

          // ask for the following cell while this one is read
          if (requested + 6'd2 < rows_total) begin
            link_valid <= 1'b1;
            link_cell <= wanted_cell;
          end
        end
      end

      if (link_valid && link_ready) begin
        link_valid <= 1'b0;
        link_pending <= 1'b1;
      end
      if (link_response) begin
        link_pending <= 1'b0;
        next_valid <= 1'b1;
        next_cell <= link_next;
      end

      if (row_response) received <= received + 1'b1;
    end

  // new output word
  always_comb begin
    out_new.data = rewritten;
    out_new.last = consume && at_last;
    out_new.last_bytes = (consume && at_last) ? last_bytes : 2'd3;
    out_new.corrupt = consume && at_last && copy_corrupt;
  end

  // two-word output buffer, so that the FIFO's ready reaches no further than these registers
  logic pop_out;
  assign pop_out = tx_valid && tx_ready;

  always_ff @(posedge clock)
    if (reset) begin
      out_count <= '0;
      ready_seen <= 1'b0;
      corrupted <= 1'b0;
    end else begin
      ready_seen <= tx_ready;
      corrupted <= pop_out && tx_word.last && tx_word.corrupt;

      if (inject_word_valid)
        tx_word <= inject_word;
      else if (emit && (out_count == '0 || (out_count == 2'd1 && pop_out)))
        tx_word <= out_new;
      else if (pop_out)
        tx_word <= out_second;
      if (emit && out_count != '0 && !(out_count == 2'd1 && pop_out))
        out_second <= out_new;
      out_count <= out_count + 2'(emit) + 2'(inject_word_valid) - 2'(pop_out);

      // the FIFO is reset with the transmit domain, so the buffered words go with it
      if (cut || inject_cut) out_count <= '0;
    end

  // catch rows, move them to the shift register, and send words
  logic row_end;
  assign row_end = consume && (at_row_end || at_last);

  always_ff @(posedge clock)
    if (reset) begin
      catch_valid <= 1'b0;
      shift_valid <= 1'b0;
      started <= 1'b0;
      finished <= 1'b0;
      streaming <= 1'b0;
      discarding <= 1'b0;
      flush_rest <= 1'b0;
      copy_corrupt <= 1'b0;
      first_row <= 1'b0;
      word_index <= '0;
      sent_valid <= 1'b0;
      aborted <= 1'b0;
    end else begin
      sent_valid <= 1'b0;
      aborted <= 1'b0;

      if (start_copy) begin
        started <= 1'b0;
        finished <= 1'b0;
        streaming <= 1'b0;
        discarding <= 1'b0;
        flush_rest <= 1'b0;
        copy_corrupt <= 1'b0;
        first_row <= 1'b1;
        word_index <= '0;
      end

      // Flag the position of the next word one cycle ahead, so that no compare sits between
      // the FIFO's ready and the 256 shift register enables.
      if (start_copy) begin
        at_last <= 1'b0;
        at_row_end <= 1'b0;
        at_tag <= 1'b0;
        at_outer <= 1'b0;
        at_insert <= 1'b0;
        at_strip <= 1'b0;
        at_ttl <= 1'b0;
        at_checksum <= 1'b0;
      end else if (emit && insert_now) begin
        at_outer <= 1'b0;
        at_insert <= at_outer && inner_insert;
      end else if (consume) begin
        at_last <= word_index + 9'd1 == last_index;
        at_row_end <= word_index[2:0] + 3'd1 == 3'(ROW_WORDS - 1);
        at_tag <= word_index + 9'd1 == 9'd3;
        at_outer <= word_index + 9'd1 == 9'd3 && push;
        at_insert <= word_index + 9'd1 == 9'd3 && (push ? tag_out || !arrived_tagged : inner_insert);
        at_strip <= word_index + 9'd1 == 9'd3 && !push && !tag_out && arrived_tagged;
        at_ttl <= word_index + 9'd1 == (arrived_tagged ? 9'd6 : 9'd5);
        at_checksum <= word_index + 9'd1 == (arrived_tagged ? 9'd7 : 9'd6);
      end

      // move a caught row on when the shift register empties
      if (catch_valid && (!shift_valid || row_end)) begin
        shift_valid <= 1'b1;
        shift_data <= catch_data;
        catch_valid <= 1'b0;
        if (first_row) begin
          first_row <= 1'b0;
          new_checksum <= checksum_after_decrement(network_order(arrived_tagged ? catch_data[239:224] : catch_data[207:192]));
        end
      end else if (row_end) begin
        shift_valid <= 1'b0;
      end else if (consume) begin
        // Leave the top word in place, since no word above the row end is sent. Its flops then
        // load only with a new row, and the consume path reaches no reset on them.
        shift_data <= {shift_data[ROW_BITS-1:ROW_BITS-32], shift_data[ROW_BITS-1:32]};
      end

      if (row_response && !discarding) begin
        catch_valid <= 1'b1;
        catch_data <= row_data;
        if (row_uncorrectable != '0) copy_corrupt <= 1'b1;
      end

      // stream words once the record is in, until the last word or a discard
      if (record_response) streaming <= 1'b1;
      if (consume) begin
        word_index <= word_index + 1'b1;
        if (at_last) begin
          finished <= 1'b1;
          streaming <= 1'b0;
        end
      end

      if (emit_first) begin
        started <= 1'b1;
        sent_valid <= 1'b1;
        sent_interface <= legs[copy];
        sent_bytes <= copy_bytes;
      end

      // a link drop before the first word flushes the copy and the rest of its word
      if (take_word && !started && flushing) begin
        discarding <= 1'b1;
        streaming <= 1'b0;
        flush_rest <= 1'b1;
        catch_valid <= 1'b0;
        shift_valid <= 1'b0;
      end

      if (inject_cut) aborted <= 1'b1;

      // a transmit reset drops the rest of the copy, whose rows still in flight are ignored
      if (cut) begin
        discarding <= 1'b1;
        streaming <= 1'b0;
        aborted <= 1'b1;
        catch_valid <= 1'b0;
        shift_valid <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // the drop as the reader kept it before the flag was formed a cycle ahead
  logic down_kept;

  always @(posedge clock)
    if (reset) down_kept <= 1'b0;
    else down_kept <= state != IDLE && (down_kept || link_down);

  // words of the copy sent so far
  logic [9:0] words_sent;

  // cycles since the last word entered the FIFO, and inject words written
  logic [2:0] since_push;
  logic [8:0] inject_written;

  always @(posedge clock)
    if (reset || (tx_valid && tx_ready)) since_push <= '0;
    else if (since_push != 3'd7) since_push <= since_push + 3'd1;

  always @(posedge clock)
    if (reset || state != INJECT) inject_written <= '0;
    else if (tx_valid && tx_ready) inject_written <= inject_written + 9'd1;

  always @(posedge clock)
    if (reset || start_copy) words_sent <= '0;
    else if (emit) words_sent <= words_sent + 10'd1;

  // the credit count must keep the two row buffers from overflowing
  always @(posedge clock)
    if (!reset) begin
      if (row_response && !discarding)
        assert (!catch_valid || !shift_valid || row_end)
          else $error("egress_reader: row arrived with both row buffers full");
      assert (!(row_response && requested == received))
        else $error("egress_reader: row arrived that was not requested");
      assert (!(link_response && !link_pending))
        else $error("egress_reader: link arrived that was not requested");
      assert (!(record_response && !record_in_flight))
        else $error("egress_reader: record arrived that was not requested");
      if (state == IDLE && word_valid && word_ready)
        assert (word.copies != '0 && word.cells != '0) else $error("egress_reader: empty bundle word");
      if (state == COPY && shift_valid)
        assert (at_last == (word_index == last_index) && at_tag == (word_index == 9'd3))
          else $error("egress_reader: word position flags out of step");

      // added tags and the strip only at the word after the source address
      if (state == COPY && shift_valid) begin
        assert (!at_outer || (word_index == 9'd3 && push))
          else $error("egress_reader: outer tag flagged away from word 3 or without push");
        assert (!at_insert || (word_index == 9'd3 && (push || inner_insert)))
          else $error("egress_reader: insertion flagged away from word 3 or with nothing to add");
        assert (at_strip == (word_index == 9'd3 && !push && !tag_out && arrived_tagged))
          else $error("egress_reader: strip flag out of step");
      end

      // the last word leaves after exactly the words of the copy's shift
      if (emit && out_new.last)
        assert (words_sent == 10'(last_index) + 10'(tag_out) + 10'(push) - 10'(arrived_tagged))
          else $error("egress_reader: copy of %0d words sent as %0d", 10'(last_index) + 10'd1
                      + 10'(tag_out) + 10'(push) - 10'(arrived_tagged), words_sent + 10'd1);

      // the flags formed ahead must equal the link drop, the drop kept and the hold seen
      assert (flushing == (link_down || down_kept) && start_blocked == (flushing || fifo_held))
        else $error("egress_reader: flush or start flag out of step with the link and the hold");

      // an inject starts only on a level that counts every word written before it
      if (inject_start)
        assert (since_push >= 3'd3 && level_after <= 11'(TX_FIFO_WORDS - 1))
          else $error("egress_reader: inject started %0d cycles after a write with level %0d and %0d words",
                      since_push, level_seen, inject_words);

      // an inject owns the output path and the FIFO takes its words without a stall
      if (state == INJECT)
        assert (requested == received && !row_valid && !catch_valid && !shift_valid && !take_word)
          else $error("egress_reader: copy rows in flight during an inject");
      if (state == INJECT && !inject_started)
        assert (out_count == '0) else $error("egress_reader: copy words buffered at an inject's start");
      assert (!(state == INJECT && tx_valid && !tx_ready && !tx_held && !fifo_held))
        else $error("egress_reader: transmit FIFO full during an inject move");
      if (inject_last_pop)
        assert (inject_written + 9'd1 == inject_words)
          else $error("egress_reader: inject of %0d words written as %0d", inject_words, inject_written + 9'd1);

      // the engine hears one answer per grant, and the buffer is read only under the grant
      assert (!(inject_done_valid && !grant_seen)) else $error("egress_reader: inject answer without a grant");
      assert (!(inject_read && !grant_seen)) else $error("egress_reader: inject buffer read without a grant");
      assert (!(inject_sent_valid && sent_valid)) else $error("egress_reader: inject and copy sent together");

      // the late view of tx_held needs a FIFO that takes no word while held
      assert (!(tx_held && tx_ready))
        else $error("egress_reader: transmit FIFO ready while held");
      assert (!(fifo_held && tx_valid && tx_ready))
        else $error("egress_reader: word written into the transmit FIFO while its hold is seen");
    end
`endif

endmodule
