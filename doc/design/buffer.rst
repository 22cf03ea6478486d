Cell buffer and refcount manager
================================

The cell buffer stores every received frame once, as a chain of 64-byte cells, and the refcount manager decides which cells are free, how they are chained and when a chain goes back to the free list. Both units run on ``core_clk`` with the synchronous reset ``core_reset``. Their sources are ``rtl/buffer/cell_buffer.sv`` and ``rtl/buffer/refcount_manager.sv``, with the round-robin arbiter ``rtl/buffer/buffer_arbiter.sv`` that both use and the register queue ``rtl/buffer/chain_queue.sv``.

Cell buffer
-----------

The buffer holds 2,816 cells of two 256-bit rows in eleven banks of 512 rows. Cell ``n`` is rows ``2(n mod 256)`` (first half) and ``2(n mod 256) + 1`` (second half) of bank ``n / 256``. Each row is stored with 32 check bits, one SECDED(72,64) byte per 64-bit quarter (``router_pkg::secded_check``), so a bank is 512 x 288 bits in eight EBRs and the buffer takes 88 EBRs. The stored row keeps each quarter beside its check byte (quarter ``q`` and its check byte are bits ``72q`` to ``72q + 71``). Each EBR holds one 36-bit slice of the stored row (slice ``j`` is bits ``36j`` to ``36j + 35``), so quarter ``q`` lies in slices ``2q`` and ``2q + 1`` and is encoded and checked next to their EBRs, and the EBRs of one slice of all eleven banks are placed side by side (Floorplan), so every control that reaches the EBRs is registered once per slice, and the copies are kept apart in synthesis.

Rows are written a quarter at a time. Each quarter has a write port of its own, next to its two slices, which the eight ingress parsers share, so the buffer stores up to four quarters per cycle, one of each quarter position. One read port is shared by the eight egress readers and reads whole rows. Each parser's quarter and each reader's request wait in a register of their own until their port grants them. Every port is served round-robin, and reads and writes of different rows proceed in the same cycle.

Ports
~~~~~

=============================  =========  ==================================================================
Port                           Direction  Meaning
=============================  =========  ==================================================================
``clock``, ``reset``           in         ``core_clk`` and ``core_reset``
``read_reset[p]``              in         a copy of ``reset`` for the ready of read port ``p``, high in the same cycles
``write_valid[p]``             in         parser ``p`` offers a quarter row
``write_ready[p]``             out        the holding register of port ``p`` is empty, so a quarter is taken at this edge
``write_cell[p]``              in         cell number, 0 to 2,815 (``cell_t``), taken at the handshake
``write_half[p]``              in         0 for bytes 0 to 31 of the cell, 1 for bytes 32 to 63, taken at the handshake
``write_quarter[p]``           in         quarter ``q`` of the row, bytes ``8q`` to ``8q + 7``, taken at the handshake
``write_data[p]``              in         64 data bits, byte ``k`` of the quarter in bits ``8k+7:8k``, taken at the handshake
``read_valid[p]``              in         reader ``p`` asks for a row
``read_ready[p]``              out        the request register of port ``p`` is empty, so a request is taken at this edge
``read_cell[p]``               in         cell number (``cell_t``)
``read_half[p]``               in         half of the cell
``response_valid[p]``          out        the row for reader ``p`` is on the response bus, one cycle
``response_reader``            out        the same reader as a number (``port_t``)
``response_data``              out        the row after correction
``response_corrected[q]``      out        quarter ``q`` had a single-bit error, corrected
``response_uncorrectable[q]``  out        quarter ``q`` had an uncorrectable error, its data is not valid
=============================  =========  ==================================================================

The response bus has no ready. A reader must take its row in the cycle that ``response_valid`` shows it. At most one bit of ``response_valid`` is set in a cycle. The flags count quarters, as ``BUFFER_CORRECTED`` and ``BUFFER_UNCORRECTABLE`` do.

Write path
~~~~~~~~~~

Each parser has a holding register in the buffer. ``write_ready[p]`` is high while that register is empty and ``reset`` is low, so it never depends on ``write_valid`` and no grant has to reach a parser and come back within one cycle. The register takes ``write_cell``, ``write_half``, ``write_quarter`` and ``write_data`` at the handshake, in cycle ``a``. A writer must keep them constant until ``write_ready`` is high, and may change them after the handshake. Each quarter ``q`` has its own arbiter, which grants one of the held quarters whose position is ``q``, from cycle ``a + 1`` on. The register is free again in the cycle after the grant, so a port can hand over one quarter every two cycles. A parser needs one quarter every two cycles at most, and one every eight cycles at line rate.

A held quarter waits for at most seven other ports, so it is granted in a cycle ``h`` with ``a + 1 ≤ h ≤ a + 8``. The ingress parser drives the quarter from its outgoing quarter register, which is freed at the handshake (Ingress parser, section Stalls). It sees the grant as ``write_ready`` high again, and it aborts a chain only after that, so every quarter of an aborted chain is stored before its cells can be handed out again.

A row is the four quarters written for it. The parser writes all four quarters of every row of a frame, the last row's quarters past the frame with whatever its registers hold, so that every quarter that a reader takes was encoded for the frame that owns the cell.

=========  ==========================================================================
Cycle      Write step of quarter ``q``
=========  ==========================================================================
``a``      the quarter is taken into its port's holding register, ``write_ready`` is high
``h``      the arbiter of quarter ``q`` grants the held quarter, and the grant is registered
``h + 1``  the quarter, its cell and its half are selected from the granted holding register and registered, and the holding register is free again
``h + 2``  the quarter and its check byte are registered, with the bank enables and row address once for each of slices ``2q`` and ``2q + 1``
``h + 3``  the addressed bank stores the quarter in slices ``2q`` and ``2q + 1`` at the edge that ends this cycle
=========  ==========================================================================

The grant is registered before it selects the quarter, once for each of the quarter's two slices and once for the valid, because it fans out to all 64 bits of the quarter's 8:1 multiplexer. The copy for the valid also selects the cell number and half. When the grant itself selected them in cycle ``h``, the arbiter and a 13-bit multiplexer over eight holding registers shared one cycle, which was one of the slowest paths of the whole design. A new quarter can enter the holding register only at the edge that ends cycle ``h + 1``, after the data have been selected. Each quarter's arbiter, multiplexer, encoder and controls serve only the two slices of that quarter, so its data never crosses to the other slices.

Read path
~~~~~~~~~

