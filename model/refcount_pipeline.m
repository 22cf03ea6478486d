-- Refcount update pipeline

const
  CELL_COUNT : 3;
  PORT_COUNT : 2;
  FRAME_CELLS : 2;
  GROUP_SLOTS : 2;
  GROUP_COUNT : 3;
  LEG_COUNT : 3;
  QUEUE_LIMIT : 2;
  RECLAIM_DEPTH : 3;
  LOOKUP_DEPTH : 2;
  MARK_DEPTH : 3;
  DRAIN_LIMIT : 24;

  -- Requesters below ADMIT: the two egress ports, the parser, the lookup
  REQUESTERS : 4;
  PARSER_REQUESTER : 2;
  LOOKUP_REQUESTER : 3;

  -- Parser actions in a cycle
  WAIT : 0;
  GROW : 1;
  FINISH : 2;
  BREAK : 3;

  -- Lookup outcomes, 2 to 9 are hits
  NO_RESULT : 0;
  MISS : 1;
  OUTCOMES : 10;

  NO_TOGGLE : PORT_COUNT;

  -- The negative checks in model.mk flip these to show that the model fails.
  WRITE_BYPASS : true;
  RETIRED_BYPASS : true;
  EARLY_VISIBLE : false;

  -- A cell pushed in cycle w is granted from cycle w + GRANT_DELAY on, 1 to 3.
  GRANT_DELAY : 3;

type
  cell_t : scalarset(CELL_COUNT);
  port_t : 0..PORT_COUNT-1;
  toggle_t : 0..PORT_COUNT;
  requester_t : 0..REQUESTERS-1;
  length_t : 1..FRAME_CELLS;
  copies_t : 0..LEG_COUNT;
  word_copies_t : 1..GROUP_SLOTS;
  slot_count_t : 0..GROUP_SLOTS;
  group_t : 0..GROUP_COUNT-1;
  queue_index_t : 0..QUEUE_LIMIT;
  charge_t : 0..2 * LEG_COUNT * FRAME_CELLS;
  action_t : 0..3;
  outcome_t : 0..OUTCOMES-1;

  kind_t : enum { ADMIT, RELEASE, ABORT };
  owner_t : enum { FREE, FRAME, PACKET, RECLAIM };
  phase_t : enum { RECEIVING, LOOKUP, DISPATCH, ADMITTED };
  parser_state_t : enum { PARSER_IDLE, PARSER_RECEIVING, PARSER_ABORTING };
  reclaim_kind_t : enum { UNADMITTED, RELEASED };

  chain_t : record
    head : cell_t;
    cells : length_t;
  end;

  chain_queue_t : record
    entries : array [0..RECLAIM_DEPTH-1] of chain_t;
    size : 0..RECLAIM_DEPTH;
  end;

  request_t : record
    valid : boolean;
    head : cell_t;
    cells : length_t;
    amount : copies_t;
  end;

  modify_t : record
    valid : boolean;
    kind : kind_t;
    head : cell_t;
    cells : length_t;
    amount : copies_t;
    data : copies_t;
    collided : boolean;
  end;

  write_t : record
    valid : boolean;
    kind : kind_t;
    head : cell_t;
    cells : length_t;
    value : copies_t;
    zero : boolean;
  end;

  retired_t : record
    valid : boolean;
    head : cell_t;
    value : copies_t;
  end;

  word_t : record
    head : cell_t;
    cells : length_t;
    copies : word_copies_t;
  end;

  queue_t : record
    words : array [0..QUEUE_LIMIT-1] of word_t;
    size : queue_index_t;
    visible : queue_index_t;
    marks : array [0..MARK_DEPTH-1] of queue_index_t;
    mark_count : 0..MARK_DEPTH;
    link_up : boolean;
    flush_words : queue_index_t;
  end;

  reader_t : record
    busy : boolean;
    head : cell_t;
    cells : length_t;
    copies : word_copies_t;
    cell : cell_t;
    index : length_t;
    drop : boolean;
  end;

  parser_t : record
    state : parser_state_t;
    head : cell_t;
    last : cell_t;
    cells : length_t;
  end;

  dispatch_t : record
    busy : boolean;
    head : cell_t;
    cells : length_t;
    group : group_t;
    last_group : group_t;
    legs : array [group_t] of array [port_t] of slot_count_t;
    total : copies_t;
  end;

  walker_t : record
    busy : boolean;
    head : cell_t;
    cell : cell_t;
    left : length_t;
  end;

  hardware_t : record
    -- refcount manager tables
    count : array [cell_t] of copies_t;
    link : array [cell_t] of cell_t;
    free_list : array [0..CELL_COUNT-1] of cell_t;
    free_size : 0..CELL_COUNT;
    pushed_ago : array [1..2] of boolean;
    reclaim : array [reclaim_kind_t] of chain_queue_t;
    walker : walker_t;

    -- pipeline registers
    modify : modify_t;
    write : write_t;
    retired : retired_t;

    -- request registers, and the manager's holding register of each requester
    admit : request_t;
    release : array [port_t] of request_t;
    miss : request_t;
    held : array [requester_t] of request_t;

    -- datapath around the manager
    parser : parser_t;
    lookup : array [0..LOOKUP_DEPTH-1] of chain_t;
    lookup_size : 0..LOOKUP_DEPTH;
    dispatch : dispatch_t;
    queue : array [port_t] of queue_t;
    reader : array [port_t] of reader_t;
  end;

