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

  -- The negative checks in model.mk flip these to show the model can fail.
  EARLY_VISIBLE : false;
  KEEP_QUEUE_DROP : true;
  KEEP_READER_DROP : true;

type
  cell_t : scalarset(CELL_COUNT);
  port_t : scalarset(PORT_COUNT);
  length_t : 1..FRAME_CELLS;
  copies_t : 0..LEG_COUNT;
  word_copies_t : 1..GROUP_SLOTS;
  slot_count_t : 0..GROUP_SLOTS;
  group_t : 0..1;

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

  -- doomed is ghost state: the word was queued when its link went down
  word_t : record
    head : cell_t;
    cells : length_t;
    copies : word_copies_t;
    visible : boolean;
    doomed : boolean;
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

  -- ghost state for the checks
  owner : array [cell_t] of owner_t;
  home : array [cell_t] of cell_t;
  phase : array [cell_t] of phase_t;
  length : array [cell_t] of length_t;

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
  owner[c] := FRAME;
  home[c] := head;
end;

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

startstate
begin
  for c : cell_t do
    undefine link[c];
    undefine count[c];
    owner[c] := FREE;
    undefine home[c];
    undefine phase[c];
    undefine length[c];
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
  end;
  undefine lookup;
  lookup_size := 0;
  clear_dispatch();
  draining := false;
end;

-- Ingress parsers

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
  end;

  rule "ALLOC next"
    !draining & parser[p].state = PARSER_RECEIVING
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
    length[parser[p].head] := parser[p].cells;
  end;

  -- Covers a bad or cut frame, a lost receive clock and an empty free list.
  rule "frame aborted"
    parser[p].state = PARSER_RECEIVING
  ==>
  begin
    set_request(abort_request[p], parser[p].head, parser[p].cells, 0);
    parser[p].state := PARSER_ABORTING;
  end;

  rule "frame stored"
    parser[p].state = PARSER_RECEIVING & lookup_size < LOOKUP_DEPTH
  ==>
  begin
    lookup[lookup_size].head := parser[p].head;
    lookup[lookup_size].cells := parser[p].cells;
    lookup_size := lookup_size + 1;
    set_chain_owner(parser[p].head, PACKET);
    phase[parser[p].head] := LOOKUP;
    clear_parser(parser[p]);
  end;

end;

-- Lookup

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
  lookup_size > 0 & !miss_request.valid
==>
begin
  set_request(miss_request, lookup[0].head, lookup[0].cells, 0);
  lookup_pop();
end;

-- Survivors are packed densely, so the first two legs form group 0.
ruleset survivors : 0..LEG_COUNT; leg0 : port_t; leg1 : port_t; leg2 : port_t do
  rule "lookup hit"
    lookup_size > 0 & !dispatch.busy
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