Each reader has a request register in the buffer. ``read_ready[p]`` is high while that register is empty and ``read_reset[p]`` is low, so it never depends on ``read_valid`` and no grant has to reach a reader and come back within one cycle. ``read_reset[p]`` is a reset copy of its own, which the core places by reader ``p``, because the ready feeds the reader's whole row request and the buffer's shared reset net took up to 5 ns to reach the far readers. The buffer asserts in every cycle that each copy equals ``reset``. The register takes ``read_cell`` and ``read_half`` at the handshake, and the arbiter grants among the full registers from the next cycle on. A port can therefore hand over one request every two cycles, and a reader needs one row every eight cycles at line rate. A held request is granted within eight cycles. The read path is pipelined for a buffer whose 88 EBRs are placed across the whole die:

=========  =====================================================================================
Cycle      Read step
=========  =====================================================================================
``a``      the request is taken into its port's register, ``read_ready`` is high
``t``      the arbiter grants the held request, ``a + 1 ≤ t ≤ a + 8``
``t + 1``  the request is registered with its reader
``t + 2``  the row address and the bank enables are registered once per slice, next to that slice's EBRs
``t + 3``  the EBRs of the addressed bank deliver the row, and those of every other bank deliver zero
``t + 4``  banks 0 to 3, 4 to 7 and 8 to 10 are ORed into three rows
``t + 5``  the three rows are ORed into one
``t + 6``  the four syndromes are registered with the row
``t + 7``  ``response_valid``, the corrected row and the flags
=========  =====================================================================================

The read latency is exactly seven cycles from the grant, and eight cycles from the handshake when no other request waits. A bank that is not read holds the read port of its EBRs in synchronous reset (``RSTB``), so its output is zero and the 11:1 bank multiplexer is a plain OR of the EBR outputs in two registered levels. Each group of four banks occupies one group of four EBR sites in every slice (Floorplan), so the first OR level stays within seven columns. Each syndrome byte is classified by a 256-entry constant table, so the flags do not wait for the 64 column matches that correct the data. The table is shifted by the syndrome rather than indexed, because yosys turns an indexed constant into a ROM and merges the syndrome register into its address, which puts the syndrome trees and the table in one cycle (``merged_row`` to ``double_error``).

Requests that meet
~~~~~~~~~~~~~~~~~~

In this table ``h`` is the cycle in which the write of a quarter of a row is granted (cycle ``h`` of the write path) and ``r`` the cycle in which a read of the same row is granted (cycle ``t`` of the read path). The bank stores the quarter at the edge that ends cycle ``h + 3``, and the read addresses the EBRs at the edge that ends cycle ``r + 2``.

============================================  ====================================================================================
Case                                          Outcome
============================================  ====================================================================================
several quarters of one position held         one is granted per position and cycle, round-robin from that position's last grant
quarters of different positions held          all of them are granted in the same cycle
two writes of one quarter of a row            stored in the order granted, so the later one stays
several requests held in one cycle            one is granted per cycle, round-robin from the last grant
write and read of different rows              both proceed in the same cycle
``r ≥ h + 2``                                 the read returns the new quarter
``r ≤ h``                                     the read returns the old quarter
``r = h + 1``                                 the data are undefined, and the simulation stops with an error
two reads of one row                          both return the row, in the order granted
============================================  ====================================================================================

Because a read is granted at least one cycle after its handshake, a read taken in or after the cycle in which the writer's port is ready again after the row's last quarter, or nine or more cycles after the handshake of that quarter, always returns the new row. The case ``r = h + 1`` cannot arise in the router, because a cell is read only after its packet has been admitted, long after its last row was written, and it is written again only after the walker has returned it to the free list, which is after its last read. The banks are therefore inferred with the ``no_rw_check`` attribute, so that yosys adds no bypass logic for a read and a write of one row at the same edge. Without the attribute, a single 512 x 36 ``rtl/common/sdp_ram.sv`` maps through ``synth_ecp5 -nowidelut`` to one DP16KD with 45 LUTs and 83 flip-flops of bypass logic, and the same memory with the attribute to the DP16KD alone.

Reset
~~~~~

While ``reset`` is high no port is ready and ``response_valid`` is zero, so a quarter or read offered during the reset stays with its owner. A reset discards every quarter and read held for its grant, every quarter granted in one of the two cycles before the reset (``reset`` high in cycle ``h + 1`` or ``h + 2``) and every read in flight, whose response never appears. A quarter granted in cycle ``h`` is stored when the reset begins in cycle ``h + 3`` or later. The rows stored in the banks are kept. In the first cycle after the reset ends every port accepts again.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The unit is timed alone by ``make -f tb/unit/buffer/unit.mk ooc-buffer``, which runs ``synth_ecp5 -nowidelut`` and then ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 --threads 1`` on seeds 1 and 2 (``BUFFER_OOC_SEEDS``), each into its own folder ``build/ooc/buffer/seedN/``, so that ``make -j2`` runs them side by side. The out-of-context run places the 88 EBRs across the die, as the full design will, and times every register-to-register path at 120 MHz, a third above ``core_clk``. The figures below come from the run of commit ad87189.

=========================  =============  ====================================================
Figure                     Cell buffer    Source
=========================  =============  ====================================================
LUT4                       4,274          yosys ``stat`` after ``synth_ecp5 -nowidelut``
TRELLIS_FF                 3,646          yosys ``stat``
DP16KD                     88             yosys ``stat`` and nextpnr utilisation
Fmax, seed 1               137.53 MHz     nextpnr ``--seed 1``, routed, target 120 MHz
Fmax, seed 2               135.30 MHz     nextpnr ``--seed 2``, routed
=========================  =============  ====================================================

The holding and request registers add 752 flip-flops against the run of f31a369 (4,325 LUTs, 2,894 flip-flops, 140.02 MHz on seed 1 and 142.07 MHz on seed 2). The slowest path of ad87189 on seed 1 runs from a held quarter's position through its quarter's arbiter into ``granted_cell`` (7.27 ns, 5.26 ns of it routing). In the whole design the same path took 12.07 ns on seed 2 of the static placer, because the holding registers lie between the parsers and the four quarter ports. With the request register alone (eabe0f4), seed 1 reached 140.41 MHz.

Most flip-flops are in the read path (864 in the three group rows, the merged row and the syndromes), in the write ports (544 in the selected and encoded quarters) and in the holding and request registers (640 and 112). Most LUTs are the two OR levels of the bank multiplexer (four LUTs for each of 288 bits, 1,152) and the SECDED encode and decode. The four quarter write ports take 502 LUTs and 129 flip-flops more than the single row write port did. At f31a369 the slowest path on both seeds was in the read path, from ``merged_row`` to the ``double_error`` flag (7.14 ns on seed 1, 5.31 ns of it routing).

