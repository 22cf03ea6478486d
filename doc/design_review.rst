Design review
=============

The plan was reviewed against the product requirements before design work began. Every finding below was shown with a failing case worked through the plan, and the plan was changed to fix it. The fixes are part of Specification, and each row names the test or run of Test plan that covers the finding. Each test or run is marked with its result on the design as it stands. Unless a row names another run, the result is that of ``make test`` on ``4aa7bb0``, with the top-level testbench built with ``--assert`` (60 top-level tests passed, none failed). The targets that run outside CI (``make model``, ``make synth`` with ``syn_rx_fifo_ebr``, the place-and-route checks of ``flow/report.py``, ``make test-top-full`` and ``unit-host-mutants``) are marked with their last recorded result, and none of them was repeated on this design. ``make test-top-full`` was last recorded on ``e36a5e0`` and the place-and-route checks on ``fee0456`` (run record "Eighth place and route of the whole design").

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Counters cannot keep up with drops
     - With 64-byte frames on all eight ports and all 32 legs on port 0, 379 M copies/s are dropped at enqueue, 4.2 counter updates per core cycle and 8 in one cycle, while a block RAM counter store does one read-modify-write per cycle.
     - high
     - Prunes are counted per lane in the spare half of its record RAM, drops in eight banks by slot position, and the host reads folded sums.
     - ``tb_fanout_32_one_port`` (passes), ``tb_fanout_32_all_pruned`` (passes)
   * - 2
     - A copy can be released before its refcount is written
     - A 32-copy packet is admitted over four cycles. If port 3's link drops after the first group, its flush releases 8 copies before the count is written at the fourth cycle, so the count underflows or the chain is freed under 24 queued copies.
     - high
     - Bundle words become visible to the reader and to a flush only after the packet's refcount write has retired.
     - ``model_cell_lifetime`` (passes), ``tb_link_down_dispatch`` (passes)
   * - 3
     - Asynchronous FIFOs reset on one side only
     - A core reset clears a transmit FIFO's write pointer while the transmit side reads on, so it sees 919 words that were never written and sends stale frames with a good FCS. An SRAM reset alone replays lookups whose head cells were reused.
     - high
     - Every asynchronous FIFO is reset as a unit from either side, a cut frame ends without a valid FCS, and the lookup context stays in the core.
     - ``tb_reset_core`` (passes), ``tb_reset_sram`` (passes), ``tb_reset_tx`` (passes), ``tb_reset_rx`` (passes)
   * - 4
     - The host port hangs or repeats a request across a core reset
     - With the core held in reset by an unlocked PLL, a host read waits for ever. After an odd number of accesses, a core reset clears one side of the toggle pair, so the last request runs again and a read returns stale data.
     - high
     - Core-ready and PLL lock are kept in the host domain, a core access while the core is not ready completes at once with a not-ready status, and the handshake is rebuilt when the reset ends.
     - ``tb_host_core_reset`` (passes), ``tb_pll_unlock`` (passes), ``tb_reset_host`` (passes)
   * - 5
     - No headroom for frames not yet admitted
     - The eight 320-cell limits added up to the whole 2,560-cell buffer. With seven queues at their limit, frames in reception and lookup (up to 8 × 24 cells) took what port 0's queue had left, and a jabbering PHY could take every cell with one endless frame.
     - high
     - An eleventh bank gives a 256-cell reserve that no queue can charge, frames are cut at 1,522 bytes, and the reserve is derived in Specification, section Buffer reserve.
     - Specification, section Buffer reserve, and ``tb_oversubscribe_reserve`` (passes), ``tb_jabber`` (passes)
   * - 6
     - Colliding keys cannot be installed
     - With one entry per bucket and 65,536 buckets, 2,000 groups give about 30 colliding pairs whatever hash is chosen, so some groups can never be installed.
     - high
     - The bucket is h1(key) xor a displacement that the host sets per h2 group in a 4,096-entry table, and a lookup still takes six reads.
     - ``tb_lookup_collisions`` (passes), ``tb_lookup_group_move`` (passes)
   * - 7
     - Copies take the record of their departure, not of their admission
     - Copies for interface 40 are queued on port 3 when interface 40 moves to port 6 and VLAN 300, and the reader then sends them on port 3 tagged 300.
     - medium
     - The egress records have two sets, each bundle word carries the epoch that admitted it, and the reader uses that epoch.
     - ``tb_record_update_queued`` (passes)
   * - 8
     - 20 KB per port is less than 160 µs of short copies
     - A 65-byte copy of a tagged 69-byte frame charges two cells, so 320 cells hold 160 copies, 108.8 µs at line rate, against the requirement's "about 160 µs".
     - medium
     - None in hardware. The 20 KB figure is kept and the arithmetic by frame size is in Specification, section Queue time.
     - Specification, section Queue time, and ``tb_copy_two_cells`` (passes)
   * - 9
     - The receive FIFO mode does not exist
     - DP16KD ports are at most 18 bits wide and PDPW16KD writes 36 bits only, so a byte-wide write with 36-bit reads is not available, and 18-bit reads would halve the parser to 180 MB/s.
     - medium
     - The receive MAC gathers four bytes with their flags and writes 36-bit words into a 512 × 36 FIFO.
     - ``syn_rx_fifo_ebr`` (passes)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - A second record update overwrites an epoch still in use
     - Interface 40 moves to VLAN 300 while port 3 holds 200 µs of epoch-0 copies for it. A second commit 5 µs later writes set 0, which with the replay of the first commit gives interface 40 VLAN 300 there, so the queued copies leave tagged 300.
     - high
     - Each epoch counts its outstanding packets and copies from lane evaluation to release. A commit waits, busy, until the inactive epoch's count is zero, and replays the previous commit before it writes.
     - ``tb_record_two_updates`` (passes)
   * - 11
     - An SRAM reset during a commit mixes two entries
     - Bucket 0x1234 is rewritten from group A to group B in word order. An SRAM-domain reset after words 0, 1 and 2 leaves a valid entry with B's key and B's first eight legs over A's other 24 legs, so B's frames go to A's interfaces.
     - high
     - Word 1 is written invalid first and valid last, and ``ENTRY_STATUS.interrupted`` tells the host to repeat the commit.
     - ``tb_sram_reset_commit`` (passes)
   * - 12
     - A core-only reset misaligns every later lookup
     - A core reset lands while the controller reads lookup 17. Its last three words reach the core after the reset and are paired with the first new frame, so every later lookup is three words off and misses.
     - high
     - The request and response FIFOs and the lookup engine are reset as a unit, each response word carries sequence bits that must match the head context, and at most eight lookups are outstanding.
     - ``tb_core_reset_lookup`` (passes)
   * - 13
     - Some key pairs share h1 and h2
     - Among 16,384 random keys, 0.50 pairs are expected to share h2 and h1 (2^-28 per pair), so 39 % of such tables hold a pair that no displacement can separate.
     - medium
     - Four h1 functions with a 2-bit select per h2 group. The masks give each pair (h2, h1_i) rank 28 and all 76 masks rank 64, so no two keys share all four, and the host picks another select.
     - ``gen_hash_check`` (passes), ``refmodel_test`` (passes), ``tb_lookup_select_pair`` (passes)
   * - 14
     - The rest of a cut copy leaves as a new frame
     - A transmit-domain reset cuts port 2's copy at byte 700 of 1,500. The reader goes on writing bytes 701 to 1,500 into the emptied FIFO, and the MAC sends them as an 800-byte frame with a valid FCS of its own.
     - high
     - The reader drops the rest of the copy it was writing, releases it, and resumes at the start of its next copy. The cut frame ends without a valid FCS.
     - ``tb_tx_reset_mid_copy`` (passes), ``tb_reset_tx`` (passes)

