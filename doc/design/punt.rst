Punt path
=========

The punt path carries control frames from the ingress parsers to the management processor. A parser that has stored a control frame offers its chain to the hand-off, which polices it, reserves room for it in the punt store and queues it. The punt engine then copies one queued frame at a time from the cell buffer into the store and releases the chain, and the host reads the frame from the store through ``PUNT_DATA``. Every unit runs on ``core_clk`` with the synchronous reset ``core_reset``. The sources are ``rtl/punt/punt_handoff.sv``, ``rtl/punt/punt_engine.sv`` and ``rtl/punt/punt_store.sv``, and the engine's slots are part of ``rtl/buffer/cell_buffer.sv`` and ``rtl/buffer/refcount_manager.sv``.

Hand-off
--------

The hand-off serves the eight parsers' ``punt_valid`` round-robin with its own ``buffer_arbiter``. It decides one request at a time in four cycles, so a parser is answered three cycles after its grant and the next grant follows one cycle later. A parser offers a frame at most once per frame time, and eight ports of 64-byte frames offer one every 7.6 cycles, so the hand-off is never the bottleneck.

==========  ========================================================================================
Cycle       Step
==========  ========================================================================================
``g``       the arbiter grants one ``request_valid``, and the request and its port are registered
``g + 1``   the store words ``1 + ceil(length / 4)`` and the tokens ``16 c`` of a ``c``-cell frame are registered
``g + 2``   the outcome is decided and registered with ``answer_valid`` of the port
``g + 3``   ``answer_valid`` is high, a taken frame is written into the queue, and the tokens, level and charge change
==========  ========================================================================================

The parser must hold ``request_valid`` and ``request`` until it sees ``answer_valid``, and drop ``request_valid`` at that edge. ``answer_valid`` rises only for a port whose ``request_valid`` is high, and ``answer_outcome`` is valid in the same cycle.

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

A core reset empties the hand-off queue and the store, sets the level and the punt charge to 0 and every port's tokens to 768, and restarts the tick counter. An answer or a taken frame in flight is lost with the chain, which the refcount manager's free-list sweep recovers with every other cell. While ``reset`` is high no parser is answered, ``frame_valid``, ``ready`` and ``free_valid`` are low and ``data`` is 0. In the first cycle after the reset the hand-off grants again. The store keeps its contents, but no frame is ready until the engine writes a new descriptor.

Resources and timing
--------------------

Each unit is timed alone by ``make -f tb/unit/punt/ooc.mk ooc-punt``, which runs ``synth_ecp5 -nowidelut`` and then ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 --threads 1`` on seeds 1 and 2, each into its own folder ``build/ooc/punt/seedN/``, so that ``make -j2`` runs two at once.

=======================  ============  ============
Figure                   Hand-off      Store
=======================  ============  ============
LUT4                     699           128
CCU2C                    166           52
TRELLIS_FF               364           140
TRELLIS_DPR16X4          24            0
DP16KD                   0             4
Fmax, seed 1             170.04 MHz    166.58 MHz
Fmax, seed 2             156.27 MHz    152.21 MHz
=======================  ============  ============

The first store build reached 99.9 MHz, because the frame's size was added up from the descriptor length in the cycle that freed the frame. The size, the last read position and the word address are now registers, loaded when the descriptor is read.