With the single row write port the unit took 3,823 LUTs and 2,765 flip-flops (141.34 MHz on nextpnr's default seed and 141.54 MHz on seed 2), and with a one-row holding register per port before that, 3,795 LUTs and 4,912 flip-flops (128.02 MHz and 138.60 MHz). The quarter write path as first written, with a per-bit multiplexer that Icarus does not elaborate, took 4,334 LUTs and 2,894 flip-flops (141.96 MHz on seed 1 and 144.89 MHz on seed 2, commit f723b5f). Before the unread banks were cleared in the EBRs, the read path also had 3,168 flip-flops of bank output registers, and the unit took 3,817 LUTs and 7,756 flip-flops (137.55 MHz on the default seed and 129.80 MHz on seed 2).

In the whole design at e36a5e0 three paths of the unit came close to the 11.11 ns of ``core_clk``: a held quarter's position through its arbiter into ``granted_cell`` (10.5 to 10.9 ns, 10 logic levels), a held read request through the read arbiter into ``read_accept_cell`` (10.4 ns, 11 levels) and ``merged_row`` into ``double_error`` (10.4 to 10.6 ns, 10 levels). Most of each was the arbiter's priority chain, mapped as one LUT per requester, or the flag table placed in front of its register. Three changes cut them, and none moves a cycle at the ports:

* Each prefix of ``buffer_arbiter`` is an OR of its own over the requests below it, so synthesis builds a tree instead of a chain.
* The cell and half of a granted quarter are selected in cycle ``h + 1`` with the registered grant (section Write path), so ``granted_cell`` is gone.
* The uncorrectable table is shifted by the syndrome instead of indexed (section Read path), so the syndrome stays a register and ``double_error`` is no longer a flip-flop of its own.

The read request is still selected by the grant in the cycle of the grant, because moving the selection a cycle later would lengthen the read latency. The table gives the out-of-context figures of seed 1 (``--sdf`` added to the ``ooc-buffer`` command) for the worst path into each register, before (4728ccf) and after the changes.

============================  ===================  ===================  ======================================
Register                      Before               After                Path
============================  ===================  ===================  ======================================
``granted_cell``              7.50 ns, 9 levels    removed              held quarter through the arbiter
``write_accept_cell``         2.57 ns, 0 levels    4.27 ns, 3 levels    registered grant through the cell mux
``quarter_held``              7.19 ns, 8 levels    5.99 ns, 6 levels    held quarter through the arbiter
``read_accept_cell``          7.14 ns, 9 levels    6.03 ns, 6 levels    read arbiter priority through the mux
``double_error``              7.43 ns, 9 levels    removed              merged row through syndrome and table
``syndrome``                  4.27 ns, 4 levels    5.62 ns, 5 levels    merged row through the syndrome tree
``response_uncorrectable``    1.34 ns, 0 levels    4.75 ns, 5 levels    syndrome through the table
============================  ===================  ===================  ======================================

=========================  =============  =============
Figure                     4728ccf        9849d84
=========================  =============  =============
LUT4                       4,274          4,267
TRELLIS_FF                 3,646          3,590
DP16KD                     88             88
Fmax, seed 1               137.53 MHz     160.98 MHz
Fmax, seed 2               135.30 MHz     168.07 MHz
=========================  =============  =============

The slowest path after the changes runs from a bank's EBR output into its group row (6.21 ns on seed 1 and 5.95 ns on seed 2, 4.4 ns of it the EBR's clock-to-output delay).

Refcount manager
----------------

The manager implements the Cell Lifetime Protocol. It owns three tables: the link table (the next cell of every cell), the refcount of every packet, kept at the packet's head cell, and the free list. It serves four kinds of request. ALLOC hands a free cell to a parser and links it after the parser's previous cell. ADMIT writes a packet's refcount with its number of admitted copies. RELEASE subtracts copies from it. ABORT hands a chain that was never admitted straight to the walker. A chain whose count reaches zero, an aborted chain and a chain admitted with zero copies are returned to the free list by the walker, one cell per cycle.

Ports
~~~~~

=============================  =========  ===========================================================================
Port                           Direction  Meaning
=============================  =========  ===========================================================================
``clock``, ``reset``           in         ``core_clk`` and ``core_reset``
``ready``                      out        the start-up sweep is done, every port may be used
``free_cells``                 out        cells on the free list, 2,816 when idle (``FREE_CELLS``)
``alloc_valid[p]``             in         parser ``p`` asks for a cell
``alloc_first[p]``             in         the cell starts a chain, else it is linked after ``alloc_previous[p]``
``alloc_previous[p]``          in         the parser's last cell
``alloc_ready[p]``             out        the request of parser ``p`` is answered in this cycle
``alloc_cell``                 out        the cell handed out, valid with ``alloc_ready`` and no ``alloc_empty``
``alloc_empty``                out        the answer of this cycle is a refusal, because the free list had no cell
``admit_valid``                in         dispatch admits ``admit_head`` with ``admit_copies`` (0 to 32)
``admit_head``                 in         head cell of the packet
``admit_cells``                in         length of its chain, 1 to 24 cells
``admit_copies``               in         admitted copies, 0 to 32
``admit_ready``                out        the admission is taken
``admit_retired``              out        the count of ``admit_retired_head`` is written, its words may be shown
``admit_retired_head``         out        head cell of the retired admission
``release_valid[p]``           in         port ``p`` releases copies of a packet
``release_head[p]``            in         head cell of the packet
``release_cells[p]``           in         length of its chain
``release_copies[p]``          in         copies released, 1 to 8
``release_ready[p]``           out        the release is taken
``charge_return[p]``           out        cells of charge that port ``p`` may give back in this cycle, 0 to 384
``abort_valid[p]``             in         parser ``p`` aborts its frame
``abort_head[p]``              in         head cell of the frame
``abort_cells[p]``             in         cells taken so far, 1 to 24
``abort_ready[p]``             out        the abort is taken
``miss_valid``                 in         the lookup drops a packet
``miss_head``                  in         head cell of the packet
``miss_cells``                 in         length of its chain
``miss_ready``                 out        the drop is taken
``link_valid[p]``              in         reader ``p`` asks for the link of a cell
``link_cell[p]``               in         the cell
``link_ready[p]``              out        the link read is taken
``link_response_valid[p]``     out        the answer for reader ``p`` is on ``link_response_next``
``link_response_next``         out        the next cell of the chain
=============================  =========  ===========================================================================

Every request port is a valid/ready handshake, and a requester must hold its request and payload until it sees ``ready``. Every ready but ``admit_ready`` comes from a flip-flop, so no requester outside the manager waits on an arbiter in the cycle of its offer. For ``release``, ``abort``, ``miss`` and ``link`` the ready is high while the requester's holding register is empty, and the payload is taken into that register at the handshake. Such a requester is free after the handshake, before its request is granted. ``alloc_ready`` is the answer to a request that the manager registered and granted earlier, so a parser must keep ``alloc_first`` and ``alloc_previous`` until then. ``admit_ready`` is the grant of that cycle, and dispatch must keep its payload on a flip-flop output.

