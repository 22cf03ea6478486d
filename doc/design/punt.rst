Punt path
=========

The punt path carries control frames from the ingress parsers to the management processor. A parser that has stored a control frame offers its chain to the hand-off, which polices it, reserves room for it in the punt store and queues it. The punt engine then copies one queued frame at a time from the cell buffer into the store and releases the chain, and the host reads the frame from the store through ``PUNT_DATA``. Every unit runs on ``core_clk`` with the synchronous reset ``core_reset``. The sources are ``rtl/punt/punt_handoff.sv``, ``rtl/punt/punt_engine.sv`` and ``rtl/punt/punt_store.sv``, and the engine's slots are part of ``rtl/buffer/cell_buffer.sv`` and ``rtl/buffer/refcount_manager.sv``.

Hand-off
--------

The hand-off registers every parser's ``punt_valid`` and request beside its own ``buffer_arbiter`` and serves the held offers round-robin, because the parsers lie across the die and a grant formed from their wires did not fit the core clock. The arbiter decides each grant one cycle ahead, from the offers as they enter the held registers, and the grant is registered, so that the request multiplexer starts from a register and not from the arbiter's prefixes; the grant of each cycle is the one that an arbiter of the held offers would give in that cycle. It decides one request at a time in three cycles, so a parser is answered three cycles after its first offer at the earliest, two cycles after its grant, and the next grant follows one cycle later. With all eight parsers offering, an offer is answered at most 24 cycles after its first cycle. A parser offers a frame at most once per frame time, and eight ports of 64-byte frames offer one every 7.6 cycles, so the hand-off is never the bottleneck.

==========  ========================================================================================
Cycle       Step
==========  ========================================================================================
``o``       a parser raises ``request_valid``
``o + 1``   the offer and its request are held in the hand-off's registers, where the arbiter can grant it from ``g = o + 1`` on
``g``       the arbiter grants one held offer, and the request, its port, its store words ``1 + ceil(length / 4)`` and its tokens ``16 c`` are registered
``g + 1``   the outcome is decided and registered with ``answer_valid`` of the port
``g + 2``   ``answer_valid`` is high, a taken frame is written into the queue, and the tokens, level and charge change
==========  ========================================================================================

The parser must hold ``request_valid`` and ``request`` until it sees ``answer_valid``, and drop ``request_valid`` at that edge. The held copy is masked in the answer cycle, so the offer is not granted twice. ``answer_valid`` rises only for a port whose ``request_valid`` is high, and ``answer_outcome`` is valid in the same cycle. Assertions check that a granted port still offers the request that was held.

Ports
~~~~~

==============================  =========  ================================================================
Port                            Direction  Meaning
==============================  =========  ================================================================
``clock``, ``reset``            in         ``core_clk`` and ``core_reset``
``request_valid[p]``            in         parser ``p`` offers a control frame (``punt_valid``)
``request[p]``                  in         head cell, cells, length without FCS, VLAN, tag flag and class (``punt_request_t``)
``answer_valid[p]``             out        parser ``p`` is answered in this cycle (``punt_ready``), from a register
``answer_outcome``              out        ``PUNT_TAKEN``, ``PUNT_REFUSED_POLICED`` or ``PUNT_REFUSED_DROPPED``, with the answer
``rate[p]``                     in         ``PUNT_RATE`` of port ``p``, sixteenths of a cell per tick
``burst[p]``                    in         ``PUNT_BURST`` of port ``p``, cells
``frame_valid``                 out        a taken frame waits at the head of the queue, from a register
``frame_ready``                 in         the engine takes the head frame at this edge
``frame``, ``frame_port``       out        the head frame's request and arrival port, from registers
``charge_return_valid``         in         the engine's release of a chain was taken
``charge_return_cells``         in         the cells of that chain
``free_valid``                  in         the store freed a frame
``free_words``                  in         the words of that frame, descriptor included
``store_level``                 out        store words reserved (``PUNT_STATUS`` level), from a register
==============================  =========  ================================================================

Policers
~~~~~~~~

Each port has a token bucket of 12 bits that counts sixteenths of a cell. A tick comes every 5,625 cycles (62.5 us), and each tick sets the tokens of every port to ``min(tokens + PUNT_RATE, 16 PUNT_BURST)``, so ``PUNT_RATE`` is in cells per millisecond. After a core reset every port holds 768 tokens (48 cells). A frame of ``c`` cells is decided in this order:

#. With fewer than ``16 c`` tokens it is refused as policed, and the tokens do not change.
#. When its words would take the store level above 2,048, or its cells the punt charge above 24, it is refused as dropped, and the tokens do not change.
#. Otherwise it is taken. The port loses ``16 c`` tokens, the level grows by the frame's words and the charge by ``c``.

A tick that falls due in the decision cycle or the update cycle of a request is applied in the cycle after the update. The decision therefore sees the tokens before the tick, and the port ends with ``min(tokens - 16 c + PUNT_RATE, 16 PUNT_BURST)``, as if the tick and the take had fallen in one cycle. The take is always subtracted from the tokens that the decision saw, so a lowered ``PUNT_BURST`` cannot make them underflow. A change of ``PUNT_RATE`` or ``PUNT_BURST`` takes effect at the next tick. A frame of more than ``PUNT_BURST`` cells is always policed, so ``PUNT_BURST`` must be at least 24 for every frame size to pass.