var
  hw : hardware_t;

  -- ghost state for the checks
  owner : array [cell_t] of owner_t;
  home : array [cell_t] of cell_t;
  phase : array [cell_t] of phase_t;
  length : array [cell_t] of length_t;

-- Idle registers

procedure clear_request(var request : request_t);
begin
  request.valid := false;
  undefine request.head;
  undefine request.cells;
  undefine request.amount;
end;

procedure set_request(var request : request_t; head : cell_t; cells : length_t;
                      amount : copies_t);
begin
  request.valid := true;
  request.head := head;
  request.cells := cells;
  request.amount := amount;
end;

procedure clear_parser(var p : parser_t);
begin
  p.state := PARSER_IDLE;
  undefine p.head;
  undefine p.last;
  undefine p.cells;
end;

procedure clear_reader(var r : reader_t);
begin
  r.busy := false;
  undefine r.head;
  undefine r.cells;
  undefine r.copies;
  undefine r.cell;
  undefine r.index;
  r.drop := false;
end;

procedure clear_dispatch(var d : dispatch_t);
begin
  d.busy := false;
  undefine d.head;
  undefine d.cells;
  undefine d.group;
  undefine d.last_group;
  undefine d.legs;
  undefine d.total;
end;

procedure clear_walker(var w : walker_t);
begin
  w.busy := false;
  undefine w.head;
  undefine w.cell;
  undefine w.left;
end;

procedure clear_modify(var m : modify_t);
begin
  m.valid := false;
  undefine m.kind;
  undefine m.head;
  undefine m.cells;
  undefine m.amount;
  undefine m.data;
  undefine m.collided;
end;

procedure clear_write(var w : write_t);
begin
  w.valid := false;
  undefine w.kind;
  undefine w.head;
  undefine w.cells;
  undefine w.value;
  undefine w.zero;
end;

procedure clear_retired(var r : retired_t);
begin
  r.valid := false;
  undefine r.head;
  undefine r.value;
end;

-- Ghost ownership

procedure set_chain_owner(head : cell_t; o : owner_t);
begin
  for c : cell_t do
    if owner[c] = FRAME | owner[c] = PACKET then
      if home[c] = head then
        owner[c] := o;
      endif;
    endif;
  end;
end;

procedure ghost_reclaim(head : cell_t; cells : length_t);
begin
  assert !isundefined(length[head]) & length[head] = cells
    "reclaim with a wrong cell count";
  set_chain_owner(head, RECLAIM);
  undefine phase[head];
  undefine length[head];
end;

function free_copies(c : cell_t) : 0..CELL_COUNT;
var n : 0..CELL_COUNT;
begin
  n := 0;
  for i : 0..CELL_COUNT-1 do
    if i < hw.free_size then
      if hw.free_list[i] = c then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- Count the cells at the tail of the free list that are too young to grant.
-- The walker pushes at most one cell a cycle, so the ages fit in two flags.
function recent_pushes() : 0..2;
var n : 0..2;
begin
  n := 0;
  for k : 1..2 do
    if k < GRANT_DELAY & hw.pushed_ago[k] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function all_free() : boolean;
begin
  return forall c : cell_t do owner[c] = FREE endforall;
end;

-- Egress charge in cells

function charge(q : port_t) : charge_t;
var n : charge_t;
begin
  n := 0;
  for i : 0..QUEUE_LIMIT-1 do
    if i < hw.queue[q].size then
      n := n + hw.queue[q].words[i].copies * hw.queue[q].words[i].cells;
    endif;
  end;
  if hw.reader[q].busy then
    n := n + hw.reader[q].copies * hw.reader[q].cells;
  endif;
  return n;
end;

-- Arbiter inputs

function offering(r : requester_t) : boolean;
begin
  if r < PARSER_REQUESTER then
    return hw.release[r].valid;
  elsif r = PARSER_REQUESTER then
    return hw.parser.state = PARSER_ABORTING;
  else
    return hw.miss.valid;
  endif;
end;

-- The arbiter sees only the holding registers.
function requesting(r : requester_t) : boolean;
begin
  return hw.held[r].valid;