Refcount pipeline
~~~~~~~~~~~~~~~~~

ADMIT, RELEASE and ABORT share one read-modify-write pipeline on the refcount table (2,816 x 6 bits in two EBRs). One request enters per cycle.

=========  =======  ==================================================================================
Cycle      Stage    Work
=========  =======  ==================================================================================
``h``      HOLD     a release, abort or miss is taken into its requester's holding register
                    (``release_ready``, ``abort_ready`` or ``miss_ready`` high), ``h < t``
``t``      GRANT    an ADMIT first, else one of the 17 holding registers round-robin (releases of ports
                    0 to 7, aborts of parsers 0 to 7, the lookup), subject to the credit below
``t + 1``  READ     the granted request is selected and its head addresses the table, and its holding
                    register is masked from the arbiter and emptied at the end of the cycle
``t + 2``  MOD      the new count is formed from the newest count of the head
``t + 3``  WR       the count is written, ``admit_retired`` is high for an ADMIT, and a chain that ends
                    enters its reclaim queue
``t + 4``           ``charge_return`` for a release that left copies behind
=========  =======  ==================================================================================

Each of the 17 requesters below ADMIT has one holding register. The granted register is masked from the arbiter in READ and emptied at the end of READ, so its ready is high from cycle ``t + 2``. The ready and the holding register are therefore formed from flip-flops of the manager and the offers alone, and no grant has to reach them in the cycle in which it is made. The arbiter sees only flip-flops of the manager and the ADMIT request, and no release, abort or miss waits on the arbiter in the cycle of its offer. The held payload is selected in READ, before a new request can overwrite it. A requester can hand over one request every three cycles. A reader releases once per copy, or once per bundle word when it flushes, a parser aborts once per frame and the lookup drops at most one packet per lookup, so the single register costs no rate that the traffic needs. Only a reader that flushes words of one copy slows down, from two cycles per word to three. An ADMIT has no holding register, because the egress queues keep a mark only for its GRANT, MOD and WR cycles (Cell Lifetime Protocol, section Egress).

In MOD the newest count of the head comes from the WR stage when that holds the same head, else from the value written in the previous cycle when that was the same head, else from the table. The second bypass is needed because a table read and a write of one head at the same edge return undefined data. The simulation model returns a random value there, so that a missing bypass fails the tests. An ABORT writes no count. Every head compare and every difference that does not need the table output is prepared in READ, because the EBR output alone takes about 4.3 ns of the cycle.

A request is granted only while each of the two reclaim queues has room for it and for every request already in READ, MOD or WR, because each of them can end a chain. A request in a holding register is not counted, because it waits there until the credit allows its grant. Each queue holds 16 chains in distributed RAM. An ADMIT with at least one copy cannot end a chain, so it is granted without that credit, and the walker never delays the words of a packet from becoming visible.

Reclaim and the free list
~~~~~~~~~~~~~~~~~~~~~~~~~

The free list is a RAM of 4,096 x 12 bits in three EBRs (``rtl/common/sdp_ram.sv``) with its own write and read pointers, read ahead into three registers. The RAM is read while it holds a cell and the registers have room for that cell and for the one still arriving, and a read lands in a register two cycles after it starts. The read therefore starts from flip-flops alone, and three registers keep one ALLOC per cycle going. ``free_cells`` counts the cells in the RAM, the one arriving and those in the registers. After a reset the manager pushes cells 0 to 2,815 onto it and clears every count, one cell per cycle, and ``ready`` rises after 2,816 cycles. No request is granted before that.

Chains wait in two queues. Aborted chains, lookup misses and packets admitted with zero copies go to the unadmitted queue, and chains whose count reached zero go to the released queue with the port and the charge of the release that freed them. The walker takes the next chain when it is idle or pushing the last cell of its chain, from the unadmitted queue whenever that holds one. In each cycle it pushes one cell onto the free list and reads that cell's link, which names the cell for the next cycle. A chain that waits in a queue is taken by the walker at the earliest in the cycle after it was written, so the first cell of a chain ended in WR cycle ``w`` is pushed in cycle ``w + 2`` at the earliest.

The charge of a release is returned on ``charge_return`` of its port: one cycle after WR if copies of the packet remain, else in the cycle after the walker pushes the chain's last cell. A port therefore holds the charge of the copy that freed a chain until the chain is on the free list, which the buffer reserve of the specification relies on. Two returns for one port in the same cycle are added.

ALLOC and link reads
~~~~~~~~~~~~~~~~~~~~

ALLOC is served round-robin among the parsers, one cell per cycle. The manager registers ``alloc_valid`` and ``alloc_first`` every cycle, and the arbiter grants from those registers. The granted parser takes the oldest of the read-ahead registers, and ``alloc_ready``, ``alloc_cell`` and ``alloc_empty`` are registered, so a request raised in cycle ``a`` is answered in cycle ``a + 2`` at the earliest. The request that is answered in a cycle is masked from the arbiter and from the register in that cycle, because the parser drops it at that edge. A parser that keeps asking waits for one registration, at most seven grants of other parsers and the answer, so it is answered by cycle ``a + 9``. While every read-ahead register is empty, every registered request is refused in the same cycle and answered with ``alloc_empty`` high and no cell, so that the parser drops its frame instead of waiting. A cell that the walker pushes in cycle ``w`` reaches a register at the end of cycle ``w + 2`` and can be granted from cycle ``w + 3`` on, so a request can be refused while ``free_cells`` is 1 or 2. The link of ``alloc_previous`` is written in the cycle of the answer, one cycle after the grant.

The link table (2,816 x 12 bits in three EBRs) has the ALLOC write and the reader reads on port A and the walker on port B, because the walker's loop from EBR output through one multiplexer back to the EBR address must fit one cycle. Each reader has one holding register, as the refcount requests have, and ``link_ready`` is high while it is empty. The held reads are served round-robin, one per cycle, and the answer comes two cycles after the grant, so three cycles after the handshake at the earliest. The ALLOC write has priority on port A, so no reader is granted in a cycle in which a registered ALLOC of a linked cell waits and the free list can give a cell. The rule reads the registered requests and not the ALLOC grant, so the two arbiters do not run in series into the readers' ``link_ready``. A reader may then wait a cycle in which that ALLOC is not granted after all. At line rate a parser asks for one cell in 16 cycles, so a reader waits a few cycles at most.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================================  =================================================================
Case                                                          Outcome
============================================================  =================================================================
ADMIT and any other request in one cycle                      the ADMIT is granted, the others wait
releases, aborts and the lookup in one cycle                  each is taken into its holding register, and one is granted per cycle, round-robin from the last grant
two releases of one head granted in adjacent cycles           the second takes its count from the WR stage
two releases of one head granted two cycles apart             the second takes the count written in the previous cycle
ALLOC by several parsers                                      one is served per cycle, round-robin from the last grant
ALLOC by several parsers while the list is empty              every registered request is refused in the same cycle
ALLOC while the walker pushes                                 both, the pushed cell can be granted three cycles later
link read and ALLOC link write in one cycle                   the write goes first, the reader waits
walker read and ALLOC link write of one cell in one cycle     undefined, and the simulation stops with an error
both reclaim queues hold chains                               the walker takes the unadmitted chain first
reclaim queue without room for the requests in flight         only an ADMIT with copies is granted until the walker takes a chain
============================================================  =================================================================