The level falls by ``free_words`` when the store frees a frame, and the charge by ``charge_return_cells`` when the engine's release is taken. Both can change in the same cycle as a take.

Queue
~~~~~

Taken frames wait in a queue of 32 entries in LUT RAM, each the request and the arrival port. Every queued or copied frame holds at least one cell of the punt charge, so at most 24 frames are ever queued, and the queue has no full check. The head entry is read into the output registers ``frame`` and ``frame_port``, so the engine sees no LUT RAM output.

Punt engine
-----------

The engine takes one frame at a time from the hand-off queue (``frame_ready`` is high while it is idle) and copies it into the store at the next ring address. A frame of stored length ``L`` has ``ceil(L / 32)`` rows, and row ``r`` is half ``r mod 2`` of the ``r / 2``-th cell of the chain. The engine asks for one row, waits for it on the shared response bus (``punt_response_valid`` of the buffer), and writes its eight words into the store, one per cycle, stopping at the frame's last word. It asks for the next row in the cycle after a row arrives. That row comes at least nine cycles later, when the eight writes are done, so one row register is enough. The engine reads the link of a cell while it reads that cell's rows, and only when the frame has a row in the next cell, so a cell that holds only the FCS is never followed. After the last data word it writes the descriptor, with the uncorrectable flag of every quarter of every row it read, raises ``store_frame_done`` and then offers the release of the whole chain. When the refcount manager takes the release, the engine returns the frame's cells to the punt charge through ``charge_return_valid`` and becomes idle. Every output of the engine comes from a register except ``frame_ready``, which is a decode of its state.

Ports
~~~~~

==================================================  =========  =====================================================
Port                                                Direction  Meaning
==================================================  =========  =====================================================
``clock``, ``reset``                                in         ``core_clk`` and ``core_reset``
``frame_valid``, ``frame_ready``                    in, out    the head of the hand-off queue, taken at the handshake
``frame``, ``frame_port``                           in         its request and arrival port
``read_valid``, ``read_ready``                      out, in    a row request to the cell buffer (``punt_read_*``)
``read_cell``, ``read_half``                        out        the row's cell and half
``read_response_valid``                             in         the buffer's ``punt_response_valid``
``read_response_data``                              in         the shared ``response_data``
``read_response_uncorrectable``                     in         the shared ``response_uncorrectable``
``link_valid``, ``link_ready``, ``link_cell``       out, in    a link read (``punt_link_*`` of the refcount manager)
``link_response_valid``, ``link_response_next``     in         ``punt_link_response_valid`` and the shared ``link_response_next``
``release_valid``, ``release_ready``                out, in    the release of the chain (``punt_release_*``)
``release_head``, ``release_cells``                 out        its head cell and cells
``charge_return_valid``, ``charge_return_cells``    out        the release was taken, for the hand-off's punt charge
``store_write``, ``store_address``, ``store_data``  out        one store word
``store_frame_done``                                out        the word is the frame's descriptor
==================================================  =========  =====================================================

The release enters the refcount pipeline as a parser abort does (``KIND_ABORT``), so the chain's count is never read and it goes to the queue of chains that were never admitted. A row with an uncorrectable quarter is copied as the buffer returns it. The descriptor flag is the only sign of it, and the data of that quarter must not be trusted.

Slots
-----

The engine gets no input on the round-robin arbiters of the buffer's read port, the link table's port A or the refcount manager's request stage, because those arbiters already lie on near-critical core paths. Each resource instead keeps a free-running counter of 16 cycles and gives the engine one fixed cycle of the 16. The engine's request waits in a register of its own in the resource, and a slot flag is registered in the cycle before the slot when that register is full. In the slot cycle the flag turns the arbiter's enable off and the engine's request is served in place of a grant. When the engine has no request waiting, the slot is an ordinary cycle.

=========================  ==========================  ===========================================================
Resource                   Slot (counter value)        Engine served
=========================  ==========================  ===========================================================
cell buffer read port      0                           always, with the read latency of a reader (seven cycles from the slot)
link table port A          0                           always. ALLOC grants also wait in that cycle, so that no ALLOC link write lands on port A beside the read
refcount request stage     8                           under the credit rule and behind ADMIT, otherwise in the next slot
=========================  ==========================  ===========================================================

A reader, a linked ALLOC or a held request therefore waits at most one more cycle. The engine waits at most 15 cycles for a read slot, and one row takes 16 cycles while the engine is busy, about 5.6 M rows/s. Each resource asserts that its slot flag is set only in its slot cycle, with no arbiter grant beside it.

The flag is one more input on each arbiter's enable, and the logic depth of the changed paths was checked on the ``synth_ecp5 -nowidelut`` netlists of ``ooc-buffer`` by counting LUT levels (a carry chain counts as one) into every flip-flop. The deepest path into each arbiter did not grow.