end;

-- Grant a request only while its reclaim queue has room for it and for
-- every request in flight, because each of them can end a chain.
function credit_ok(kind : reclaim_kind_t) : boolean;
begin
  return hw.reclaim[kind].size + (hw.modify.valid ? 1 : 0) + (hw.write.valid ? 1 : 0)
         < RECLAIM_DEPTH;
end;

function eligible(r : requester_t) : boolean;
begin
  return requesting(r) & credit_ok((r < PARSER_REQUESTER) ? RELEASED : UNADMITTED);
end;

-- Copies per port and group of a lookup hit

procedure set_legs(var d : dispatch_t; outcome : outcome_t);
begin
  for g : group_t do
    for q : port_t do
      d.legs[g][q] := 0;
    end;
  end;
  d.last_group := 0;
  switch outcome
    case 2:
    case 3: d.legs[0][0] := 1;
    case 4: d.legs[0][1] := 1;
    case 5: d.legs[0][0] := 2;
    case 6: d.legs[0][1] := 2;
    case 7: d.legs[0][0] := 1; d.legs[0][1] := 1;
    case 8: d.legs[0][0] := 1; d.legs[0][1] := 1; d.legs[1][1] := 1;
            d.last_group := 1;
  else
    -- The middle group and the other slots go to ports outside the model,
    -- whose queues drop them.
    d.legs[0][1] := 1; d.legs[2][0] := 1;
    d.last_group := 2;
  endswitch;
end;

-- One clock cycle

procedure clock(action : action_t; outcome : outcome_t; pick : requester_t;
                toggle : toggle_t; stall0 : boolean; stall1 : boolean);
var next : hardware_t;
var stall : array [port_t] of boolean;

var granted : boolean;
var grant_kind : kind_t;
var grant_head : cell_t;
var grant_cells : length_t;
var grant_amount : copies_t;
var admit_granted : boolean;
var handed : array [requester_t] of boolean;

var base : copies_t;
var value : copies_t;
var retire : boolean;
var retire_head : cell_t;
var reclaim_push : boolean;
var reclaim_chain : chain_t;
var reclaim_kind : reclaim_kind_t;
var take_kind : reclaim_kind_t;

var offer : boolean;
var last_offer : boolean;
var wanted : slot_count_t;
var fit : charge_t;
var taken : array [port_t] of slot_count_t;
var total : copies_t;

var pop : array [port_t] of boolean;
var dropped : boolean;
var release_set : array [port_t] of boolean;
var new_word : word_t;
var size : queue_index_t;
var c : cell_t;

var walker_reads : boolean;
var walker_cell : cell_t;
var free_push : boolean;
var free_pop : boolean;
var free_count : 0..CELL_COUNT;
var link_written : boolean;
var link_cell : cell_t;
var lookup_count : 0..LOOKUP_DEPTH;

