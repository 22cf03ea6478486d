Ingress parser
==============

Each port has one ingress parser (``rtl/ingress/ingress_parser.sv``) on ``core_clk``. It reads the port's receive FIFO one word per cycle, packs 8-byte quarters of 32-byte rows for the cell buffer, takes a cell from the refcount manager every 64 bytes, checks the 802.1Q tag and the IPv4 header as the words pass, and decides each frame at its status word. A good frame becomes a lookup request carrying its packet context. Any other frame is counted by reason and its chain is aborted. The parameter ``PORT`` gives the port number written into the context.

Ports
-----

=================================  =========  ==================================================================
Port                               Direction  Meaning
=================================  =========  ==================================================================
``clock``, ``reset``               in         ``core_clk`` and ``core_reset``
``port_enable``                    in         ``PORT_CONTROL.enable``, sampled at the first word of each frame
``pvid``                           in         ``PORT_CONTROL.pvid``, sampled at the status word
``port_lost``                      in         the port's receive clock is lost (clock monitor)
``word_valid``, ``word_ready``     in, out    receive FIFO handshake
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
``count_valid``                    out        a counter event, one cycle
``count_kind``                     out        counter kind of ``router_regs_pkg``
``count_amount``                   out        amount to add, 1 or the frame length L for ``RX_BYTES``
=================================  =========  ==================================================================

Every handshake transfers when valid and ready are high at the same edge. Valid never falls before its transfer, and the outputs that go with it stay constant while it waits. ``row_data`` also stays constant through the cycle after its transfer, because the cell buffer reads the data in that cycle (Cell buffer and refcount manager, section Write path). ``row_valid`` comes from registers only, as the buffer requires, because its ``row_ready`` is a grant among the quarters offered in the same cycle. ``alloc_ready`` must answer every request, with a cell or with ``alloc_empty``, because the parser drops the frame at an empty free list instead of waiting. The counter events have no ready, and the counter block must take one per cycle.

Operation
---------

Words are first registered. A data word ``w`` (numbered from 0 within its frame) belongs to row ``w / 8`` and to quarter ``(w mod 8) / 2`` of that row. An even word waits in the half register, and the odd word after it moves both into the outgoing quarter register, which drives ``row_data``, the even word in bits 31:0. Row ``r`` of a frame is half ``r mod 2`` of cell ``r / 2`` of its chain. After the status word of a frame that is forwarded, the parser hands over every quarter of the last row that the frame did not complete, the half register and the status word as they stand, so that all four quarters of every row are written for the frame. Their words past the end of the frame are not the frame's. No reader takes them, because every read stops at the frame length.

The receive MAC shows a frame's words only once 15 data words (60 bytes) are stored, and withdraws the words of a runt (Specification, section Receive MAC), so the first cell is requested when word 0 is taken. Quarter 0 waits in the outgoing register until that cell arrives. Every later cell is requested when the first word of that cell is taken (words 16, 32 and so on). A request for a new cell waits while the outgoing quarter still needs the current cell, so only the latest cell is ever pending for a quarter. A frame with data words and fewer than 15 of them, which the MAC never shows, is counted as ``RX_RUNT`` and its cells are aborted. A frame never asks for a 25th cell, and words beyond 384 are dropped and the frame is counted as ``RX_TOO_LONG``. The MAC cuts every frame before that point.

The header fields are captured at fixed word positions. The destination MAC is in words 0 and 1, the EtherType or TPID in word 3. The IPv4 header starts in the upper half of word 3, or of word 4 behind a tag, and a down-counter loaded from IHL marks its halfwords for the header checksum. The halfword sums are added into an 18-bit accumulator whose carries are folded back each cycle.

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

Each frame gives its counter events on consecutive cycles: the MAC outcome, then ``RX_BYTES`` with L for a good frame, then the drop reason when a good frame is dropped. A frame without data words gives its one event in the cycle after its status word is taken. A frame that arrived while ``port_enable`` was low is read and discarded with no cell, no event and no request.

Pipeline
--------

Cycle ``t`` is the edge at which the status word leaves the FIFO.

======  ===========================================================================================
Cycle   Step
======  ===========================================================================================
t       the status word is taken into the input register
t + 1   the frame is decided, and the decision registered
t + 2   ``request_valid`` or ``abort_valid`` rises, and the first counter event is given
t + 3   ``RX_BYTES`` for a good frame
t + 4   the drop reason, if any
======  ===========================================================================================

The request leaves two cycles after the status word, as the specification's latency table requires, when the last cell was granted in the cycle after it was requested. The parser reads the next frame once the request or abort has been taken, every quarter of the last row has been handed to the cell buffer and the events are out. A status word with no data word before it (a runt or a bad burst, whose data words the MAC withdraws, or a frame whose data words all found the FIFO full) is decided in the cycle in which it is taken and the parser stays in RECEIVE, so it takes one such frame per cycle. Its event is given from a register in the next cycle, in which no other event can be due, because a FINISH needs a data word and a status word first. The shortest of them take 16 ns (1.44 cycles) on the wire, and without this the FIFO of a port that receives them back to back would fill. Any other frame takes two cycles or more at its status word.

