Cell Lifetime Protocol
======================

A frame is stored once in the cell buffer as a chain of 64-byte cells, and
every copy of it is a bundle word that points at that chain. The refcount
manager owns the life of every chain. It hands free cells to the ingress
parsers, links them, writes the number of admitted copies when dispatch ends,
counts the copies down as egress releases them, and walks the chain back onto
the free list when the count reaches zero or when the frame is never admitted.
The chain of a control frame goes from its parser to the punt engine, which
copies the frame for the host and returns the chain as one that was never
admitted.
This section specifies that protocol to the cycle. You implement the refcount
manager from it, and you test the top level against the cases at its end.

The buffer holds 2,816 cells. A frame holds at most 24 cells, because it is
cut at 1,522 bytes, and a packet has at most 32 admitted copies.

Tables
------

The link table, the refcount table and the free list are block RAM with one
cycle of read latency. A read and a write of one address at the same clock
edge on the two ports of an EBR return unknown data, and the timing below
never relies on either order.

================  ===============  ==================  =========================  ==================
Table             Entries x bits   Storage             Port A                     Port B
================  ===============  ==================  =========================  ==================
Link table        2,816 x 12       EBR                 ALLOC write, egress reads  walker read
Refcount table    2,816 x 6        EBR                 read in GRANT              write in WR
Free list         2,816 x 12 FIFO  EBR                 pop (ALLOC)                push (walker)
Unadmitted queue  16 x 17 FIFO     distributed RAM     push (WR stage)            pop (walker)
Released queue    16 x 20 FIFO     distributed RAM     push (WR stage)            pop (walker)
================  ===============  ==================  =========================  ==================

The link table holds the next cell of every cell. The refcount table is
indexed by the head cell of a packet and holds its outstanding copies (0 to
32). The free list is initialized with all 2,816 cells. The two reclaim queues
hold chains waiting for the walker. An entry of the unadmitted queue is a head
cell and a cell count, for chains ended by ABORT or by an ADMIT of zero. An
entry of the released queue adds the egress port whose RELEASE ended the
chain.

An idle refcount entry holds zero. The table is zero after configuration,
every admitted packet ends with a write of zero, and an ABORT never writes it.

In 4,096 x 4 mode the link table and the free list take three EBRs each and
the refcount table two, eight in all. The Block RAM plan of the Multicast Edge
Router Architecture allows six for these tables, so the total becomes 192 of
208.

On port A of the link table an ALLOC write has priority over the link reads of
the egress readers. A parser reads one 4-byte word per cycle, so it needs 16
cycles to fill a cell, and a reader waits at most eight cycles behind the
ALLOCs of the eight parsers.

Messages
--------

==========  =================  ======================  ============================================
Message     Sent by            Carries                 Effect
==========  =================  ======================  ============================================
ALLOC       parser             nothing                 takes the free-list head and links it after
                                                       the frame's previous cell
ABORT       parser, lookup,    head, cells             returns the chain, which was never admitted
            punt engine
ADMIT       dispatch           head, cells, total      writes the count, and a total of zero
                                                       returns the chain
RELEASE     egress port        head, cells, amount     subtracts the amount (1 to 8), and a count
                                                       of zero returns the chain
RECLAIM     walker             one cell                pushes the cell onto the free list
==========  =================  ======================  ============================================

A chain is in exactly one of the states below, and each state accepts only the
messages listed. Any other message is a protocol error, which the RTL reports
with an immediate assertion. The models report it as well.

============  ==================================  ==========================================
State         Entered by                          Accepts
============  ==================================  ==========================================
Free          RECLAIM of the cell, or reset        ALLOC
Reception     ALLOC of the head                    ALLOC of the next cell, end of frame, hand-off,
                                                   ABORT
Lookup        good end of frame                    lookup hit, ABORT on a miss
Dispatch      lookup hit                           ADMIT
Admitted      ADMIT with a total above zero        RELEASE until the count is zero
Punted        hand-off taken                       reads of the punt engine, ABORT from the engine
Reclaiming    ABORT, ADMIT of zero, RELEASE to 0   RECLAIM of each cell
============  ==================================  ==========================================

The end of a chain is known by its cell count (1 to 24). Every request that
can end a chain carries that count. The parser has it for an ABORT, the lookup
context has it for a miss, and an egress port takes it from the frame length
in the bundle word. The link entry of the last cell is stale, and nothing
reads or writes it to mark the end.

Ingress
-------

The parsers share one ALLOC per cycle in round-robin order. The free list
shows its head cell in a register. The granted parser takes that cell at the
end of the cycle and writes it into the link entry of its previous cell through
port A in the same cycle. The head cell of a frame has no link write. The
RTL registers the request before the grant and the answer after it, and writes
the link in the cycle of the answer (Cell buffer and refcount manager, section
Departures from the Cell Lifetime Protocol). The order of ALLOCs and their
links is the same.