A link is written only for a cell in reception, and the walker reads it only for a chain that has been handed over, so the collision in the table cannot arise while the requesters keep the protocol.

Reset
~~~~~

A reset clears the pipeline, both reclaim queues, the walker and the free list, and starts the sweep. Chains, counts and charges in flight are lost, as the specification states for a core reset. While ``reset`` is high and during the sweep every ``ready`` output is low. In the first cycle with ``ready`` high every port is served.

Departures from the Cell Lifetime Protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The manager differs from the Cell Lifetime Protocol, sections Ingress, Refcount Pipeline and Reclaim Walker, in these points:

* The protocol's GRANT stage both grants and addresses the table. Here the grant and the payloads are registered first (GRANT and READ), because the 17-way arbiter, the 17:1 multiplexer and the route to the EBR do not fit one cycle at 120 MHz. An ADMIT therefore retires at the end of ``t + 3`` instead of ``t + 2``, the credit counts the extra stage, and the bypass distances are those of the protocol.
* A release, abort or miss is taken into a holding register and granted from there, at least one cycle after the handshake, instead of being granted in the cycle of its offer. The requester is free from the handshake on. This cuts the loop from a reader's or parser's request through the arbiter and back to the parsers and the lookup, which was the slowest path of the whole design. The register is emptied one cycle after its grant, so the ready that goes back to the requester comes from flip-flops alone.
* ALLOC requests are registered before the arbiter, and the answer is registered after it, so a parser gets its cell two cycles after its request at the earliest instead of in the cycle of the request. The link read of a reader waits in a holding register in the same way. This cuts the paths from one parser's request through the ALLOC arbiter to another parser, and from a parser's request through the link arbiter to the readers.
* The ALLOC link write lands one cycle after the grant, in the cycle of the answer, instead of in the grant cycle. Nothing reads the link of a cell in reception that early.
* The walker takes chains that were never admitted before released chains, and the charge of the release that frees a chain is returned only after the walker has returned its last cell. Both rules are required by the buffer reserve of the specification. The protocol instead returns chains in the order of their grants from one queue of 16 and leaves the charge to the egress side. Here two queues of 16 each carry the chains, and a released chain also carries its port and charge.
* An ADMIT with copies is granted without reclaim credit, because it cannot end a chain. This removes a wait of the protocol and adds none.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures come from the ``ooc-buffer`` runs of commit f723b5f, before the holding registers and the registered ALLOC, and of commit 14059d8, with them. An earlier run of f723b5f on nextpnr's default seed gave 133.69 MHz.

=========================  =============  =============  ====================================================
Figure                     f723b5f        14059d8        Source
=========================  =============  =============  ====================================================
LUT4                       1,011          1,108          yosys ``stat`` after ``synth_ecp5 -nowidelut``
CCU2C                      115            115            yosys ``stat``
TRELLIS_DPR16X4            14             14             yosys ``stat``
TRELLIS_FF                 800            875            yosys ``stat``
DP16KD                     8              8              yosys ``stat`` and nextpnr utilisation
Fmax, seed 1               126.61 MHz     129.38 MHz     nextpnr ``--seed 1``, routed, target 120 MHz
Fmax, seed 2               127.11 MHz     124.83 MHz     nextpnr ``--seed 2``, routed
=========================  =============  =============  ====================================================

The eight EBRs are two for the refcount table, three for the link table and three for the free list, as the Cell Lifetime Protocol plans. The two reclaim queues take the 14 distributed RAM blocks. At f723b5f the slowest path on seed 1 is the charge product, from the MOD registers to ``write_charge`` (7.90 ns, 4.75 ns of it routing). At 14059d8 the slowest path on seed 1 runs from the refcount table output through MOD to ``write_zero`` (7.73 ns, 2.75 ns of it routing), and on seed 2 it is the charge product again (8.01 ns, 4.79 ns of it routing). Out of context the requesters are outside the unit, so these runs do not show the paths that the holding registers cut.

In the whole design at b9f29a1 a release that was granted still reached its reader's ``release_ready`` in the same cycle, because the ready was formed from the grant (``held`` to ``release_ready`` of reader 0, 12.03 ns on seed 1, 9.60 ns of it routing, 10 logic levels). The granted register is now emptied a cycle later (section Refcount pipeline), so the ready and the holding registers no longer wait on the arbiter. With that change alone the unit fell to 113.25 and 112.37 MHz on seeds 1 and 2, because synthesis formed the priority update of the 17-way arbiter from its grant, which put a second prefix chain behind the first (``selected`` through ``grants`` to ``above_last``, 10 logic levels). The refcount manager therefore sets ``KEEP_PREFIXES`` of ``buffer_arbiter``, which keeps the prefixes as nets of their own. The cell buffer's arbiters keep the default, and the cell buffer maps to the same cells as before (4,274 LUT4 and 3,646 TRELLIS_FF, 136.11 and 137.16 MHz on seeds 1 and 2 against 137.53 and 135.30 MHz).

=========================  =============  ================  =====================================================
Figure                     b9f29a1        registered ready  Slowest path after the change
=========================  =============  ================  =====================================================
LUT4                       1,134          1,146
TRELLIS_FF                 875            875
Fmax, seed 1               120.38 MHz     130.24 MHz        link table output to the free list write (7.68 ns)
Fmax, seed 2               118.48 MHz     125.11 MHz        charge product to ``write_charge`` (7.99 ns)
=========================  =============  ================  =====================================================

At b9f29a1 the slowest path on seed 1 was the charge product (8.31 ns) and on seed 2 it ran from ``held`` through the grant to ``above_last`` (8.44 ns, 6.25 ns of it routing, 10 logic levels).