begin
  next := hw;
  stall[0] := stall0;
  stall[1] := stall1;

  -- GRANT stage

  cover "a request waits for reclaim credit"
    (hw.admit.valid & !credit_ok(UNADMITTED))
    | exists k : requester_t do requesting(k) & !eligible(k) endexists;
  cover "two ports request a release of one packet in the same cycle"
    hw.release[0].valid & hw.release[1].valid
    & hw.release[0].head = hw.release[1].head;

  granted := false;
  admit_granted := false;

  if hw.admit.valid & credit_ok(UNADMITTED) then
    granted := true;
    admit_granted := true;
    grant_kind := ADMIT;
    grant_head := hw.admit.head;
    grant_cells := hw.admit.cells;
    grant_amount := hw.admit.amount;
  elsif eligible(pick) then
    granted := true;
    grant_head := hw.held[pick].head;
    grant_cells := hw.held[pick].cells;
    grant_amount := hw.held[pick].amount;
    if pick < PARSER_REQUESTER then
      grant_kind := RELEASE;
    elsif pick = PARSER_REQUESTER then
      grant_kind := ABORT;
      assert !isundefined(phase[grant_head]) & phase[grant_head] = RECEIVING
        "ABORT of a frame not in reception";
    else
      grant_kind := ABORT;
      assert !isundefined(phase[grant_head]) & phase[grant_head] = LOOKUP
        "ABORT of a packet not in lookup";
    endif;
  endif;

  -- HOLD stage. A request moves into its holding register while that is
  -- empty, and the requester is free from then on.
  for r : requester_t do
    handed[r] := offering(r) & !hw.held[r].valid;
    if handed[r] then
      if r < PARSER_REQUESTER then
        next.held[r] := hw.release[r];
      elsif r = PARSER_REQUESTER then
        set_request(next.held[r], hw.parser.head, hw.parser.cells, 0);
      else
        next.held[r] := hw.miss;
      endif;
    elsif granted & pick = r & !admit_granted then
      clear_request(next.held[r]);
    endif;
  end;
  cover "a requester raises a request while its previous one is held"
    exists r : requester_t do offering(r) & hw.held[r].valid endexists;

  -- start the refcount read
  if granted then
    next.modify.valid := true;
    next.modify.kind := grant_kind;
    next.modify.head := grant_head;
    next.modify.cells := grant_cells;
    next.modify.amount := grant_amount;
    undefine next.modify.data;
    undefine next.modify.collided;
    if grant_kind = RELEASE then
      -- A read and a write of one address at the same edge on the two EBR
      -- ports return unknown data.
      next.modify.collided := hw.write.valid & hw.write.kind != ABORT
                              & hw.write.head = grant_head;
      if !next.modify.collided then
        next.modify.data := hw.count[grant_head];
      endif;
    endif;
  else
    clear_modify(next.modify);
  endif;

  -- MOD stage

  if hw.modify.valid then
    next.write.valid := true;
    next.write.kind := hw.modify.kind;
    next.write.head := hw.modify.head;
    next.write.cells := hw.modify.cells;
    undefine next.write.value;
    next.write.zero := true;

    if hw.modify.kind = ADMIT then
      next.write.value := hw.modify.amount;
      next.write.zero := hw.modify.amount = 0;

    elsif hw.modify.kind = RELEASE then
      -- take the newest count of this head
      cover "a RELEASE finds its head in both the write stage and the retired write"
        hw.write.valid & hw.write.kind != ABORT & hw.write.head = hw.modify.head
        & hw.retired.valid & hw.retired.head = hw.modify.head;
      if WRITE_BYPASS & hw.write.valid & hw.write.kind != ABORT
         & hw.write.head = hw.modify.head then
        base := hw.write.value;
        cover "a RELEASE takes its count from the write stage" true;
      elsif RETIRED_BYPASS & hw.retired.valid & hw.retired.head = hw.modify.head then
        base := hw.retired.value;
        cover "a RELEASE takes its count from the retired write" true;
      else
        assert !hw.modify.collided "refcount read collided with a write of the same head";
        base := hw.modify.data;
      endif;

      assert base >= hw.modify.amount "refcount underflow";
      value := base - hw.modify.amount;
      next.write.value := value;
      next.write.zero := value = 0;
    endif;
  else
    clear_write(next.write);
  endif;

  -- WR stage

  retire := false;
  reclaim_push := false;
  if hw.write.valid then
    if hw.write.kind != ABORT then
      next.count[hw.write.head] := hw.write.value;
      next.retired.valid := true;
      next.retired.head := hw.write.head;
      next.retired.value := hw.write.value;
    else
      clear_retired(next.retired);
    endif;

    if hw.write.kind = ADMIT then
      retire := true;
      retire_head := hw.write.head;
      assert !isundefined(phase[retire_head]) & phase[retire_head] = DISPATCH
        "ADMIT of a packet that is not in dispatch";
      phase[retire_head] := ADMITTED;
    endif;

    if hw.write.zero then
      reclaim_push := true;
      reclaim_kind := (hw.write.kind = RELEASE) ? RELEASED : UNADMITTED;
      reclaim_chain.head := hw.write.head;
      reclaim_chain.cells := hw.write.cells;
      ghost_reclaim(hw.write.head, hw.write.cells);
    endif;
  else
    clear_retired(next.retired);
  endif;

  -- Dispatch

  -- hold the last group while the previous ADMIT waits for its grant
  offer := hw.dispatch.busy;
  last_offer := false;
  for q : port_t do
    taken[q] := 0;
  end;
  if offer then
    last_offer := hw.dispatch.group = hw.dispatch.last_group;
    if last_offer & hw.admit.valid & !admit_granted then
      offer := false;
      last_offer := false;
    endif;
  endif;

  if offer then
    total := hw.dispatch.total;
    for q : port_t do
      wanted := hw.dispatch.legs[hw.dispatch.group][q];
      if wanted > 0 & hw.queue[q].link_up then
        fit := (QUEUE_LIMIT - charge(q)) / hw.dispatch.cells;
        taken[q] := (fit < wanted) ? fit : wanted;
        total := total + taken[q];
        cover "a word is admitted behind words queued before a drop"
          taken[q] > 0 & hw.queue[q].flush_words > 0;
      endif;
      cover "a link is down while a packet is dispatched over two groups"
        !hw.queue[q].link_up & hw.dispatch.group > 0
        & hw.queue[q].size > hw.queue[q].visible;
    end;

    if last_offer then
      set_request(next.admit, hw.dispatch.head, hw.dispatch.cells, total);
      cover "every copy of a packet is dropped" total = 0 & hw.dispatch.last_group > 0;
      clear_dispatch(next.dispatch);
    else
      next.dispatch.group := hw.dispatch.group + 1;
      next.dispatch.total := total;
    endif;
  endif;

  if admit_granted & !last_offer then
    clear_request(next.admit);
  endif;

  -- Egress ports

  for q : port_t do
    pop[q] := false;
    release_set[q] := false;

    -- Flush a copy due to start, with the rest of its word, when the link
    -- has dropped since the word was taken.
    dropped := !hw.queue[q].link_up | hw.reader[q].drop;
    if hw.reader[q].busy & !stall[q] & hw.reader[q].index = 1 & dropped then
      if !hw.release[q].valid | handed[q] then
        cover "the link is back when a copy of a dropped word is due"
          hw.queue[q].link_up;
        release_set[q] := true;
        set_request(next.release[q], hw.reader[q].head, hw.reader[q].cells,
                    hw.reader[q].copies);
        clear_reader(next.reader[q]);
      endif;

    -- read one cell, and release the copy after its last cell
    elsif hw.reader[q].busy & !stall[q]
       & (hw.reader[q].index < hw.reader[q].cells
          | !hw.release[q].valid | handed[q]) then
      c := hw.reader[q].cell;
      assert owner[c] = PACKET & home[c] = hw.reader[q].head
        "reader sees another packet's cell";

      if hw.reader[q].index < hw.reader[q].cells then
        next.reader[q].cell := hw.link[c];
        next.reader[q].index := hw.reader[q].index + 1;
      else
        release_set[q] := true;
        set_request(next.release[q], hw.reader[q].head, hw.reader[q].cells, 1);
        if hw.reader[q].copies = 1 then
          clear_reader(next.reader[q]);
        else
          next.reader[q].copies := hw.reader[q].copies - 1;
          next.reader[q].cell := hw.reader[q].head;
          next.reader[q].index := 1;
        endif;
      endif;
    endif;

    -- keep a drop until the reader is idle again
    if hw.reader[q].busy & next.reader[q].busy then
      next.reader[q].drop := dropped;
    endif;

    -- take the oldest visible word, into the reader or into a flush release
    if !hw.reader[q].busy & hw.queue[q].visible > 0 then
      if hw.queue[q].link_up & hw.queue[q].flush_words = 0 then
        pop[q] := true;
        next.reader[q].busy := true;
        next.reader[q].head := hw.queue[q].words[0].head;
        next.reader[q].cells := hw.queue[q].words[0].cells;
        next.reader[q].copies := hw.queue[q].words[0].copies;
        next.reader[q].cell := hw.queue[q].words[0].head;
        next.reader[q].index := 1;
        next.reader[q].drop := false;
      elsif !hw.release[q].valid | handed[q] then
        pop[q] := true;
        release_set[q] := true;
        set_request(next.release[q], hw.queue[q].words[0].head,
                    hw.queue[q].words[0].cells, hw.queue[q].words[0].copies);
        cover "a flush takes a word right after its count was written"
          hw.retired.valid & hw.retired.head = hw.queue[q].words[0].head;
        cover "a word queued before a drop is flushed after the link returns"
          hw.queue[q].link_up;
      endif;
    endif;

    if handed[q] & !release_set[q] then
      clear_request(next.release[q]);
    endif;

    -- shift out the popped word and append the offered one
    size := hw.queue[q].size;
    if pop[q] then
      for i : 0..QUEUE_LIMIT-1 do
        if i + 1 < size then
          next.queue[q].words[i] := hw.queue[q].words[i + 1];
        else
          undefine next.queue[q].words[i];
        endif;
      end;
      size := size - 1;
    endif;
    if taken[q] > 0 then
      assert size < QUEUE_LIMIT "queue word overflow";
      new_word.head := hw.dispatch.head;
      new_word.cells := hw.dispatch.cells;
      new_word.copies := taken[q];
      next.queue[q].words[size] := new_word;
      size := size + 1;
    endif;
    next.queue[q].size := size;

    -- move the visible limit and the marks
    next.queue[q].visible := hw.queue[q].visible - (pop[q] ? 1 : 0);
    if EARLY_VISIBLE then
      next.queue[q].visible := size;
    else
      for i : 0..MARK_DEPTH-1 do
        if i < hw.queue[q].mark_count then
          next.queue[q].marks[i] := hw.queue[q].marks[i] - (pop[q] ? 1 : 0);
        endif;
      end;

      if retire then
        assert hw.queue[q].mark_count > 0 "ADMIT retired with no mark";
        for i : 0..QUEUE_LIMIT-1 do
          if i >= next.queue[q].visible & i < next.queue[q].marks[0] then
            assert next.queue[q].words[i].head = retire_head
              "a retirement shows another packet's words";
          endif;
        end;
        next.queue[q].visible := next.queue[q].marks[0];
        for i : 0..MARK_DEPTH-1 do
          if i + 1 < hw.queue[q].mark_count then
            next.queue[q].marks[i] := next.queue[q].marks[i + 1];
          else
            undefine next.queue[q].marks[i];
          endif;
        end;
        next.queue[q].mark_count := hw.queue[q].mark_count - 1;
      endif;

      if last_offer then
        assert next.queue[q].mark_count < MARK_DEPTH "mark overflow";
        next.queue[q].marks[next.queue[q].mark_count] := size;
        next.queue[q].mark_count := next.queue[q].mark_count + 1;
      endif;
    endif;
    cover "a queue holds marks of two packets" next.queue[q].mark_count = 2;

    -- Count the words to flush. While the link is down that is every word,
    -- and after it comes up the count only falls, so later words are sent.
    if !hw.queue[q].link_up then
      next.queue[q].flush_words := size;
    elsif pop[q] & hw.queue[q].flush_words > 0 then
      next.queue[q].flush_words := hw.queue[q].flush_words - 1;
    endif;

    -- follow the link status
    if toggle = q then
      cover "a copy is being read when its link drops"
        hw.queue[q].link_up & hw.reader[q].busy;
      next.queue[q].link_up := !hw.queue[q].link_up;
    endif;
  end;

  -- Reclaim walker

  walker_reads := false;
  free_push := false;
  if hw.walker.busy then
    c := hw.walker.cell;
    assert owner[c] = RECLAIM & home[c] = hw.walker.head
      "RECLAIM of a cell outside the chain being reclaimed";
    assert free_copies(c) = 0 "cell pushed onto the free list twice";
    free_push := true;
    owner[c] := FREE;
    undefine home[c];
    undefine next.link[c];
    if hw.walker.left > 1 then
      walker_reads := true;
      walker_cell := c;
      next.walker.cell := hw.link[c];
      next.walker.left := hw.walker.left - 1;
    else
      clear_walker(next.walker);
    endif;
  endif;
  cover "a chain waits while the walker is busy" hw.walker.busy & reclaim_push;

  -- take the next chain in the cycle that pushes the last cell, and take
  -- chains that were never admitted before released ones
  if !next.walker.busy
     & (hw.reclaim[UNADMITTED].size > 0 | hw.reclaim[RELEASED].size > 0) then
    take_kind := (hw.reclaim[UNADMITTED].size > 0) ? UNADMITTED : RELEASED;
    next.walker.busy := true;
    next.walker.head := hw.reclaim[take_kind].entries[0].head;
    next.walker.cell := hw.reclaim[take_kind].entries[0].head;
    next.walker.left := hw.reclaim[take_kind].entries[0].cells;
    for i : 0..RECLAIM_DEPTH-1 do
      if i + 1 < hw.reclaim[take_kind].size then
        next.reclaim[take_kind].entries[i] := hw.reclaim[take_kind].entries[i + 1];
      else
        undefine next.reclaim[take_kind].entries[i];
      endif;
    end;
    next.reclaim[take_kind].size := hw.reclaim[take_kind].size - 1;
  endif;
  if reclaim_push then
    next.reclaim[reclaim_kind].entries[next.reclaim[reclaim_kind].size] := reclaim_chain;
    next.reclaim[reclaim_kind].size := next.reclaim[reclaim_kind].size + 1;
  endif;

  -- Ingress

  -- take a free cell that was pushed GRANT_DELAY or more cycles ago
  free_pop := false;
  link_written := false;
  if action = GROW then
    if hw.free_size > recent_pushes() then
      free_pop := true;
      c := hw.free_list[0];
      assert owner[c] = FREE "ALLOC of a cell that is not free";
      owner[c] := FRAME;
      cover "ALLOC pops while the walker pushes" free_push;

      if hw.parser.state = PARSER_IDLE then
        home[c] := c;
        phase[c] := RECEIVING;
        length[c] := 1;
        next.parser.state := PARSER_RECEIVING;
        next.parser.head := c;
        next.parser.last := c;
        next.parser.cells := 1;
      else
        home[c] := hw.parser.head;
        length[hw.parser.head] := hw.parser.cells + 1;
        link_written := true;
        link_cell := hw.parser.last;
        next.link[link_cell] := c;
        next.parser.last := c;
        next.parser.cells := hw.parser.cells + 1;
      endif;
    elsif hw.parser.state = PARSER_RECEIVING then
      cover "a frame meets an empty free list while a cell is in flight"
        hw.free_size > 0;
      cover "a frame meets an empty free list holding a cell pushed two cycles ago"
        hw.pushed_ago[2] & hw.free_size > (hw.pushed_ago[1] ? 1 : 0);
      next.parser.state := PARSER_ABORTING;
    endif;
  endif;

  if walker_reads & link_written then
    assert walker_cell != link_cell "link table read and write collide";
  endif;

  -- shift the free list
  free_count := hw.free_size;
  if free_pop then
    for i : 0..CELL_COUNT-1 do
      if i + 1 < free_count then
        next.free_list[i] := hw.free_list[i + 1];
      else
        undefine next.free_list[i];
      endif;
    end;
    free_count := free_count - 1;
  endif;
  if free_push then
    next.free_list[free_count] := hw.walker.cell;
    free_count := free_count + 1;
  endif;
  next.free_size := free_count;
  next.pushed_ago[2] := hw.pushed_ago[1];
  next.pushed_ago[1] := free_push;

  -- resolve the oldest lookup
  if handed[LOOKUP_REQUESTER] then
    clear_request(next.miss);
  endif;
  lookup_count := hw.lookup_size;
  if outcome != NO_RESULT then
    if outcome = MISS then
      set_request(next.miss, hw.lookup[0].head, hw.lookup[0].cells, 0);
    else
      phase[hw.lookup[0].head] := DISPATCH;
      next.dispatch.busy := true;
      next.dispatch.head := hw.lookup[0].head;
      next.dispatch.cells := hw.lookup[0].cells;
      next.dispatch.group := 0;
      next.dispatch.total := 0;
      set_legs(next.dispatch, outcome);
    endif;
    for i : 0..LOOKUP_DEPTH-1 do
      if i + 1 < lookup_count then
        next.lookup[i] := hw.lookup[i + 1];
      else
        undefine next.lookup[i];
      endif;
    end;
    lookup_count := lookup_count - 1;
  endif;

  -- end or abort the frame
  if action = FINISH then
    next.lookup[lookup_count].head := hw.parser.head;
    next.lookup[lookup_count].cells := hw.parser.cells;
    lookup_count := lookup_count + 1;
    set_chain_owner(hw.parser.head, PACKET);
    phase[hw.parser.head] := LOOKUP;
    clear_parser(next.parser);
  elsif action = BREAK then
    next.parser.state := PARSER_ABORTING;
  endif;
  if handed[PARSER_REQUESTER] then
    clear_parser(next.parser);
  endif;
  next.lookup_size := lookup_count;

  hw := next;