A cell that the walker pushes in cycle *w* can be granted from cycle *w* + 3
on. The free list is a FIFO in block RAM followed by three read-ahead
registers, and ALLOC takes only a cell that is in a register. The RAM is read
in the cycle after the push, because a read at the edge of the write would
return unknown data, and the read data is loaded into a register at the end of
the next cycle.

=========  ===================================================================
Cycle      Free list
=========  ===================================================================
*w*        The walker pushes the cell, which is written at the end of the
           cycle.
*w* + 1    The RAM read starts. ``free_cells`` counts the cell from this cycle.
*w* + 2    The read data arrives and is loaded into a register at the end of
           the cycle. A request registered in this cycle is refused.
*w* + 3    The cell is granted to a registered request.
*w* + 4    The parser receives the cell with ``alloc_ready``.
=========  ===================================================================

Cells are granted in the order of their pushes. Because ``free_cells`` counts
a cell from *w* + 1, a request can be refused while it reads 1 or 2.

A parser that requests a cell when no cell can be granted drops the frame and
raises ABORT for the cells that it already holds. A frame that passes 1,522
bytes, fails its checks or loses its receive clock is aborted the same way.

Refcount Pipeline
-----------------

One request is granted per cycle. Each requester holds its request in a
register until the manager takes it into a holding register of its own, which
happens in every cycle in which that holding register is empty. The requester
can load its next request in the cycle of that handshake. The arbiter sees
only the holding registers, so a request is granted one cycle after it is
taken at the earliest.

================  =====  ========  ============  ===============================================
Requester         Count  Request   Order         While its request is not taken
================  =====  ========  ============  ===============================================
Dispatch          1      ADMIT     first         holds the last group of the next packet
Egress port       8      RELEASE   round robin   the reader holds at the end of its next copy,
                                                 and the flush pops no word
Parser            8      ABORT     round robin   starts no new frame
Lookup            1      ABORT     round robin   takes no further lookup result
================  =====  ========  ============  ===============================================

ADMIT has no holding register, because the egress queues keep a mark only for
the GRANT, MOD and WR cycles of its ADMIT (section Egress). The round robin runs over the holding registers of
the 17 requesters below ADMIT, so between taking a request and its grant every
other round-robin requester is granted at most once. A requester's next
request waits in its own register until the held one is granted, so the
requests of one requester are granted in the order raised.

The only stall is the reclaim credit. A RELEASE can end a chain into the
released queue, and an ADMIT or ABORT into the unadmitted queue. Every request
in the pipeline can end a chain, so a request is eligible only while

   occupancy of its reclaim queue + valid(MOD) + valid(WR) < 16.

ADMIT is granted when it is eligible, and otherwise the round robin grants the
next eligible requester. No stall is needed for two requests on one head. The
bypasses below cover every distance between them.

=====  =======  =================================================================
Cycle  Stage    Action
=====  =======  =================================================================
t      GRANT    The arbiter picks a request. The head is registered as the read
                address of the refcount table and the request into MOD.
t + 1  MOD      The count of the head is taken from the bypass or the read data,
                the new count is computed and the zero flag is set.
t + 2  WR       At the end of the cycle the count is written, a zero pushes
                the chain onto its reclaim queue, and an ADMIT retires.
t + 3  RET      The retired register holds the head and count written at the end
                of t + 2.
=====  =======  =================================================================

=========  =================  =============  ====================
Request    New count          Writes table   Ends the chain when
=========  =================  =============  ====================
ADMIT      total              yes            total is zero
RELEASE    count - amount     yes            new count is zero
ABORT      none               no             always
=========  =================  =============  ====================

A RELEASE in MOD takes its count from the newest source that holds its head.

=================================  ===================  =========================================
Head found in                      Count taken from     Because
=================================  ===================  =========================================
WR (granted one cycle earlier)     WR new count         the write has not happened yet
RET (granted two cycles earlier)   RET count            the write landed at the edge of this read
neither                            refcount read data   the table is up to date
=================================  ===================  =========================================

WR takes precedence over RET when both hold the head. A count below the amount
is a protocol error.

Egress
------

A bundle word becomes visible to the reader and to a flush only after the
ADMIT write of its packet has retired (Design Review of the Router
Architecture, finding 2).

Every egress queue keeps a visible limit and a four-entry mark FIFO. In the
cycle of a packet's last group, every queue pushes its write pointer, after any
word taken in that cycle, as that packet's mark. It does this whether or not it
took a word. At the edge where an ADMIT write lands, every queue pops its
oldest mark into its visible limit. An ADMIT of zero retires the same way. The
dispatch holds the last group of a packet while the previous ADMIT waits for
its grant, so ADMITs retire in dispatch order and each retirement pairs with
the oldest mark. A mark is held for three cycles after the last group (GRANT,
MOD and WR of its ADMIT), so at one packet per cycle three entries are in use
and the fourth is margin.

The reader takes the oldest visible word when it is idle and the word is not
to be flushed. It reads the chain once per copy and raises RELEASE with an
amount of one after the last row of each copy.