Stalls
------

=========================================================  =================================================
Condition                                                  Stall
=========================================================  =================================================
an odd word, while the outgoing quarter waits              until the quarter is taken by the cell buffer
the status word, within two cycles of a checksum input     until the checksum result is registered
a request or abort not yet taken                           the next frame waits
=========================================================  =================================================

The stall conditions use registers only, so ``word_ready`` does not depend on any ready input. The outgoing quarter register is full until the edge of the quarter's handshake, so the odd word of the next quarter is taken in the cycle after the handshake at the earliest and ``row_data`` keeps the old quarter through that cycle.

Hazards
-------

The quarters of the last row of a good frame may be handed to the cell buffer after the lookup request, up to four of them. The buffer stores a quarter at the edge that ends the third cycle after it takes it (Cell buffer and refcount manager, section Write path), and a cell is read only after its packet has been admitted, which takes several SRAM round trips, so the row is always in place first.

An abort is given only after every quarter of the chain has been handed to the cell buffer, so a quarter of an aborted frame never waits in the parser while its cell is reused. A quarter that the buffer has taken is stored at the end of the third cycle after its handshake, before the walker can return the cell and another parser can fill it.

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

``make unit-ingress`` builds ``tb/unit/ingress/ingress_tb.cpp`` with the parser as port 5 and runs it in Verilator. The bench builds frames from recipes, computes every expected outcome, event and context with its own model of the specification's checks, and plays a free list, the cell buffer, the lookup unit and the abort path with random ready. Its cell buffer is ready only while ``row_valid`` is high, takes the cell and half at the handshake and stores ``row_data`` as it stands in the next cycle, and the bench checks that ``row_data`` has not changed by then. It checks every counter event in order, every request context, the stored rows of every forwarded frame, the links of every chain, that no row goes to a cell outside its chain, at most 24 cells per frame, and that every cell is back in the pool at the end. It prints ``N passed, N failed``.

========================  ==================================================================================
Phase                     Frames
========================  ==================================================================================
directed                  untagged, tagged, VID 0, IHL 4 and 15, version 6, total length one above, exact and below the header, bad checksum, unicast group, group MAC mismatch, TTL 0, 1 and 2, IPv6, two tags, 1,522 bytes (24 cells), cut at 1,523, runts, overflow, bad FCS, RX_ER
random                    400 frames with one error drawn from the list above, 40 % tagged, IHL 5 to 15, trailing bytes, MAC errors and overflow
empty free list           twelve 600-byte frames against nine free cells
port disabled             ten frames, no cell, event or request
lost port, FIFO reset     a 1,000-byte and a 700-byte frame cut in the middle
full rate                 200 frames of 64 bytes and 100 runts of 2 bytes with every sink ready, against line rate
shortest events           400 status words without data (runts of 0 to 4 bytes, receive errors, overflows) at no more than 1.44 cycles each
========================  ==================================================================================

With seed 1 the run checks 1,149 frames (393 forwarded, 242 aborted, 12 refused a cell, 27,265 checks, 0 failed), and seeds 2 to 6 also pass. The shortest events take 1.0 cycle each. Planted bugs in copies of the RTL were caught: a header checksum that leaves out the last halfword failed the counter events, an allocation that does not wait for the outgoing row stopped the run at the ``row behind its cell`` assertion, and a row-completing word taken at the edge of the previous row's handshake failed the check that ``row_data`` is kept through the next cycle (500 failed checks).

Resources and timing
--------------------

``make ooc-ingress`` runs ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120`` on one parser.

===========  =====  ===========  =====  =====  ========
RTL          LUT4   Carry cells  FF     EBR    Fmax
===========  =====  ===========  =====  =====  ========
``271ca76``  659    78           807    0      148.3 MHz
``6584383``  705    78           811    0      133.9 MHz
===========  =====  ===========  =====  =====  ========

The first run of this flow reached 74.6 MHz, with the next-cell count computed from the word count through an adder and a divider in the allocation path. Counting cells at fixed word positions and tracking the IPv4 header with small counters brought it to 99.9 MHz and then to 148.3 MHz. Taking a status word without data in one cycle adds 46 LUT4, and the worst path of ``6584383`` runs from ``enabled`` through the take decision into ``row_data``, with 5.45 ns of routing in 7.47 ns.

The allocation, abort and context interfaces follow the cell lifetime model of the project (``model/refcount_pipeline.m``). The refcount manager is not yet written, so the allocation handshake above is this unit's proposal and has been checked only against the testbench's free list.