end;

-- Inputs allowed in a cycle

function action_ok(a : action_t) : boolean;
begin
  switch hw.parser.state
    case PARSER_IDLE:
      return a = WAIT | a = GROW;
    case PARSER_RECEIVING:
      return (a != GROW | hw.parser.cells < FRAME_CELLS)
             & (a != FINISH | hw.lookup_size < LOOKUP_DEPTH);
  else
    return a = WAIT;
  endswitch;
end;

function outcome_ok(o : outcome_t) : boolean;
begin
  if hw.lookup_size = 0 then
    return o = NO_RESULT;
  elsif o = MISS then
    return !hw.miss.valid;
  elsif o > MISS then
    return !hw.dispatch.busy;
  else
    return true;
  endif;
end;

-- The round robin is modelled as a free choice among the waiting
-- requesters, which covers every order that it can grant in.
function pick_ok(pick : requester_t) : boolean;
begin
  if (hw.admit.valid & credit_ok(UNADMITTED))
     | !exists k : requester_t do eligible(k) endexists then
    return pick = 0;
  else
    return eligible(pick);
  endif;
end;

startstate
begin
  for c : cell_t do
    hw.count[c] := 0;
    undefine hw.link[c];
    owner[c] := FREE;
    undefine home[c];
    undefine phase[c];
    undefine length[c];
  end;

  undefine hw.free_list;
  hw.free_size := 0;
  for c : cell_t do
    hw.free_list[hw.free_size] := c;
    hw.free_size := hw.free_size + 1;
  end;
  hw.pushed_ago[1] := false;
  hw.pushed_ago[2] := false;
  for k : reclaim_kind_t do
    undefine hw.reclaim[k].entries;
    hw.reclaim[k].size := 0;
  end;
  clear_walker(hw.walker);

  clear_modify(hw.modify);
  clear_write(hw.write);
  clear_retired(hw.retired);
  clear_request(hw.admit);
  clear_request(hw.miss);
  for r : requester_t do
    clear_request(hw.held[r]);
  end;

  clear_parser(hw.parser);
  undefine hw.lookup;
  hw.lookup_size := 0;
  clear_dispatch(hw.dispatch);
  for q : port_t do
    clear_request(hw.release[q]);
    undefine hw.queue[q].words;
    hw.queue[q].size := 0;
    hw.queue[q].visible := 0;
    undefine hw.queue[q].marks;
    hw.queue[q].mark_count := 0;
    hw.queue[q].link_up := true;
    hw.queue[q].flush_words := 0;
    clear_reader(hw.reader[q]);
  end;
