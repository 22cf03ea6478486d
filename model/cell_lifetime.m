-- Cell lifetime messages

const
  CELL_COUNT : 3;
  PORT_COUNT : 2;
  FRAME_CELLS : 2;
  GROUP_SLOTS : 2;
  LEG_COUNT : 3;
  QUEUE_LIMIT : 2;
  RECLAIM_DEPTH : 1;
  LOOKUP_DEPTH : 2;
  HANDOFF_DEPTH : 2;
  PUNT_CHARGE_LIMIT : 2;

  -- The negative checks in model.mk flip these to show the model can fail.
  EARLY_VISIBLE : false;
  KEEP_QUEUE_DROP : true;
  KEEP_READER_DROP : true;
  PUNT_WAITS_FOR_GRANT : true;
  RESET_CLEARS_PUNT : true;

type
  cell_t : scalarset(CELL_COUNT);
  port_t : scalarset(PORT_COUNT);
  length_t : 1..FRAME_CELLS;
  copies_t : 0..LEG_COUNT;
  word_copies_t : 1..GROUP_SLOTS;
  slot_count_t : 0..GROUP_SLOTS;
  group_t : 0..1;

  owner_t : enum { FREE, FRAME, PACKET, PUNT, RECLAIM };
  phase_t : enum { RECEIVING, LOOKUP, DISPATCH, ADMITTED, PUNTED };
  parser_state_t : enum { PARSER_IDLE, PARSER_RECEIVING, PARSER_PUNTING, PARSER_ABORTING };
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

  -- doomed is ghost state: the word was queued when its link went down
  word_t : record
    head : cell_t;
    cells : length_t;
    copies : word_copies_t;
    visible : boolean;
    doomed : boolean;
  end;

  -- filled: the quarter of the last cell has gone to the cell buffer
  parser_t : record
    state : parser_state_t;
    head : cell_t;
    last : cell_t;
    cells : length_t;
    filled : boolean;
  end;

  -- a quarter that the cell buffer has taken and not yet granted
  quarter_t : record
    valid : boolean;
    cell : cell_t;
  end;

  engine_t : record
    busy : boolean;
    releasing : boolean;
    head : cell_t;
    cells : length_t;
    cell : cell_t;
    index : length_t;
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

  queue_t : record
    words : array [0..QUEUE_LIMIT-1] of word_t;
    size : 0..QUEUE_LIMIT;
    link_up : boolean;
    flush_words : 0..QUEUE_LIMIT;
  end;

  reader_t : record
    busy : boolean;
    head : cell_t;
    cells : length_t;
    copies : word_copies_t;
    cell : cell_t;
    index : length_t;
    drop : boolean;
    doomed : boolean;
  end;

  walker_t : record
    busy : boolean;
    head : cell_t;
    cell : cell_t;
    left : length_t;
  end;

var
  -- refcount manager tables
  link : array [cell_t] of cell_t;
  count : array [cell_t] of copies_t;
  free_list : array [0..CELL_COUNT-1] of cell_t;
  free_size : 0..CELL_COUNT;
  reclaim : array [reclaim_kind_t] of chain_queue_t;
  walker : walker_t;

  -- requesters
  admit_request : request_t;
  release_request : array [port_t] of request_t;
  abort_request : array [port_t] of request_t;
  miss_request : request_t;

  -- datapath
  parser : array [port_t] of parser_t;
  lookup : array [0..LOOKUP_DEPTH-1] of chain_t;
  lookup_size : 0..LOOKUP_DEPTH;
  dispatch : dispatch_t;
  queue : array [port_t] of queue_t;
  reader : array [port_t] of reader_t;
  draining : boolean;

  -- control-plane path
  quarter : array [port_t] of quarter_t;
  handoff : array [0..HANDOFF_DEPTH-1] of chain_t;
  handoff_size : 0..HANDOFF_DEPTH;
  engine : engine_t;

  -- ghost state for the checks
  owner : array [cell_t] of owner_t;
  home : array [cell_t] of cell_t;
  phase : array [cell_t] of phase_t;
  length : array [cell_t] of length_t;
  written : array [cell_t] of boolean;

