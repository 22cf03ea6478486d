Ingress parser
==============

Each port has one ingress parser (``rtl/ingress/ingress_parser.sv``) on ``core_clk``. It reads the port's receive FIFO one word per cycle, packs 8-byte quarters of 32-byte rows for the cell buffer, takes a cell from the refcount manager every 64 bytes, checks the 802.1Q tag and the IPv4 header as the words pass, and decides each frame at its status word. A good frame becomes a lookup request carrying its packet context, and a control frame is offered with its chain to the punt hand-off. Any other frame is counted by reason and its chain is aborted. The parameter ``PORT`` gives the port number written into the context.

Ports
-----

=================================  =========  ==================================================================
Port                               Direction  Meaning
=================================  =========  ==================================================================
``clock``, ``reset``               in         ``core_clk`` and ``core_reset``
``port_enable``                    in         ``PORT_CONTROL.enable``, sampled at the first word of each frame
``pvid``                           in         ``PORT_CONTROL.pvid``, sampled at the status word
``port_lost``                      in         the receive clock is lost (parser copy of the clock monitor's flag)
``word_valid``, ``word_ready``     in, out    receive FIFO handshake, ``word_ready`` from a register
``word``                           in         ``rx_word_t``
``word_held``                      in         the receive FIFO is held in reset (``held`` of ``mac_rx``)
``row_valid``, ``row_ready``       out, in    quarter write handshake to the cell buffer
``row_cell``, ``row_half``         out        cell and half of the row
``row_quarter``                    out        quarter ``q`` of the row, bytes ``8q`` to ``8q + 7``
``row_data``                       out        64 bits, byte ``k`` of the quarter in bits ``8k+7:8k``
``alloc_valid``, ``alloc_ready``   out, in    cell allocation handshake
``alloc_first``                    out        the cell is the head of a new chain
``alloc_previous``                 out        the cell after which the new cell is linked, when not first
``alloc_cell``                     in         the cell given, valid with ``alloc_ready``
``alloc_empty``                    in         with ``alloc_ready``: the free list was empty and no cell is given
``abort_valid``, ``abort_ready``   out, in    chain abort handshake
``abort_head``, ``abort_cells``    out        head cell and number of cells of the chain
``request_valid``                  out        lookup request
``request_ready``                  in         the request is taken at this edge
``request_context``                out        ``packet_context_t``, with ``sequence_number`` 0
``punt_enable``                    in         ``PUNT_CONTROL`` bits 2:0 of the port (IGMP, PIM, link-local)
``punt_valid``                     out        control frame offered to the punt hand-off, from a register
``punt_ready``                     in         the answer, one cycle, only while ``punt_valid`` is high
``punt_outcome``                   in         ``punt_outcome_t``, valid with ``punt_ready``
``punt_request``                   out        ``punt_request_t`` (head, cells, length L − 4, arrival VLAN, tag flag, class)
``count_valid``                    out        a counter event, one cycle, from a register
``count_kind``                     out        six-bit counter kind of ``router_regs_pkg``
``count_amount``                   out        amount to add, 1 or the frame length L for ``RX_BYTES``
=================================  =========  ==================================================================

Every handshake transfers when valid and ready are high at the same edge. Valid never falls before its transfer, and the outputs that go with it stay constant while it waits. ``row_data`` also stays constant through the cycle after its transfer. ``row_valid``, ``request_valid``, ``abort_valid`` and ``punt_valid`` come from the parser's own registers only. ``row_valid`` must, because the buffer's ``row_ready`` is a grant among the quarters offered in the same cycle, and none of the three uses the ``port_enable`` input, because a quarter or a frame end always belongs to a frame whose enable was registered at its first word. ``alloc_ready`` must answer every request, with a cell or with ``alloc_empty``, because the parser drops the frame at an empty free list instead of waiting. The counter events have no ready, and the counter block must take one per cycle. ``count_valid``, ``count_kind`` and ``count_amount`` are driven straight from flip-flops, because the counter block is placed far from the parsers and takes each event in the cycle that it is shown. ``abort_valid`` is a flip-flop too, because ``abort_ready`` comes back from the arbiter of the refcount manager in the same cycle.

Operation
---------

Words are first registered. The input register takes a word in every cycle in which it is empty or its word is taken. ``word_ready`` is the empty flag of a spare register behind it, so the FIFO's read side waits on no logic of the parser. A word that the FIFO hands over in a cycle in which the input register keeps its word waits in the spare register, and the input register takes it before any word from the FIFO. Every word therefore reaches the input register in the same cycle as it would with a ready formed from the take, and a word can leave the FIFO up to one word ahead of that. A data word ``w`` (numbered from 0 within its frame) belongs to row ``w / 8`` and to quarter ``(w mod 8) / 2`` of that row. An even word waits in the half register, and the odd word after it moves both into the outgoing quarter register, which drives ``row_data``, the even word in bits 31:0. Row ``r`` of a frame is half ``r mod 2`` of cell ``r / 2`` of its chain. After the status word of a frame that is forwarded, the parser hands over every quarter of the last row that the frame did not complete, with whatever the half and input registers hold, so that all four quarters of every row are written for the frame. Their words past the end of the frame are not the frame's. No reader takes them, because every read stops at the frame length.

The receive MAC shows a frame's words only once 15 data words (60 bytes) are stored, and withdraws the words of a runt (Specification, section Receive MAC), so the first cell is requested when word 0 is taken. Quarter 0 waits in the outgoing register until that cell arrives. Every later cell is requested when the first word of that cell is taken (words 16, 32 and so on). A request for a new cell waits while the outgoing quarter still needs the current cell, so only the latest cell is ever pending for a quarter. A frame with data words and fewer than 15 of them, which the MAC never shows, is counted as ``RX_RUNT`` and its cells are aborted. A frame never asks for a 25th cell, and words beyond 384 are dropped and the frame is counted as ``RX_TOO_LONG``. The MAC cuts every frame before that point.

The header fields are captured at fixed word positions, and those of the last frame are cleared at the first word of the next, so that the readies which end a frame reach none of them. The destination MAC is in words 0 and 1, the EtherType or TPID in word 3. The IPv4 header starts in the upper half of word 3, or of word 4 behind a tag, and a down-counter loaded from IHL marks its halfwords for the header checksum. The marked halfwords of a word are registered, added to each other in the next cycle, and the pair is added in the cycle after into an 18-bit accumulator whose carries are folded back each cycle.

Two comparisons are made as a word is loaded into the input register, so that the decisions on it start from registers. One compares the first two bytes with the TPID (0x8100). The other compares the status word's length with ``total_bound`` (the IP total length plus the Ethernet header and FCS, 18 or 22 bytes). ``total_bound`` is written at the word after the IPv4 start, word 4 or 5, and it cannot change after the load until the status word is taken. A frame whose status word follows its data word 5 at once has fewer than 15 data words and is counted as ``RX_RUNT`` before the length is looked at. The RTL asserts that the loaded result equals the direct comparison at every status word after 15 data words or more.

At the status word the frame is decided in the order of the specification. The MAC outcome comes first:

================================================  ==========================
Status word or parser state                       Counted as
================================================  ==========================
``overflow``                                      ``RX_OVERFLOW``
``too_long``, or more than 384 data words         ``RX_TOO_LONG``
``rx_error``                                      ``RX_ERROR``
``runt``, or fewer than 15 data words             ``RX_RUNT``
``fcs_error``                                     ``RX_FCS_ERROR``
none                                              ``RX_GOOD`` and ``RX_BYTES``
================================================  ==========================

A good frame is then checked as in the specification, section Header checks, steps 1 to 6, and finally for an empty free list (step 7, ``RX_NO_BUFFER``). The arrival VLAN is the tag's VID, or ``pvid`` for an untagged frame or VID 0. The context holds the key (source above group), the head cell, the cell count, the stored length L − 4, ``PORT``, the arrival VLAN, the tag flag, the received TTL and the IP total length.

Control frames
--------------

A frame that passes steps 1 to 5 is a control frame when ``punt_enable`` enables its class, and the first class that matches gives ``punt_class``:

===  =========================  ==========================================
Bit  Class                      Match
===  =========================  ==========================================
0    ``PUNT_CLASS_IGMP``        IP protocol 2
1    ``PUNT_CLASS_PIM``         IP protocol 103
2    ``PUNT_CLASS_LINK_LOCAL``  destination in 224.0.0.0/24, any protocol
===  =========================  ==========================================

The protocol (IP header byte 9) is captured with the TTL, and the 224.0.0.0/24 test is registered beside ``group_ok``. The class match is registered again from these flags and ``punt_enable``, so the decision at the status word takes one flag, and a write of ``PUNT_CONTROL`` applies to frames whose status word is taken two cycles or more after it. A control frame skips the TTL check and is never looked up. It is stored whole like a forwarded frame, tail quarters included, so a control frame that meets an empty free list is counted in ``RX_NO_BUFFER`` and aborted before it is ever offered. With ``punt_enable`` at 0 the parser runs cycle for cycle as in release 1.1.

The offer waits for the same conditions as an abort: no allocation in flight, the outgoing quarter and the tail handed over, and ``quarter_pending`` clear, so every quarter of the chain has been granted by the cell buffer before the punt engine can read it. ``punt_valid`` rises from a register in the cycle after, and ``punt_request`` stays constant until the answer. The answer is taken into ``handed_over``, ``punt_answered`` and ``punt_refused`` only. ``PUNT_TAKEN`` hands the chain over and ends the frame like a lookup request. ``PUNT_REFUSED_POLICED`` and ``PUNT_REFUSED_DROPPED`` make the parser abort the chain through its abort port. The third event of a control frame is ``PUNT_FRAMES``, ``PUNT_POLICED`` or ``PUNT_DROPS`` in place of a drop reason, so it still gives three events at most. The RTL asserts that ``punt_valid`` is high only while its condition holds, that ``punt_ready`` comes only with ``punt_valid``, that ``abort_valid`` and ``punt_valid`` are never high together, and that a kept control frame never ends without its answer.

Each frame gives its counter events on consecutive cycles: the MAC outcome, then ``RX_BYTES`` with L for a good frame, then the drop reason when a good frame is dropped. The events are decided in FINISH or ABORT and shown from the event register in the next cycle. A frame without data words is decided in RECEIVE, and its one event goes into the same register when its status word is taken, so it is shown in the next cycle. The two never meet, because they are decided in different states. A frame that arrived while ``port_enable`` was low is read and discarded with no cell, no event and no request.

Pipeline
--------

Cycle ``t`` is the edge at which the status word leaves the FIFO.

======  ===========================================================================================
Cycle   Step
======  ===========================================================================================
t       the status word is taken into the input register
t + 1   the frame is decided, and the decision registered
t + 2   ``request_valid`` rises, or the abort or punt offer is decided, and the first counter event is decided
t + 3   ``abort_valid`` or ``punt_valid`` rises, the first counter event is shown, and ``RX_BYTES`` of a good frame decided
t + 4   ``RX_BYTES`` is shown
t + 5   the drop reason, if any, is shown
======  ===========================================================================================

The request leaves two cycles after the status word, as the specification's latency table requires, when the last cell was granted in the cycle after it was requested. The decision registers are loaded in every RECEIVE cycle and kept through FINISH, so that the take, and the ``port_lost`` and ``word_held`` inputs behind it, only move the state.

The parser reads the next frame in the cycle after the request or abort has been taken, once every quarter of the last row has been handed to the cell buffer and the events are decided. The frame ends from the registered ``handed_over`` flag, so that ``request_ready`` and ``abort_ready`` reach no register but ``handed_over`` and ``abort_valid``. A forwarded frame loses no cycle by this, because its ``RX_BYTES`` is decided at t + 3 at the earliest, and neither does a good frame that the parser drops, whose drop reason is decided at t + 4. A frame with a MAC error and cells of its own ends at t + 4 at the earliest, two cycles later than if the abort were offered and ended in the cycle of its decision. A chain aborted after a lost port or a FIFO reset gives ``RX_ABORTED`` two cycles later for the same reason. Aborts are not on the latency path, and a dropped frame is still handed to the walker well within the bound of the specification (section Buffer reserve). The abort condition stays true until its handshake, because no cell, quarter or state change can come first in FINISH or ABORT, and the RTL asserts that ``abort_valid`` is never high without it.

The counter events reach the counters one cycle later than the decisions. This is safe because the counters have no effect on any frame, a host read of a counter takes many more cycles than one, and the order of the events and the rule of one per cycle are kept.

A status word with no data word before it (a runt or a bad burst, whose data words the MAC withdraws, or a frame whose data words all found the FIFO full) is decided in the cycle in which it is taken and the parser stays in RECEIVE, so it takes one such frame per cycle. Its event is shown from the event register in the next cycle. The shortest of them take 16 ns (1.44 cycles) on the wire, and without this the FIFO of a port that receives them back to back would fill. Any other frame takes two cycles or more at its status word.

Stalls
------

=========================================================  =================================================
Condition                                                  Stall
=========================================================  =================================================
an odd word, while the outgoing quarter waits              until the quarter is taken by the cell buffer
the status word, within three cycles of a checksum input   until the checksum result is registered
a request or abort not yet taken                           the next frame waits
=========================================================  =================================================

The stall conditions use registers only, so the load of the input register does not depend on any ready input. The outgoing quarter register is full until the edge of the quarter's handshake, so the odd word of the next quarter is taken in the cycle after the handshake at the earliest and ``row_data`` keeps the old quarter through that cycle.

Hazards
-------

The quarters of the last row of a good frame may be handed to the cell buffer after the lookup request, up to four of them. The buffer stores a quarter at the edge that ends the third cycle after its grant, at most eleven cycles after it takes the quarter (Cell buffer and refcount manager, section Write path), and a cell is read only after its packet has been admitted, which takes several SRAM round trips, so the row is always in place first.

An abort is given only after every quarter of the chain has been handed to the cell buffer and granted there, so a quarter of an aborted frame never waits while its cell is reused. The buffer holds a quarter that it has taken until its grant and is ready again in the cycle after, so the parser keeps a flag from each handshake until it sees ``row_ready`` high again, and the abort waits for the flag to clear. A granted quarter is stored at the end of the third cycle after its grant, before the walker can return the cell and another parser can fill it.

Requests that meet
------------------

=========================================================  ==============================================================
Case                                                       Outcome
=========================================================  ==============================================================
``alloc_empty`` while a good frame is stored               the frame is counted ``RX_NO_BUFFER`` and its cells are aborted
``alloc_empty`` for a frame with an error                  the error is counted, the partial chain is aborted
``port_lost`` or ``word_held`` in the middle of a frame    the chain is aborted after any pending allocation and offered quarter, and ``RX_ABORTED`` is counted once
``port_lost`` or ``word_held`` between frames              nothing is counted
``port_lost`` or ``word_held`` after the status word       the frame is finished normally
``pvid`` or ``port_enable`` written during a frame         the frame uses one value, ``enable`` from its first word and ``pvid`` from its status word
=========================================================  ==============================================================

After a loss or a FIFO reset the parser drops every word until both ``port_lost`` and ``word_held`` are low, and starts with the next frame. The core must assert the port's receive reset while ``port_lost`` is high, so that the receive FIFO is emptied before the parser resumes.

Verification
------------

``make unit-ingress`` builds ``tb/unit/ingress/ingress_tb.cpp`` with the parser as port 5, runs it in Verilator and fails unless the run ends with ``N passed, 0 failed``. ``INGRESS_SEED`` selects the random seed (1 by default), and ``INGRESS_TRACE=1`` prints every frame, quarter, allocation, request, abort and event as it happens. At the end the run lists every check that failed with its count.

The bench builds frames from recipes and computes every counter event and request context with its own model of the specification's checks. It feeds the words as the receive MAC shows them. A frame with fewer than 15 full data words (a runt, or a frame that overflowed before word 15) arrives as its status word alone, and every other frame arrives with at least 15 data words. As a fault case, some frames arrive with 1 to 14 data words before their status word, and each of them must give ``RX_RUNT``, or the MAC outcome that comes before it, and have its cells aborted.

The bench also plays the free list, the cell buffer, the lookup unit and the abort path, each with random ready. Its cell buffer holds each quarter that it takes for one to eight cycles, one when every sink is ready, and asserts ``row_ready`` whenever it holds none. It takes ``row_cell``, ``row_half`` and ``row_quarter`` at the handshake, and in the next cycle stores ``row_data`` into quarter ``row_quarter`` of row ``2 × row_cell + row_half``. The rows of a forwarded frame are compared 40 cycles after its request, and its cells then go back to the free list.

==================  ==============================================================================================
Check               Rule
==================  ==============================================================================================
events, requests    every counter event in order with its amount, and every request context
input paths         with every input flipped after the edge, the counter event outputs, ``row_valid``, ``request_valid``, ``abort_valid`` and ``word_ready`` do not change
quarter order       each new offer is the next quarter of its frame in word order, for a cell already given
offer held          an offer keeps its cell, half, quarter and data until its handshake, and ``row_data`` is unchanged in the cycle after it
stored rows         every forwarded frame matches its rows byte for byte, and every quarter of every row that it occupies was written exactly once for it after its cells were taken
tail                a forwarded frame has handed over its last row before the next frame takes a cell
abort               an abort is taken only while the cell buffer holds no quarter of the port
chains              every quarter goes to an owned cell of its chain, every cell is linked after the last, a frame takes at most 24 cells and is either forwarded or has its cells aborted, and every cell is back in the pool at the end
cell requests       a cell is requested two cycles or more after its first word reaches the input register, the first cell by the cycle after word 1 (or the status word) reaches it, and cell ``k`` ≥ 1 by the cycle after word ``16k + 2`` reaches it
rate                at full rate, words 1 to 15 and the status word of every 64-byte frame reach the input register in consecutive cycles
==================  ==============================================================================================

The bounds on cell requests follow from the input register. The parser registers a word before it takes it, so word 0 has been taken by the edge at which word 1 reaches the input register, and the first cell must be requested by then. A later cell may wait for the quarter before it, but odd word ``16k + 1`` is taken only after that quarter has been handed over, so the request cannot wait past the load of word ``16k + 2``. Word 0 of a frame can wait in the input register while the frame before it finishes, so the rate check starts at word 1. The bench sees the load of the input register at its ports: a word taken from the FIFO is loaded at that edge if ``word_ready`` stays high after it, and otherwise at the edge after which ``word_ready`` rises again.

========================  ==================================================================================
Phase                     Frames
========================  ==================================================================================
directed                  untagged, tagged, VID 0, IHL 4 and 15, IHL 15 behind a tag without payload (good and with a bad checksum), version 6, total length one above, exact and below the header, bad checksum, unicast group, group MAC mismatch, TTL 0, 1 and 2, IPv6, two tags, 1,522 bytes (24 cells), cut at 1,523, every length from 65 to 96 bytes, runts of 2, 59 and 63 bytes, overflow at words 14, 15 and 20, bad FCS, RX_ER, and 1, 2, 3, 5, 7, 8, 9, 10 and 14 data words before a status word (one of them with the runt flag and one with a bad FCS)
random                    400 frames with one error drawn from the list above, 40 % tagged, IHL 5 to 15, trailing bytes, MAC errors, 3 % overflow at a random word and 3 % with 1 to 14 data words
empty free list           twelve 600-byte frames against nine free cells, then four 64-byte frames with every free cell hidden, each refused its first cell
port disabled             ten frames, no cell, event or request
lost port, FIFO reset     a 1,000-byte and a 700-byte frame cut in the middle
full rate                 200 frames of 64 bytes and 100 runts of 2 bytes with every sink ready, against line rate
shortest events           400 status words without data (runts of 0 to 4 bytes, receive errors, overflows) at no more than 1.44 cycles each
========================  ==================================================================================

Every seed from 1 to 6 passes on the RTL of ``21907f0``, whose bench also flips every input after the edge and checks the event outputs and the offers.

====  ======  =========  =======  =======  ========  ====================  ======  ======
Seed  Frames  Forwarded  Aborted  Refused  Quarters  1 to 14 data words    Passed  Failed
====  ======  =========  =======  =======  ========  ====================  ======  ======
1     1,234   475        241      12       24,969    21, all aborted       97,354  0
2     1,234   464        250      12       24,002    23, all aborted       93,908  0
3     1,234   470        245      12       22,707    20, all aborted       89,106  0
4     1,234   469        246      12       23,674    19, all aborted       92,697  0
5     1,234   474        239      12       23,074    24, all aborted       90,573  0
6     1,234   463        250      12       22,087    22, all aborted       86,900  0
====  ======  =========  =======  =======  ========  ====================  ======  ======

With the spare register the FIFO hands words over at other cycles, and the bench's random sources then draw another mix, so the counts change. The bench also gained four frames that meet the empty free list at their first cell. Every seed from 1 to 6 passes, and the full rate phase gives the same figures as before.

====  ======  =========  =======  =======  ========  ====================  ======  ======
Seed  Frames  Forwarded  Aborted  Refused  Quarters  1 to 14 data words    Passed  Failed
====  ======  =========  =======  =======  ========  ====================  ======  ======
1     1,238   465        253      16       24,298    21, all aborted       95,158  0
2     1,238   473        241      16       23,422    20, all aborted       91,988  0
3     1,238   482        233      16       22,586    23, all aborted       88,855  0
4     1,238   478        239      16       24,270    20, all aborted       95,070  0
5     1,238   488        228      16       23,901    25, all aborted       93,652  0
6     1,238   466        248      16       22,885    20, all aborted       89,768  0
====  ======  =========  =======  =======  ========  ====================  ======  ======

Until the control phases, the bench holds ``punt_enable`` at 0. With control frames added to the RTL (``485f964``) every seed from 1 to 6 gives the figures of the table above exactly, frame for frame and check for check, which shows that the parser with every class disabled behaves as before.

The bench then plays the punt hand-off as well. Each frame carries the answer that the hand-off gives (``PUNT_TAKEN``, ``PUNT_REFUSED_POLICED`` or ``PUNT_REFUSED_DROPPED``) and the number of cycles that the offer waits for it, 0 to 29, so the model knows the third event of every control frame when the frame is fed. ``punt_outcome`` carries a changing value while ``punt_ready`` is low. A taken chain is compared byte for byte 40 cycles after the answer and then returned to the free list, as for a lookup request.

=====================  ===================================================================================
Check                  Rule
=====================  ===================================================================================
class                  a frame that passes steps 1 to 5 is offered exactly when ``punt_enable`` enables one of its classes, with the first enabled class, and otherwise keeps its release 1.1 outcome
offer                  ``head``, ``cells``, ``length`` (L − 4), ``vlan``, ``vlan_tagged`` and the class match the frame and its chain at the first cycle, and stay constant until the answer
offer timing           the offer rises one edge after the later of the decision (one edge after the status word reaches the input register) and the first edge at which ``row_ready`` is high again after the last quarter's handshake, exactly for every frame whose status word comes five words or more after its last header word, and never earlier for any
answer                 a taken frame is never aborted, and a refused frame is aborted with its head and cell count only after its answer
refused cell           a control frame that meets an empty free list gives ``RX_NO_BUFFER`` once, is aborted when it holds cells and is never offered
events                 every good frame that is not looked up gives exactly one outcome event, and no frame gives more than three
input paths            ``punt_valid`` and ``punt_request`` do not change when every input is flipped after the edge
=====================  ===================================================================================

When the last quarter was granted early, the offer rises two edges after the status word reaches the input register, together with the first counter event.

=============================  =========================================================================================
Phase                          Frames
=============================  =========================================================================================
every class enabled            IGMP, PIM and OSPF frames with IHL 6 and the Router Alert option, TTL 0, 1 and 255, tagged and untagged, IGMP to 224.0.0.22, a 200-byte mDNS frame, 1,522-byte link-local frames taken and policed, each header error, a group MAC mismatch, a unicast destination, UDP to a channel with TTL 64 and 1, and each MAC outcome of a control frame
one or two classes             ``PUNT_CONTROL`` 0, 1, 2, 4, 3, 5 and 6, each with IGMP, PIM and link-local frames inside and outside 224.0.0.0/24 at TTL 1 and 64
answers                        each answer after 1 to 30 cycles, each control frame followed at once by a frame to forward
empty free list                each class tagged and untagged with no free cell, then 600-byte frames with two free cells
last quarter's grant           the buffer grants the last quarter 1 to 17 cycles after its handshake, for frames of 64 to 118 bytes
random with control frames     400 frames drawn as in the random phase with protocols 2, 103, 17 and 89, 224.0.0.0/24 groups, TTL 0 and 1, the Router Alert option and random answers
=============================  =========================================================================================

Every seed from 1 to 6 passes on the RTL of ``c2300ac``. Six control frames of each seed meet the empty free list at their first cell and six at their third. "Grant last" counts the offers whose last quarter was granted after the decision, so nearly every offer is timed against the grant.

====  ======  =======  =====  =======  =======  ==============  =============  ==========  =======  ======
Seed  Frames  Offered  Taken  Policed  Dropped  Refused a cell  Timed exactly  Grant last  Passed   Failed
====  ======  =======  =====  =======  =======  ==============  =============  ==========  =======  ======
1     2,133   409      144    117      148      12              407            407         213,489  0
2     2,133   423      145    111      167      12              420            420         207,339  0
3     2,133   428      148    118      162      12              422            421         203,407  0
4     2,133   402      156    106      140      12              398            397         207,932  0
5     2,133   435      154    117      164      12              431            431         211,887  0
6     2,133   434      163    121      150      12              429            429         203,114  0
====  ======  =======  =====  =======  =======  ==============  =============  ==========  =======  ======

Faults were planted one at a time in copies of the RTL of ``c2300ac`` and run with seed 1.

=========================================================================  ==========================================================================
Fault                                                                      Result
=========================================================================  ==========================================================================
offer without waiting for the last quarter's grant                         837 failed, 427 of them offered before every quarter was granted and 408 timing
control frame kept and offered after an empty free list                    14 failed in refused cells, offers and events, then the run stopped at the cycle limit
offer of a refused control frame without the first change                  the RTL assertion ``abort and punt offered together`` stopped the run
IGMP and PIM classes swapped                                               264 failed, all of them punt requests
link-local matched before IGMP                                             160 failed, all of them punt requests
PIM matched with its ``punt_enable`` bit clear                             1,912 failed in events, offers, requests and stored rows
``PUNT_POLICED`` and ``PUNT_DROPS`` swapped                                265 failed, all of them counter events
TTL checked before the class                                               1,003 failed in events, offers, answers and refused cells
``PUNT_REFUSED_DROPPED`` taken as a hand-over                              208 failed, among them 103 refused frames not aborted, and the run stopped at the cycle limit
request length L instead of L − 4                                          409 failed, all of them punt requests
``punt_refused`` set by a taken answer as well                             passes, because ``handed_over`` already holds back the abort of a taken chain
=========================================================================  ==========================================================================

``make ooc-ingress`` also checks ``punt_valid`` for a flip-flop of its own and ``punt_request`` for flip-flops only, which it may share with ``abort_cells`` and the lookup context. The bench does not cut a control frame with ``port_lost`` or ``word_held``, and it does not write ``punt_enable`` within two cycles of a status word.

With every sink ready, a 64-byte frame takes 19 cycles (211 ns) from its first word to the next frame's first word, against 60.5 cycles at line rate, and the 200 frames of the phase take 19.20 cycles each with the drain. The 19 cycles are 15 data words, the status word and three cycles at the end (the decision, the request with ``RX_GOOD`` decided, then ``RX_BYTES`` decided), which is more than the 18 cycles per frame that the event rates assume (Specification, section Event rates). The 2-byte runts take 1.02 cycles each and the shortest events 1.00 cycle.

Faults were planted one at a time in copies of the RTL and run with seed 1. Each was caught. The seven after ``abort taken before the buffer granted the last quarter`` were planted in ``21907f0``, the six after ``TPID compared with its bytes swapped`` in the RTL with the spare register and ``allocated_none``, and the last two in the RTL with ``cells_met`` (``7b677d2``).

==========================================================  ==========================================================================
Fault                                                       Result
==========================================================  ==========================================================================
even and odd word swapped in ``row_data``                   431 failed, all of them stored rows
tail fill one quarter ahead (``tail_quarter + 1``)          1,398 failed in quarter order, stored rows and quarters written once
tail fill stopped after quarter 2                           1,949 failed in quarter order, tail, stored rows and quarters written once
quarter offered before its cell is given                    6,152 failed, 5,404 of them in quarter order
first cell requested at word 1                              15,396 failed, among them 674 first cell requests and 200 in rate
cell ``k`` ≥ 1 requested at word ``16k − 1``                9 failed as early requests, then the RTL assertion ``quarter behind its cell`` stopped the run
odd word taken at the edge of the quarter handshake         4,300 failed, 3,840 of them ``row_data`` unchanged after the handshake
one idle cycle after every quarter handshake                200 failed, all of them rate (25 cycles per 64-byte frame, still below line rate)
runt decided by the status flag alone                       1,564 failed in events, requests, chains and stored rows
header fields left from the last frame at a first word      2,424 failed, 384 of them requests and 384 stored rows (``eabe0f4``)
checksum pair valid without a take                          232 failed (``0a814c2``)
frame finished with its outgoing quarter still full         the RTL assertion ``quarter held outside a frame`` stopped the run (``eabe0f4``)
abort taken before the buffer granted the last quarter      90 failed, all of them abort (``ad87189``)
abort offer kept for one cycle after its handshake           the RTL assertion ``abort offered after its condition fell`` stopped the run
status word not held for the registered checksum terms      1,975 failed, 453 of them requests and stored rows, from the tagged IHL 15 frames without payload
counter event outputs taken before the event register       1 failed, the event register check
``handed_over`` set in FINISH only                           1,208,265 failed, the aborted chain of the lost port offered again after every handshake until the cycle limit
length comparison made with ``>=``                           the RTL assertion ``length compared before total_bound was written`` stopped the run
loaded length comparison left out of the decision            249 failed, 35 of them requests, then the run stopped at the cycle limit
TPID compared with its bytes swapped                         2,692 failed in events, requests, aborts and stored rows
``allocated_none`` set again only at the end of a frame     the RTL assertion ``empty-chain flag differs from allocated`` stopped the run
``allocated_none`` cleared at an ``alloc_empty`` answer     the same assertion stopped the run once the bench refused a first cell, and was missed before
spare register kept through ``word_held``                   the RTL assertion ``spare word waits behind an empty input register`` stopped the run
input register loaded from the FIFO ahead of the spare      19,895 failed, 12,953 of them in quarter order
every word passed through the spare register                the RTL assertion ``spare word waits behind an empty input register`` stopped the run
the parser of release 1.0, ``word_ready`` from the take     1 failed, ``word_ready`` moved with an input in 63,659 cycles
``cells_met`` loaded with ``cells_wanted == allocated``     the RTL assertion ``cell count flag differs from the counts`` stopped the run
``cells_met`` set again only at reset                       the same assertion stopped the run
==========================================================  ==========================================================================

Clearing ``cells_met`` at every cell due, also in a cycle in which a cell is given, passes the bench. It is not a fault, because a cell is given only while one is owed, so the flag is already clear in that cycle.

Resources and timing
--------------------

``make ooc-ingress`` runs ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120`` on one parser, for seeds 1 and 2 side by side with one core each (``INGRESS_OOC_SEEDS``). The runs of the first table used one seed. Before placing, it runs ``tb/unit/ingress/check_registered.py`` on the netlist. The check fails unless ``word_ready``, ``abort_cells``, ``allocated_none`` and ``punt_valid`` are driven by flip-flops of their own, ``punt_request`` by flip-flops only, and every LUT behind ``alloc_first`` feeds nothing else in the parser. Given ``--top router_top`` and a ``--prefix`` per port, it checks the whole design's netlist in the same way. It does not see logic that a far register shares through its enable or reset, which is how the first form of this change failed (run record "Core clock paths after release 1.0").

===========  =====  ===========  =====  =====  ========
RTL          LUT4   Carry cells  FF     EBR    Fmax
===========  =====  ===========  =====  =====  ========
``271ca76``  659    78           807    0      148.3 MHz
``6584383``  705    78           811    0      133.9 MHz
``881956c``  434    78           431    0      148.4 MHz
``ad87189``  477    78           432    0      165.2 MHz
===========  =====  ===========  =====  =====  ========

The first run of this flow reached 74.6 MHz, with the next-cell count computed from the word count through an adder and a divider in the allocation path. Counting cells at fixed word positions and tracking the IPv4 header with small counters brought it to 99.9 MHz and then to 148.3 MHz. Taking a status word without data in one cycle adds 46 LUT4, and the worst path of ``6584383`` runs from ``enabled`` through the take decision into ``row_data``, with 5.45 ns of routing in 7.47 ns. The quarter write interface of ``881956c`` brings the parser down to 434 LUT4 and 431 FF, because the outgoing register and the word assembly shrink from 256 and 224 bits to 64 and 32. Its worst path runs from ``allocated`` through ``alloc_first`` and the request and abort handshakes into the clear of the header fields, with 4.80 ns of routing in 6.74 ns. At ``ad87189`` the header fields are cleared at the next frame's first word and the checksum adder no longer waits for the take, and the worst path runs from the word count through the IPv4 start into the checksum halfword adder (6.05 ns, 3.97 ns of routing). The run of ``eabe0f4``, with the clear moved but not the adder, reached 151.6 MHz.

In the whole design the parsers are placed far from the receive FIFOs, the lookup unit and the counter block, and four fifths of their worst paths is routing. Three changes make the long nets start or end at a register. The checksum halves are registered before the halfword adder, so that the word decode and the IPv4 position no longer feed the adder in the same cycle. The counter events leave from a register, and the frame ends from ``handed_over`` instead of from the lookup and refcount readies. The tag and length comparisons are made as a word is loaded, and the decision registers are loaded in every RECEIVE cycle, so that ``port_lost`` and ``word_held`` no longer reach them through the take.

===================  =====  ===========  =====  =====  ============  ============
RTL                  LUT4   Carry cells  FF     EBR    Fmax, seed 1  Fmax, seed 2
===================  =====  ===========  =====  =====  ============  ============
``ad87189``          477    78           432    0      162.8 MHz     155.2 MHz
``d644a09``          457    78           480    0      182.5 MHz     178.8 MHz
``21907f0``          465    78           481    0      182.0 MHz     181.0 MHz
===================  =====  ===========  =====  =====  ============  ============

Before the change, the worst path of seed 1 runs from ``words`` through the IPv4 start into the halfword adder (6.14 ns, 3.95 ns of routing, 21 levels with the carry cells), and that of seed 2 from ``pair_valid`` through the status stall and the take into ``row_data`` (6.45 ns, 4.79 ns of routing). After it, the worst path of seed 1 runs from ``out_full`` through the take into the enable of ``group`` (5.48 ns, 4.18 ns of routing), and that of seed 2 through the 18-bit checksum fold into ``checksum_ok`` (5.59 ns, 3.11 ns of routing). The 48 more flip-flops are mostly the checksum terms and the event register.

In the whole design, seed 1 of ``d644a09`` no longer shows any of those parser paths among its 40 worst core endpoints, although ``core_clk`` reaches only 73.1 MHz there, limited by the host register read (13.91 ns). Its worst parser path is instead the abort round trip, from ``allocated`` through the abort condition to the refcount manager and back through ``abort_ready`` into ``handed_over`` (13.85 ns, 12.15 ns of routing, 6 levels). Seed 2 reaches 77.3 MHz, and the same round trip gives its worst parser endpoints (12.53 ns into ``abort_ready``, 12.30 ns into ``handed_over``). Offering the abort from a register takes the parser's condition out of that path. Out of context, the worst path of both seeds then runs from ``allocated`` through the end of the frame into ``state`` (5.50 and 5.53 ns). In the whole design, seed 1 of ``21907f0`` reaches 86.4 MHz, still short of 90 MHz, and its worst path is the host register read (11.80 ns). Its worst parser endpoint is 10.63 ns, from ``cells_wanted`` through ``request_valid`` into the port choice of the lookup unit, and every parser path meets 11.11 ns. Seed 2 reaches 73.8 MHz, limited by the same host read (13.78 ns), and its worst parser endpoint is 10.73 ns, from ``allocated`` into ``state``.

Two later changes take the receive side out of the parser's input register. The word kind is decoded as the word is loaded, so that the take and the FIFO read behind ``word_ready`` start from two flip-flops of their own rather than from a compare on ``in_word``. ``port_lost`` is a registered copy of the clock monitor's flag that only the parser uses, and the link flag, the host status and the receive reset each have their own copy, so the flag no longer crosses the die into the receive FIFO's read side and the parser in the same cycle. The monitor times out one cycle early to pay for the register, so every consumer still sees a loss 90 cycles after the last toggle. The receive MAC work ran ``make ooc-mac`` after these changes, on seeds 1 and 2 with the RTL of ``2c6ad24``, and ``mac_rx`` reached 166.22 and 161.16 MHz on ``core_clk`` (168.46 and 169.23 MHz on ``4728ccf``, before them). That target places ``mac_rx`` and ``mac_tx`` alone, so the parser itself has no out-of-context figure after these changes, and no run of ``make ooc-ingress`` on them is recorded. In the eighth whole-design run (run record "Eighth place and route of the whole design", RTL ``fee0456``), the core clock reached 95.4 to 100.1 MHz on seeds 1 to 4, the worst parser endpoints were 10.42 ns (seed 2) and 10.12 ns (seed 4) from ``allocated`` into ``state``, and the monitor's flag was no longer among the twelve worst endpoints of any seed.

In release 1.0 (run record "Release 1.0 of the whole design") the worst core path on seeds 1, 2 and 4 ran from ``allocated`` of port 5's parser into its ``state`` (10.08 to 10.84 ns, 8 logic levels), with its longest hop to the middle of the die and back. The compare ``allocated == 0`` drove both ``alloc_first`` and the parser's own end of frame. The refcount manager registers ``alloc_first`` as it arrives, so nextpnr packed the compare's last LUT into the slice of that register, in the middle of the die, and the parser's path to ``state`` went there and back. The parser now decides on a flag of its own, ``allocated_none``, which is set when a chain ends and cleared when a cell is given, so the compare behind ``alloc_first`` feeds the refcount manager alone and no parser path passes through it. The RTL asserts in every cycle that the flag equals ``allocated == 0``.

The same runs showed ``word_ready`` as a combinational path from the receive MAC through the parser back into the receive FIFO's read side: from the FIFO hold (``word_held``) of port 0 through the take and ``word_ready`` into the FIFO's ``ram_valid``, 8.66 ns on seed 1 (6.89 ns of routing, 7 logic levels), and from ``in_data`` of port 1 into the same register, 8.35 ns on seed 3. ``word_ready`` is now the spare register's empty flag (section Operation), and the bench checks that it never moves with an input. After both changes the worst path into a parser's ``state`` is 8.91 to 9.92 ns on seeds 1 to 4, with no hop longer than 1.63 ns, and every path from a parser into a receive FIFO starts at ``word_ready`` (at most 4.90 to 5.73 ns). A first form of the change kept ``alloc_first`` and ``abort_cells`` in registers of their own beside ``allocated_none``. The three registers shared the LUT of their synchronous reset, which was placed by the far copies in the middle of the die, and the core clock fell to 87.2 to 93.2 MHz. Run record "Core clock paths after release 1.0" gives both runs.

===================  =====  ===========  =====  =====  ============  ============
RTL                  LUT4   Carry cells  FF     EBR    Fmax, seed 1  Fmax, seed 2
===================  =====  ===========  =====  =====  ============  ============
release 1.0          462    78           481    0      169.2 MHz     172.9 MHz
spare register       488    78           517    0      181.6 MHz     183.7 MHz
``cells_met``        470    78           518    0      169.6 MHz     159.3 MHz
===================  =====  ===========  =====  =====  ============  ============

Out of context the worst path of release 1.0 is the same ``allocated`` into ``state`` through ``alloc_first`` (5.91 and 5.78 ns, 8 logic levels), and after the change it runs from ``words`` into ``high_term`` on seed 1 (5.51 ns, 5 logic levels) and through the checksum fold into ``checksum_ok`` on seed 2 (5.45 ns). The 36 more flip-flops are the spare word (34 bits, as synthesis drops the unused ``last_bytes``), ``word_ready`` and ``allocated_none``. Out of context the unit has no far register, so these figures show only that it keeps its margin.

In the release run on ``99a3bc8`` (run record "Release 1.1 of the whole design") the worst core path on seeds 2 to 4 ran from port 7's ``allocated`` into its ``state`` through 14 logic levels with short hops (10.8 to 11.2 ns), and seed 3 missed the core clock by 0.12 ns. In the synthesized netlist the compare ``allocated == cells_wanted`` behind ``final_resolved`` took the first six of those levels, built as one chain with the logic behind ``alloc_first``, and the frame end that follows it clears most of the parser's registers. The parser now keeps the compare in a register of its own, ``cells_met``. It is set when a chain ends, cleared when a cell is due and none is given, and loaded with ``cells_wanted == allocated + 1`` when a cell is given and none is due. The RTL asserts in every cycle that the flag equals the compare. The deepest parser logic in the whole design's netlist falls from 14 to 10 LUT levels, and the deepest logic of the design is then 11 levels, in the arbiters of the refcount manager and of the cell buffer's read side and in the host's counter banks. Out of context (``make ooc-ingress``, RTL ``7b677d2``) the worst path runs from ``no_buffer`` through the take into ``out_cells`` (6.28 ns on seed 1, 4.62 ns of routing), a path that the change did not touch.

The control-frame change adds 52 LUT4 and 31 flip-flops out of context (RTL ``485f964`` against release 1.1, ``75e4965``). Its first form let the frame end wait for the punt answer at event step 1 as well. That gave ``events_done`` a twelfth input and deepened the frame end from 7 to 9 LUT levels into ``state``, and the worst path of both seeds ran from ``final_enabled`` through ``events_done`` into ``state`` (152.3 and 155.6 MHz). Step 1 now ends a kept control frame as it ends a forwarded one, because the answer sets ``handed_over`` no earlier than step 2, and the frame end is back to 5 levels. The worst path is then the checksum fold into ``checksum_ok`` on both seeds (5.41 and 5.53 ns), logic that the change did not touch. The gain over release 1.1 is placement, because its worst paths (``no_buffer`` through the take into ``out_cells`` and ``row_data``) are unchanged in the RTL.

===================  =====  ===========  =====  =====  ============  ============
RTL                  LUT4   Carry cells  FF     EBR    Fmax, seed 1  Fmax, seed 2
===================  =====  ===========  =====  =====  ============  ============
release 1.1          470    78           518    0      159.3 MHz     169.6 MHz
control frames       522    78           549    0      184.7 MHz     180.8 MHz
===================  =====  ===========  =====  =====  ============  ============

The allocation, abort and context interfaces follow the cell lifetime model of the project (``model/refcount_pipeline.m``). The unit bench checks the allocation handshake against its own free list, and the top-level testbench against the refcount manager.