Found while deriving the specification
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Cells waiting for reclaim are neither charged nor reserved
     - Port 3's receive clock stops for 1.2 µs with 320 cells of single-copy chains queued. The flush drops its charge to zero at once, the walker needs 3.6 µs to return the cells, and port 3 can charge 320 new cells as soon as its clock returns, so up to 320 cells are held outside every charge and the frames of the other ports find no free cell. Chains of missed frames wait behind that backlog as well.
     - high
     - The copy whose release frees a chain keeps its charge until the walker has returned the chain's last cell, and the walker takes chains that were never admitted before released chains.
     - Specification, section Buffer reserve, and ``tb_flush_reclaim_reserve`` (passes)
   * - 16
     - Runts drain the free list
     - Three ports that receive 2-byte runts every 32 ns take 94 M cells/s, more than the 90 M/s that the walker returns, so the free list empties and the other five ports drop good frames.
     - medium
     - The receive MAC shows a frame's words to the core only after 60 bytes and withdraws the words of a runt, so a runt takes no cell.
     - ``tb_runt_storm`` (passes)

Found in place and route
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Clocks of block RAM outnumber the global channels that nextpnr gives them
     - The first place and route of the whole design left ``core_clk`` (44,000 loads) and ``tx_clk`` in general routing without a warning. Ten clocks clocked block RAM (core, transmit and the eight receive FIFOs), nextpnr-ecp5 gives such a clock only channels 0 to 7, and the eight receive clocks took those first.
     - high
     - Only ``core_clk`` and ``tx_clk`` clock block RAM: the receive FIFO crosses through 16 words of LUT RAM and lies in block RAM on ``core_clk``. The other ten clocks are buffered by DCCAs in the netlist, so that nextpnr's own two come first (Clocks and resets, section Primary clock network).
     - ``flow/report.py`` global check (passes on the skeleton and on every run of the whole design since), ``unit-mac`` (passes)
   * - 18
     - One flop drives the reset or a control bit of every copy of a unit
     - yosys merges identical flops of replicated instances, and nextpnr does not replicate. ``core_reset`` drove 11,663 loads, the frame phase, sweep flag and counter stage of the sixteen lanes 500 to 1,250 each, and one hold synchronizer the transmit FIFOs of both side banks.
     - medium
     - Each unit takes the core reset through kept flops of its own, the lanes keep their own control copies, each transmit MAC has its own reset synchronizer, and reset synchronizers are never merged (Clocks and resets, section Reset distribution).
     - ``unit-fanout`` (passes, with copies asserted equal to the shared registers), ``make test`` and ``make test-top-full`` (pass)