The port's charge falls in WR by the cells of every released copy, except for
a RELEASE that ends the chain. That RELEASE keeps the charge of one copy until
the walker has pushed the last cell of the chain, which the buffer reserve
needs (Specification, section Buffer reserve).

A link drop flushes every copy that was queued or not yet started when the
link went down, and nothing else. The port is down while its registered
``link_up`` is low (Specification, section Link down).

* While the port is down, dispatch drops the copies offered to it and counts
  them at enqueue. From the first cycle in which the port is up again, its
  copies are admitted by the charge rule alone, even while older words are
  still being flushed.
* The queue counts the words written and not yet taken when the link goes
  down, including a word written in that cycle, and flushes that many words
  from its head. Once the link is up the count only falls, so words written
  later are sent. The word held in the queue's RAM output register keeps its
  flush flag in the same way.
* The reader finishes a copy whose first word has been written. A copy that
  has not started when the link is down, or has gone down since the reader
  took its word, is flushed together with the rest of its word. The reader
  keeps the drop until the word is done, so a link that is back before the
  next copy starts does not save it.
* A flush takes a word only when it is visible, so a word taken before the
  drop is released after its ADMIT retires. The reader takes a flushed word
  when its release register is free and raises one RELEASE for all copies of
  the word.

A drop of a few cycles during a 32-copy dispatch therefore splits the copies
of a port in three. Words written before the drop are flushed after the
retirement, groups offered while the port is down are enqueue drops, and
groups offered after it is up again are admitted and sent. The ADMIT total
counts the first and the last. A one-cycle drop while the reader sends copy 2
of a five-copy word sends copy 2 whole and flushes copies 3 to 5 in one
RELEASE.

Reclaim Walker
--------------

The walker takes the oldest chain of the unadmitted queue, or when that queue
is empty the oldest chain of the released queue. It finishes the chain that it
is walking before it takes another. In every cycle it pushes its current cell
onto the free list and, unless that cell is the last, reads the cell's link
through port B. The read data is the next cell in the following cycle. A chain
that ends while the walker is busy waits in its queue, and the walker takes
the next chain in the cycle in which it pushes the last cell of the current
one, so chains follow without a gap. After the last cell of a released chain
it returns the charge of one copy to the port in the entry.

Note that the head cell is back on the free list before the rest of its chain.
A new frame can take it as its own head while the walker still returns the old
tail. This is correct, because the walker no longer reads the head's link.

Punt Engine
-----------

A control frame leaves its parser at the status word for the punt engine
instead of the lookup. The parser offers the hand-off under the conditions of
an ABORT: no ALLOC in flight, no quarter in its output register, and every
quarter of the chain granted by the cell buffer. A quarter that the buffer has
taken can wait for its grant behind the quarters of the other parsers, and
without that condition an idle engine would read the frame's last row before
it is stored and copy a stale group or source to the host.

The hand-off unit answers with one of three outcomes.

* Taken. The chain belongs to the engine, and its cells count in the punt
  charge.
* Policed, or dropped for store room or charge. The chain is still the
  parser's, and the parser ends it with an ordinary ABORT.

The hand-off queue holds 32 chains and the punt charge at most 24 cells.
Every chain has at least one cell, so the charge keeps the queue from
overflowing.

The engine takes chains from the queue in order. For each cell it reads the
rows that the frame needs and, unless the cell is the last, its link. After
the frame's descriptor it sends the chain's release to the refcount manager.
That release is an ABORT with the chain's head and cell count: its count is
not read, nothing is written, and the chain goes to the unadmitted queue like
any chain that was never admitted. The punt charge falls by the chain's cells
when the manager takes the release. A punted chain is never admitted, so no
bundle word or reader refers to it.

A core reset empties the hand-off queue and the engine, and the free-list
sweep returns every cell, those of a punted chain included, exactly once.

Requests That Meet
------------------

===================================================  =========================================================
Case                                                 Outcome
===================================================  =========================================================
Two RELEASEs of one packet raised in one cycle       granted in successive cycles, the second through the WR
                                                     bypass
RELEASEs of one head granted two cycles apart        the second reads through the RET bypass
RELEASEs of one head granted in three successive     the third takes the WR count
cycles
ADMIT and RELEASE of one packet                      never in the pipeline together, because the first
                                                     RELEASE is granted at least two cycles after the cycle
                                                     of the ADMIT write
Flush while the ADMIT of a queued packet is pending  the flush waits for the retirement, then releases
Link down during a 32-copy dispatch                  words already taken count in the total and are flushed
                                                     after the retirement, groups offered while the link is
                                                     down are dropped, and later groups are admitted
Link up while words queued before the drop wait      those words are flushed, and words admitted after the
                                                     link came back follow them and are sent
ADMIT with a total of zero                           the chain is reclaimed in WR, and every queue pops a mark
A chain ends while the walker is busy                it waits in its reclaim queue, and unadmitted chains
                                                     are walked first
A reclaim queue without room for the pipeline        the requests that end chains there are not granted,
                                                     and the others are