In the whole design at e36a5e0 the slowest paths of the manager ran from ``alloc_asking`` through the ALLOC arbiter, the ``sync_fifo`` handshake and its move and fetch into the free list's read pointer, output registers and EBRs (10.6 to 11.7 ns, 10 or 11 logic levels). The free-list EBRs have fixed sites (Floorplan), away from the arbiter. With the read-ahead registers (section Reclaim and the free list) the grant only moves a 2-bit count and a take index next to the arbiter, and the RAM read starts from that count and the pointers. The table gives the out-of-context figures of seed 1 (``--sdf`` added to the ``ooc-buffer`` command) for the worst path into each register.

============================  ===================  ===================  =============================================================
Register                      Before               After                Path
============================  ===================  ===================  =============================================================
``free_list.read_pointer``    6.65 ns, 8 levels    4.73 ns, 5 levels    ``alloc_asking`` through the grant, now the pointers alone
``free_list.read_data``       7.05 ns, 8 levels    removed              ``alloc_asking`` through the grant into the FIFO output
``ahead_count``                                    6.03 ns, 7 levels    ``alloc_answer`` through the pending request
``link_write_enable``         6.47 ns, 7 levels    6.91 ns, 8 levels    ``alloc_answer`` through the grant
``link_write_address``        7.10 ns, 8 levels    7.27 ns, 9 levels    ``alloc_answer`` through the grant and the previous-cell mux
``write_zero``                7.28 ns, 4 levels    7.01 ns, 4 levels    refcount table output through MOD, not changed
============================  ===================  ===================  =============================================================

=========================  =============  =============
Figure                     4728ccf        f319851
=========================  =============  =============
LUT4                       1,146          1,185
CCU2C                      115            109
TRELLIS_FF                 875            904
TRELLIS_DPR16X4            14             14
DP16KD                     8              8
Fmax, seed 1               130.24 MHz     130.45 MHz
Fmax, seed 2               125.11 MHz     126.60 MHz
=========================  =============  =============

The manager's 17-way request arbiter takes the balanced prefixes of ``buffer_arbiter`` as well, and keeps them as nets of their own. The read-ahead registers are taken whenever a registered ALLOC can be granted (``free_pop``), which is the same as a grant of the ALLOC arbiter but does not wait for its priority. An assertion holds the two equal. In a whole-design run of 9849d84 on seed 1, before that change, ``alloc_asking`` through the arbiter into ``ahead_count`` took 11.05 ns (10 logic levels) and into ``link_write_address`` 10.81 ns, and no path into the free list was among the 400 worst core endpoints. The write of the link stays selected by the grant, because it lands in the cycle of the answer. The slowest path on both seeds is the charge product into ``write_charge`` (7.67 ns on seed 1, 7.90 ns on seed 2).

Verification
------------

``make -f tb/unit/buffer/unit.mk unit-buffer`` builds both testbenches with Verilator into ``build/unit/buffer/``, runs them and the four-state run below, and fails unless each ends with ``N passed, 0 failed``. ``BUFFER_SEED`` selects the random seed (1 by default). ``lint-buffer`` lints every file with Verilator ``-Wall``, Icarus Verilog ``-g2012`` and yosys ``read_slang``, and ``ooc-buffer`` gives the out-of-context figures above.

Each bench keeps its own behavioural model, drives random and directed traffic with back-pressure, prints each case as it runs and closes with ``N passed, N failed``. The cell buffer bench checks every response against its model of all 5,632 rows, quarter by quarter, with its reader, both flags and its exact latency, and it compares the stored data and check byte of every written quarter with its model and the code of the specification after the sweep, the SECDED case, the successive writes, the random traffic and the resets. The model takes each quarter at its handshake, so the order in which a quarter's writes are granted decides which one a later read must return.

Each writer offers one quarter at a time from its own queue and keeps it until ``write_ready``. A row goes either to one port with its quarters in random order or to four random ports. A writer drives random values on ``write_cell``, ``write_half``, ``write_quarter`` and ``write_data`` from the cycle after its handshake until its next offer, so a quarter selected from the wrong port or position, or a payload taken a cycle late, is stored wrong. In every cycle the bench checks that each port is ready exactly while the bench's model of its holding or request register is empty, that each quarter position and the read port grant at most one port and at least one when any port holds a quarter or request, that the grant follows a round-robin model from its last grant, and that no held quarter or read waits more than seven cycles. The grants are internal, so the bench takes them from the arbiters' outputs, updates its model of the rows at each write grant and expects each response exactly seven cycles after its read grant. A run is stopped with a failed case once it is a million cycles past the length of its random traffic. The first grant after a reset is only required to go to a requester, because the priority after a reset is not specified. The refcount bench keeps its own copy of the 17 holding registers. It checks that each ready is high exactly while its holding register is empty and was not granted in the cycle before, that the arbiter grants only held requests and at most one refcount request in a cycle, that the link reads are held and answered in the same way, that ALLOC hands out at most one cell in a cycle and answers every request in its third to ninth cycle, and every registered request at once while the list is empty, that a cell is granted only if one was pushed three or more cycles before, and that a request is refused only if none was, and it feeds its reclaim model with the held payloads, so that a payload taken from the wrong port or cycle fails the run.

A third run, ``four_state_bench.sv`` in Icarus Verilog, resets both units in four-state simulation and checks in every cycle after the reset that no control output is unknown, through the sweep, one ALLOC and ABORT, and the writes and reads of both rows of that cell. One row is written through ports 4 to 7 in one cycle and the other through port 2 a quarter at a time. Every payload is unknown (X) while its port offers nothing, and ``write_data`` from the cycle after its use, so a payload taken in the wrong cycle shows as an unknown or wrong row. Both rows must read back bit for bit with both flags zero.

With commit f31a369 all 12 cell buffer cases and all 14 refcount cases passed on each of seeds 1 to 4 (about 4 s and 1.5 s a run), and the four-state run passed. Seed 1 gave these counts: 256 reads at ``r = h + 2``, 781 writes of a quarter in the cycle after a write of the same quarter of the same row, 1,800 quarters with planted errors, 864 cycles with four quarters taken under contention and 200,004 reads in the random traffic.

These faults, each planted in a copy of the RTL at commit f31a369, were run through both benches on seed 1 and caught:

.. list-table:: Planted faults in the cell buffer
   :header-rows: 1

   * - Fault
     - Verilator bench
     - Four-state run
   * - each port's quarter ``q`` requested at the arbiter of quarter ``q xor 1``
     - 8 of 12 cases fail, from the sweep on
     - row read back wrong
   * - the check byte of quarter ``q xor 1`` stored beside quarter ``q``
     - 8 of 12 fail, wrong check bytes and uncorrectable flags
     - uncorrectable flags
   * - arbiter grants the first request above the last grant and the first of all, so two ports at once
     - sweep reports two grants on one position, then the cell range assertion stops the run
     - passes, as no two of its requests meet
   * - arbiter priority never moves past the winner
     - 9 of 12 fail, grants per port differ by 499 with eight ports on one position
     - passes
   * - a quarter's arbiter idle in the cycle after each of its grants
     - 9 of 12 fail, waits of eight cycles and no adjacent writes of one quarter
     - passes
   * - quarter 3 withheld in every cycle in which quarter 0 grants
     - 9 of 12 fail, no cycle of four quarters under contention
     - passes
   * - the reset does not clear the accepted quarter
     - only the reset case fails, with 35 errors on quarters stored after their reset
     - passes
   * - the bank row half taken from the next grant instead of the accepted quarter
     - 5 cases fail, then the read-write collision assertion stops the run
     - wrong row and an unknown control output
   * - the quarter selected with the unregistered grant, so ``write_data`` is read in cycle ``h``
     - 8 of 12 fail
     - row read back wrong
   * - the corrected flag also set for an uncorrectable quarter
     - 3 of 12 fail on the flags
     - passes

With commit ad87189, which holds every quarter and read request in a register of the buffer until its grant, all 12 cell buffer cases passed on each of seeds 1 to 4 and the four-state run passed. Seed 1 gave 256 reads at ``r = h + 2``, 788 writes of a quarter in the cycle after a write of the same quarter of the same row, 1,800 quarters with planted errors, 831 cycles with four quarters granted under contention and 200,011 reads in the random traffic. Eight more faults in the holding and request registers, each planted in a copy of the RTL of ad87189, were run through the Verilator bench on seed 1 and caught:

.. list-table:: Planted faults in the holding and request registers
   :header-rows: 1

   * - Fault
     - Verilator bench
   * - ``read_ready`` high only while the reader offers
     - 11 of 12 cases fail on the ready check
   * - a read request never leaves its register
     - the ready check fails from the sweep on, and the run is stopped at its cycle limit
   * - the granted read's cell taken from the reader's port instead of its register
     - wrong rows from the sweep on, then an RTL assertion stops the run
   * - a read request register loaded whenever its reader offers
     - 4 of 12 cases fail with wrong rows
   * - ``write_ready`` high only while the parser offers
     - 11 of 12 cases fail on the ready check
   * - the quarter's data selected from the parser's port instead of its holding register
     - 8 of 12 cases fail with wrong stored data
   * - a held quarter never leaves its register
     - the ready check fails from the sweep on, and the run is stopped at its cycle limit
   * - the granted quarter's cell taken from the parser's port instead of its holding register
     - wrong stored data from the sweep on, then an RTL assertion stops the run

The four-state run was seen to fail with the holding register never set, on the check that a port is not ready in the cycle after it has handed over a quarter.

The checks that count where the bench placed its own requests (reads at ``r = h + 2``, writes 0 to 3 cycles after a read) were seen to fail with the bench changed to expect one cycle later, at f31a369 and again at ad87189, where both count grants.

With commit 14059d8 all 14 refcount cases passed on each of seeds 1 to 3 and the four-state run passed. On seed 1 a request waited at most 183 cycles in its holding register, behind the reclaim credit, and an ALLOC was answered at most in its ninth cycle. These faults, each planted in a copy of the manager at 1730572 (holding registers) or 14059d8 (ALLOC and link reads), were run through the refcount bench on seed 1 and caught:

.. list-table:: Planted faults in the refcount manager
   :header-rows: 1

   * - Fault
     - Refcount bench
   * - held payload loaded in every cycle in which its requester offers
     - grants without credit in the bench's model from the ADMIT case on, then the refcount underflow assertion stops the run
   * - ready registered without the grant of its own holding register
     - 11 of 14 fail, ready high one cycle late
   * - arbiter also sees the unregistered offers
     - grants to empty holding registers and ``free_cells`` off the model, then the refcount underflow assertion
   * - ALLOC request register not masked by the answer
     - cells lost, the drains fail, then the walker's link assertion stops the run
   * - ALLOC arbiter not masked by the answer
     - cells lost, the drains fail, then the walker's link assertion stops the run
   * - every ALLOC refused at once while the list is empty, as before
     - a cell handed out after every cell was taken, and the old head not taken first
   * - ALLOC granted only while no answer is out
     - ALLOC waits of 10 and 11 cycles
   * - only the lowest registered ALLOC refused while the list is empty
     - requests not all refused, and a wait of 10 cycles
   * - ALLOC granted from the unregistered requests
     - cells allocated while in use, and with only the random case run, answers before the third cycle
   * - link reads granted beside an ALLOC of a linked cell
     - the port A assertion stops the run
   * - link ready registered without the grant
     - ``link_ready`` high one cycle late
   * - link read addressed from ``link_cell`` instead of the held cell
     - wrong links, once the bench drives junk on idle payloads
   * - link arbiter also sees the unregistered reads
     - grants to empty holding registers, with only the random case run

With the ready from flip-flops alone, all 14 refcount cases and the four-state run passed on seed 1. Two faults planted by hand in copies of that RTL were caught. With the granted register not masked from the arbiter in READ, the register is granted twice, the ready check fails and the free list assertion stops the run at 2,817 cells. With the register emptied by the grant itself, as before the change, 11 of the 14 cases fail on the ready check.

``make -f tb/unit/buffer/unit.mk mutants-buffer`` (``tb/unit/buffer/mutants.py``) plants each of the faults below in a copy of the RTL, builds the bench of the named unit with Verilator and requires it to fail on seed 1. It prints each fault as it runs and ends with ``N passed, N failed``, and it is not part of ``unit-buffer``.

.. list-table:: Planted faults of ``mutants-buffer``
   :header-rows: 1

   * - Fault
     - Bench
     - Failure
   * - a quarter's cell selected with the unregistered grant, a cycle after the grant
     - cell buffer
     - stored data differ from the sweep on
   * - a quarter's half selected with the grant copy of the next quarter
     - cell buffer
     - stored data differ from the sweep on
   * - the uncorrectable table read at the syndrome with its lowest bit inverted
     - cell buffer
     - wrong uncorrectable flags in the SECDED case
   * - each arbiter prefix blind to the requester just below
     - cell buffer and refcount
     - two grants on one quarter position, two refcount grants in one cycle
   * - a free-list read started without counting the cell still arriving
     - refcount
     - ``free_cells`` wrong after the sweep, then the simulation crashes
   * - two read-ahead registers instead of three
     - refcount
     - ALLOC refused while a cell pushed three cycles before waits
   * - the take index of the read-ahead registers not wrapped at three
     - refcount
     - a cell handed out twice
   * - ``free_cells`` without the cell arriving from the RAM
     - refcount
     - ``free_cells`` off the model
   * - ALLOC arbiter not masked by the answer
     - refcount
     - the assertion that ``free_pop`` matches the ALLOC grant stops the run
   * - a cell granted while it arrives from the RAM, a cycle before it is in a read-ahead register
     - refcount
     - a grant with no cell pushed three cycles before, then a grant in ``w + 2`` of a stale cell that is still in use, then the walker's link assertion stops the run