-- Idle records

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
  undefine p.filled;
end;

procedure clear_quarter(var q : quarter_t);
begin
  q.valid := false;
  undefine q.cell;
end;

procedure clear_engine();
begin
  engine.busy := false;
  engine.releasing := false;
  undefine engine.head;
  undefine engine.cells;
  undefine engine.cell;
  undefine engine.index;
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
  undefine r.doomed;
end;

procedure clear_dispatch();
begin
  dispatch.busy := false;
  undefine dispatch.head;
  undefine dispatch.cells;
  undefine dispatch.group;
  undefine dispatch.last_group;
  undefine dispatch.legs;
  undefine dispatch.total;
end;

procedure clear_walker();
begin
  walker.busy := false;
  undefine walker.head;
  undefine walker.cell;
  undefine walker.left;
end;

-- Free list

function on_free_list(c : cell_t) : 0..CELL_COUNT;
var n : 0..CELL_COUNT;
begin
  n := 0;
  for i : 0..CELL_COUNT-1 do
    if i < free_size then
      if free_list[i] = c then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

procedure free_push(c : cell_t);
begin
  assert on_free_list(c) = 0 "cell pushed onto the free list twice";
  free_list[free_size] := c;
  free_size := free_size + 1;
end;

procedure free_pop(var c : cell_t);
begin
  c := free_list[0];
  for i : 0..CELL_COUNT-1 do
    if i + 1 < free_size then
      free_list[i] := free_list[i + 1];
    else
      undefine free_list[i];
    endif;
  end;
  free_size := free_size - 1;
end;

-- Ghost ownership

procedure take_cell(c : cell_t; head : cell_t);
begin
  assert owner[c] = FREE "ALLOC of a cell that is not free";
  assert forall p : port_t do !quarter[p].valid | quarter[p].cell != c endforall
    "ALLOC of a cell with a quarter still to be stored";
  owner[c] := FRAME;
  home[c] := head;
  written[c] := false;
end;

procedure set_chain_owner(head : cell_t; o : owner_t);
begin
  for c : cell_t do
    if owner[c] = FRAME | owner[c] = PACKET | owner[c] = PUNT then
      if home[c] = head then
        owner[c] := o;
      endif;
    endif;
  end;
end;

-- Reclaim

function room(kind : reclaim_kind_t) : boolean;
begin
  return reclaim[kind].size < RECLAIM_DEPTH;
end;

procedure start_reclaim(head : cell_t; cells : length_t; kind : reclaim_kind_t);
begin
  assert room(kind) "reclaim queue overflow";
  assert !isundefined(length[head]) & length[head] = cells
    "reclaim with a wrong cell count";
  reclaim[kind].entries[reclaim[kind].size].head := head;
  reclaim[kind].entries[reclaim[kind].size].cells := cells;
  reclaim[kind].size := reclaim[kind].size + 1;
  set_chain_owner(head, RECLAIM);
  undefine phase[head];
  undefine length[head];
  undefine count[head];
end;

-- Egress queue

function charge(p : port_t) : 0..LEG_COUNT * FRAME_CELLS;
var n : 0..LEG_COUNT * FRAME_CELLS;
begin
  n := 0;
  for i : 0..QUEUE_LIMIT-1 do
    if i < queue[p].size then
      n := n + queue[p].words[i].copies * queue[p].words[i].cells;
    endif;
  end;
  if reader[p].busy then
    n := n + reader[p].copies * reader[p].cells;
  endif;
  return n;
end;

procedure queue_pop(p : port_t; var w : word_t);
begin
  w := queue[p].words[0];
  for i : 0..QUEUE_LIMIT-1 do
    if i + 1 < queue[p].size then
      queue[p].words[i] := queue[p].words[i + 1];
    else
      undefine queue[p].words[i];
    endif;
  end;
  queue[p].size := queue[p].size - 1;