ALLOC pop and walker push in one cycle               both proceed, the pushed cell can be granted three cycles
                                                     later
Walker link read and ALLOC link write of one cell    cannot happen, the cells belong to different owners
Two parsers request a cell in one cycle              round robin, the other waits a cycle
No poppable cell                                     the frame is dropped and its cells are aborted
Reader copy in progress when the link drops          the reader finishes it and flushes the rest of its word,
                                                     even if the link is back before the next copy
Control frame at its status word with its last       the parser offers the hand-off only after the grant
quarter still waiting for the buffer's grant
Frame aborted with its last quarter still waiting    the ABORT is offered only after the grant, so no quarter
                                                     is stored into a cell that is free or reused
Hand-off refused, policed or dropped                 the parser aborts the chain, and the engine never sees it
Hand-off whose cells would take the punt charge      dropped, so the hand-off queue cannot overflow
past 24
Engine release and ABORTs of parsers or lookup       all enter the unadmitted queue through the same pipeline
                                                     path, in the order of their grants
Core reset with a chain in the engine or the         both are emptied, and the sweep frees every cell once
hand-off queue
===================================================  =========================================================

Verification
------------

Two Murphi models check the protocol at a reduced size where requests collide.
You run them outside CI with ``make model``, which needs rumur (Debian package
``rumur``) and gcc. It generates each verifier with rumur, compiles it with
``gcc -O2 -mcx16`` and fails when a model reports an error or runs past five
minutes. Every field that a state does not use is set
to undefined, so that states differing only in stale fields are counted once.

``model/cell_lifetime.m`` is the message model. The refcount manager handles
each message in one atomic step, and every agent (two parsers, the cell
buffer's quarter grants, the lookup, the dispatch, two egress queues with
their readers, the hand-off unit, the punt engine, the walker) moves in any
interleaving. A message that the state of its chain does not accept is an
assertion failure. A link change is one step, and the queue's flush count
covers the word held in its RAM output register as well.

The punt engine made the writer of the message model decide the following.

* One quarter stands for every quarter of a cell. The parser hands it to the
  buffer after the cell's ALLOC and before the next ALLOC, and the buffer
  grants it at any later step. Only the last quarter of a chain can still be
  waiting at the status word, and one quarter per cell is enough to reach
  that case.
* A frame that goes to the lookup does not wait for its last grant, and the
  model has no cycles to show why that is safe. The lookup answers no sooner
  than 45 cycles after the status word, while the last quarter is granted
  within 19. The model therefore lets a lookup result through only once its
  chain has no quarter waiting, and the readers' check that they read only
  stored rows holds under that rule. The timing itself is left to the RTL
  benches.
* An ABORT waits for the grant, as the parser's abort offer does. Without
  that wait the model stores a quarter into a chain that is being reclaimed
  (mutant ``lifetime_abort_before_grant``).
* A refusal is a free choice at every hand-off, because a policed and a
  dropped frame are the same to the cells. The punt charge is kept, with a
  limit of 2 cells and a hand-off queue of 2 chains, so that the charge bounds
  the queue as 24 cells bound 32 entries. The tokens and the store room are
  not kept.
* A core reset is taken only while a chain is in the hand-off queue or the
  engine, and never while traffic stops, because a reset from a drain state
  would reach an all-free state and hide a drain that hangs. It returns the
  whole core to its start state, rebuilds the free list by the sweep and
  checks that every cell is free and on the list exactly once. The wrong
  variant ``cell_lifetime_reset_keeps_punt`` keeps the queue and the engine
  through the reset.

``model/refcount_pipeline.m`` is the pipeline model. One rule is one clock
cycle with the holding registers, the GRANT, MOD, WR and RET registers, all
four tables, the mark FIFOs, the credit stall and both bypasses, and nothing
else. Its inputs in each
cycle are the parser action, the lookup result, the grant among waiting
requesters, one link change and a read-port stall for each reader.

The punt engine does not change the pipeline model. The specification has the
engine's release enter the refcount pipeline exactly as a parser's ABORT does:
its count is not read, nothing is written, and it ends the chain into the
unadmitted queue under the same credit rule. The model already grants its
ABORTs in any order among the other requests, which includes the engine's
fixed slot.

``model/refcount_pipeline.m`` is the pipeline model. One rule is one clock
cycle with the holding registers, the GRANT, MOD, WR and RET registers, all
four tables, the mark FIFOs, the credit stall and both bypasses, and nothing
else. Its inputs in each
cycle are the parser action, the lookup result, the grant among waiting
requesters, one link change and a read-port stall for each reader.

The pipeline model grants a free cell from the third cycle after its push, as
in section Ingress. It keeps whether the walker pushed a cell in each of the
last two cycles. Those cells are the last ones on the free list, because the
walker pushes at most one cell a cycle, and ALLOC is refused while the list
holds no other. The message model has no cycles, so a pushed cell can be taken
at any later step, which includes every delay.