With 9849d84 and again with f319851 all 12 cell buffer cases, all 14 refcount cases and the four-state run passed on seed 1, every case with the same counts as at 4728ccf (among them 32,736 requests that met an empty list and ALLOC waits of up to 9 cycles), and all 10 planted faults above were caught. The two ALLOC checks against the push time passed on the RTL of 4728ccf as well. With the bench changed to require a cell pushed four or more cycles before, 2 of the 14 refcount cases failed on grants of cells pushed exactly three cycles before.

The case of a cell granted three cycles after its push came later. With it all 15 refcount cases passed on each of seeds 1 to 4 and ``make unit-buffer`` passed. Seed 1 printed the cycles below, where ``registers`` counts the read-ahead registers in use and ``asking`` the registered requests. With the fault of a grant from the arriving cell planted, the case failed with the grant in ``w + 2`` of cell 565, which was still in use, where cell 567 had been pushed.

::

    cycle  push  fetch  arriving  registers  asking  grant  refused  answer  free_cells
    w + 0     1      0         0          0       1      -      yes   empty           0
    w + 1     0      1         0          0       1      -      yes   empty           1
    w + 2     0      0         1          0       1      -      yes   empty           1
    w + 3     0      0         0          1       1    yes        -   empty           1
    w + 4     0      0         0          0       1      -      yes    cell           0

.. list-table:: Cell buffer cases
   :header-rows: 1

   * - Case
     - Checks
   * - ports held off during reset
     - no port is ready and no response appears while every port offers
   * - sweep of all 5,632 rows
     - every row written as four quarters through one port in random order, the ports taking rows in turn, the stored quarters and check bytes against the model and the code, then every row read back
   * - read at the earliest cycle after the last quarter's grant
     - 256 rows with their quarters on random ports in random order beside other writers, and every read taken in the cycle after the row's last write grant and granted exactly in the second (``r = h + 2``)
   * - read in or before the grant cycle of a quarter
     - 128 reads granted 0 to 3 cycles before a write of one of the row's quarters return the old row, and the next read the new one
   * - successive writes of one quarter of a row
     - 300 rows with one quarter written by two to four ports, one of them twice, beside the other three quarters, the last grant read back and stored
   * - eight ports on one quarter position
     - 1,000 cycles on each position with all eight ports offering whenever they may, a quarter granted in every cycle after the first, the grants per port within one of each other
   * - four quarters taken in one cycle
     - 200 trials of four ports on the four positions, handed over in one cycle and granted in the next, or eight ports, granted in the two cycles after their handshakes
   * - ports on one quarter position served round-robin
     - 300 trials of two or three ports on one position granted in turn from the last grant, with another port on another position taken beside the first
   * - SECDED correction and detection
     - 600 rows with a single data-bit error, a single check-bit error, a double error or no error in each quarter, with the data and both flags per quarter, then the row repaired
   * - all ports offering every cycle
     - 4,000 cycles with every port offering rows and reads whenever it may, and at least one cycle with four quarters taken
   * - random traffic
     - 200,000 cycles of random offers, pauses, whole rows and single quarters, a third of them on the first 64 rows, so that reads and writes of one row meet and writes of one quarter overlap
   * - reset in mid-traffic
     - twenty resets of one to four cycles with reads and writes in flight, the held quarters and those granted in the two cycles before each reset discarded and the older ones kept, no stale response, offers taken in the first cycle after the reset, then every row read back

.. list-table:: Refcount manager cases
   :header-rows: 1

   * - Case
     - Checks
   * - start-up sweep
     - no port ready during the sweep, ``ready`` and 2,816 free cells after it
   * - every cell on the free list once after the sweep
     - all 2,816 cells taken by ALLOC, each exactly once, then ``alloc_empty``, then all returned by one-cell aborts
   * - two releases of one packet in adjacent cycles
     - releases granted 1, 2, 3 and 4 cycles apart, which exercise both bypasses (protocol cases 3 and 4)
   * - three releases of one packet in successive cycles
     - the third takes the WR count (protocol case 5)
   * - two releases of one packet in the same cycle
     - two ports release one packet together (protocol case 3)
   * - admit of zero copies
     - the chain returns at once and no copy is left
   * - ADMIT while the reclaim queue is full
     - a 24-cell abort and 32 one-cell aborts on all eight parser ports exhaust the credit, and an ADMIT with one copy is still granted in the cycle it is offered
   * - old head taken again while the walker returns its tail
     - every cell but four held, a four-cell frame aborted, and a new frame that takes the old head and the next two cells while the walker pushes the rest, with its links read back (protocol cases 6 and 14)
   * - cell pushed in cycle w granted in cycle w + 3
     - every cell held, then a one-cell frame aborted while parsers 1 to 3 ask in turn, so that a registered request meets every cycle. The cell must be refused in ``w + 1`` and ``w + 2``, granted in ``w + 3`` and handed out in ``w + 4``, and the bench prints the free list in each of these cycles
   * - aborts of every length and lookup misses in a row
     - aborts of 1 to 24 cells on all eight parser ports and sixteen back-to-back misses (protocol case 12)
   * - abort during allocation by other ports
     - one parser aborts half-way while the other seven keep taking cells
   * - random traffic
     - 300,000 cycles of frames, aborts, lookup misses, admits of 0 to 32 copies over eight ports, reads, releases, link flaps and flushes
   * - empty free list
     - lookups held until the list runs dry, frames that meet ``alloc_empty`` abort
   * - reset in mid-traffic
     - a reset with traffic in flight, then ALLOC and ABORT in the first cycle of ``ready``
   * - drain, every one of 2,816 cells back
     - after all traffic, every cell handed out exactly once more, and every refcount entry zero (protocol case 15)

Throughout every refcount case the bench runs a cycle model of the reclaim side, fed only by the grants it sees at the ports. It checks ``free_cells`` and ``charge_return`` in every cycle against that model, so the walker's order, its one cell per cycle and the timing of every charge return are checked exactly. It also checks that no request that needs reclaim credit is granted without room for it and for every request in flight (protocol case 13), that no cell is handed out while it is in use, every link that a reader reads, the order of ``admit_retired``, and at each drain that every port got back exactly the charge that it released. After the random traffic and at the end it reads the refcount table and requires every entry to be zero. The other cases of the Cell Lifetime Protocol, section Test Cases, need the dispatch and egress units and belong to the top-level testbench. The RTL assertions stop the simulation on a refcount underflow, a reclaim queue overflow, a link collision and a buffer read-write collision.
