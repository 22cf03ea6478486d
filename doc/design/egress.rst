Egress queues, readers and rewrite
==================================

The egress unit holds one bundle queue and one reader per port. Dispatch writes bundle words into the queues, and each word becomes visible once its packet's ADMIT has retired at the refcount manager. A reader pops a visible word and sends its copies one after the other. For each copy it reads the record of the word's epoch, reads the packet's chain row by row through the shared cell buffer read port, rewrites the frame on a 32-bit path and writes ``tx_word_t`` words into its port's transmit FIFO. When the copy is done it releases its refcount and returns its charge. Between copies a reader can also send a frame that the host wrote into the inject buffer (section Inject). The unit runs on ``core_clk`` with the synchronous reset ``core_reset``. Its sources are ``rtl/egress/egress.sv`` (queues, visibility marks, record store, inject sizes), ``rtl/egress/egress_queue.sv`` and ``rtl/egress/egress_reader.sv``.

Ports
-----

Every per-port bus is indexed by port, and every handshake is valid/ready unless the table says otherwise.

==================================  =========  ===================================================================================================================================
Port                                Direction  Meaning
==================================  =========  ===================================================================================================================================
``clock``, ``reset``                in         ``core_clk`` and ``core_reset``
``queue_write[p]``, ``queue_word``  in         a ``bundle_t`` word for queue ``p``, at most one per queue per cycle, no ready
``queue_mark``                      in         the words of this cycle end a packet (fanout's last group)
``admit_retired``                   in         one pulse per packet when its refcount write has retired, in mark order
``link_up[p]``                      in         ``PORT_CONTROL.link_up`` and the receive clock of port ``p`` are both present
``queue_flushing[p]``               out        the link is down, so dispatch must drop copies for ``p`` (fanout's ``queue_flushing``)
``port_flushing[p]``                out        the link is down and the queue or reader still holds copies (``PORT_STATUS.flushing``)
``record_write_*``                  in/out     record commit: ``epoch``, ``index`` and an ``interface_record_t``
``row_read_*``                      out/in     cell buffer read port: ``valid``, ``ready``, ``cell``, ``half`` per reader
``row_response_*``                  in         ``valid[p]``, shared ``data`` and ``uncorrectable`` flags, no ready
``link_read_*``                     out/in     link table read: ``valid``, ``ready``, ``cell`` per reader
``link_response_*``                 in         ``valid[p]`` and the shared next cell ``next``, no ready
``release_*``                       out/in     RELEASE: ``valid``, ``ready``, ``head``, ``cells``, ``copies`` (1 to 8), ``epoch``
``charge_valid[p]``                 out        the RELEASE of port ``p`` is taken in this cycle. Its ``cells``, ``copies`` and ``epoch`` feed the fanout's charge and epoch counts
``tx_valid``, ``tx_ready``          out/in     transmit FIFO write side of each port (``mac_tx`` ``word_*``), ``tx_ready`` from a flip-flop
``tx_word[p]``                      out        ``tx_word_t``
``tx_held[p]``                      in         the FIFO is held in reset (``mac_tx`` ``held``)
``tx_level[p]``                     in         words in the FIFO, 0 to 512 (``mac_tx`` ``write_level``, a flip-flop)
``inject_grant[p]``                 in         the inject engine lends its buffer to reader ``p`` until the reader answers
``inject_length``                   in         the inject frame's bytes without FCS, shared, steady while a grant is held
``inject_hold``                     in         ``RECORD_STATUS.draining``, no inject move may begin while it is set
``inject_read[p]``                  out        buffer read of word ``inject_address[p]`` (9 bits), both from flip-flops
``inject_data``                     in         shared, the buffer word read in the cycle before
``inject_done_valid[p]``            out        the answer to a grant, a one-cycle strobe, with ``inject_done_dropped[p]`` or ``inject_done_cut[p]``
``sent_valid``, ``sent_interface``  out        a copy started, with its leg and its bytes as sent in ``sent_bytes``
``flushed_valid``                   out        a copy released by a flush, with its leg in ``flushed_interface``
``aborted[p]``, ``corrupted[p]``    out        a copy or inject cut by a transmit reset, a copy sent with its FCS to be inverted
``inject_sent_valid[p]``            out        an inject started, with its bytes as sent in ``inject_sent_bytes[p]``
``inject_dropped_valid[p]``         out        port ``p`` dropped its share of an inject
==================================  =========  ===================================================================================================================================

Counter events are one-cycle strobes per port. ``sent_*`` feeds ``COPIES_SENT`` and ``BYTES_SENT`` by interface and ``TX_FRAMES`` and ``TX_BYTES`` by port. ``flushed_*`` feeds ``COPIES_FLUSHED``, ``aborted`` feeds ``TX_ABORTED`` and ``corrupted`` feeds ``TX_CORRUPTED``. ``inject_sent_*`` feeds ``TX_FRAMES``, ``TX_BYTES`` and ``INJECT_FRAMES`` of the port, and ``inject_dropped_valid`` feeds ``INJECT_DROPS``. An inject never strobes ``sent_valid``. Up to eight ports can strobe in one cycle, so the counter store must take one event per port per cycle.

Bundle queues
-------------

Each queue is a 512 x 108 simple dual-port RAM (three EBRs) with a write pointer, a read pointer and a count of visible words. The RAM's registered output holds the head word for the reader. A queue never fills, because every word charges at least one cell and a port's charge stays within 320 cells (Specification, section Queue admission).

Visibility follows the marks of the packets. The unit counts each queue's words of the packet being dispatched, and on ``queue_mark`` it pushes the eight counts (0 to 4 each) into a 16-entry mark FIFO. Each ``admit_retired`` pulse pops the oldest entry and adds its counts to the queues' visible counts. A word is fetched only while the visible count is above zero, so neither a reader nor a flush sees a word whose ADMIT has not retired. The fanout keeps at most six packets between its intake and the ADMIT handshake, and a few more can wait in the refcount pipeline, so 16 entries leave room. A retirement without a mark and a seventeenth waiting mark stop the simulation with an error.

Reader
------

A reader handles one bundle word at a time and one copy at a time. A copy reads ``ceil(length / 32)`` rows. Row ``r`` lies in the chain's cell ``r / 2``, half ``r mod 2``. The head is in the word, and each further cell comes from the link table. The reader asks for the link of a cell when it requests that cell's first row, so the answer is back long before the cell's second row has been read.

Rows land in two 256-bit buffers. The catch buffer takes the response bus, and the shift buffer hands one 32-bit word per cycle to the rewrite. A row is requested only while the requests in flight and the rows held add up to less than two, so a response always finds the catch buffer free. The words of a row past the end of the frame are dropped.

The cycles below start when an ``admit_retired`` pulse makes a word visible to an idle reader. The cell buffer takes the first row request into its request register for the reader in cycle 5, and cycle ``g`` is the cycle in which it grants that request, ``g = 6`` without contention.

==========  ==============================================================================
Cycle       Step
==========  ==============================================================================
0           ``admit_retired``, the visible count rises at the edge
1           the queue fetches the word from its RAM
2           the reader takes the word from the RAM output register
3           the reader works out the word's sizes (state LOAD) and asks for the record
4           the record store serves the reader's slot at the earliest, at 11 at the latest
5           the first row request is on ``row_read_valid`` and taken by the cell buffer
``g``       the cell buffer grants the first row, ``6 ≤ g ≤ 13``
``g + 8``   the row is on the response bus and is caught
``g + 9``   the row moves to the shift buffer, and the new checksum is computed from it
``g + 10``  the first word enters the output buffer, ``sent_valid`` follows a cycle later
``g + 11``  the first word is written into the transmit FIFO
``g + 18``  the eighth word is written
==========  ==============================================================================

The reader takes the word from the RAM without any logic and works out its sizes a cycle later, because the EBR's clock-to-output delay (4.3 ns in the routed design) leaves no time for an adder. The testbench measured the first word 16 to 23 cycles after the retirement with eight readers starting at once (``unit-egress`` seed 1 at commit eabe0f4, test ``visibility``).

Note that Specification, section Latency, allows 15 cycles for its step 14 and counts a read pipeline of 5 cycles in them, where the cell buffer takes 9 from the request (Cell buffer and refcount manager, section Read path). From the request in cycle ``g − 1`` to the eighth word written at the end of cycle ``g + 18`` the step takes 20 cycles here, and step 13 takes 5 cycles instead of 4 because of the LOAD cycle. The two add 6 cycles (67 ns) to the latency of 1,378 ns in that table, which stays within the 2 µs of the requirement.

Between copies the reader ends one copy only when its last word is in the FIFO and nothing it asked for is in flight, releases it, and starts the next copy in the following cycle. A copy of 60 stored bytes (a 64-byte frame) therefore takes 31.9 cycles when eight readers share the read port, against 60.5 cycles at line rate, and 32.9 cycles with a tag inserted, against 63.4 (``unit-egress`` seed 1 at commit eabe0f4, tests ``rate_64`` and ``rate_64_tag_insert``). In the same tests no reader waited more than 5 cycles for a row after its copy had started, within the 16 cycles that the transmit MAC's start rule assumes.

Rewrite
~~~~~~~

The reader rewrites whole words. Word ``i`` of the stored frame holds bytes ``4i`` to ``4i + 3``, the first byte in bits 7:0. The record of the bundle's epoch decides the tag:

=========================  =========================================================================
Case                       Words
=========================  =========================================================================
untagged in, ``tag_out``   after word 2 a tag word (0x8100, PCP and DEI 0, VID ``vlan``) is inserted
tagged in, ``tag_out``     word 3 keeps its upper four TCI bits and gets VID ``vlan``
tagged in, no ``tag_out``  word 3 is dropped
untagged in, no tag        no tag change
=========================  =========================================================================

The TTL is byte 2 of word 5 (untagged) or word 6 (tagged) and is decremented. The header checksum is bytes 0 and 1 of the following word and becomes ``~(~HC + 0xFEFF)`` in ones-complement arithmetic, which is RFC 1624 equation 3 for the TTL word (Specification, section Egress and rewrite). The reader computes it from the first row when that row enters the shift buffer, so no adder sits on the word path. The last word carries ``last``, ``last_bytes = (length − 1) mod 4``, and ``corrupt`` when any row of the copy came back with an uncorrectable quarter. The transmit MAC pads a frame shorter than 60 bytes and appends the FCS, inverted when ``corrupt`` is set.

``sent_bytes`` is ``max(length + 4·tag_out + 4·push − 4·ingress_tagged, 60) + 4``, where ``length`` is the stored length. Only a strip can need the padding, so the reader keeps the stripped size, computed once per bundle word, and takes the others when the record arrives as ``length`` plus the number of words that the copy adds, ``tag_out + push + 1 − ingress_tagged``, put above the two low bits.

With ``push`` set the reader emits the outer word, the TPID of the copy's epoch with ``outer_pcp``, DEI 0 and ``outer_vid``, in the place of word 3 without taking a word from the shift buffer. ``at_outer`` marks that cycle and ``at_insert`` holds word 3 back while an added tag goes out. After the outer word an untagged arrival with ``tag_out`` gets the inner tag the same way, a tagged arrival with ``tag_out`` gets its tag translated, and a tagged arrival without ``tag_out`` has its tag consumed in the outer word's cycle, so the outer tag takes its place.

Record store
------------

The egress copy of the records keeps only ``tag_out``, ``vlan`` and the outer part of each record, because the rewrite uses no other field. Two epochs of 256 records at ``{epoch, index}`` make 512 x 29 bits in one EBR. Beside the store, one outer TPID register per epoch takes ``record_write_tpid`` with every record write to its epoch, so the replay and then the new record leave it at the TPID of the commit, and the reader gets the TPID of its copy's epoch with the record. A record commit writes through ``record_write_*`` at any time. The commit logic may only write the epoch whose outstanding count is zero (Specification, section Record update), so no reader reads a record while it changes. After reset the store is cleared in 512 cycles, during which ``record_write_ready`` is low.

The eight readers read records in fixed slots. A counter steps through the readers, and in slot ``s`` the store reads for reader ``s`` if it asks. The answer comes back two cycles later, so a reader waits at most ten cycles for its record, which is well before its first row.

Releases and charges
--------------------

Each reader has one RELEASE register. A copy that was sent or cut releases one copy of its packet. A flush releases the rest of a bundle word in one RELEASE with ``copies`` from 1 to 8. ``charge_valid`` marks the cycle in which the refcount manager takes the RELEASE, and its ``cells`` times ``copies`` is the charge returned. The reader waits for the register to empty before it loads the next RELEASE or takes the next word.

A copy is released after its last row has arrived and its last word is in the FIFO, so no read of its chain is in flight when the refcount can reach zero.

Link down and transmit reset
----------------------------

``link_up`` is registered twice from the same input, once for the queues and ``queue_flushing`` and once beside each reader, so the queue and the reader see a drop in the same cycle. The reader's copy holds the link up and the other the link down, because synthesis would otherwise merge the two flip-flops, and the merged one was placed by the fan-out, far from the reader. While a port's link is down, ``queue_flushing`` asks dispatch to drop its copies, and every word fetched from its queue is flushed. The reader releases the whole word and strobes ``flushed_valid`` for each of its copies, one per cycle.

A drop flushes every copy that was queued and not yet started, even if the link comes back before the reader reaches it (Interface, section Requests that meet). Such copies can wait in three places, and each keeps the drop until they are gone:

* the queue copies its write pointer into a mark (``flush_end``) in every cycle in which the link is down, and flushes each word that it fetches before its read pointer reaches the mark,
* the word in the RAM output register keeps ``word_flush`` set once the link has gone down while it waits there,
* the reader keeps its ``flushing`` flag set until it is idle again, so the copies of its word after the one being sent are flushed.

Words written after the link came back are sent.

A copy whose first word is not yet written is not being sent. If the link is down, or has gone down since the reader took the word, when the reader is about to write that first word, the reader drops the rows it holds, waits for its reads in flight, and flushes the copy together with the rest of its word. A copy whose first word was written is finished with a valid FCS.

The reader registers ``tx_held`` before it uses it, because the hold comes from the transmit MAC at the edge of the die, so it sees the hold one cycle late. The first word of a copy goes into the output buffer only when the buffer is empty, the FIFO was ready in the previous cycle and ``tx_held`` was low in the previous cycle. The copy counts as started from then. If the registered hold is high before the copy's last word is in the FIFO, the reader drops the buffered words and the rows it holds, ignores the rows still in flight, strobes ``aborted`` and releases the copy once those rows have landed. The next copy waits while the registered hold is high and starts with its first word, so the MAC sees only whole copies after the reset.

The late view is safe because the FIFO's ``tx_ready`` is a flip-flop that is cleared together with the hold and set again at the earliest one edge after the hold ends (Gigabit MACs, section Transmit MAC). No word therefore enters the FIFO in the first cycle of a hold, which the reader has not yet seen, nor in the first cycle after it, in which the reader still sees it. A copy whose first word enters the output buffer in the first cycle of a hold is started and then cut in the next cycle, so it is counted as sent and aborted, and none of its words reaches the MAC. Two RTL assertions check both conditions: ``tx_ready`` is never high while ``tx_held`` is, and no word is written while the registered hold is high.

Inject
------

The inject engine (``rtl/punt/inject_engine.sv``) holds one frame written by the host and lends its buffer to one reader at a time. The reader copies the frame into its transmit FIFO unchanged, and the transmit MAC pads it to 60 bytes and appends the FCS. The engine sits beside the host registers on ``core_clk``. Its outputs are the register contents that the host port reads back, and its grant and buffer ports meet the egress ports of the same names.

===================================================  =========  ==============================================================================
Engine port                                          Direction  Meaning
===================================================  =========  ==============================================================================
``length_write``, ``data_write``                     in         a core-domain write of ``INJECT_LENGTH`` or ``INJECT_DATA``, data in ``write_data``
``ports_write``, ``command_write``                   in         a write of ``INJECT_PORTS`` or ``INJECT_COMMAND``
``write_data``                                       in         the 16 bits written
``length``, ``ports``                                out        ``INJECT_LENGTH`` bits 10:0 and ``INJECT_PORTS`` bits 7:0
``busy``, ``aborted``, ``dropped``                   out        ``INJECT_STATUS`` bit 0, bit 1 and bits 15:8
``draining``                                         in         ``RECORD_STATUS.draining`` of the record commit
``grant[p]``, ``grant_length``                       out        the buffer is lent to reader ``p``, with the length of the frame
``done_valid[p]``                                    in         the reader's answer to its grant, a one-cycle strobe
``done_dropped[p]``, ``done_cut[p]``                 in         with ``done_valid``, the share was dropped or cut
``buffer_read[p]``, ``buffer_address[p]``            in         a read by reader ``p``, used only while it holds the grant
``buffer_data``                                      out        the word at the granted reader's address of the cycle before
===================================================  =========  ==============================================================================

Buffer
~~~~~~

The buffer is a 512 x 32 simple dual-port RAM in one EBR, 2,048 bytes. Word ``k`` holds bytes ``4k`` to ``4k + 3`` with byte ``4k`` in bits 7:0, as a transmit FIFO word does. A write of ``INJECT_LENGTH`` sets the data pointer to 0, and each ``INJECT_DATA`` write stores two bytes at the pointer, the earlier one from bits 15:8, and advances it by two. Writes past 2,048 bytes are ignored.

``sdp_ram`` has no byte enables, so every ``INJECT_DATA`` write stores the whole word and takes the word's first two bytes from a register when the pointer is in the second half. A frame that ends in the first half of a word needs no further write, and the upper half of that word reads as zero.

Sending
~~~~~~~

A write of ``INJECT_COMMAND`` with bit 0 set is a send. It is taken only while ``busy`` is clear, with a length of 1 to 1,526 bytes and a mask other than zero, and is otherwise ignored. A send sets ``busy``, clears ``aborted`` and ``dropped``, and the engine then serves the ports of the mask one at a time in ascending order. In every cycle with no grant held, a port left and ``draining`` low, it grants the lowest port left, and it keeps the grant until that reader answers. A drop sets the port's bit of ``dropped``, a cut sets ``aborted``, and ``busy`` clears with the last answer. While ``busy`` is set, writes of the length, data, ports and command registers are ignored.

The engine does not look at links or transmit resets. The reader decides at the grant whether its port drops its share, so a record commit's drain also holds back a port that will drop. A grant given before ``draining`` rose stays with the reader. A reader that has not begun its move when ``inject_hold`` (``draining`` through a register of the host and one of the egress top) rises leaves state INJECT without an answer, resumes its copies and takes the grant again at a copy boundary once ``inject_hold`` falls. No move therefore starts during a drain, and a move that began before lies whole in the FIFO, within the 530 words that Specification, section Record update, counts ahead of the wire.

Reader
~~~~~~

A reader takes a grant at its next copy boundary and enters state INJECT. The boundary is reached at once when the reader is idle, in LOAD before the first copy of a bundle word, and in FINISH once the RELEASE of a copy with a successor in its word is loaded. The copy after the boundary has its record read under way, requests no row and starts when the inject is done, so the inject goes ahead of it. The inject takes no bundle word and charges nothing to the queue, and it leaves the RELEASE register, the charge returns and the epoch counts alone. The reader registers the grant and takes it only when it rises, because the engine removes it two cycles after the answer.

In INJECT the reader works through these steps:

1. It drops the share in any cycle before the first word is captured in which a copy could not start, that is while the link is down, a drop was kept during the bundle word or the FIFO's hold is seen (``start_blocked``). It strobes ``inject_dropped_valid`` and answers with ``inject_done_dropped``.
2. It waits for at least three cycles and until the FIFO level plus the frame's ``ceil(length / 4)`` words is at most 511.
3. It reads the buffer from word 0 at one address per cycle, captures each word in a plain register and moves it into the output register, with ``last`` and ``last_bytes = (length − 1) mod 4`` on the final word. ``corrupt`` is never set.
4. It answers with ``inject_done_valid`` when the last word has entered the FIFO and returns to IDLE or to the waiting copy.

The cycles below count from the first read, at least four cycles after the reader entered INJECT. ``W`` is the frame's number of words.

==========  ==========================================================================
Cycle       Step
==========  ==========================================================================
0           ``inject_read`` for word 0
1           word 0 on ``inject_data``
2           word 0 in the capture register, the start is decided
3           word 0 in ``tx_word`` and written into the FIFO, ``inject_sent_valid``
``W + 2``   the last word is written
``W + 3``   ``inject_done_valid``, the reader leaves INJECT
``W + 4``   the engine removes the grant
``W + 5``   the engine grants the next port of the mask at the earliest
==========  ==========================================================================

``inject_sent_bytes`` is ``max(length, 60) + 4``. The sizes are worked out once in the egress top from ``inject_length``, which does not change while the engine is busy.

The level comes from ``mac_tx`` as a flip-flop and is registered again in the reader, so it counts a word written three cycles after the write. Its read pointer passes a two-flop synchronizer from the transmit clock, so the level can only be too high otherwise. The reader enters INJECT at least three cycles after the last word of a copy was written and waits three more before it starts, so the level it compares counts every word that it wrote. The limit is 511 words and not 512 because ``async_fifo`` with a registered ready stops at 511 words when a write follows an idle cycle. With that room ``tx_ready`` stays high through the move, which then takes one word per cycle, and the wire never waits on the buffer.

Cut and drop
~~~~~~~~~~~~

Once its first word is captured the inject is sent. A link drop or a flush after that does not stop it, as for a copy. A hold seen after the capture cuts the inject unless its last word enters the FIFO in that cycle. The reader drops the words that it holds, ignores the read in flight, strobes ``aborted`` and answers with ``inject_done_cut``. A cut inject has strobed ``inject_sent_valid``, so it counts as sent, as a cut copy does. A copy waiting behind a dropped or cut inject is flushed or waits for the hold to end, as it would after a copy.

RTL assertions check that the engine grants at most one reader at a time, hears answers and buffer reads only from the granted reader and clears ``busy`` only when every port of the mask has answered. In the reader they check that a move starts only on a level that counts every word written before it and with room for the frame, that no copy row or word is in flight during an inject, that no inject word waits on a low ``tx_ready`` outside a hold, and that the inject has exactly ``W`` words.

Requests that meet
------------------

=================================================  ========================================================================
Case                                               Outcome
=================================================  ========================================================================
``queue_mark`` and ``admit_retired`` in one cycle  the mark is pushed and the oldest mark popped, both take effect
``admit_retired`` and a fetch in one cycle         the fetch uses the old visible count, the new words follow a cycle later
link goes down while the first word waits          the copy and the rest of its word are flushed
link goes down after the first word was written    the copy is sent whole, the rest of its word is flushed
link goes down and up again during a copy          the copy is sent whole, the rest of its word is flushed
link goes down and up again while a word is held   the word is flushed
link comes back while old words are queued         the words queued before are flushed, later words are sent
``tx_held`` and the last word in one cycle         the copy is cut a cycle later, because its last word did not enter the FIFO
``tx_held`` and a copy's first word in one cycle    the copy is started and cut a cycle later, none of its words reaches the FIFO
``tx_held`` and a link down at a copy's start      the copy is flushed, a flush does not wait for the FIFO
record commit to the epoch a copy uses             does not happen, the commit logic waits for the epoch to drain
two readers ask for records in one cycle           each is served in its own slot
inject grant and a word at an idle reader          the reader takes the word, and the inject goes ahead of its first copy
inject grant during a copy                         the inject follows that copy and goes ahead of the next copy of the word
link down or a hold while an inject waits          the port drops its share
link down after an inject's first word             the inject is sent whole
hold after an inject's first word                  the inject is cut, counted as sent and in ``TX_ABORTED``, and ``aborted`` is set
``draining`` rises while a port holds a grant      a move under way finishes, a reader that has not begun puts the grant aside until ``draining`` falls, and the next port waits
=================================================  ========================================================================

Integration
-----------

The refcount manager's ports were not yet written when this unit was, so the egress side of them is defined here: ``admit_retired`` (one pulse per retired ADMIT, in the order of the fan-out's ADMIT queue), the link table read port and the RELEASE port, each a valid/ready handshake or a response bus like the cell buffer's.

``charge_valid`` returns a copy's charge in the cycle its RELEASE is taken. Specification, section Buffer reserve, keeps the charge of the copy whose release frees a chain until the walker has returned the chain's last cell. Only the refcount manager knows which RELEASE frees a chain, so if it applies that rule it must return that charge itself, and ``charge_valid`` must then not be wired straight to the fan-out's ``release_valid``.

The counter events are strobes, one per port and kind, while the host's counter store takes one event (kind, index, amount) per source and cycle. A sent copy strobes four counters at once, and a flush strobes one per cycle. A serializer per port is needed between the two.

Resources and timing
--------------------

The unit is synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed out of context with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 --threads 1`` on seeds 1 and 2, each in its own folder ``build/ooc/egress/seedN/`` (``make -f tb/unit/egress/unit.mk -j2 ooc-egress``, seeds in ``EGRESS_OOC_SEEDS``). The table below gives the first run, on seed 1 alone.

============================  =========================================
Item                          Figure
============================  =========================================
LUT4                          6,935
CCU2C (carry, two LUTs each)  781
TRELLIS_FF                    9,579
DP16KD                        25 (24 queues, 1 record store)
Distributed RAM               6 TRELLIS_DPR16X4 (mark FIFO)
Fmax after routing            124.0 MHz, target 120 MHz
============================  =========================================

LUT4 and carry together come to 8,497 LUTs against the 8,800 that the plan gives egress and rewrite, and the unit uses 25 EBRs where the plan counts 28 (24 for the queues and 4 for the records).

Three earlier runs with the same command missed the target, and each fix is in the RTL:

=========  ====================================================================  ========================================================
Fmax       Critical path                                                         Fix
=========  ====================================================================  ========================================================
94.4 MHz   word length through three adders to the byte count of ``sent_bytes``  the three possible counts are registered once per word
97.2 MHz   queue RAM output (4.3 ns) through the size adders to ``rows_total``   the word goes into plain registers, sizes follow in LOAD
111.2 MHz  state through the word decision to the 256 shift register enables     word position, insert and strip kept as registered flags
124.0 MHz  word decision to the insert flag                                      none needed
=========  ====================================================================  ========================================================

In the whole design at b9f29a1 (four seeds of the static placer) the slowest core paths ended in the readers. The transmit MAC's ``held`` reached ``tx_word`` and ``shift_data`` through the start decision (13.04 ns on seed 1, 11.45 ns of it routing, 6 logic levels), and the link register, which was placed by the fan-out, reached ``shift_data`` (11.95 ns on seed 2, 10.18 ns of it routing, 6 logic levels). Each reader now registers ``tx_held`` and keeps its own copy of the link state (section Link down and transmit reset), so both far nets end at a flip-flop. The reader also forms ``flushing`` and the flag that stops a copy's start (the link down, a drop kept during the word, or the hold) a cycle ahead from ``link_up`` and ``tx_held``, so that each is one flip-flop in front of the start decision. An RTL assertion checks in every cycle that both flags equal what the reader kept before. Out of context both sources are inputs of the unit, so the runs below show only that the unit keeps its margin.

=========================  =============  ===============  ===============  =====================================================
Figure                     b9f29a1        inputs           flags ahead      Slowest path with the flags ahead
=========================  =============  ===============  ===============  =====================================================
LUT4                       6,972          6,970            6,972
TRELLIS_FF                 9,587          9,603            9,611
Fmax, seed 1               124.77 MHz     138.10 MHz       134.17 MHz       queue ``visible_words`` loop through ``fetch`` (7.45 ns)
Fmax, seed 2               135.83 MHz     136.30 MHz       137.72 MHz       ``streaming`` to ``shift_data`` (7.26 ns)
=========================  =============  ===============  ===============  =====================================================

The column ``inputs`` has the registered hold and link copy alone, and ``flags ahead`` adds the flags formed a cycle ahead. In the whole design with the registered inputs alone (seeds 1 and 2 of the static placer), the hold reached its register in 5.00 ns at most, but the link copy still reached ``shift_data`` in 11.12 and 10.63 ns (9.36 and 8.87 ns of it routing, 6 logic levels) through the OR of the link, the kept drop and the hold, which the flags ahead remove.

At b9f29a1 the slowest path on seed 1 ran from ``shift_valid`` to ``shift_data`` (8.02 ns, 6.07 ns of it routing) and on seed 2 from ``arrived_tagged`` to ``new_checksum`` (7.36 ns).

In the whole design at e36a5e0 the reader's ``state`` and the queue's ``visible_words`` reached the queue's flush count in 10.4 to 10.9 ns (13 to 15 logic levels). The path ran through ``word_ready`` and ``fetch`` into the subtraction that loaded the count while the link was down and into its decrement. The queue now keeps the mark of the write pointer instead, and a fetched word is flushed while the read pointer has not reached the mark. ``fetch`` therefore reaches no flush register, and the flush flag of each fetched word is the same as before in every cycle. In simulation the queue still keeps the old count and asserts in every cycle that it is non-zero exactly when the mark is ahead of the read pointer.

A whole-design run of the RTL of 43da72a on seed 1 (settings of ``make pnr``) has no flush register among its 400 worst core endpoints, which go down to 8.23 ns. The queue's worst endpoint there is the RAM read enable from the reader's ``state`` (9.15 ns, 3 logic levels), against 10.56 ns from ``state`` into the flush count for e36a5e0 on the same seed.

=========================  ===============  ===============  ==========================================================
Figure                     flags ahead      flush mark       Slowest path with the flush mark
=========================  ===============  ===============  ==========================================================
LUT4                       6,972            6,806
CCU2C                      781              741
TRELLIS_FF                 9,611            9,619
Fmax, seed 1               134.17 MHz       138.10 MHz       ``shift_valid`` to ``shift_data`` (7.24 ns)
Fmax, seed 2               137.72 MHz       133.23 MHz       queue ``visible_words`` loop through ``fetch`` (7.51 ns)
=========================  ===============  ===============  ==========================================================

With the outer-tag push (29-bit record store, one outer TPID per epoch, the reader's outer word and the copy size taken when the record arrives), ``make -f tb/unit/egress/unit.mk -j2 ooc-egress`` on the RTL of ``99a3bc8`` gives 7,085 LUT4, 709 CCU2C, 9,908 flip-flops and 25 DP16KD, and 135.39 MHz on seed 1 and 144.30 MHz on seed 2 against 120 MHz. The slowest path on both seeds runs from ``arrived_tagged`` of one reader into its ``new_checksum`` (7.39 ns on seed 1, 4.63 ns of it routing, and 6.93 ns on seed 2). The push adds 279 LUT4 and 289 flip-flops to the flush mark column, most of them the outer part and TPID per epoch beside the store and the outer word in each reader.

The inject path adds to each reader a capture register, the inject word as a third source of ``tx_word`` selected by a flip-flop, and one more term of the output count. Every new output toward the engine and the counters is a flip-flop, and ``inject_data`` and ``tx_level`` enter registers with no logic in front. The sizes of the frame are worked out once in the egress top. A first version that worked them out in each reader had 949 CCU2C and 10,820 flip-flops and reached 123.87 and 137.87 MHz. The table compares the RTL before the inject path with the RTL as it stands (``make -f tb/unit/egress/unit.mk -j2 ooc-egress``).

=========================  ===============  ===============  ====================================================================
Figure                     before inject    with inject      Slowest path with inject
=========================  ===============  ===============  ====================================================================
LUT4                       7,085            7,689
CCU2C                      709              812
TRELLIS_FF                 9,908            10,515
DP16KD                     25               25
Fmax, seed 1               135.39 MHz       125.02 MHz       ``shift_valid`` to ``new_checksum`` (8.00 ns, 6.34 ns of it routing)
Fmax, seed 2               144.30 MHz       139.51 MHz       ``arrived_tagged`` to ``new_checksum`` (7.17 ns)
=========================  ===============  ===============  ====================================================================

Both seeds keep the 120 MHz target. The slowest paths are those of the copy's first row as before, and no inject register lies on them. The loss on seed 1 is in routing, since the unit grew by 604 LUT4 and 607 flip-flops. The inject engine alone (``synth_ecp5 -nowidelut`` and the same ``nextpnr-ecp5`` command on seed 1) takes 179 LUT4, 15 CCU2C, 72 flip-flops and one DP16KD and reaches 231.91 MHz, limited by the send's length check into the ports left to serve.

Tests
-----

``make unit-egress`` builds a Verilator C++ testbench (``tb/unit/egress/egress_tb.cpp``) against the reference model library and runs it with seed 1. The testbench models the dispatch, the refcount manager's retirements and releases, the cell buffer with a request register per reader, round-robin grants among the held requests and a read latency of seven cycles from the grant, the link table and the transmit FIFOs. Every copy that reaches the FIFO is padded, given its FCS and compared with ``rewrite_copy`` of the reference model. It also checks that each copy is sent, cut or flushed exactly once in queue order, that no row, RELEASE or flush touches a packet before its retirement, that no row or link read of a chain is in flight when its last RELEASE frees it, and that every cell and epoch count is back to zero after each drain. RTL assertion failures count as errors of the running test.

======================  ======================================================================================================
Test                    What it drives
======================  ======================================================================================================
``reset_and_records``   reset, the start-up sweep and both record epochs written with random records
``rewrite_cases``       the nine hand-worked cases of the reference model's rewrite cases, compared with their expected frames
``visibility``          a packet on all eight ports whose ADMIT retires 400 cycles late, and the latency to the first word
``rate_64``             120 copies of 64-byte frames per port, all eight readers busy, against 60.5 cycles per copy
``rate_64_tag_insert``  the same with a tag inserted into every copy, against 63.4 cycles per copy (68-byte copies)
``link_flush``          a link down with 60 words queued on a slow FIFO, then up again
``link_pulse``          eight drops of one to four cycles on port 2 while its reader is inside words of four to eight copies
``drop_at_start``       one-cycle drops on port 5 at 48 offsets after a dispatch, from each of the eight record slot phases
``transmit_reset``      six transmit resets during long copies on all ports
``corrupt_rows``        uncorrectable rows in eight of sixteen packets
``random``              6,000 packets with back-pressure on every handshake, link drops, transmit resets and commits
======================  ======================================================================================================

The run with seed 1 at commit eabe0f4 (``make -f tb/unit/egress/unit.mk unit-egress``), whose cell buffer model holds each request in a register until its grant, passed all ten tests. Seeds 2 to 4 passed too, there and at ad87189. At the commit before, which lacked the drop kept by the held word and the reader, ``link_pulse`` and ``random`` failed with 13 and 10 copies started that had been queued before a drop.

======================  ========================================================================
Test                    Figures of the seed 1 run
======================  ========================================================================
``rewrite_cases``       9 cases, 64 to 1,518 bytes, equal to the worked frames
``visibility``          nothing left before the retirement, first words 16 to 23 cycles after it
``rate_64``             31.9 cycles per copy for the slowest reader, longest row wait 5 cycles
``rate_64_tag_insert``  32.9 cycles per copy, longest row wait 5 cycles
``link_flush``          179 copies flushed on port 3, none elsewhere
``link_pulse``          251 copies flushed on port 2, none started that was queued before a drop
``drop_at_start``       144 copies flushed by a drop before their start, 240 sent whole
``transmit_reset``      24 copies cut, every other copy whole
``corrupt_rows``        16 copies with an inverted FCS, 16 ``corrupted`` strobes
``random``              29,470 copies compared, 26,323 flushed, 226 cut, 4 record commits
======================  ========================================================================

With the registered reader inputs all ten tests passed on seeds 1 to 7. The random test of seed 1 compared 33,209 copies, flushed 18,150 and cut 213, against 29,470, 26,323 and 226 at b9f29a1, because seeing the hold a cycle later changes the course of the run. Two faults were planted by hand in copies of that RTL. A reader whose registered hold never rises fails ``transmit_reset`` and ``random`` with copies that differ from the reference model. A reader that takes its link state from the queue's register, and so sees a drop a cycle after its queue, passes seeds 1, 2, 4, 5 and 7 and fails seeds 3 and 6 with a copy started after its link went down, because the bench finds it only when a drop meets the start of a copy.

With the flush mark the ten tests pass on seed 1 with the figures of the registered reader inputs above (33,209 copies compared, 18,150 flushed, 213 cut), as a change that keeps every cycle should. A mark that is dropped as soon as the link comes up fails the mark assertion and the bench's check of copies queued before a drop. A mark that leaves out a word written in the cycle of the drop passes, and because the assertion never fired in that run either, no test writes a word in a cycle in which its link is down.

Because the random test meets that fault only by chance, ``drop_at_start`` sweeps a one-cycle drop across the start of a copy. Every dispatch begins on a fixed phase of the record slots, so the copy starts at the same cycle after it in each pass of the sweep, and one drop per phase lands on the start. The reader must flush a copy whose drop came one cycle before its first word and send whole a copy whose drop came later. The test fails unless both outcomes occur. With the reader wired to the queue's register, seed 1 fails ``drop_at_start`` with eight copies started after a drop, one per phase, and passes the other ten tests. With the RTL as it stands all eleven tests pass on seed 1, and the random test then compares 30,080 copies, flushes 23,308 and cuts 253, because the added test draws from the same random sequence.

``make -f tb/unit/egress/unit.mk unit-egress-planted`` plants four faults in copies of the RTL under ``build/unit/egress/planted`` and fails unless the testbench fails on each: words made visible when written instead of when retired, a wrong checksum constant, a first word written while the link is down or after a drop during its word, and a reader that takes its link state from the queue's register. The run on seed 1 failed 10, 9, 6 and 1 of the 11 tests.

The testbench (``tb/unit/egress/egress_bench.sv``) places the inject engine beside the egress unit, wired as in the core, and its eight inject tests drive the inject path (Test plan, section Unit tests). All 30 tests pass on seed 1, and ``unit-egress-planted`` still catches each of its ten faults.