end;

function outstanding(head : cell_t) : 0..LEG_COUNT;
var n : 0..LEG_COUNT;
begin
  n := 0;
  for p : port_t do
    for i : 0..QUEUE_LIMIT-1 do
      if i < queue[p].size then
        if queue[p].words[i].head = head then
          n := n + queue[p].words[i].copies;
        endif;
      endif;
    end;
    if reader[p].busy then
      if reader[p].head = head then
        n := n + reader[p].copies;
      endif;
    endif;
    if release_request[p].valid then
      if release_request[p].head = head then
        n := n + release_request[p].amount;
      endif;
    endif;
  end;
  return n;
end;

-- Reset state

-- Clear every core register and rebuild the free list by the sweep.
procedure reset_core();
begin
  for c : cell_t do
    undefine link[c];
    undefine count[c];
    owner[c] := FREE;
    undefine home[c];
    undefine phase[c];
    undefine length[c];
    undefine written[c];
  end;
  free_size := 0;
  for i : 0..CELL_COUNT-1 do
    undefine free_list[i];
  end;
  for c : cell_t do
    free_push(c);
  end;
  for k : reclaim_kind_t do
    undefine reclaim[k].entries;
    reclaim[k].size := 0;
  end;
  clear_walker();

  clear_request(admit_request);
  clear_request(miss_request);
  for p : port_t do
    clear_request(release_request[p]);
    clear_request(abort_request[p]);
    clear_parser(parser[p]);
    undefine queue[p].words;
    queue[p].size := 0;
    queue[p].link_up := true;
    queue[p].flush_words := 0;
    clear_reader(reader[p]);
    clear_quarter(quarter[p]);
  end;
  undefine lookup;
  lookup_size := 0;
  clear_dispatch();
  draining := false;
end;

procedure reset_punt();
begin
  undefine handoff;
  handoff_size := 0;
  clear_engine();
end;

startstate
begin
  reset_core();
  reset_punt();
end;

-- Ingress parsers

procedure start_abort(p : port_t);
begin
  set_request(abort_request[p], parser[p].head, parser[p].cells, 0);
  parser[p].state := PARSER_ABORTING;
end;

ruleset p : port_t do

  rule "ALLOC head"
    !draining & parser[p].state = PARSER_IDLE & free_size > 0
  ==>
  var c : cell_t;
  begin
    free_pop(c);
    take_cell(c, c);
    phase[c] := RECEIVING;
    length[c] := 1;
    parser[p].state := PARSER_RECEIVING;
    parser[p].head := c;
    parser[p].last := c;
    parser[p].cells := 1;
    parser[p].filled := false;
  end;

  rule "ALLOC next"
    !draining & parser[p].state = PARSER_RECEIVING & parser[p].filled
    & parser[p].cells < FRAME_CELLS & free_size > 0
  ==>
  var c : cell_t;
  begin
    cover "a frame grows while the walker returns a chain" walker.busy;
    free_pop(c);
    take_cell(c, parser[p].head);
    link[parser[p].last] := c;
    parser[p].last := c;
    parser[p].cells := parser[p].cells + 1;
    parser[p].filled := false;
    length[parser[p].head] := parser[p].cells;
  end;

  -- One quarter stands for every quarter of a cell.
  rule "quarter taken"
    parser[p].state = PARSER_RECEIVING & !parser[p].filled & !quarter[p].valid
  ==>
  begin
    quarter[p].valid := true;
    quarter[p].cell := parser[p].last;
    parser[p].filled := true;
  end;

  rule "quarter granted"
    quarter[p].valid
  ==>
  var c : cell_t;
  begin
    c := quarter[p].cell;
    cover "a frame at its status word waits for its last quarter"
      parser[p].state = PARSER_RECEIVING & parser[p].last = c;
    assert owner[c] = FRAME | owner[c] = PACKET | owner[c] = PUNT
      "quarter stored into a cell that its frame no longer holds";
    written[c] := true;
    clear_quarter(quarter[p]);
  end;

  -- Covers a bad or cut frame, a lost receive clock and an empty free list.
  rule "frame aborted"
    parser[p].state = PARSER_RECEIVING & !quarter[p].valid
  ==>
  begin
    start_abort(p);
  end;

  rule "frame stored"
    parser[p].state = PARSER_RECEIVING & parser[p].filled & lookup_size < LOOKUP_DEPTH
  ==>
  begin
    lookup[lookup_size].head := parser[p].head;
    lookup[lookup_size].cells := parser[p].cells;
    lookup_size := lookup_size + 1;
    set_chain_owner(parser[p].head, PACKET);
    phase[parser[p].head] := LOOKUP;
    clear_parser(parser[p]);
  end;

  -- A control frame is offered once its last quarter has been granted.
  rule "frame punted"
    parser[p].state = PARSER_RECEIVING & parser[p].filled
    & (!PUNT_WAITS_FOR_GRANT | !quarter[p].valid)
  ==>
  begin
    parser[p].state := PARSER_PUNTING;
  end;

