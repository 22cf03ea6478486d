// Cell refcount manager
module refcount_manager
  import router_pkg::*;
#(
  parameter int RECLAIM_DEPTH = 16
) (
  input  logic clock,
  input  logic reset,
  output logic ready,
  output logic [CELL_BITS-1:0] free_cells,

  input  logic [PORTS-1:0] alloc_valid,
  output logic [PORTS-1:0] alloc_ready,
  input  logic [PORTS-1:0] alloc_first,
  input  cell_t [PORTS-1:0] alloc_previous,
  output cell_t alloc_cell,
  output logic alloc_empty,

  input  logic admit_valid,
  output logic admit_ready,
  input  cell_t admit_head,
  input  cell_count_t admit_cells,
  input  logic [5:0] admit_copies,
  output logic admit_retired,
  output cell_t admit_retired_head,

  input  logic [PORTS-1:0] release_valid,
  output logic [PORTS-1:0] release_ready,
  input  cell_t [PORTS-1:0] release_head,
  input  cell_count_t [PORTS-1:0] release_cells,
  input  logic [PORTS-1:0][3:0] release_copies,
  output logic [PORTS-1:0][8:0] charge_return,

  input  logic [PORTS-1:0] abort_valid,
  output logic [PORTS-1:0] abort_ready,
  input  cell_t [PORTS-1:0] abort_head,
  input  cell_count_t [PORTS-1:0] abort_cells,

  input  logic miss_valid,
  output logic miss_ready,
  input  cell_t miss_head,
  input  cell_count_t miss_cells,

  input  logic [PORTS-1:0] link_valid,
  output logic [PORTS-1:0] link_ready,
  input  cell_t [PORTS-1:0] link_cell,
  output logic [PORTS-1:0] link_response_valid,
  output cell_t link_response_next,

  input  logic punt_link_valid,
  output logic punt_link_ready,
  input  cell_t punt_link_cell,
  output logic punt_link_response_valid,

  input  logic punt_release_valid,
  output logic punt_release_ready,
  input  cell_t punt_release_head,
  input  cell_count_t punt_release_cells
);

  localparam int LEVEL_BITS = $clog2(RECLAIM_DEPTH + 1);

  typedef logic [5:0] copies_t;
  typedef logic [7:0] charge_t;
  typedef enum logic [1:0] {
    KIND_ADMIT,
    KIND_RELEASE,
    KIND_ABORT
  } kind_t;

  // chain waiting for the walker, with the charge that its end returns
  typedef struct packed {
    cell_t head;
    cell_count_t cells;
    port_t port;
    charge_t charge;
  } chain_t;

  // start-up sweep
  logic sweeping;
  cell_t sweep_cell;

  always_ff @(posedge clock)
    if (reset) begin
      sweeping <= 1'b1;
      sweep_cell <= '0;
    end else if (sweeping) begin
      sweep_cell <= sweep_cell + 1'b1;
      if (sweep_cell == cell_t'(CELLS - 1)) sweeping <= 1'b0;
    end

  assign ready = !sweeping;

  // Give the punt engine one fixed slot in PUNT_SLOT_CYCLES on the link read port and one on the
  // request stage, half a period apart. Each slot flag is registered in the cycle before its slot
  // from the engine's held request, so each arbiter's enable gains one flop and no requester.
  localparam int SLOT_BITS = $clog2(PUNT_SLOT_CYCLES);
  localparam int LINK_SLOT_PHASE = 0;
  localparam int REQUEST_SLOT_PHASE = PUNT_SLOT_CYCLES / 2;

  logic [SLOT_BITS-1:0] slot_count;

  always_ff @(posedge clock)
    if (reset) slot_count <= '0;
    else slot_count <= slot_count + 1'b1;

  // pipeline registers
  logic select_valid;
  kind_t select_kind;
  cell_t select_head;
  cell_count_t select_cells;
  copies_t select_amount;
  port_t select_port;

  logic modify_valid;
  kind_t modify_kind;
  cell_t modify_head;
  cell_count_t modify_cells;
  copies_t modify_amount;
  port_t modify_port;

  logic write_valid;
  kind_t write_kind;
  cell_t write_head;
  cell_count_t write_cells;
  copies_t write_value;
  logic write_zero;
  port_t write_port;
  charge_t write_charge;

  copies_t retired_value;

  // reclaim queues, chains that were never admitted ahead of released ones
  logic unadmitted_push;
  logic released_push;
  logic unadmitted_pop;
  logic released_pop;
  chain_t write_chain;
  chain_t unadmitted_head;
  chain_t released_head;
  logic [LEVEL_BITS-1:0] unadmitted_level;
  logic [LEVEL_BITS-1:0] released_level;

  assign write_chain = {write_head, write_cells, write_port, write_charge};
  assign unadmitted_push = write_valid && write_zero && write_kind != KIND_RELEASE;
  assign released_push = write_valid && write_zero && write_kind == KIND_RELEASE;

  chain_queue #(.WIDTH($bits(chain_t)), .DEPTH(RECLAIM_DEPTH)) unadmitted_queue (
    .clock, .reset, .push(unadmitted_push), .push_data(write_chain), .pop(unadmitted_pop),
    .head(unadmitted_head), .level(unadmitted_level));

  chain_queue #(.WIDTH($bits(chain_t)), .DEPTH(RECLAIM_DEPTH)) released_queue (
    .clock, .reset, .push(released_push), .push_data(write_chain), .pop(released_pop),
    .head(released_head), .level(released_level));

  // Grant only while each reclaim queue has room for every request in flight. The compares
  // are registered a cycle early, so that the grant waits on one LUT only, and the walker's
  // pop enters only the last gate of each compare.
  logic [LEVEL_BITS-1:0] unadmitted_in_flight;
  logic [LEVEL_BITS-1:0] released_in_flight;
  logic room_for_one;
  logic room_for_two;
  logic credit;

  assign unadmitted_in_flight = unadmitted_level + LEVEL_BITS'(unadmitted_push) + LEVEL_BITS'(select_valid)
                                + LEVEL_BITS'(modify_valid);
  assign released_in_flight = released_level + LEVEL_BITS'(released_push) + LEVEL_BITS'(select_valid)
                              + LEVEL_BITS'(modify_valid);

  always_ff @(posedge clock) begin
    room_for_one <= (unadmitted_in_flight < LEVEL_BITS'(RECLAIM_DEPTH)
                     || (unadmitted_pop && unadmitted_in_flight == LEVEL_BITS'(RECLAIM_DEPTH)))
                    && (released_in_flight < LEVEL_BITS'(RECLAIM_DEPTH)
                        || (released_pop && released_in_flight == LEVEL_BITS'(RECLAIM_DEPTH)));
    room_for_two <= (unadmitted_in_flight < LEVEL_BITS'(RECLAIM_DEPTH - 1)
                     || (unadmitted_pop && unadmitted_in_flight == LEVEL_BITS'(RECLAIM_DEPTH - 1)))
                    && (released_in_flight < LEVEL_BITS'(RECLAIM_DEPTH - 1)
                        || (released_pop && released_in_flight == LEVEL_BITS'(RECLAIM_DEPTH - 1)));
  end

  assign credit = select_valid ? room_for_two : room_for_one;

  // HOLD, one entry per release, parser abort and lookup requester
  localparam int REQUESTERS = 2 * PORTS + 1;

  logic [REQUESTERS-1:0] offered;
  logic [REQUESTERS-1:0] taken;
  logic [REQUESTERS-1:0] held;
  logic [REQUESTERS-1:0] open;
  logic [REQUESTERS-1:0] held_next;
  cell_t [REQUESTERS-1:0] offered_head;
  cell_count_t [REQUESTERS-1:0] offered_cells;
  cell_t [REQUESTERS-1:0] held_head;
  cell_count_t [REQUESTERS-1:0] held_cells;
  logic [PORTS-1:0][3:0] held_copies;
  logic ready_next;

  assign offered = {miss_valid, abort_valid, release_valid};
  assign offered_head = {miss_head, abort_head, release_head};
  assign offered_cells = {miss_cells, abort_cells, release_cells};
  assign taken = offered & open;

  // The ready of every requester is a flop that waits on no grant of the same cycle. The
  // granted entry is masked from the arbiter in READ, while READ selects its payload, and
  // emptied at the end of READ, so its ready rises two cycles after the grant.
  assign release_ready = open[PORTS-1:0];
  assign abort_ready = open[PORTS +: PORTS];
  assign miss_ready = open[2*PORTS];

  assign ready_next = !reset && (!sweeping || sweep_cell == cell_t'(CELLS - 1));

  // GRANT, ADMIT first, then round-robin over the held releases, parser aborts and the lookup
  logic [REQUESTERS-1:0] requests;
  logic [REQUESTERS-1:0] grants;
  logic [REQUESTERS-1:0] selected;
  logic admit_granted;
  logic grant_valid;

  // An ADMIT with copies never ends a chain, so it goes ahead without credit. That keeps
  // the walker out of the path from dispatch to the words becoming visible.
  assign requests = held & ~selected;
  assign admit_granted = ready && admit_valid && (credit || admit_copies != '0);

  // The engine's release is served in its slot under the same credit rule and behind ADMIT, and
  // otherwise waits for the next slot.
  logic punt_release_held;
  logic punt_release_held_next;
  logic punt_release_open;
  logic punt_release_slot;
  logic punt_release_granted;
  logic punt_release_selected;
  cell_t punt_release_held_head;
  cell_count_t punt_release_held_cells;

  assign punt_release_ready = punt_release_open;
  assign punt_release_held_next = (punt_release_held && !punt_release_selected)
                                  || (punt_release_valid && punt_release_open);
  assign punt_release_granted = punt_release_slot && ready && credit && !admit_valid;

  always_ff @(posedge clock) begin
    if (punt_release_valid && punt_release_open) begin
      punt_release_held_head <= punt_release_head;
      punt_release_held_cells <= punt_release_cells;
    end
    punt_release_held <= punt_release_held_next;
    punt_release_open <= !punt_release_held_next && ready_next;
    punt_release_slot <= slot_count == SLOT_BITS'(REQUEST_SLOT_PHASE - 1) && punt_release_held_next;
    if (reset) begin
      punt_release_held <= 1'b0;
      punt_release_open <= 1'b0;
      punt_release_slot <= 1'b0;
    end
  end

  buffer_arbiter #(.REQUESTERS(REQUESTERS), .KEEP_PREFIXES(1'b1)) request_arbiter (
    .clock, .reset, .request(requests), .enable(ready && credit && !admit_valid && !punt_release_slot),
    .grant(grants));

  assign admit_ready = admit_granted;
  assign grant_valid = admit_granted || grants != '0 || punt_release_granted;
  assign held_next = (held & ~selected) | taken;

  always_ff @(posedge clock) begin
    for (int index = 0; index < REQUESTERS; index++)
      if (taken[index]) begin
        held_head[index] <= offered_head[index];
        held_cells[index] <= offered_cells[index];
      end
    for (int port = 0; port < PORTS; port++)
      if (taken[port]) held_copies[port] <= release_copies[port];
    held <= held_next;
    open <= ~held_next & {REQUESTERS{ready_next}};
    if (reset) begin
      held <= '0;
      open <= '0;
    end
  end

  // Register the grant, and mux the held payload in the next cycle. The arbiter alone
  // fills the grant cycle, and the mux then feeds the table address.
  logic selected_admit;

  cell_t captured_admit_head;
  cell_count_t captured_admit_cells;
  copies_t captured_admit_copies;

  always_ff @(posedge clock) begin
    select_valid <= grant_valid;
    selected_admit <= admit_granted;
    selected <= grants;
    punt_release_selected <= punt_release_granted;
    captured_admit_head <= admit_head;
    captured_admit_cells <= admit_cells;
    captured_admit_copies <= admit_copies;
    if (reset) begin
      select_valid <= 1'b0;
      selected_admit <= 1'b0;
      selected <= '0;
      punt_release_selected <= 1'b0;
    end
  end

  // READ, select the granted request
  always_comb begin
    if (selected_admit) select_kind = KIND_ADMIT;
    else if (selected[PORTS-1:0] != '0) select_kind = KIND_RELEASE;
    else select_kind = KIND_ABORT;

    select_head = (captured_admit_head & {CELL_BITS{selected_admit}})
                  | (punt_release_held_head & {CELL_BITS{punt_release_selected}});
    select_cells = (captured_admit_cells & {$bits(cell_count_t){selected_admit}})
                   | (punt_release_held_cells & {$bits(cell_count_t){punt_release_selected}});
    select_amount = captured_admit_copies & {$bits(copies_t){selected_admit}};
    select_port = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      select_head = select_head | (held_head[index] & {CELL_BITS{selected[index]}});
      select_cells = select_cells | (held_cells[index] & {$bits(cell_count_t){selected[index]}});
    end
    for (int port = 0; port < PORTS; port++) begin
      select_amount = select_amount | (copies_t'(held_copies[port]) & {$bits(copies_t){selected[port]}});
      select_port = select_port | (port_t'(port) & {$bits(port_t){selected[port]}});
    end
  end

  // refcount table
  (* no_rw_check *) copies_t count_memory [CELLS];
  copies_t count_read;
  logic count_write_enable;
  cell_t count_write_address;
  copies_t count_write_data;

  always_ff @(posedge clock)
    if (count_write_enable) count_memory[count_write_address] <= count_write_data;

  // Leave a read and a write of one head at the same edge undefined. The retired
  // bypass covers it, and simulation returns junk there to prove that.
  always_ff @(posedge clock) begin
    count_read <= count_memory[select_head];
`ifndef SYNTHESIS
    if (count_write_enable && count_write_address == select_head) count_read <= copies_t'($urandom);
`endif
  end

  // Multiply by shifts and adds, because a 4 x 5 bit product is not worth a DSP block.
  function automatic charge_t charge_of(input logic [3:0] copies, input cell_count_t cells);
    charge_t product;
    product = '0;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (copies[bit_index]) product = product + (charge_t'(cells) << bit_index);
    return product;
  endfunction

  // READ to MOD. Every compare, difference and select that does not need the table output
  // is prepared a cycle early, because the EBR output alone takes half the cycle.
  logic bypass_write;
  logic bypass_retired;
  logic use_write;
  logic use_read;
  copies_t settled_value;
  logic settled_zero;

  always_ff @(posedge clock) begin
    logic write_match;
    logic retired_match;
    write_match = modify_valid && modify_kind != KIND_ABORT && modify_head == select_head;
    retired_match = write_valid && write_kind != KIND_ABORT && write_head == select_head;

    modify_valid <= select_valid;
    modify_kind <= select_kind;
    modify_head <= select_head;
    modify_cells <= select_cells;
    modify_amount <= select_amount;
    modify_port <= select_port;
    bypass_write <= write_match;
    bypass_retired <= !write_match && retired_match;

    // results that are known now: ADMIT, ABORT, and a release from the retired count
    use_write <= select_kind == KIND_RELEASE && write_match;
    use_read <= select_kind == KIND_RELEASE && !write_match && !retired_match;
    if (select_kind == KIND_ADMIT) begin
      settled_value <= select_amount;
      settled_zero <= select_amount == '0;
    end else begin
      settled_value <= write_value - select_amount;
      settled_zero <= select_kind == KIND_ABORT || write_value == select_amount;
    end
    if (reset) modify_valid <= 1'b0;
  end

  // MOD, from the newest count of the head
  copies_t base;
  copies_t value;
  logic zero;

  always_comb begin
    if (bypass_write) base = write_value;
    else if (bypass_retired) base = retired_value;
    else base = count_read;

    if (use_read) value = count_read - modify_amount;
    else if (use_write) value = write_value - modify_amount;
    else value = settled_value;

    if (use_read) zero = ~|(count_read ^ modify_amount);
    else if (use_write) zero = ~|(write_value ^ modify_amount);
    else zero = settled_zero;
  end

  always_ff @(posedge clock) begin
    write_valid <= modify_valid;
    write_kind <= modify_kind;
    write_head <= modify_head;
    write_cells <= modify_cells;
    write_value <= value;
    write_zero <= zero;
    write_port <= modify_port;
    write_charge <= modify_kind == KIND_RELEASE ? charge_of(modify_amount[3:0], modify_cells) : '0;
    if (reset) write_valid <= 1'b0;
  end

  // WR, the sweep clears every count before the first request
  always_comb begin
    count_write_enable = sweeping || (write_valid && write_kind != KIND_ABORT);
    count_write_address = sweeping ? sweep_cell : write_head;
    count_write_data = sweeping ? '0 : write_value;
  end

  always_ff @(posedge clock)
    retired_value <= write_value;

  assign admit_retired = write_valid && write_kind == KIND_ADMIT;
  assign admit_retired_head = write_head;

  // link table, port A for ALLOC writes and reader reads, port B for the walker
  logic link_write_enable;
  cell_t link_write_address;
  cell_t link_write_data;
  cell_t port_a_address;
  cell_t walk_read_address;
  cell_t walk_read_data;
  cell_t reader_read_address;
  cell_t reader_read_data;

  (* no_rw_check *) cell_t link_memory [CELLS];

  assign port_a_address = link_write_enable ? link_write_address : reader_read_address;

  always_ff @(posedge clock) begin
    if (link_write_enable) link_memory[port_a_address] <= link_write_data;
    reader_read_data <= link_memory[port_a_address];
  end

  always_ff @(posedge clock)
    walk_read_data <= link_memory[walk_read_address];

  // Free list, 4,096 x 12 in three EBRs, read ahead into three registers. The next cell to hand
  // out always waits in a register, and the RAM read that refills the registers is started from
  // flops alone, so no ALLOC grant reaches the RAM in its own cycle. Three registers keep one
  // ALLOC per cycle going, because a read lands two cycles after it starts.
  localparam int AHEAD = 3;

  logic free_push;
  cell_t free_push_cell;
  logic free_poppable;
  logic free_pop;
  cell_t free_head;
  logic [CELL_BITS:0] free_level;
  logic free_arriving;
  cell_t free_arriving_cell;
  logic [CELL_BITS:0] free_stored;
  cell_t [AHEAD-1:0] ahead_cell;
  logic [1:0] ahead_count;
  logic [1:0] ahead_take;
  logic [1:0] ahead_fill;

  if (1) begin : free_list
    logic [CELL_BITS:0] write_pointer;
    logic [CELL_BITS:0] read_pointer;
    logic fetch;

    // read while a cell waits in the RAM and the registers have room for it and the one arriving
    assign fetch = write_pointer != read_pointer && 3'(ahead_count) + 3'(free_arriving) < 3'(AHEAD);
    assign free_stored = write_pointer - read_pointer;

    always_ff @(posedge clock) begin
      if (free_push) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      free_arriving <= fetch;
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        free_arriving <= 1'b0;
      end
    end

    sdp_ram #(.WIDTH(CELL_BITS), .DEPTH(1 << CELL_BITS), .NO_RW_CHECK(1'b1)) storage (
      .write_clock(clock), .write_enable(free_push), .write_address(write_pointer[CELL_BITS-1:0]),
      .write_data(free_push_cell),
      .read_clock(clock), .read_enable(fetch), .read_address(read_pointer[CELL_BITS-1:0]),
      .read_data(free_arriving_cell));
  end

  // fill and take the read-ahead registers in order
  always_ff @(posedge clock) begin
    if (free_arriving) begin
      ahead_cell[ahead_fill] <= free_arriving_cell;
      ahead_fill <= ahead_fill == 2'(AHEAD - 1) ? '0 : ahead_fill + 1'b1;
    end
    if (free_pop) ahead_take <= ahead_take == 2'(AHEAD - 1) ? '0 : ahead_take + 1'b1;
    ahead_count <= ahead_count + 2'(free_arriving) - 2'(free_pop);
    if (reset) begin
      ahead_count <= '0;
      ahead_take <= '0;
      ahead_fill <= '0;
    end
  end

  assign free_poppable = ahead_count != '0;
  assign free_head = ahead_cell[ahead_take];
  assign free_level = free_stored + (CELL_BITS + 1)'(free_arriving) + (CELL_BITS + 1)'(ahead_count);
  assign free_cells = free_level[CELL_BITS-1:0];

  // walker, one cell per cycle, the next chain taken as the last cell goes back
  logic walker_busy;
  logic walker_first;
  logic walker_last;
  cell_t walker_head;
  port_t walker_port;
  charge_t walker_charge;
  cell_count_t walker_left;
  chain_t chosen;
  cell_t walker_cell;
  logic walker_take;

  assign walker_last = walker_busy && walker_left == cell_count_t'(1);
  assign walker_take = !walker_busy || walker_last;
  assign unadmitted_pop = walker_take && unadmitted_level != '0;
  assign released_pop = walker_take && unadmitted_level == '0 && released_level != '0;
  assign chosen = unadmitted_pop ? unadmitted_head : released_head;
  assign walker_cell = walker_first ? walker_head : walk_read_data;
  assign walk_read_address = walker_cell;

  always_ff @(posedge clock) begin
    if (walker_busy) begin
      walker_first <= 1'b0;
      walker_left <= walker_left - 1'b1;
      if (walker_last) walker_busy <= 1'b0;
    end
    if (unadmitted_pop || released_pop) begin
      walker_busy <= 1'b1;
      walker_first <= 1'b1;
      walker_head <= chosen.head;
      walker_port <= chosen.port;
      walker_charge <= chosen.charge;
      walker_left <= chosen.cells;
    end
    if (reset) walker_busy <= 1'b0;
  end

  assign free_push = sweeping || walker_busy;
  assign free_push_cell = sweeping ? sweep_cell : walker_cell;

  // return each release's charge, at WR unless it freed the chain, else after the walk
  always_ff @(posedge clock)
    for (int port = 0; port < PORTS; port++) begin
      logic [8:0] returned;
      returned = '0;
      if (write_valid && write_kind == KIND_RELEASE && !write_zero && write_port == port_t'(port))
        returned = returned + 9'(write_charge);
      if (walker_last && walker_port == port_t'(port))
        returned = returned + 9'(walker_charge);
      charge_return[port] <= reset ? '0 : returned;
    end

  // The engine's link read takes port A in its slot. ALLOC grants wait for that one cycle, so
  // that no ALLOC link write lands on port A beside it and the slot is never lost.
  logic punt_link_held;
  logic punt_link_held_next;
  logic punt_link_open;
  logic punt_link_slot;
  logic punt_link_granted;
  logic punt_link_selected;
  cell_t punt_link_held_cell;

  assign punt_link_ready = punt_link_open;
  assign punt_link_held_next = (punt_link_held && !punt_link_granted) || (punt_link_valid && punt_link_open);
  assign punt_link_granted = punt_link_slot && ready;

  always_ff @(posedge clock) begin
    if (punt_link_valid && punt_link_open) punt_link_held_cell <= punt_link_cell;
    punt_link_held <= punt_link_held_next;
    punt_link_open <= !punt_link_held_next && ready_next;
    punt_link_slot <= slot_count == SLOT_BITS'(LINK_SLOT_PHASE - 1) && punt_link_held_next;
    if (reset) begin
      punt_link_held <= 1'b0;
      punt_link_open <= 1'b0;
      punt_link_slot <= 1'b0;
    end
  end

  // ALLOC, requests registered, one grant per cycle, answers from flops two cycles on
  logic [PORTS-1:0] alloc_asking;
  logic [PORTS-1:0] alloc_asking_first;
  logic [PORTS-1:0] alloc_answer;
  logic [PORTS-1:0] alloc_grant;
  logic [PORTS-1:0] alloc_refused;
  logic alloc_linked;

  // Mask the parser that is answered in this cycle, because its request ends at this edge.
  always_ff @(posedge clock) begin
    alloc_asking <= alloc_valid & ~alloc_answer;
    alloc_asking_first <= alloc_first;
    if (reset) alloc_asking <= '0;
  end

  buffer_arbiter #(.REQUESTERS(PORTS)) alloc_arbiter (
    .clock, .reset, .request(alloc_asking & ~alloc_answer), .enable(ready && free_poppable && !punt_link_slot),
    .grant(alloc_grant));

  // refuse every request at once while the list is empty, so that the parser drops its frame
  assign alloc_refused = alloc_asking & ~alloc_answer & {PORTS{ready && !free_poppable}};
  // Take from the read-ahead registers whenever the arbiter has a request to grant, so that the
  // count and the take index do not wait for the arbiter's priority.
  assign free_pop = ready && free_poppable && !punt_link_slot && (alloc_asking & ~alloc_answer) != '0;
  assign alloc_linked = (alloc_grant & ~alloc_asking_first) != '0;

  always_ff @(posedge clock) begin
    alloc_answer <= alloc_grant | alloc_refused;
    alloc_empty <= alloc_refused != '0;
    alloc_cell <= free_head;
    if (reset) alloc_answer <= '0;
  end

  assign alloc_ready = alloc_answer;

  // Write the link in the cycle of the answer, one cycle after the grant. Nothing reads the
  // link of a cell in reception that early.
  always_ff @(posedge clock) begin
    cell_t previous;
    previous = '0;
    for (int port = 0; port < PORTS; port++)
      previous = previous | (alloc_previous[port] & {CELL_BITS{alloc_grant[port]}});
    link_write_enable <= alloc_linked;
    link_write_address <= previous;
    link_write_data <= free_head;
    if (reset) link_write_enable <= 1'b0;
  end

  // link reads for the readers, one held request per reader
  logic [PORTS-1:0] link_held;
  logic [PORTS-1:0] link_open;
  logic [PORTS-1:0] link_held_next;
  logic [PORTS-1:0] link_grant;
  logic [PORTS-1:0] link_selected;
  cell_t [PORTS-1:0] link_held_cell;

  assign link_ready = link_open;
  assign link_held_next = (link_held & ~link_grant) | (link_valid & link_open);

  always_ff @(posedge clock) begin
    for (int port = 0; port < PORTS; port++)
      if (link_valid[port] && link_open[port]) link_held_cell[port] <= link_cell[port];
    link_held <= link_held_next;
    link_open <= ~link_held_next & {PORTS{ready_next}};
    if (reset) begin
      link_held <= '0;
      link_open <= '0;
    end
  end

  // Give port A to the ALLOC link write. No reader is granted while a linked ALLOC can be
  // granted, because both would land on port A in the next cycle. The test looks at the
  // registered requests and not at the ALLOC grant, to keep the two arbiters in series off
  // the path to the readers' ready.
  logic link_enable;

  assign link_enable = ready && !punt_link_slot
                       && !(free_poppable && (alloc_asking & ~alloc_answer & ~alloc_asking_first) != '0);

  buffer_arbiter #(.REQUESTERS(PORTS)) link_arbiter (
    .clock, .reset, .request(link_held), .enable(link_enable), .grant(link_grant));

  always_ff @(posedge clock) begin
    link_selected <= link_grant;
    link_response_valid <= link_selected;
    punt_link_selected <= punt_link_granted;
    punt_link_response_valid <= punt_link_selected;
    if (reset) begin
      link_selected <= '0;
      link_response_valid <= '0;
      punt_link_selected <= 1'b0;
      punt_link_response_valid <= 1'b0;
    end
  end

  always_comb begin
    reader_read_address = punt_link_held_cell & {CELL_BITS{punt_link_selected}};
    for (int port = 0; port < PORTS; port++)
      reader_read_address = reader_read_address | (link_held_cell[port] & {CELL_BITS{link_selected[port]}});
  end

  assign link_response_next = reader_read_data;

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset && !sweeping) begin
      if (modify_valid && modify_kind == KIND_RELEASE)
        assert (base >= modify_amount)
        else $error("refcount_manager: refcount of head %0d underflows", modify_head);
      if (walker_busy && !walker_last && link_write_enable)
        assert (link_write_address != walker_cell)
        else $error("refcount_manager: link of cell %0d read by the walker as it is written", walker_cell);
      assert (free_pop == (alloc_grant != '0))
      else $error("refcount_manager: free list taken %0d with ALLOC grant %b", free_pop, alloc_grant);
      assert ((link_selected == '0 && !punt_link_selected) || !link_write_enable)
      else $error("refcount_manager: a link read and an ALLOC write meet on port A");
      if (punt_link_slot)
        assert (slot_count == SLOT_BITS'(LINK_SLOT_PHASE) && link_grant == '0 && alloc_grant == '0)
        else $error("refcount_manager: punt link slot at count %0d with grants %b %b", slot_count, link_grant,
                    alloc_grant);
      if (punt_release_granted)
        assert (slot_count == SLOT_BITS'(REQUEST_SLOT_PHASE) && grants == '0 && !admit_granted)
        else $error("refcount_manager: punt release granted at count %0d beside grant %b", slot_count, grants);
      assert (free_level <= (CELL_BITS + 1)'(CELLS))
      else $error("refcount_manager: %0d cells on the free list", free_level);
    end
`endif

endmodule