The delay is the constant ``GRANT_DELAY`` of the pipeline model. With it set to
2, the earlier timing of this protocol, or to 1, the model reports no error,
and only the cover of a frame that meets an empty list holding a cell pushed
two cycles before is not hit. No check depends on the delay, because the
walker reads the link of a cell only in the cycle of its push, and a new owner
writes that link only with a later ALLOC. A grant in *w* + 2 is wrong only in
the RTL, where the cell is then still on its way from the RAM and the read-ahead
register at the head holds a stale cell. The model takes the free list as a
FIFO and cannot show that, so the refcount unit bench covers it with a planted
grant from the RAM read data (Cell buffer and refcount manager, section
Verification). ``model/mutants.py`` keeps the setting of 2 as the mutant
``pipeline_grant_at_two``, which must fail on that cover, so that the model
cannot fall back to the earlier timing unseen.

====================  =================================  =================================
Size                  Message model                      Pipeline model
====================  =================================  =================================
Cells                 3                                  3
Parsers               2                                  1
Egress ports          2                                  2
Cells per frame       2                                  2
Copies per packet     up to 3, groups of 2 (2 groups)    up to 3, groups of 2 (3 groups)
Queue limit           2 cells                            2 cells
Reclaim queues        1 + 1                              3 + 3
Marks per queue       none (atomic retirement)           3
Quarters per cell     1                                  none
Hand-off queue        2 chains                           none
Punt charge           2 cells                            none
====================  =================================  =================================

Both models make these checks.

* Ownership. A cell is free and on the free list exactly once, or it belongs to
  one frame in reception, or to one stored packet. Every live chain is linked
  through its own cells. ALLOC takes only free cells, and RECLAIM returns only
  cells of the chain being reclaimed.
* Data. A reader reads only cells of its own packet, and every queued, read or
  released copy refers to a packet that still holds its chain. The message
  model also checks that the count equals the copies still held.
* Order. Visible words come before pending ones, and a retirement shows only
  its own packet's words. In the message model, every queued word and every
  copy of the reader's word gets a ghost mark when its link goes down. A
  marked copy must never start, and an unmarked one must never be flushed.
* Deadlock. Once traffic stops, every cell returns to the free list. The
  message model stops new frames and link changes. Rumur then reports any
  drain state without a move as a deadlock, and checks that a state with all
  cells free can be reached from every drain state. The pipeline model runs a
  deterministic drain from every reachable state (frames end good, lookups
  miss, the lowest eligible requester is granted, no stalls) and requires all
  cells free within 24 cycles.

The message model adds these checks for the punt path.

* Ownership. A punted chain is held once, by the hand-off queue or by the
  engine, and its cells belong to nothing else. A hand-off is taken only from
  a frame in reception, the engine releases only a chain that it holds, and
  the hand-off queue never overflows.
* Data. The engine reads only cells of its own frame, and only rows that have
  been stored. The readers read only stored rows as well. A quarter is stored
  only into a cell that its frame still holds, and ALLOC never hands out a
  cell with a quarter still to be stored, so a cell that was freed and
  reused is never read or written for its old frame.
* Reset. After a core reset every cell is free and on the free list exactly
  once.
* Order and deadlock. The engine takes chains in hand-off order and releases
  a chain only after reading its last cell. Both follow from the way the
  model is written and are not checked apart. The drain check covers the
  engine, so a punted chain that is never released is a deadlock.

Cover properties make sure that the colliding cases are reached. Among them
are a link that goes down while a packet is being dispatched with a word
already taken on that port, a word of a packet admitted after the link is
back behind a word of the same packet that is to be flushed, a flush and a
reader's drop that happen after the link is back, two releases of one packet
in one cycle, both bypasses, a full reclaim queue, an ALLOC in the cycle
of a walker push and an ALLOC refused two cycles after a push. For the punt
path they are a frame at its status word that waits for its last quarter, a
hand-off while the engine holds another chain, a refusal for the punt charge,
a release while another chain waits in the hand-off queue and a core reset
that meets the engine's release.

===================  =========  =========  =====================================
Model                States     Time       Run
===================  =========  =========  =====================================
cell_lifetime        1,492,078  61 s       ``make model`` at 2857b58, 15 threads
refcount_pipeline    1,042,174  72 s       ``make model`` at 2857b58, 15 threads
===================  =========  =========  =====================================

The punt engine, with the quarter grants and the core reset, doubles the states
of the message model. Without it the verifier gave 731,726 states in 28 s at
f563f55, run alone outside ``make`` on an idle machine. At 2857b58 the whole
target, with the ten verifiers generated and compiled, took 4 min 16 s. In the
run before it, on the same model with one comment changed, it took 5 min 7 s,
and the two models 72 s and 81 s, while the load rose from 6 to 11. The message
model stays well below the limit, and the pipeline model, unchanged, remains
the one closest to it. The figures below are those of earlier versions.

===================  =========  =========  =====================================
Model                States     Time       Run
===================  =========  =========  =====================================
cell_lifetime        731,726    31 s       ``make model`` at da06132, 15 threads
refcount_pipeline    1,042,174  291 s      ``make model`` with the grant timing,
                                           load 22 to 28