end;

-- Lookup

-- The lookup answers no sooner than 45 cycles after the status word, and the
-- last quarter is granted within 19, so no result overtakes the write.
function quarter_pending(head : cell_t) : boolean;
begin
  return exists p : port_t do
    quarter[p].valid & owner[quarter[p].cell] != FREE & home[quarter[p].cell] = head
  endexists;
end;

procedure lookup_pop();
begin
  for i : 0..LOOKUP_DEPTH-1 do
    if i + 1 < lookup_size then
      lookup[i] := lookup[i + 1];
    else
      undefine lookup[i];
    endif;
  end;
  lookup_size := lookup_size - 1;
end;

rule "lookup miss"
  lookup_size > 0 & !miss_request.valid & !quarter_pending(lookup[0].head)
==>
begin
  set_request(miss_request, lookup[0].head, lookup[0].cells, 0);
  lookup_pop();
end;

-- Survivors are packed densely, so the first two legs form group 0.
ruleset survivors : 0..LEG_COUNT; leg0 : port_t; leg1 : port_t; leg2 : port_t do
  rule "lookup hit"
    lookup_size > 0 & !dispatch.busy & !quarter_pending(lookup[0].head)
  ==>
  begin
    phase[lookup[0].head] := DISPATCH;
    dispatch.busy := true;
    dispatch.head := lookup[0].head;
    dispatch.cells := lookup[0].cells;
    dispatch.group := 0;
    dispatch.last_group := (survivors > GROUP_SLOTS) ? 1 : 0;
    for g : group_t do
      for q : port_t do
        dispatch.legs[g][q] := 0;
      end;
    end;
    if survivors >= 1 then dispatch.legs[0][leg0] := dispatch.legs[0][leg0] + 1; endif;
    if survivors >= 2 then dispatch.legs[0][leg1] := dispatch.legs[0][leg1] + 1; endif;
    if survivors >= 3 then dispatch.legs[1][leg2] := dispatch.legs[1][leg2] + 1; endif;
    dispatch.total := 0;
    lookup_pop();
  end;
end;

-- Dispatch

-- Offer one group to every queue, and hand the total to the ADMIT register
-- after the last group.
rule "dispatch group"
  dispatch.busy
  & (dispatch.group < dispatch.last_group | !admit_request.valid)