Found by the top-level tests
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Runts outrun the receive counters
     - Three ports receive 2-byte runts every 32 ns, 94 M runts/s. The counter bank of ports 0 to 3 takes one event per core cycle (90 M/s), so ``RX_RUNT`` loses runts and an event queue of the host counters overflows. Finding 16 kept runts from taking cells but set no event rate for the counters.
     - medium
     - ``RX_RUNT``, ``RX_ERROR`` and ``RX_OVERFLOW`` are gathered per port and added to their totals as one amount in the port's turn, once every nine cycles, so they stay exact at one event per cycle and port. The parser takes a status word without data words in one cycle, because 16 ns bursts on every port (500 M/s) would otherwise fill its FIFO. Specification, section Event rates, derives both rates.
     - Specification, section Event rates, ``tb_runt_storm`` (passes), ``tb_burst_storm`` (passes, 24 ns runts on every port), ``unit-host`` shortest events on every port (passes), ``unit-ingress`` shortest events (passes)

Registered read, request and grant paths
----------------------------------------

The changes that gather host reads through registered stages, register the counter arbiters' grants and the lookup requests, read the lookup context ahead, mark the egress flush with a pointer, read the free list ahead and recompute the admission fit were reviewed against Interface, Cell lifetime and Specification, sections Event rates and Rates. One fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The lookup source's counter queue overflows
     - A receive queue is now granted at most once in two cycles, and the lookup source carries the outcomes of all eight ports through one four-entry queue. Every port drains bad frames from a backlog, three events per 18 cycles as in Specification, section Event rates, while eight outstanding lookups are flushed as misses one per 3 cycles (the fastest that the refcount manager takes a miss). The queue fills and one ``LOOKUP_MISS`` is lost on 3 of the 9 phases of the arbiter pointers, and on 1 of 9 with the misses one per 4 cycles. The counter store before the registered grants takes both patterns on every phase.
     - medium
     - Every event queue of the host counters is 8 entries deep (``f84685b``). Specification, section Event rates, bounds the lookup source's queue at 5 entries without a host read and 6 with one, from the cycle model ``tb/unit/host/event_bound.cpp`` (``make event-bound-full``), and a queue holds that bound from a depth of 7. With eight entries the older arbiter model finds no overflow in either pattern or in 40,000 random ones.
     - ``unit-host`` receive queue case (passes at 20 and 27.3 ns with the lookup queue at exactly 5 and 6, at 100 ns with 5, and loses 65 misses with four entries), the event burst bench, run by ``unit-host`` (passes 18 of 18 runs, and 4 of 18 runs lose a ``LOOKUP_MISS`` with four entries), ``make event-bound``, run by ``unit-host`` (the cycle model replays both and requires exactly the bench's four overflowing runs with four entries), ``tb/unit/host/event_burst_search.py --check`` (4 of 18 runs overflow with four entries, not all of them the runs that overflow in the bench)

A top-level case that lines the flush up with backlogs on every port was not built, so the fault and its fix are shown at the counter store alone. The spacing of the misses does occur in the whole design: with a display added to a copy of the counter store, ``tb_reset_sram`` flushes six lookups as misses exactly 3 cycles apart, while its ports are idle and the queue holds at most one entry. The cases below were worked through the RTL without a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Result
     - Covered by
   * - A read of every register class while its value changes
     - ``PORT_STATUS`` takes both of its stages from one select and one cycle. ``RECORD_STATUS`` takes ``epoch`` a cycle before ``busy`` and ``draining``, and because the epoch toggles two cycles before ``busy`` clears, a read never shows ``busy`` clear with the old epoch. ``COUNTER_HIGH`` returns the half of the snapshot that ``COUNTER_LOW`` took. No register is cleared by a read.
     - ``unit-host`` (passes at 20, 27.3 and 100 ns), ``unit-host-mutants`` fault 9 (caught)
   * - An access during a core reset and in the first cycle after it
     - The stage selects are not reset, but the decode of the next access clears a stale select before the response is collected in c3, and the not-ready rule is unchanged.
     - ``tb_host_core_reset``, ``tb_reset_core`` (pass)
   * - Two accesses back to back at 50 MHz
     - A gathered read is answered 4 cycles after c0, which gives ceil(8 × 11.1 ns / 20 ns) + 5 = 10 host cycles, the bound of Interface, section Wait bounds. Every copy of the address is loaded from the sample taken when the synchronized toggle changes, so the 10.1 ns bound of the request bus still holds.
     - ``unit-host`` wait-bound check (passes at 20 ns)
   * - A counter queue granted twice, or starved
     - A receive queue is not requested while its own grant is in the register, and a port queue is chosen again only with an entry behind its head. The pointer turn bounds the wait to 9 cycles.
     - ``unit-host-mutants`` faults 10 and 11 (caught)
   * - A lookup request withdrawn or reset before its grant
     - The parser holds its request from FINISH until the handshake. A grant made from a stale registered request is found lost from the request register of the grant cycle, and the slot and credit are returned. The next choice sees the granted port gone exactly when the slot is next free, with no cycle to spare. The round-robin order is kept, and one grant per 3 cycles is 30 M/s against 11.9 Mpps.
     - ``unit-lookup``, ``tb_core_reset_lookup`` (pass)
   * - An SRAM-domain reset with lookups in flight
     - A context reaches the head two cycles after its push, and the RAM is read a cycle after the write. The empty flag lags the pointers by a cycle, but no context is pushed while the flush runs.
     - ``tb_reset_sram``, ``tb_sram_reset_commit`` (pass)
   * - A link drop in the cycle in which a word is written, and a flush during dispatch
     - The flush mark includes the word written in the drop cycle and the words that are not yet visible. It agrees with the former count in every cycle of the simulations.
     - ``unit-egress``, ``tb_link_down_dispatch`` (pass)
   * - The free list running down to the reserve
     - Three read-ahead registers sustain one ALLOC per cycle, a pushed cell can be granted after 3 cycles as before, and ``FREE_CELLS`` counts the cells in the RAM, in flight and in the registers.
     - ``unit-buffer``, ``tb_drain_free_list``, ``tb_no_buffer``, ``tb_oversubscribe_reserve``, ``tb_flush_reclaim_reserve`` (pass)
   * - Admission of a packet's second group on the same port
     - The fit uses the base charge of the cycle before plus the cells of the group admitted in it, and ignores the return of that cycle, so it can only be stricter. A flushing port admits nothing, and its charge falls by the return.
     - ``unit-fanout``, ``tb_link_down_dispatch`` (pass)

Stopped-clock resets and receive event queues
---------------------------------------------

Two changes were reviewed against Clocks and resets, sections Reset distribution and Pins during a reset, and Specification, section Event rates. The first sets the core reset copies, the PHY management I/O registers and the transmit MAC's pin registers without a clock edge. The second deepens the receive event queues of the counter store from 4 to 8 entries and derives their bound. One fault was shown, in the derivation.

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The event queue bound leaves out frames cut by a receive reset during a lookup flush
     - Take the flush of the derivation (nine misses of ports 4 to 7 from cycle 50, 3 cycles apart) with parsers 4 to 7 ending dropped frames in cycles 12, 31 and 50 and the pointer of their bank at 3 in cycle 0. A receive reset of each of ports 4 to 7, from ``CONTROL`` or from a lost receive clock, cuts its next frame, whose ``RX_ABORTED`` comes in cycle 58 in place of three events in cycles 69 to 71. That is 6 cycles after the frame before, which the derivation's limit for this source (at least 5 cycles) allows. The lookup queue reaches 6 entries without a host read, against 5 in the table of the derivation, whose random search included cut frames. The eight-entry queue still holds the case.
     - low
     - Made in cb848e9. The derivation gives the case and its 6 entries, and ``unit-host`` drives it through the host bus. With a host read the queue stayed at 6 in the bench, but a cycle model of the two arbiters without the snapshot barrier, written for this review and not kept, reaches 7 with a host slot in cycle 60, and no run of the bench placed a slot between cycles 53 and 62. The cycle model ``tb/unit/host/event_bound.cpp``, which steps the barrier, later derived the case with host reads for ``RX_ABORTED`` in cycle 58: the lookup queue stays at 6 in 12,307,320 cases whose first host slot falls in cycles 53 to 62 (Specification, section Event rates). Host reads with other abort cycles, and ports cut in different cycles, are not swept.
     - ``unit-host``, lookup flush with receive resets (passes at 20, 27.3 and 100 ns, 6 entries without a read and 6 in all 65 runs), ``make event-bound-full`` (deepest queue 6 of 8, no event lost), ``make event-bound``, run by ``unit-host`` (the quick sweep reaches 6 entries with the cut frames of both flushes, and fails with 6 entries)

The cases below were worked through the RTL, the netlists and the derivation without a fault. Every reset copy takes ``core_reset`` or the one-stage dispatch copy, both flops of ``core_clk``, so no copy input can glitch or come from another clock. Each copy still releases two cycles behind ``core_reset``, as before, and the SDF of the skeleton carries setup and hold checks on ``LSR`` for slice flops and I/O registers, so the release is timed (``tb_reset_core``, ``tb_host_core_reset`` and ``tb_pll_unlock`` pass). In the packed MDIO cells of the skeleton the ODDRX1F, the enable register (``TSREG.REGSET`` ``SET``) and the input flop (``FF.REGSET`` ``RESET``) share the one ``LSR`` of the cell, ``core_reset``, in ``SRMODE`` ``ASYNC``, which the Trellis database gives as the default. The SRAM cells keep their ``LSR`` low, and the host bus cells take ``host_pin_reset`` (Clocks and resets, section Pins during a reset). ``make skeleton`` routes and packs on seed 1, and ``make pack`` of the whole design passes. While the upper-left PLL is unlocked the PHY resets read low in ``tb_pll_unlock``, which passes and fails on a copy of the design whose output registers have ``RST`` tied low. MDC and MDIO take the same ``LSR``, and ``tb_pll_unlock`` checks both pins over every lost lock, with MDC running and MDIO driven when the lock falls. It fails on a copy with the output registers' ``RST`` tied low (MDC high) and on one with the release registers' ``PD`` tied low (MDIO driven). The transmit MAC's pin registers are cleared by ``tx_reset``, which its synchronizer releases on ``tx_clk`` (``tb_reset_tx``, ``tb_tx_reset_mid_copy`` and ``tb_pll_unlock`` pass). In the ODDRX1F model the first TXC edge after a stop sends idle, and the pipeline depth of the device's ODDRX1F was not checked. ``make synth`` builds, and yosys gives the same messages as for the design before both changes (c998ce0), with no warning other than the ABC note that both give. The copies map to flops with ``REGSET`` ``SET`` and ``SRMODE`` ``ASYNC``, 12 of the 174 ODDRX1F cells take ``core_reset``, and the design has 43,958 LUT4 and 43,867 flip-flops against 43,844 and 43,799. The 68 added flip-flops match the 68 that the deeper queues add to the host port out of context.

The figures of the derivation were recomputed: 4 × 3 / 19 = 0.63 events per cycle, 12 events per 528 ns is 22.7 M/s or 25 % of the bank's cycles, the clearing takes 6 × 256 = 1,536 cycles, and 19⁴ × 9 × 30 and × 40 read starts give the 35.2 and 46.9 million cases. ``unit-ingress`` reads 64-byte frames at full rate every 19 cycles, ``unit-host`` measures host slots 27 core cycles apart at 50 MHz, and out-of-context synthesis of the host port gives the stated 5,392 LUT4 and 4,249 flip-flops. The clock figures of that paragraph were not run again. The cycle model above, over all 1,172,889 parser and pointer phases of each form of the flush, gives 5 entries without a host read and 6 with host slots every 20 cycles from 20 cycles before the flush to 20 into it, as the derivation states.

Outer-tag push
--------------

The outer-tag push was reviewed twice. The plan's review gave findings 22 to 26 before any design work, and the plan carried their fixes. The changed Specification and Interface were then reviewed against the product requirements by a reviewer who had not written them, who worked cases through the text and the RTL with small benches and scripts that are not kept. That gave findings 27 to 32, and the documents now carry their fixes. The results are those of ``make test`` on the merged design, with the full-length runs named where they were made.

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The outer part does not fit the 64-bit record, and a read, change and commit takes another interface's outer part
     - The outer part is 16 bits against 9 reserved bits. Widening the record overruns the lanes' 72-bit row and the host's read-back store. With the outer part staged apart and not read back, commit interface 9 with push and outer VID 300, then read interface 5, change its ``mtu`` and commit: interface 5 now pushes S-VLAN 300.
     - medium
     - The lane record stays 64 bits. The outer part has its own staging register, ``RECORD_OUTER``, and a commit carries it to the egress copy, the replay register and the read-back store, which a record read fills.
     - ``tb_push_record_read`` (passes), ``unit-host`` read, change and commit (passes), utilization by unit in the run record
   * - 23
     - The outer TPID had no epoch
     - A pushed copy admitted at t with 0x88A8 is still queued when 0x9100 is written at t + 10 µs, and leaves at t + 200 µs with 0x9100.
     - low
     - ``OUTER_TPID`` takes effect through a record commit and is kept per epoch.
     - ``tb_push_tpid_queued`` (passes), ``unit-egress`` two epochs queued with their own TPIDs (passes)
   * - 24
     - The minimum pushed copy was given as 68 bytes
     - A pushed copy of a 64-byte arrival has 64, 68 or 72 bytes, so a rate check at 1.42 M/s fails on 72-byte copies or passes a slow design on 64-byte ones.
     - low
     - The rates per copy length are in Specification, section Rates, and the egress check uses the line rate of each port's copy length.
     - ``tb_line_rate_full`` with every leg pushing (passes at full length: 1.4881, 1.4205 and 1.3587 M copies/s)
   * - 25
     - The arrival rule ignores the push
     - Interface 10 (port 2, VLAN 100) and interface 20 (port 2, VLAN 100, push, outer VID 300) are both pruned as arrival for a frame from port 2 VLAN 100.
     - low
     - None in hardware. Specification, section Prune rules, states it.
     - reference model case ``router_push.txt`` (passes), ``tb_push_mtu_edges`` (passes)
   * - 26
     - The growth baseline came from an earlier netlist than release 1.0
     - The unit figures quoted were those of an earlier place-and-route record's netlist.
     - low
     - The baseline is ``flow/units.py`` on the release 1.0 netlist, recorded before the change.
     - before-and-after table of the push's run record
   * - 27
     - A record staged whole takes the outer part of the record staged before it
     - Commit interface 9 with ``RECORD_OUTER`` 0x112C, then stage interface 5 with ``RECORD_INDEX`` and the four ``RECORD_DATA`` words only and commit. ``RECORD_OUTER`` still holds 0x112C, so interface 5's copies leave inside S-VLAN 300.
     - medium
     - Interface, section Interface records, states that the staging registers keep their values and that a record staged whole must write ``RECORD_OUTER`` too, 0 for no push. The device is unchanged.
     - ``unit-host`` checks that ``RECORD_OUTER`` keeps its value after a commit (passes). The top-level bench writes ``RECORD_OUTER`` with every record
   * - 28
     - The commit's wait bound left out the transmit FIFO
     - A copy is released once its last word is in the transmit FIFO. With 512 words of stripped 64-byte copies in the FIFO ahead of 320 one-cell 76-byte copies, the last copy is released after 248.7 µs, against the 245.8 µs and 247 µs given.
     - low
     - Specification, section Record update, derives the wait, and ``busy`` clears within 250 µs (Interface, section Interface records). The first derivation gave 248.7 µs and left out the 18 words that the FIFO's read registers and the transmit MAC's stage hold beyond the 512. With them it is 248.6 µs, or 249.0 µs in whole copies. The same gap was in release 1.0 (238.1 µs against 235.5 µs).
     - ``tb_record_commit_wait`` (passes on ``ff2076c``): with 511 FIFO words behind the strips and the queue at its limit, ``busy`` clears 247.88 to 248.16 µs after the commit, within 250 µs (Test plan, section Records)
   * - 29
     - The outer TPID in effect cannot be read, and any commit applies a staged one
     - ``OUTER_TPID`` is written 0x9100 and the host program restarts before the commit. It reads 0x9100 while copies carry 0x88A8, and the next commit of any interface moves every pushing interface to 0x9100.
     - low
     - Interface states that ``OUTER_TPID`` reads the staged value, that no register shows the active TPID, and that you write it before every commit. No register was added.
     - ``unit-host`` checks that a TPID write alone writes nothing to the egress and takes effect at the next commit (passes)
   * - 30
     - The MTU advice missed an interface that pushes without an inner tag
     - An interface with ``tag_out = 0``, ``push = 1`` and ``mtu`` 1,504 sends a 1,526-byte copy of an untagged 1,522-byte arrival.
     - low
     - Specification, section Prune rules, advises 1,500 for one tag of either kind and 1,496 for both.
     - ``tb_push_rewrite`` sends the 1,526 and 1,530-byte copies (passes)
   * - 31
     - The suggested workaround for the arrival rule changes the customer VLAN
     - With ``tag_out = 1`` another inner VLAN is what the copy carries, so no record sends a copy out of its arrival port and VLAN inside a service VLAN with the customer VLAN kept.
     - low
     - None in hardware. Specification, section Prune rules, states the limit.
     - reference model case ``router_push.txt`` (passes)
   * - 32
     - The rewrite table named only part of the bytes that follow the source address
     - Six rows of the column "Bytes 12 to 19" named fields that fill bytes 12 to 17 only, so a checker written from it would check six of eight bytes.
     - low
     - The column is now "After the source address".
     - ``tb_push_rewrite`` and ``unit-egress`` compare whole copies (pass)

The reviewer also recomputed, without a fault, the queue times (245.8 µs for 76-byte copies and 161.2 µs for 1,530-byte copies, one-cell copies being the worst), the rates of 1.488, 1.420 and 1.359 M copies/s, the copy length against the reader's arithmetic for every length from 64 to 1,522 bytes in all eight cases, the 29-bit egress record and the 71 of 72 bits of the read-back store, the commit, replay and epoch sequence with each epoch's own TPID, resets during a commit, the latency argument (the eighth word enters the transmit FIFO in the same cycle with the push), the transmit start rule with the +8 shift (row 0 gives 10 words within 16 cycles) and the width of ``BYTES_SENT`` events.

Control-plane path
------------------

The control-plane path was reviewed by a reviewer who had no part in it and was given the requirements and the plan only. The plan's own review gave findings 33 to 37, and this review gave findings 38 to 45, each with a failing case worked through the plan. Both sets are in the table. Where a finding changed the design, the RTL carries the fix, and Specification and Interface state it. The tests below have not yet run on the integrated design, so no row has a result yet.

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The punt engine can read a control frame's last row before the parser has stored it
     - A 60-byte IGMPv3 report has its last word alone in quarter 3 of row 1, which seven other parsers can keep from its grant until 16 cycles after the status word, while an idle engine handed the chain 2 cycles after it reads row 1 at 6 cycles and returns a stale group or source.
     - high
     - The parser offers a control frame to the hand-off only when every quarter of its chain has been granted, as it does before an abort (Specification, section Hand-off).
     - ``tb_punt_all_ports``, the parser's unit test of a hand-off at the earliest cycle
   * - 34
     - Injects repeated during a record commit's drain stretch its wait past 250 µs
     - Port 3 holds 320 copies of 76 bytes, so a commit waits up to 249.0 µs, and an 84-byte query sent on port 3 every 7.0 µs goes ahead of the next copy each time, takes 9.6 % of the wire and stretches the wait to 275 µs.
     - medium
     - The inject engine grants no port while a record commit waits for its drain, and a reader moves an inject frame only when its transmit FIFO can take the whole frame. A grant made before the commit left a gap (255.7 µs), which finding 38 closes, so the wait is 249.0 µs and ``busy`` clears within 250 µs (Specification, section Record update). Every inject frame must have 53 bytes or more, and the procedure pads every frame to 60 bytes.
     - ``tb_record_commit_inject``, Specification, section Record update
   * - 35
     - Policing by frame count and a shared budget let one port block the others
     - A 1,522-byte link-local frame takes 24 cells and 381 store words, five fill the store, and port 0 sending six per millisecond keeps a frame waiting for store room with 24 cells held, so about 94 % of the other ports' one-cell reports are dropped.
     - medium
     - Each port's policer counts cells, a frame is handed off only when the store and the 24-cell punt charge can take it at once, and otherwise it is dropped without holding a cell. At the reset rate eight ports use 58 % of the host bus. At the maximum rate they would need 109 %, so Interface advises a sum of ``PUNT_RATE`` of at most 109 (finding 42).
     - ``tb_punt_flood``, the hand-off's unit test of policer, store room and charge
   * - 36
     - The timing goal named distance as the only cause, and a ninth arbiter input deepens the depth-limited families
     - Release 1.1's seeds 2 and 4 are limited inside one lane at 10 logic levels (11.35 and 10.91 ns), the buffer's read arbiter and the refcount request arbiter sit at 10 levels with 0.5 to 1.0 ns of slack, and work on distance alone leaves seed 2 at 88.1 MHz.
     - medium
     - The punt engine takes a fixed slot of one cycle in 16 on the read port, the link table and the refcount request stage instead of an arbiter input, and each path family is treated by its kind. The slot adds 11.1 ns to the latency bound, 1,926.3 ns (Specification, section Latency).
     - place and route of the release on eight seeds, with the worst path of each family before and after, ``tb_latency_idle_punt``
   * - 37
     - A control frame that met an empty free list was classified before the free-list check
     - A 64-byte IGMP report refused its first cell passes checks 1 to 5, is classified and handed off with no head cell, and the engine copies and releases whatever cell its head field names, a cell in use.
     - low
     - The free-list check 7 is decided before the classification, so such a frame is counted in ``RX_NO_BUFFER`` and aborted whatever its class (Specification, section Header checks).
     - the parser's unit test of a control frame refused a cell
   * - 38
     - An inject is never granted on a port whose queue stays full, so ``busy`` never clears
     - A 1,526-byte inject needs the transmit FIFO at 129 words or fewer, but a reader whose queue never empties refills the FIFO about 2.3 times faster than the wire drains it, so its free space peaks near 13 words. With 32 legs on every port at 64 bytes every queue stays at its limit, and no query leaves any port.
     - high
     - The granted reader holds at its next copy boundary until the FIFO has room for the whole frame, then moves it. A reader that has not started its move puts the grant aside while ``RECORD_STATUS.draining`` is 1 and takes it again after the drain, so no inject frame enters a FIFO during a commit's wait, and the wait stays at 249.0 µs (Specification, sections Inject and Record update).
     - ``tb_inject_ports`` (every queue full), ``tb_record_commit_inject``, ``unit-egress`` inject path
   * - 39
     - A reset in the middle of the host's writes or reads of a frame sends a malformed frame with a good FCS
     - A core reset between halfwords 9 and 10 of a 46-byte query rewinds the data pointer, the later halfwords land at bytes 0 to 25, and every port sends a frame to the unicast address 00:00:01:02:xx:xx. After a host reset alone the core keeps the pointer at 10, so the restarted host's frame lands at byte 20, and its punt reads go on in the middle of a frame.
     - high
     - A send is taken only when exactly ``ceil(length / 2)`` writes of ``INJECT_DATA`` were made since the last write of ``INJECT_LENGTH``, a core reset sets the length to 0, and a refused send sets ``INJECT_STATUS.refused``. After a host reset alone the host writes ``PUNT_COMMAND.discard`` and the inject frame again from ``INJECT_LENGTH`` (Interface, sections Inject and Control-plane procedures).
     - ``tb_reset_core_punt``, ``tb_reset_host_punt``, ``unit-host`` control-plane registers
   * - 40
     - The 24-cell punt charge lets one long frame, or bursts within profile on several ports, drop other ports' frames
     - A 1,522-byte control frame holds the whole charge for about 8.7 µs while the engine copies its 48 rows, so an in-profile report that ends on port 1 meanwhile is counted in ``PUNT_DROPS``. Bursts of 24 one-cell frames on all eight ports at once arrive every 84 ns against one cleared per 533 ns, and about 138 of the 192 are dropped.
     - medium
     - None in hardware. Specification, section Bursts on several ports, states that a frame meeting a full charge or a full store is counted in ``PUNT_DROPS`` whatever its tokens, and gives the bound: of a burst on all ports that lasts ``D``, about ``24 + D / 533 ns`` frames are taken.
     - ``tb_punt_flood``, ``tb_punt_all_ports``, ``unit-punt`` hand-off at the charge limit
   * - 41
     - The release bar of six of eight seeds is weaker than the requirement's
     - A sweep in which the committed seed misses ``core_clk`` by 0.2 ns and seeds 2 to 7 pass closes the release under the plan's bar, but fails the requirement, which also asks for ``sram_clk``, ``tx_clk``, ``host_clk`` and hold.
     - medium
     - The release applies the requirement's bar, every clock met with hold on the committed seed and on at least one of three others, all four reported, and in addition the core clock met on at least six of eight seeds.
     - ``pnr_seeds`` and the eight-seed sweep of the release run
   * - 42
     - The policer settings are not bounded
     - With ``PUNT_BURST`` 16 a 1,100-byte PIM message of 18 cells is policed for ever. At 15 cells/ms on every port the host needs 1.09 ms of reads per millisecond, at 35 accesses per one-cell frame, so the store fills after about 12 ms and the excess is dropped whatever each port's policer allows.
     - medium
     - None in hardware. Specification, section Policer, gives the arithmetic per one-cell frame (9.1 µs, about 110 cells/ms for the host in all, the reset rate at 58 %), and states that a frame of more cells than ``PUNT_BURST`` is always policed. The procedure keeps the sum of ``PUNT_RATE`` at 109 or less and ``PUNT_BURST`` at 24 or more where long frames must pass.
     - ``tb_punt_flood``, ``tb_punt_reports`` full run (buckets of 255 fill the store), ``unit-punt`` policer
   * - 43
     - Writes to the inject registers while a send is in progress corrupt the frame that is still going out
     - With ``INJECT_PORTS`` 0x0F, port 1 waits for room while the host writes the first 10 halfwords of its next query, and ports 1 to 3 send the new header on the old tail with a good FCS. A write of ``INJECT_LENGTH`` or ``INJECT_PORTS`` instead changes the length or the ports in the middle of the mask.
     - medium
     - Writes of ``INJECT_LENGTH``, ``INJECT_DATA``, ``INJECT_PORTS`` and ``INJECT_COMMAND`` while ``busy`` is 1 are ignored and set ``INJECT_STATUS.refused``, and the procedures wait for ``busy`` to read 0 (Interface, section Inject).
     - ``tb_inject_ports`` (sends again from the buffer), ``unit-host`` control-plane registers
   * - 44
     - A transmit reset after the move counts inject frames that never go out whole
     - An inject to all eight ports has been moved into the FIFOs of ports 0 to 5 when a transmit reset empties every FIFO, so ``INJECT_FRAMES`` reads 1 on ports 0 to 5 for frames that were lost.
     - low
     - None in hardware. An inject frame that entered a FIFO counts as sent even if a later transmit reset loses it, the rule that already holds for copies (Specification, section Counters).
     - ``tb_reset_tx_inject``
   * - 45
     - The plan never said that check 2 accepts the Router Alert option of IGMP reports
     - IGMPv2 and IGMPv3 reports carry the Router Alert option (IHL 6). A check 2 that passed IHL 5 alone would count every report as a header error, and none would reach the host.
     - low
     - None in hardware. Check 2 accepts IHL 5 to 15 and checks the header over 4 × IHL bytes, as in release 1.1, and Specification, section Header checks, names the reports.
     - ``tb_punt_reports`` (IHL 6 with Router Alert), ``tb_header_checks`` (IHL 4 and 15), ``unit-ingress`` control frames