===================  =========  =========  =====================================

The whole target, with the eight verifiers generated and compiled, took
3 min 6 s at da06132, and ``make -j`` shortens it. At 1730572 it took
6 min 49 s on a machine with a load of about 18 on its 15 cores, where the
message model took 39 s. The holding registers of the refcount requests
nearly double the states of the pipeline model (527,856 at da06132), so its
run is the closest to the five-minute limit. Before the models followed the link
rule above, the same machine gave 725,962 states in 33 s and 478,543 states in
46 s at b8ce0a5, while other runs shared it. The link rule adds 1 % to the
message model and 10 % to the pipeline model.

The grant timing of section Ingress adds 5 % to the states of the pipeline
model. With it the whole target took 10 min 39 s, the message model 59 s of
that, on a machine shared with place-and-route and simulation runs. Two
earlier runs at a load of about 30 stopped the pipeline model at its 300 s
limit. Run back to back outside ``make`` at a load of 25 to 40, the two
versions of the verifier gave the times below, so the load and not the change
takes the run past the limit. Whenever the model shares the machine, it is
close to the limit.

=============================  =========  ==============
Pipeline model                 States     Time
=============================  =========  ==============
grant from *w* + 2 (before)    990,349    327 s, 309 s
grant from *w* + 3             1,042,174  246 s, 270 s
=============================  =========  ==============

The verifier generated with ``--pack-state off`` took 245 s in the same
series, so packing the states costs nothing measurable.

The longest drain in the pipeline model is 17 cycles, one more than before the
holding registers. With the drain limit set to 16 the run fails, and with 17 it
passes (at 1730572, and again with the grant timing, where 16 failed after 701
states).

A separate run of the pipeline model at da06132, with assertions added that no
RELEASE in MOD finds the ADMIT of its own packet in WR or RET, passed with
529,341 states, and its early variant failed on the RET assertion. Those
assertions are not kept in the model, because they would report the early
variant below before its refcount underflow.

``make model`` also builds wrong variants and passes only when each of them
fails with its own error.

====================================  ====================================  =========================================
Variant                               Change                                Error
====================================  ====================================  =========================================
cell_lifetime_early                   words visible when taken              RELEASE before the packet's ADMIT has
                                                                            retired
cell_lifetime_queue_forgets_drop      the queue's flush count is cleared    a copy queued before a link drop is sent
                                      when the link comes back
cell_lifetime_reader_forgets_drop     the reader's drop is cleared when     a copy queued before a link drop is sent
                                      the link comes back
cell_lifetime_early_punt              the hand-off is offered before the    punt engine reads a row that is not
                                      last quarter is granted               written
cell_lifetime_reset_keeps_punt        a core reset keeps the hand-off       every punted chain is held once by the
                                      queue and the engine                  hand-off queue or the engine
refcount_pipeline_early               words visible when taken              refcount underflow
refcount_pipeline_no_write_bypass     no WR bypass                          a cell is not back on the free list
refcount_pipeline_no_retired_bypass   no RET bypass                         refcount read collided with a write
====================================  ====================================  =========================================

``make model-mutants`` runs ``model/mutants.py``. It plants one fault for every
assertion, invariant, drain check and cover that the variants above do not
already make fail, and requires that exactly that check reports it first.
Where an earlier check would catch the fault first, the mutant makes that
check vacuous. A cover is planted by making its case unreachable. At 83cfbdb
the 32 mutants of the message model (22 faults and 10 covers) were all caught
in 2 min 18 s, and at da06132 the 36 of the pipeline model (20 faults and 16
covers) in 18 min 37 s, each run as its own ``model/mutants.py`` call with the
mutant names. With the grant timing, all 71 mutants (the 32 of the message
model and 39 of the pipeline model, 21 faults and 18 covers) were run in one
call in 79 min 42 s at a load of about 20 to 30, and 70 were caught.
pipeline_parser_kept reported the lookup's ABORT first, because the kept
parser can end its frame twice, and it did the same on the model before the
grant timing. That check is now vacuous in the mutant, which was then caught
alone with ABORT of a frame not in reception.

The punt path adds nine fault mutants and five covers to the message model,
which now has 30 faults and 15 covers. Because other work shared the machine,
the 30 faults were run one at a time on the model of 2857b58 (with ``run`` of
``model/mutants.py`` called for each name), and each was caught by its own
check, in 9 min 21 s in all. lifetime_livelock took 227 s of that and no
other took more than 33 s. A lookup hit that overtakes the last quarter
(lifetime_hit_before_grant) ends first in a quarter stored into a chain that
an ADMIT of zero has reclaimed, so that check and the ALLOC check are vacuous
in the mutant, which is then caught by the readers' check. The fault
lifetime_abort_one_cell was changed to match the abort request, which now
has a procedure shared by the parser's own abort and a refused hand-off.
The cover mutants have not been run on this model. Each of the 15 covers
was hit in the ``make model`` run at 2857b58, and each mutant only makes one
of them unreachable.