==>
var wanted : slot_count_t;
var fit : 0..LEG_COUNT * FRAME_CELLS;
var taken : slot_count_t;
begin
  for q : port_t do
    wanted := dispatch.legs[dispatch.group][q];
    cover "a link is down while a packet is dispatched over two groups"
      !queue[q].link_up & dispatch.group > 0
      & exists i : 0..QUEUE_LIMIT-1 do
          i < queue[q].size & !queue[q].words[i].visible
        endexists;
    if wanted > 0 & queue[q].link_up then
      fit := (QUEUE_LIMIT - charge(q)) / dispatch.cells;
      taken := (fit < wanted) ? fit : wanted;
      if taken > 0 then
        cover "a packet's word is admitted behind its own word queued before a drop"
          exists i : 0..QUEUE_LIMIT-1 do
            i < queue[q].size & queue[q].words[i].head = dispatch.head
            & queue[q].words[i].doomed
          endexists;
        assert queue[q].size < QUEUE_LIMIT "queue word overflow";
        queue[q].words[queue[q].size].head := dispatch.head;
        queue[q].words[queue[q].size].cells := dispatch.cells;
        queue[q].words[queue[q].size].copies := taken;
        queue[q].words[queue[q].size].visible := EARLY_VISIBLE;
        queue[q].words[queue[q].size].doomed := false;
        queue[q].size := queue[q].size + 1;
        dispatch.total := dispatch.total + taken;
      endif;
    endif;
  end;

  if dispatch.group = dispatch.last_group then
    set_request(admit_request, dispatch.head, dispatch.cells, dispatch.total);
    clear_dispatch();
  else
    dispatch.group := dispatch.group + 1;
  endif;
end;

-- Punt hand-off

function punt_charge() : 0..CELL_COUNT;
var n : 0..CELL_COUNT;
begin
  n := 0;
  for i : 0..HANDOFF_DEPTH-1 do
    if i < handoff_size then
      n := n + handoff[i].cells;
    endif;
  end;
  if engine.busy then
    n := n + engine.cells;
  endif;
  return n;
end;

ruleset p : port_t do

  rule "hand-off takes frame"
    parser[p].state = PARSER_PUNTING
    & punt_charge() + parser[p].cells <= PUNT_CHARGE_LIMIT
  ==>
  var head : cell_t;
  begin
    head := parser[p].head;
    cover "a frame is handed off while the engine holds another" engine.busy;
    assert !isundefined(phase[head]) & phase[head] = RECEIVING
      "hand-off of a frame not in reception";
    assert handoff_size < HANDOFF_DEPTH "hand-off queue overflow";
    handoff[handoff_size].head := head;
    handoff[handoff_size].cells := parser[p].cells;
    handoff_size := handoff_size + 1;
    set_chain_owner(head, PUNT);
    phase[head] := PUNTED;
    clear_parser(parser[p]);
  end;

  -- Policed or dropped for store room or charge, the parser aborts the chain.
  rule "hand-off refuses frame"
    parser[p].state = PARSER_PUNTING
  ==>
  begin
    cover "a frame is refused for the punt charge"
      punt_charge() + parser[p].cells > PUNT_CHARGE_LIMIT;
    start_abort(p);
  end;

end;

-- Punt engine

rule "engine takes frame"
  !engine.busy & handoff_size > 0
==>
begin
  engine.busy := true;
  engine.releasing := false;
  engine.head := handoff[0].head;
  engine.cells := handoff[0].cells;
  engine.cell := handoff[0].head;
  engine.index := 1;
  for i : 0..HANDOFF_DEPTH-1 do
    if i + 1 < handoff_size then
      handoff[i] := handoff[i + 1];
    else
      undefine handoff[i];
    endif;
  end;
  handoff_size := handoff_size - 1;
end;

-- Read the rows of one cell, then its link unless it is the last.
rule "engine reads cell"
  engine.busy & !engine.releasing
==>
var c : cell_t;
begin
  c := engine.cell;
  assert owner[c] = PUNT & home[c] = engine.head "punt engine reads a cell outside its frame";
  assert written[c] "punt engine reads a row that is not written";
  if engine.index < engine.cells then
    engine.cell := link[c];
    engine.index := engine.index + 1;
  else
    engine.releasing := true;
    undefine engine.cell;
    undefine engine.index;
  endif;
end;

-- Refcount manager

rule "ADMIT"
  admit_request.valid & (admit_request.amount > 0 | room(UNADMITTED))