end;

-- The inputs are the ingress traffic, the SRAM result, the arbiter choice,
-- the link status and the read-port slots that each egress reader loses to
-- the other seven ports.
ruleset action : action_t; outcome : outcome_t; pick : requester_t;
        toggle : toggle_t; stall0 : boolean; stall1 : boolean do
  rule "clock"
    action_ok(action) & outcome_ok(outcome) & pick_ok(pick)
    & (!stall0 | hw.reader[0].busy) & (!stall1 | hw.reader[1].busy)
  ==>
  begin
    clock(action, outcome, pick, toggle, stall0, stall1);
  end;
end;

-- Run the drain on the state and put the state back afterwards, so that
-- the check stores no extra states. Every drain cycle is also a cycle of
-- the "clock" rule, so the invariants are checked along the way.
rule "traffic stops"
  !all_free()
==>
var saved : hardware_t;
var saved_owner : array [cell_t] of owner_t;
var saved_home : array [cell_t] of cell_t;
var saved_phase : array [cell_t] of phase_t;
var saved_length : array [cell_t] of length_t;
var cycles : 0..DRAIN_LIMIT;
var action : action_t;
var outcome : outcome_t;
var pick : requester_t;
begin
  saved := hw;
  saved_owner := owner;
  saved_home := home;
  saved_phase := phase;
  saved_length := length;

  cycles := 0;
  while !all_free() & cycles < DRAIN_LIMIT do
    -- end the frame, miss every lookup and grant the lowest eligible requester
    action := WAIT;
    if hw.parser.state = PARSER_RECEIVING & hw.lookup_size < LOOKUP_DEPTH then
      action := FINISH;
    endif;
    outcome := NO_RESULT;
    if hw.lookup_size > 0 & !hw.miss.valid then
      outcome := MISS;
    endif;
    pick := 0;
    for k : requester_t do
      if eligible(REQUESTERS - 1 - k) then
        pick := REQUESTERS - 1 - k;
      endif;
    end;

    clock(action, outcome, pick, NO_TOGGLE, false, false);
    cycles := cycles + 1;
  end;
  assert all_free() "a cell is not back on the free list DRAIN_LIMIT cycles after traffic stops";

  hw := saved;
  owner := saved_owner;
  home := saved_home;
  phase := saved_phase;
  length := saved_length;