The models leave out the following.

* Rates and sizes at full scale. Queue limits, the 16-entry reclaim queues and
  the 24-cell chains are checked only by their rules, not by their numbers.
* Reclaim queue overflow in the pipeline model. With three cells the walker
  always frees an entry in time at any queue depth, so the model shows that
  the credit stall causes no deadlock but cannot show that it is needed. The
  message model, whose walker may wait, overflows its queue without the room
  check (mutant lifetime_no_reclaim_room).
* A walker link read that meets an ALLOC link write needs four cells, so at
  this size only a mutant reaches that check.
* In the pipeline model, ALLOC arbitration between parsers, and the link reads
  of the egress readers on port A, which are taken as immediate.
* The read-ahead registers of the free list. The pipeline model takes the free
  list as one FIFO whose cells can be granted from the third cycle after their
  push, and the refcount unit bench checks that the RTL grants exactly so.
* The other timing departures of the RTL (Cell buffer and refcount manager,
  section Departures from the Cell Lifetime Protocol): the READ stage after
  GRANT, the registered ALLOC request and answer, and the link write in the
  cycle after the grant. The pipeline model keeps the GRANT, MOD and WR stages
  of this protocol and writes the link in the cycle of the grant.
* The charge rule of a RELEASE that ends a chain. Both models return a copy's
  charge when its RELEASE is raised. The rule changes only which copies are
  dropped, and none of the checks depends on it.