==>
var head : cell_t;
begin
  head := admit_request.head;
  assert !isundefined(phase[head]) & phase[head] = DISPATCH
    "ADMIT of a packet that is not in dispatch";

  if admit_request.amount = 0 then
    cover "a packet is admitted with no copy" true;
    start_reclaim(head, admit_request.cells, UNADMITTED);
  else
    count[head] := admit_request.amount;
    phase[head] := ADMITTED;
  endif;

  -- retire the write and show the packet's bundle words
  for q : port_t do
    for i : 0..QUEUE_LIMIT-1 do
      if i < queue[q].size then
        if queue[q].words[i].head = head then
          queue[q].words[i].visible := true;
        endif;
      endif;
    end;
  end;
  clear_request(admit_request);
end;

ruleset p : port_t do

  rule "RELEASE"
    release_request[p].valid & room(RELEASED)
  ==>
  var head : cell_t;
  begin
    head := release_request[p].head;
    cover "two ports hold a release of one packet"
      exists q : port_t do
        q != p & release_request[q].valid & release_request[q].head = head
      endexists;
    assert !isundefined(phase[head]) "RELEASE of a reclaimed packet";
    assert phase[head] = ADMITTED "RELEASE before the packet's ADMIT has retired";
    assert count[head] >= release_request[p].amount "refcount underflow";
    count[head] := count[head] - release_request[p].amount;
    if count[head] = 0 then
      start_reclaim(head, release_request[p].cells, RELEASED);
    endif;
    clear_request(release_request[p]);
  end;

  rule "ABORT from parser"
    abort_request[p].valid & room(UNADMITTED)
  ==>
  begin
    assert !isundefined(phase[abort_request[p].head])
           & phase[abort_request[p].head] = RECEIVING
      "ABORT of a frame not in reception";
    start_reclaim(abort_request[p].head, abort_request[p].cells, UNADMITTED);
    clear_request(abort_request[p]);
    clear_parser(parser[p]);
  end;

end;

rule "ABORT from punt engine"
  engine.releasing & room(UNADMITTED)
==>
begin
  cover "the engine releases while a frame waits for it" handoff_size > 0;
  assert !isundefined(phase[engine.head]) & phase[engine.head] = PUNTED
    "punt engine releases a chain that it does not hold";
  start_reclaim(engine.head, engine.cells, UNADMITTED);
  clear_engine();
end;

rule "ABORT from lookup"
  miss_request.valid & room(UNADMITTED)
==>
begin
  assert !isundefined(phase[miss_request.head]) & phase[miss_request.head] = LOOKUP
    "ABORT of a packet not in lookup";
  start_reclaim(miss_request.head, miss_request.cells, UNADMITTED);
  clear_request(miss_request);
end;

-- Reclaim walker

-- Take chains that were never admitted before released ones.
rule "walker takes chain"
  !walker.busy & (reclaim[UNADMITTED].size > 0 | reclaim[RELEASED].size > 0)
==>
var kind : reclaim_kind_t;
begin
  cover "a reclaim queue is full"
    !room(UNADMITTED) | !room(RELEASED);
  cover "an unadmitted chain passes a released one"
    reclaim[UNADMITTED].size > 0 & reclaim[RELEASED].size > 0;
  kind := (reclaim[UNADMITTED].size > 0) ? UNADMITTED : RELEASED;
  walker.busy := true;
  walker.head := reclaim[kind].entries[0].head;
  walker.cell := reclaim[kind].entries[0].head;
  walker.left := reclaim[kind].entries[0].cells;
  for i : 0..RECLAIM_DEPTH-1 do
    if i + 1 < reclaim[kind].size then
      reclaim[kind].entries[i] := reclaim[kind].entries[i + 1];
    else
      undefine reclaim[kind].entries[i];
    endif;
  end;
  reclaim[kind].size := reclaim[kind].size - 1;
end;

rule "RECLAIM"
  walker.busy