end;

-- Checks

invariant "every free cell is on the free list exactly once"
  forall c : cell_t do
    free_copies(c) = ((owner[c] = FREE) ? 1 : 0)
  endforall;

-- Walk a live chain through the link table.
function chain_intact(head : cell_t) : boolean;
var c : cell_t;
var members : 0..CELL_COUNT;
begin
  if isundefined(length[head]) then return false; endif;
  c := head;
  for i : 1..FRAME_CELLS do
    if i <= length[head] then
      if owner[c] != FRAME & owner[c] != PACKET then return false; endif;
      if home[c] != head then return false; endif;
      if i < length[head] then
        if isundefined(hw.link[c]) then return false; endif;
        c := hw.link[c];
      endif;
    endif;
  end;
  members := 0;
  for d : cell_t do
    if owner[d] = FRAME | owner[d] = PACKET then
      if home[d] = head then
        members := members + 1;
      endif;
    endif;
  end;
  return members = length[head];
end;

invariant "every live chain is linked exactly through its own cells"
  forall h : cell_t do
    isundefined(phase[h]) | chain_intact(h)
  endforall;

invariant "a frame in reception owns its cells and a stored packet owns its own"
  forall c : cell_t do
    (owner[c] = FRAME -> phase[home[c]] = RECEIVING)
    & (owner[c] = PACKET -> (!isundefined(phase[home[c]]) & phase[home[c]] != RECEIVING))
  endforall;

function held(head : cell_t) : boolean;
begin
  return !isundefined(phase[head]) & (phase[head] = DISPATCH | phase[head] = ADMITTED);
end;

invariant "a queued, read or released copy refers to a packet that is still held"
  forall q : port_t do
    (forall i : 0..QUEUE_LIMIT-1 do
       i >= hw.queue[q].size | held(hw.queue[q].words[i].head)
     endforall)
    & (!hw.reader[q].busy | held(hw.reader[q].head))
    & (!hw.release[q].valid | held(hw.release[q].head))
    & (!hw.held[q].valid | held(hw.held[q].head))
  endforall;

invariant "an idle refcount entry holds zero"
  forall h : cell_t do
    (!isundefined(phase[h]) & phase[h] = ADMITTED) | hw.count[h] = 0
  endforall;