* The walker order is exercised only in the message model (cover "an
  unadmitted chain passes a released one"). With three cells the pipeline model
  never has chains waiting in both queues. No check depends on the order, which
  serves the buffer reserve.
* The round robin. The pipeline model grants any eligible requester, which
  includes every round-robin order.
* In the pipeline model, the second group of a three-group packet goes to
  ports outside the model, which drop it.
* The start of a copy. Both models start a copy when the reader reads its
  first cell, where the RTL decides when it writes the first word. The chain
  stays held until the copy's RELEASE either way.
* The link order in the pipeline model. It follows the same link rule but
  keeps no ghost marks, so only the message model checks which copies are
  sent and which are flushed.
* The counters. Neither model counts enqueue drops or flushed copies.
* The timing of the punt path. The fixed slots of the engine on the buffer's
  read port, the link table and the refcount request stage, the wait of the
  last quarter for its grant and the 45 cycles of the lookup are not modelled.
  The message model takes any interleaving instead, and the lookup rule above
  stands for the timing.
* The punt store, the descriptor, the uncorrectable flag, the host read and
  the inject engine, none of which holds a cell.
* The policer tokens, the store room and the hand-off round robin. A refusal
  is a free choice, and the hand-off unit takes the parsers in any order.
* Other resets. A core reset is modelled only with a chain in the punt path.
  A receive reset that cuts a frame is an ABORT as before, and a frame that
  has been handed off is whole. The reset does not model the core's own
  reset sequence, only its result.
* Frame contents. Data is checked through the owner of each cell and the head
  of its chain. A cell that is freed and taken again as the head of another
  punted frame would pass the engine's read check, and only the check that a
  punted chain is held once tells the two apart.

Test Cases
----------

Each counterexample that the models produced, planted or found, is a test for
the top-level testbench. The names in parentheses are the variants of ``make
model`` and the mutants of ``model/mutants.py`` whose counterexamples a test
repeats. After every test the testbench drains the design and checks that all
2,816 cells are on the free list, each exactly once. The top-level tests
``tb_lifetime_case_01`` to ``tb_lifetime_case_16`` repeat the cases below, one
test per case in the order of the list, and Test plan, section Cell lifetime
cases, says how each one is checked.

1. A single-copy packet on an idle port. Check that the reader starts only
   after the ADMIT write of its packet (cell_lifetime_early).
2. A 32-copy packet dispatched over four groups, with the link of a port that
   took eight copies in the first group dropped in that cycle. Check that the
   flush releases those copies only after the ADMIT write, that the later
   groups for that port are counted as enqueue drops while the link stays
   down, and that no refcount
   underflow is reported (refcount_pipeline_early). In the model, words made
   visible early were still safe while a packet had two groups, because the
   ADMIT is granted first. The hazard needs three or more groups.
3. A two-cell packet with one copy on each of two idle ports, so that both
   readers release in the same cycle (refcount_pipeline_no_write_bypass).
4. The same packet with one reader delayed by read-port contention, so that
   the releases are granted two cycles apart. Check that no refcount read
   collision is reported (refcount_pipeline_no_retired_bypass).
5. A one-cell packet with three copies on two ports, so that releases of one
   head are granted in three successive cycles (pipeline_bypass_order).
6. A two-cell frame aborted while the free list is nearly empty, so that the
   next frame takes the old head while the walker returns the old tail. Check
   the copies of the new frame against the reference model. The message model
   reached this case while its own bookkeeping was being written.
7. A multi-copy packet partly dropped at a full queue. Check that the ADMIT
   total counts only the copies taken, and that sent plus dropped equals
   offered (lifetime_drops_counted).
8. A packet whose legs are all pruned, and one whose copies are all dropped.
   Check that each chain returns at once and that the next packet still
   becomes visible on every port (lifetime_hit_not_dispatched,
   pipeline_hit_not_dispatched, pipeline_no_mark).
9. Back-to-back one-group packets, and a packet with two groups for one port.
   Check the copy order on each port (lifetime_first_word_hidden,
   pipeline_mark_before_word, pipeline_one_mark).
10. A packet with copies on two ports, with the link of one port dropped while
    its reader is in the middle of a copy of a two-copy word. Check every copy
    against the reference model and that each copy is released exactly once
    (lifetime_release_kept, lifetime_reclaim_at_one,
    lifetime_reader_after_reclaim, pipeline_zero_at_one,
    pipeline_reader_after_reclaim).
11. A flush of a word with several copies. Check that no refcount underflow is
    reported (lifetime_admit_one).
12. Good frames of one and two cells, frames aborted at every length from 1 to
    24 cells (truncation, bad FCS, lost receive clock, empty free list), and
    lookup misses in a row and next to hits (lifetime_abort_one_cell,
    pipeline_abort_one_cell, lifetime_parser_kept, pipeline_parser_kept,
    lifetime_miss_not_popped, pipeline_miss_not_popped,
    lifetime_stored_frame_kept, pipeline_stored_frame_kept,
    lifetime_link_not_written, pipeline_link_not_written, lifetime_livelock).
13. Many chains ending in successive cycles while the walker returns a 24-cell
    chain. Check that no request is granted while its reclaim queue lacks
    room, and that unadmitted chains are walked first (lifetime_no_reclaim_room,
    lifetime_never_reclaimed, pipeline_walker_stopped, pipeline_walker_stuck,
    lifetime_chain_not_marked, pipeline_chain_not_marked).
14. Frames received on one port while the walker returns a multi-cell chain.
    Check that no link table read and write of one cell meet, and that the
    free list never holds a cell twice (pipeline_link_write_to_walker,
    lifetime_alloc_without_pop, pipeline_alloc_without_pop,
    lifetime_free_not_pushed, pipeline_free_not_pushed, lifetime_pushed_twice).
15. After the drain, read the refcount table from the testbench and check
    that every entry is zero (pipeline_zero_not_written).
16. Copies of multi-cell frames that fill a queue to exactly its 320-cell
    limit, then one more. Check that the last copy is dropped and counted
    (lifetime_no_charge_limit, pipeline_no_charge_limit).

A link that comes back before the reader reaches the copies queued before the
drop (cell_lifetime_queue_forgets_drop, cell_lifetime_reader_forgets_drop,
lifetime_flush_count_one_more, lifetime_idle_reader_drop) is repeated by the
egress unit bench rather than by a top-level case. Its test ``link_pulse``
drops a link for one to four cycles inside multi-copy words, ``random`` drops
links at random, and the bench checks that no copy queued before a drop
starts and that every copy is sent, cut or flushed exactly once (Egress
queues, readers and rewrite, section Tests).
The admission side of a short drop is checked by the fan-out unit bench, which
toggles ``queue_flushing`` at random. No top-level test brings a link back
during a dispatch, because ``link_drop`` holds the link down until the port's
charge reads zero.

The punt path's counterexamples are repeated by the tests of the control-plane
path, each of which ends with every cell on the free list.

* A one-cell control frame whose last quarter the buffer has taken but not
  granted at the status word, handed off at once to an idle engine, which
  reads the row (cell_lifetime_early_punt). ``tb_punt_all_ports`` sends short
  control frames on all eight ports at once with the engine idle, so that
  last quarters wait for their grants, and compares every byte with the
  reference model. The parser's unit test checks that the hand-off comes no
  earlier than the cycle after the last grant.
* A one-cell control frame handed off, then a core reset before the engine
  takes it or while its release waits (cell_lifetime_reset_keeps_punt,
  lifetime_reset_keeps_punt_cells). ``tb_reset_core_punt`` resets the core in
  mid-punt and checks the free list after the sweep.
* A frame aborted at its status word while its last quarter waits, whose cell
  is then reclaimed and taken again (lifetime_abort_before_grant,
  lifetime_alloc_before_grant). Case 12 above and the parser's unit test of
  an abort with a quarter held cover it.
* Three one-cell control frames handed off before the engine takes the first
  (lifetime_no_punt_charge), and refused hand-offs
  (lifetime_punt_parser_kept). ``tb_punt_flood`` checks that every flood frame
  is counted in exactly one of ``PUNT_FRAMES``, ``PUNT_POLICED`` and
  ``PUNT_DROPS``, and the hand-off unit test checks the charge limit of 24
  cells.
* A lookup result that overtakes the last quarter (lifetime_hit_before_grant)
  cannot happen in the RTL by the timing above. ``tb_line_rate_full``, with
  control frames mixed in on every port, compares every copy with the
  reference model.