==>
var c : cell_t;
begin
  c := walker.cell;
  assert owner[c] = RECLAIM & home[c] = walker.head
    "RECLAIM of a cell outside the chain being reclaimed";
  free_push(c);
  owner[c] := FREE;
  undefine home[c];
  undefine written[c];
  if walker.left > 1 then
    walker.cell := link[c];
    walker.left := walker.left - 1;
  else
    clear_walker();
  endif;
  undefine link[c];
end;

-- Egress ports

ruleset p : port_t do

  -- Mark every copy queued or not yet started, which the flush must release
  -- even if the link comes back first. Copies admitted later are sent.
  rule "link down"
    !draining & queue[p].link_up
  ==>
  begin
    cover "a copy is being read when its link drops" reader[p].busy;
    queue[p].link_up := false;
    queue[p].flush_words := queue[p].size;
    for i : 0..QUEUE_LIMIT-1 do
      if i < queue[p].size then
        queue[p].words[i].doomed := true;
      endif;
    end;
    reader[p].drop := reader[p].busy;
    if reader[p].busy then
      reader[p].doomed := true;
    endif;
  end;

  rule "link up"
    !draining & !queue[p].link_up
  ==>
  begin
    queue[p].link_up := true;
    if !KEEP_QUEUE_DROP then
      queue[p].flush_words := 0;
    endif;
    if !KEEP_READER_DROP & reader[p].busy then
      reader[p].drop := false;
    endif;
  end;

  rule "reader takes word"
    queue[p].link_up & queue[p].flush_words = 0
    & !reader[p].busy & queue[p].size > 0 & queue[p].words[0].visible
  ==>
  var w : word_t;
  begin
    queue_pop(p, w);
    reader[p].busy := true;
    reader[p].head := w.head;
    reader[p].cells := w.cells;
    reader[p].copies := w.copies;
    reader[p].cell := w.head;
    reader[p].index := 1;
    reader[p].doomed := w.doomed;
  end;

  -- A copy that has started is read to its end even when the link drops.
  rule "reader reads cell"
    reader[p].busy & !(reader[p].index = 1 & reader[p].drop)
    & (reader[p].index < reader[p].cells | !release_request[p].valid)
  ==>
  var c : cell_t;
  begin
    c := reader[p].cell;
    assert owner[c] = PACKET & home[c] = reader[p].head "reader sees another packet's cell";
    assert written[c] "reader reads a row that is not written";
    if reader[p].index = 1 then
      assert !reader[p].doomed "a copy queued before a link drop is sent";
    endif;

    if reader[p].index < reader[p].cells then
      reader[p].cell := link[c];
      reader[p].index := reader[p].index + 1;
    else
      set_request(release_request[p], reader[p].head, reader[p].cells, 1);
      if reader[p].copies = 1 then
        clear_reader(reader[p]);
      else
        reader[p].copies := reader[p].copies - 1;
        reader[p].cell := reader[p].head;
        reader[p].index := 1;
      endif;
    endif;
  end;

  -- The link dropped since the reader took its word, so the copy due to
  -- start and the rest of the word are flushed.
  rule "reader flushes word"
    reader[p].busy & reader[p].index = 1 & reader[p].drop & !release_request[p].valid
  ==>
  begin
    cover "the link is back when a copy of a dropped word is due" queue[p].link_up;
    assert reader[p].doomed "the reader flushes a copy admitted while the link is up";
    set_request(release_request[p], reader[p].head, reader[p].cells, reader[p].copies);
    clear_reader(reader[p]);
  end;

  rule "flush pops word"
    (!queue[p].link_up | queue[p].flush_words > 0)
    & !reader[p].busy & !release_request[p].valid
    & queue[p].size > 0 & queue[p].words[0].visible
  ==>
  var w : word_t;
  begin
    cover "a word queued before a drop is flushed after the link returns" queue[p].link_up;
    queue_pop(p, w);
    assert w.doomed "the flush releases a word admitted while the link is up";
    if queue[p].flush_words > 0 then
      queue[p].flush_words := queue[p].flush_words - 1;
    endif;
    set_request(release_request[p], w.head, w.cells, w.copies);
  end;