==========================================  =======  =====
Path end                                    Before   After
==========================================  =======  =====
``read_accept_cell`` (read arbiter, worst)  7        7
``read_arbiter.above_last``                 5        6
``read_accept_valid``                       4        6
``select_valid``, ``selected`` (request)    9        9
``request_arbiter.above_last``, ``held``    9        8
``link_open`` (link arbiter, worst)         9        9
``link_selected``                           7        8
``alloc_ready``                             7        8
==========================================  =======  =====

Punt store
----------

The store is 2,048 words of 32 bits in four EBRs. It is a ring of frames in the order of their hand-off. Each frame starts with its descriptor word (``punt_descriptor_t``), followed by ``ceil(length / 4)`` data words, and word ``k`` holds frame bytes ``4k`` to ``4k + 3`` with byte ``4k`` in bits 7:0. The engine writes a frame's data words first and its descriptor last, and raises ``store_frame_done`` with the descriptor. A frame is ready to the host from the cycle after its descriptor is written.

Ports
~~~~~

========================  =========  ======================================================================
Port                      Direction  Meaning
========================  =========  ======================================================================
``clock``, ``reset``      in         ``core_clk`` and ``core_reset``
``store_write``           in         write ``store_data`` at ``store_address``
``store_address``         in         word address in the ring, 0 to 2,047
``store_data``            in         the word
``store_frame_done``      in         this write is a frame's descriptor, so the frame is complete
``ready``                 out        a whole frame is at the head (``PUNT_STATUS`` ready, ``IRQ_PUNT_READY``), from a register
``data``                  out        the head frame's next 16 bits, 0 while no frame is ready, from a register
``data_pop``              in         a ``PUNT_DATA`` read was executed
``discard``               in         ``PUNT_COMMAND`` discard was written
``free_valid``            out        a frame was freed, from a register
``free_words``            out        its words, descriptor included, from a register
========================  =========  ======================================================================

Host read
~~~~~~~~~

The ``PUNT_DATA`` reads of a frame of ``L`` stored bytes return the descriptor's bits 31:16, then its bits 15:0, then the bytes two at a time, the earlier byte in bits 15:8. When ``L`` is odd, the last read returns the last byte in bits 15:8 and 0 in bits 7:0. A frame therefore takes ``2 + ceil(L / 2)`` reads, and the read that returns its last byte frees its ``1 + ceil(L / 4)`` words. A discard frees the rest of the head frame, read or not. A read or a discard with no frame ready does nothing, and such a read returns 0.

After ``data_pop``, ``data`` is loaded with the next 16 bits within four cycles: one to start the EBR read, one for the EBR, one for the word register, and one to select the half. A host access takes about 260 ns, so the host never sees a stale value. The store asserts that no ``data_pop`` arrives before ``data`` is loaded. A discard written before the descriptor has been read waits for that read, at most four cycles, because the frame's size is known only then.

Reset
-----

A core reset empties the hand-off queue and the store, sets the level and the punt charge to 0 and every port's tokens to 768, and restarts the tick counter. The engine becomes idle with no request outstanding. An answer, a queued frame or a frame in the engine is lost with its chain, which the refcount manager's free-list sweep recovers with every other cell. The slot counters restart at 0. While ``reset`` is high no parser is answered, ``frame_valid``, ``ready`` and ``free_valid`` are low and ``data`` is 0. An offer in the first cycle after the reset is held in that cycle and can be granted in the next. The store keeps its contents, but no frame is ready until the engine writes a new descriptor.

Resources and timing
--------------------

Each unit is timed alone by ``make -f tb/unit/punt/ooc.mk ooc-punt``, which runs ``synth_ecp5 -nowidelut`` and then ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 --threads 1`` on seeds 1 and 2, each into its own folder ``build/ooc/punt/seedN/``, so that ``make -j2`` runs two at once.

=======================  ============  ============  ============
Figure                   Hand-off      Engine        Store
=======================  ============  ============  ============
LUT4                     746           401           128
CCU2C                    243           49            52
TRELLIS_FF               669           484           140
TRELLIS_DPR16X4          24            0             0
DP16KD                   0             0             4
Fmax, seed 1             155.67 MHz    198.89 MHz    166.58 MHz
Fmax, seed 2             147.51 MHz    192.98 MHz    152.21 MHz
=======================  ============  ============  ============

The slots were timed with ``make -f tb/unit/buffer/unit.mk ooc-buffer`` before and after the change, with the same settings. Both units stay above 120 MHz.

=================================  ============  ============
Unit and seed                      Before        After
=================================  ============  ============
cell buffer, seed 1                167.25 MHz    153.44 MHz
cell buffer, seed 2                156.81 MHz    152.93 MHz
refcount manager, seed 1           130.45 MHz    127.63 MHz
refcount manager, seed 2           126.60 MHz    129.35 MHz
=================================  ============  ============

The first store build reached 99.9 MHz, because the frame's size was added up from the descriptor length in the cycle that freed the frame. The size, the last read position and the word address are now registers, loaded when the descriptor is read.