end;

-- Core reset

-- Only a reset with a chain in the punt path is taken, and never while
-- traffic stops, so that the drain check keeps its meaning.
rule "core reset"
  !draining & (engine.busy | handoff_size > 0)
==>
begin
  cover "a core reset meets the engine's release" engine.releasing;
  reset_core();
  if RESET_CLEARS_PUNT then
    reset_punt();
  endif;
  assert forall c : cell_t do owner[c] = FREE & on_free_list(c) = 1 endforall
    "a cell is not free exactly once after a core reset";
end;

-- Traffic stop

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "traffic resumes"
  draining & forall c : cell_t do owner[c] = FREE endforall
==>
begin
  draining := false;
end;

-- Checks

invariant "every free cell is on the free list exactly once"
  forall c : cell_t do
    on_free_list(c) = ((owner[c] = FREE) ? 1 : 0)
  endforall;

-- Walk each live chain through the link table.
function chain_intact(head : cell_t) : boolean;
var c : cell_t;
var members : 0..CELL_COUNT;
begin
  if isundefined(length[head]) then return false; endif;
  c := head;
  for i : 1..FRAME_CELLS do
    if i <= length[head] then
      if owner[c] = FREE | owner[c] = RECLAIM then return false; endif;
      if home[c] != head then return false; endif;
      if i < length[head] then
        if isundefined(link[c]) then return false; endif;
        c := link[c];
      endif;
    endif;
  end;
  members := 0;
  for d : cell_t do
    if owner[d] = FRAME | owner[d] = PACKET | owner[d] = PUNT then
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
    & (owner[c] = PACKET -> (!isundefined(phase[home[c]]) & phase[home[c]] != RECEIVING
                             & phase[home[c]] != PUNTED))
  endforall;

function punt_holders(head : cell_t) : 0..HANDOFF_DEPTH + 1;
var n : 0..HANDOFF_DEPTH + 1;
begin
  n := 0;
  for i : 0..HANDOFF_DEPTH-1 do
    if i < handoff_size then
      if handoff[i].head = head then
        n := n + 1;
      endif;
    endif;
  end;
  if engine.busy then
    if engine.head = head then
      n := n + 1;
    endif;
  endif;
  return n;
end;

invariant "every punted chain is held once by the hand-off queue or the engine, and nothing else"
  forall h : cell_t do
    punt_holders(h) = ((!isundefined(phase[h]) & phase[h] = PUNTED) ? 1 : 0)
  endforall
  & forall c : cell_t do
      owner[c] = PUNT -> (!isundefined(phase[home[c]]) & phase[home[c]] = PUNTED)
    endforall;

invariant "a queued or read copy refers to a packet in dispatch or admitted"
  forall p : port_t do
    (forall i : 0..QUEUE_LIMIT-1 do
       i >= queue[p].size
       | (!isundefined(phase[queue[p].words[i].head])
          & (phase[queue[p].words[i].head] = DISPATCH
             | phase[queue[p].words[i].head] = ADMITTED))
     endforall)
    & (!reader[p].busy
       | (!isundefined(phase[reader[p].head])
          & (phase[reader[p].head] = DISPATCH | phase[reader[p].head] = ADMITTED)))
  endforall;

invariant "the refcount equals the copies still held"
  forall h : cell_t do
    isundefined(phase[h]) | phase[h] != ADMITTED | count[h] = outstanding(h)
  endforall;

invariant "visible bundle words come before pending ones"
  forall p : port_t do
    forall i : 1..QUEUE_LIMIT-1 do
      i >= queue[p].size | !queue[p].words[i].visible | queue[p].words[i - 1].visible
    endforall
  endforall;

liveness "every cell returns to the free list once traffic stops"
  !draining | forall c : cell_t do owner[c] = FREE endforall;
