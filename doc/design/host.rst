Host port
=========

The host port connects the management processor's bus to the core. Its bus slave (``rtl/host/host_bus.sv``) runs on ``host_clk`` and holds the registers at 0x0000 to 0x0003. Every other access crosses to the core by a toggle handshake and is served by ``rtl/host/host_registers.sv`` on ``core_clk``, which holds the core registers, the record commit (``host_records.sv``), the counter store (``host_counters.sv`` with ``host_counter_bank.sv``) and the two MDIO masters (``host_mdio.sv``). The punt store and the inject engine of the control-plane path keep their own state in their units, and the host port holds their register decode, the per-port punt settings and the read stages of their values. The top module is ``host_port``. The register map, the bus cycles and the counter rules are those of Interface, and this note describes how the RTL meets them.

Ports
-----

Bus pins arrive through ``rtl/io/host_io.sv`` and leave through its output registers, so every input is seen one ``host_clk`` cycle late and every output appears one cycle late. The same holds for the MDIO pins in ``rtl/io/mdio_io.sv`` on ``core_clk``.

================================================  ======  ======================================================================
Port                                              Dir     Meaning
================================================  ======  ======================================================================
``clock``, ``reset``                              in      ``core_clk`` and ``core_reset``
``host_clock``, ``host_reset``                    in      ``host_clk`` and the host-domain reset
``core_pll_locked``, ``tx_pll_locked``            in      PLL lock levels, synchronized in the host domain
``sram_reset``                                    in      SRAM-domain reset level, shown as ``STATUS.sram_ready``
``ad_in``, ``ad_out``, ``ad_drive``               in/out  ``host_io`` data pins
``ale``, ``cs_n``, ``wr_n``, ``rd_n``             in      ``host_io`` strobes
``wait_n``, ``irq_n``                             out     ``host_io`` outputs
``*_reset_request``                               out     ``CONTROL`` holds for the core, SRAM, transmit and receive domains
``units_ready``                                   in      every other unit has finished its start-up sweep
``port_enable``, ``port_link_up``, ``port_pvid``  out     ``PORT_CONTROL`` fields per port
``rx_clock_lost``, ``rx_in_reset``                in      per port, for ``PORT_STATUS`` and ``IRQ_STATUS.rx_clock_lost``
``port_flushing``, ``port_charge``                in      per port, for ``PORT_STATUS.flushing`` and ``PORT_CHARGE``
``free_cells``                                    in      ``FREE_CELLS``
``table_write_*``, ``table_read_*``               out/in  displacement table port of the lookup unit
``stage_*``, ``entry_command_*``, ``entry_*``     out/in  entry staging and command port of the lookup unit
``record_*``, ``active_epoch``                    out/in  lane record port of the fan-out
``epoch_drained``                                 in      per epoch, from the fan-out
``egress_record_*``                               out/in  egress record port: ``valid``, ``ready``, ``epoch``, ``index``, ``data``
``counter_*``, ``result_*``                       out/in  fold port of the fan-out
``event_valid``, ``event_kind``,                  in      receive events, one per source and cycle: counter kind, port
``event_index``, ``event_amount``                         index and amount, no ready
``sent_valid``, ``sent_interface``,               in      per port, a copy started, with its leg and its bytes as sent,
``sent_bytes``                                            no ready (the egress unit's ports of the same names)
``flushed_valid``, ``flushed_interface``          in      per port, a copy released by a flush, with its leg, no ready
``aborted``, ``corrupted``                        in      per port, a copy cut by a transmit reset or sent with an
                                                          inverted FCS, no ready
``global_amount``                                 in      per cycle, 0 to 7 counts each of ``LOOKUP_DISCARDED``,
                                                          ``SRAM_CORRECTED``, ``BUFFER_CORRECTED``, ``BUFFER_UNCORRECTABLE``
``inject_sent_valid``, ``inject_sent_bytes``      in      per port, an inject frame's first word entered the transmit FIFO,
                                                          with its bytes as sent, no ready
``inject_dropped_valid``                          in      per port, the port dropped its share of an inject, no ready
``punt_enable``, ``punt_rate``, ``punt_burst``    out     ``PUNT_CONTROL`` bits 2:0, ``PUNT_RATE`` and ``PUNT_BURST`` per port
``punt_ready``, ``punt_level``, ``punt_data``     in      punt store: a frame is ready, the words reserved, the next 16 bits
``punt_data_pop``, ``punt_discard``               out     one-cycle pulses: a ``PUNT_DATA`` read took a word, a
                                                          ``PUNT_COMMAND`` write discards the head frame
``inject_length_write``,                          out     one-cycle write strobes of the four inject registers, with
``inject_data_write``, ``inject_ports_write``,            ``inject_write_data``
``inject_command_write``, ``inject_write_data``
``inject_length``, ``inject_ports``,              in      inject engine: the stored ``INJECT_LENGTH`` and ``INJECT_PORTS``
``inject_busy``, ``inject_aborted``,                      and the fields of ``INJECT_STATUS``
``inject_dropped``
``record_draining``                               out     a record commit waits for its drain (``RECORD_STATUS.draining``)
``mdc``, ``mdio_out``, ``mdio_drive``             out     ``mdio_io`` per side
``mdio_in``, ``phy_irq_n``                        in      ``mdio_io`` per side
``phy_reset_n``                                   out     inverse of ``PHY_RESET``
================================================  ======  ======================================================================

Every output toward another unit leaves from a flip-flop. The parameter ``RECEIVE_SOURCES`` (9) sets the receive event sources, which fits the eight parsers and the lookup unit. Event kinds are 6 bits wide. A receive source may carry only the per-port receive kinds (``RX_GOOD`` to ``RPF_FAIL``, ``RX_ABORTED`` and ``PUNT_FRAMES`` to ``PUNT_DROPS``). An event of any other kind, or with a port index above 7, is dropped and stops the simulation with an error. Sources 0 to 7 must be the parsers of ports 0 to 7, because ``RX_RUNT``, ``RX_ERROR`` and ``RX_OVERFLOW`` are taken only from source ``p`` with index ``p``. The egress strobes connect straight to the egress unit (Egress queues, readers and rewrite, section Ports), and each of them counts every kind that it feeds, as given under Counters.

Bus access
----------

The slave decodes an access in the cycle in which it sees the address cycle (cycle D1 at the pins), so ``WAIT_N`` is high in D1 and low from D2 for a core access. A host-domain register and a refused access complete in D2. For a core read the request bus (address and direction) is loaded at the end of D1 and the request toggle flips at the end of D2. A core write loads its data at the end of D2, one cycle later. The core side answers as below, and the slave presents the response data and releases ``WAIT_N`` in the cycle after the synchronized response toggle equals its own.

=====  ===================================  ===================================  ===================================
Cycle  Write (``core_clk``)                 Read of an own register              Read of another unit's value
=====  ===================================  ===================================  ===================================
c-1    the request bus is sampled, as in    the same                             the same
       every cycle
c0     the synchronized request toggle      the same, and the sample is          the same
       differs from ``request_seen``. The   decoded into registered one-hot
       sample is decoded into one-cycle     read selects and a read index
       write commands and is captured
c1     the write takes effect               the value is loaded into the         the select copies of the unit
                                            response bus                         stages are loaded
c2     the response toggle flips            the response toggle flips            the unit stages are loaded
       (``SERVE_ANSWER``)
c3                                                                               the OR of the stages is loaded
                                                                                 into the response bus
                                                                                 (``SERVE_COLLECT``)
c4                                                                               the response toggle flips
=====  ===================================  ===================================  ===================================

Every unit that a register write drives (the MDIO masters, the counter snapshot, the entry staging of the lookup unit, the record commit, the port outputs) is loaded from a command register. No path runs from the address decode into another unit. The request bus is sampled in every ``core_clk`` cycle without a synchronizer, and only the sample taken in the cycle before c0 is used. The host loads the address and data one ``host_clk`` cycle before it flips the toggle, and the toggle takes two synchronizer stages, so that sample is taken at least one host cycle plus one core cycle after the bus changed. An assertion in ``host_registers`` checks in simulation that the bus still equals the sample at c0.

A read of a value that another unit holds is gathered through a tree of registers, because those values come from all over the die. Each unit's values pass through a stage of their own (``host_read_stage``), which keeps its own copy of the select and index and holds zero while another register is read. The placer can therefore put each stage beside its unit, and no path of the tree needs to cross the die and come back. The response bus takes the OR of the stages and of the own registers. The own registers are read straight into the response bus in c1, because they all sit in the host port.

=================  =========================================================  ==========================
Stage              Values                                                     Registers
=================  =========================================================  ==========================
``read_ports``     receive clock lost, receive reset held and ``link_up`` of  ``PORT_STATUS`` bits 2:0
                   each port
``read_egress``    ``port_flushing`` of each port                             ``PORT_STATUS`` bit 3
``read_fanout``    ``port_charge`` of each port                               ``PORT_CHARGE``
``read_epoch``     ``active_epoch``                                           ``RECORD_STATUS`` bit 1
``read_buffer``    ``free_cells``                                             ``FREE_CELLS``
``read_lookup``    the entry command status                                   ``ENTRY_STATUS``
``read_inject``    the inject engine's length, port mask and status           ``INJECT_LENGTH``,
                                                                              ``INJECT_PORTS``,
                                                                              ``INJECT_STATUS``
punt stage         the punt store's ready flag, level and next 16 bits        ``PUNT_STATUS``, ``PUNT_DATA``
=================  =========================================================  ==========================

The staging words and bucket of the lookup unit are read through its own output register, whose address (``stage_read_address``) is a copy of ``stage_address`` loaded a cycle later, so that it can stand beside the staging multiplexer. The word is then ready in c3 as well. The write offset of the record staging, the read index and the staging address are loaded from the same address bits, and ``read_ports`` and ``read_egress`` copy the same select. Each of these registers is marked ``(* keep *)``, because yosys merges equal registers across the design, and the one register left would drive the lookup unit and every read multiplexer at once. ``tb/unit/host/check_kept.py`` checks in the netlist of ``ooc-host`` that each of them has flip-flops of its own.

A ``COUNTER_LOW`` read waits for its snapshot instead of the stages. The core service is therefore 2 cycles for a write and for a read of an own register, and 4 for a read of ``PORT_STATUS``, ``PORT_CHARGE``, ``FREE_CELLS``, the entry staging, ``ENTRY_STATUS``, ``RECORD_STATUS``, the punt store or the inject engine, against the 4 of Interface, section Wait bounds. A counter read takes about 10 cycles plus the wait for queued events or for the fold, against the 40 of that section.

A ``DISP_INDEX`` or ``DISP_HIGH`` write answers at once. Its table read or write finishes in the background, and the core takes no further request until it has, so the next access sees the loaded ``DISP_LOW`` and ``DISP_HIGH`` or the stored entry. The lookup unit's table port can hold off a read while lookups pass, and that wait then adds to the next access, not to the write.

Core not ready and the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither end of the handshake is reset. The host's request toggle and request bus keep their values through ``host_reset``, and the core's ``request_seen`` and response toggle keep theirs through ``core_reset``. This is what lets a request survive, or be dropped, exactly once.

* The host domain trusts the core only while the synchronized ready flag is 1, both lock bits are 1 and ``CONTROL.core_reset`` is 0. After a lock loss or a ``CONTROL`` hold it must also have seen the ready flag at 0 once, because a core whose clock stopped cannot clear its own flag. ``STATUS.core_ready`` adds that the response toggle equals the request toggle.
* A core access whose D1 ends while ``core_ready`` is 0 is refused in D2 without touching the toggle. A waiting access is refused as soon as the core stops being trusted, within 3 ``host_clk`` cycles of the lock bit or the ready flag reaching the synchronizer.
* When its reset ends, the core clears its banks and records (1,536 cycles) and waits for ``units_ready``. It then copies the synchronized request toggle into ``request_seen`` and the response toggle, and raises its ready flag one cycle later. An access that was refused has flipped no toggle, and one that was cut has flipped a toggle that the core now treats as answered, so nothing is replayed. The host has refused every waiting access long before this point, because the sweeps take far longer than the synchronizers.
* After ``host_reset`` the slave waits two cycles for its synchronizers to refill. A request that was in flight is answered by the running core, which makes the toggles equal again, and ``STATUS.core_ready`` then reads 1. The testbench requires this within the 32 ``host_clk`` cycles of Interface, section Host reset.

Registers
---------

Host-domain registers are decoded in ``host_bus``. ``STATUS.core_reset_seen`` is set whenever the core is not trusted or the toggles differ with no access running, and a set wins over a W1C clear in the same cycle. ``STATUS.refused`` is set by every refusal. ``CONTROL`` keeps bits 15:8 and 2:0.

``STATUS.inject_aborted`` is kept in ``host_bus`` from a synchronized copy of ``inject_busy``. It is set when a core reset begins, that is when the synchronized ready flag falls or the host starts to hold the core (``CONTROL.core_reset`` or a lock loss), while the busy copy is 1 or was 1 in the cycle before. The extra cycle covers the busy synchronizer settling one cycle ahead of the ready flag's when both fall at the reset. A set wins over a W1C clear, and only ``host_reset`` clears it otherwise. An inject that ends within about three ``host_clk`` cycles of the reset may or may not set it.

Core registers live in ``host_registers``. A new interrupt event wins over a W1C clear of its bit. ``IRQ_STATUS.phy`` follows ``phy_irq_n`` with one cycle of delay, ``rx_clock_lost`` is set on the rising edge of a port's lost flag, and ``ecc`` is set by a ``LOOKUP_UNCORRECTABLE`` event, a nonzero ``BUFFER_UNCORRECTABLE`` amount or an entry read that ends uncorrectable. The interrupt level is registered once in the core and synchronized in the host domain, and ``irq_n`` is high while the core is not trusted. ``MDIO_COMMAND`` bit 12 is ``no_response`` (``MDIO_COMMAND_NO_RESPONSE`` in ``router_regs_pkg``). ``IRQ_STATUS.punt_ready`` (bit 15) follows ``punt_ready`` with one cycle of delay and ignores writes.

``PUNT_CONTROL``, ``PUNT_RATE`` and ``PUNT_BURST`` of each port are own registers, reset by ``core_reset`` to 0, 8 and 48, and their outputs leave straight from them. The punt and inject units are served through one-cycle strobes loaded at the decode, like the other write commands, so a write reaches them in c1 with its data. ``inject_write_data`` is a kept copy of the write data, because the inject engine sits away from the other users of ``write_data``. The host port does not check the inject writes against ``busy``, which the engine does.

A ``PUNT_DATA`` read stages the store's 16 bits and its ready flag in the same cycle (c2). The word is returned as 0 if no frame was ready. ``punt_data_pop`` is a one-cycle pulse in c4, after the word has gone into the response bus, and only if the staged flag was 1, so a read with no frame ready pops nothing. The store then has until the next access's c2 to present the next word, which is always more than the 4 cycles it needs. An assertion checks that spacing. ``punt_discard`` is loaded at the decode of a ``PUNT_COMMAND`` write with bit 0 set.

Interface records
-----------------

``RECORD_INDEX`` and ``RECORD_DATA`` are staged in ``host_records`` and ignore writes while ``busy`` is set. A commit runs these steps:

======  =========================================================================================
Step    Action
======  =========================================================================================
DRAIN   ``draining`` is set. After at least one cycle, wait for ``epoch_drained`` of the inactive
        epoch (the fan-out counts packets inside it as well as outstanding copies)
REPLAY  write the previous commit's record into the inactive egress set (``egress_record_*``)
EGRESS  write the new record into the inactive egress set
LANES   offer the new record to the fan-out with ``record_switch_epoch``. The fan-out takes it in
        phase 2, writes all sixteen lanes and makes the other epoch active
SHADOW  write the record and its outer part into the shadow RAM, two 36-bit words, and clear ``busy``
======  =========================================================================================

The shadow RAM (512 x 36, one EBR) holds the active set, because the active set always equals the latest commit of every interface. Each interface takes two words, ``{0, outer part, record[63:9]}``, so the reserved bits 8:0 are not kept and read back as 0. A ``RECORD_COMMAND`` read copies the shadow record of ``RECORD_INDEX`` into ``RECORD_DATA`` and its outer part into ``RECORD_OUTER`` in three cycles, and leaves ``OUTER_TPID`` as it is. The replay register keeps the outer part and TPID of the previous commit beside its record. After reset the previous record is interface 0 with an all-zero record, which both egress sets already hold, so the first replay is harmless.

``draining`` is a flip-flop that is set and cleared with the state, and it leaves the host port as ``record_draining`` for the inject engine, which grants no port while it is 1. An assertion checks that it equals the DRAIN state.

Counters
--------

Counters are kept in six block RAMs with one read-modify-write pipeline per bank, and in one small distributed RAM that is updated in turn:

=================  =================================================================  ================================
Bank               Counters                                                           Fed by
=================  =================================================================  ================================
receive, low       receive kinds of ports 0 to 3 except the three gathered kinds,     receive sources
                   ``PUNT_FRAMES``, ``PUNT_POLICED`` and ``PUNT_DROPS`` included,
                   address ``{port[1:0], kind}`` with the 6-bit kind
receive, high      the same for ports 4 to 7                                          receive sources
sent (two RAMs)    ``COPIES_SENT`` and ``BYTES_SENT`` of each interface, both at the  ``sent_*`` of every port
                   interface number
flushed            ``COPIES_FLUSHED`` at the interface number                         ``flushed_*`` of every port
rows               ``TX_FRAMES``, ``TX_BYTES``, ``TX_ABORTED``, ``TX_CORRUPTED``,     ``sent_*``, ``inject_*``,
                   the gathered kinds ``RX_RUNT``, ``RX_ERROR`` and ``RX_OVERFLOW``,  ``aborted``, ``corrupted``, the
                   ``INJECT_FRAMES`` and ``INJECT_DROPS`` in row ``port``, the four   parsers, ``global_amount``
                   device-wide kinds in row 8
fold totals        32-bit totals of the six banked kinds, 1,536 words                 fold results of the fan-out
=================  =================================================================  ================================

Each receive source writes every kind but the gathered ones into its own eight-entry queue (``host_event_queue``, ``QUEUE_DEPTH`` of ``host_counters``), and so do the ``sent`` strobes of each port. The ``flushed`` strobes of each port go into a sixteen-entry queue. A queue holds exactly its depth, reads its head straight from distributed RAM, so that a pushed event is at the head in the next cycle, and tells whether a second entry stands behind the head.

Every event bank has a round-robin arbiter over the heads that point to it and takes one event per cycle. The arbiter chooses the queue for the next cycle, and its registered grant pops that queue, so no path runs from a queue head through the arbiter into the queues. A queue that is granted in this cycle may be chosen again for the next cycle only if the entry behind its head is there. A receive queue is not chosen again at all in that case, because the next event may belong to the other receive bank, so a receive queue gives at most one event every two cycles. A grant that meets a host capture or the clearing is not taken, and its queue keeps the head. The pointer of each arbiter moves on every cycle, not after a grant, and a waiting queue is still served within one turn of the pointer (9 or 8 cycles). Each bank takes ``clearing`` from a kept copy of its own, loaded a cycle later, because the one register reached the four bank operations through their arbiters.

A ``sent`` strobe is one operation of the sent bank, which adds 1 to ``COPIES_SENT`` and ``sent_bytes`` to ``BYTES_SENT`` of the same interface in its two RAMs. The per-port kinds of the same strobe do not pass through a queue. They wait in small accumulators per port, and so do the parser's events of the gathered kinds. The rows take one row per cycle in turn (ports 0 to 7, then the device-wide row). A row is read in the cycle of its turn, its accumulators are cleared in the same cycle and their amounts are added in the next one. An inject strobe adds to ``TX_FRAMES`` and ``TX_BYTES`` of its port in place of a copy, and to ``INJECT_FRAMES``, and a drop strobe adds to ``INJECT_DROPS``. Every row comes round every nine cycles, so an accumulator holds at most nine strobes (4 bits for a count, 15 bits for ``TX_BYTES``, 6 bits for a device-wide count at 7 per cycle), and no accumulator can overflow at any strobe rate. A row holds nine 32-bit fields in a 16 x 288 distributed RAM, and the device-wide row uses four of them.

The bank pipeline registers the operation in cycle s0, reads the RAM in s1, registers the word in s2, adds in s3 and writes in s4. An operation up to three places ahead may not have reached the RAM when the word was read, so s3 takes the newest of the three results in s4, s5 and s6 that has the same address instead of the RAM word. Two events for one counter in successive cycles therefore both land.

Input rates
~~~~~~~~~~~

The egress strobes have no ready, so the store must keep up with their worst rate. You can rely on these rules, which the egress unit meets:

==========================  ======================================================  ======================================
Strobe                      Rule at the input                                       Why the egress unit meets it
==========================  ======================================================  ======================================
``sent_valid``              at most one per port in 15 cycles                       a copy writes at least 15 words, one
                                                                                    per cycle, before the next copy starts
``flushed_valid``           one port at a time, at most eight strobes in nine       a reader strobes the copies of a word
                            cycles                                                  in a row and spends at least one cycle
                                                                                    in IDLE before the next word
``inject_sent_valid``       never in the same cycle as ``sent_valid`` of the port   both mark a first word entering the
                                                                                    transmit FIFO, one word per cycle
``aborted``,                any cycle                                               taken by the rows
``corrupted``,
``inject_dropped_valid``
gathered kinds              any cycle, from the parser of the port                  taken by the rows
==========================  ======================================================  ======================================

With every port sending every 15 cycles, the sent bank is busy 8 / 15 = 53% of its cycles. A port that flushes takes at most 8 / 9 of the flushed bank, and the rest leaves room for a host snapshot. In ``unit-host`` (all three clock periods, with the former four-entry queues) the deepest sent queue held 1 entry and the deepest flushed queue 3 of 16, with every port sending every 15 cycles, port 3 flushing 3,000 copies in words of eight, ``aborted`` and ``corrupted`` strobed on every port in every cycle for the first 60 counter reads, and counter reads running throughout. A queue that overflows stops the simulation with an error.

Apart from the gathered kinds, a parser sends at most three events per frame of at least 64 bytes, the lookup unit's outcome for the frame included, and spends at least 19 cycles on such a frame. A control frame gives ``RX_GOOD``, ``RX_BYTES`` and one of ``PUNT_FRAMES``, ``PUNT_POLICED`` and ``PUNT_DROPS`` in place of the drop or lookup outcome, through the same queue. Its third event waits for the hand-off's answer as a drop event waits for its frame to be resolved, and the parser does not end the frame before it, so the three events and the 19 cycles between frame ends still hold and the cycle model needs no change. Only the kind numbers are new, and the model does not look at them. The four ports of one receive bank therefore send at most 4 x 3 / 19 = 0.63 events per cycle into it, even when their FIFOs drain a backlog (Specification, section Event rates). A parser can send a gathered kind in every cycle, one per status word without data words, which is why those kinds never enter a queue. In ``unit-host`` every parser sends a gathered kind in every cycle that its other events leave free for 200 counter reads (101,027 to 362,560 gathered events per run), and the deepest receive queue held 3 entries when the queues had four. One event every two cycles from each receive queue is well above the 3 events in 19 cycles of a parser.

The lookup unit's queue is the deepest, because it carries the outcomes of all eight ports and a reset of the SRAM domain flushes its outstanding lookups as misses one every 3 cycles. Specification, section Event rates, bounds it at 5 entries without a host read, 6 with one and 6 with frames cut by receive resets, as derived by the cycle model ``tb/unit/host/event_bound.cpp``, and the queues are 8 deep. ``unit-host`` drives that case through the host bus (receive queues, lookup flush against parsers 4 to 7) and checks 5 and 6 exactly. In ``make test`` it saw 5 and 6 at host clock periods of 20 and 27.3 ns and 5 at 100 ns, where no host slot falls on the worst cycle, and the deepest parser queue held 3. With four entries the same case loses 65 misses. The receive event burst bench (``tb/unit/host/event_burst_tb.sv``, run by ``unit-host``) replays eight misses one every 3 or 4 cycles against three events per 18 cycles on every port over all nine arbiter phases. It passes all 18 runs with eight entries, and with four entries four runs lose a ``LOOKUP_MISS``.

Snapshots
~~~~~~~~~

A ``COUNTER_LOW`` read sends one snapshot request:

* a kind that the store does not keep at that index returns 0 at once,
* a banked kind (``ENQUEUE_DROPS`` and the five prune kinds) is folded in the fan-out, ahead of the background sweep. The fold result is added to the total with a capture, and the new total is the snapshot,
* a per-port transmit kind (``INJECT_FRAMES`` and ``INJECT_DROPS`` included), a gathered receive kind or a device-wide kind waits for the next turn of its row after the request and takes the sum of the row word and its accumulator in that turn,
* any other kind first waits until every event that its queues held one cycle after the request has been popped, then runs one captured operation ahead of the events in its bank. The pipeline forwarding puts every earlier event into the snapshot.

The selected kind and index are decoded into registers in every cycle, so that the kind decode stays out of the paths of the request. ``COUNTER_SELECT`` is written by an earlier access, and an assertion checks that the selection held still in the cycle before each request. The queues are counted one cycle after the request (state ``SNAPSHOT_ARM``), and the pops of that cycle and the next are taken off in ``SNAPSHOT_SETTLE``, so that no arbiter output sits in front of the level subtraction. An event strobed before the request reached the core is therefore in the snapshot, and one strobed while it waits may be in it or in the next. ``COUNTER_HIGH`` returns the upper half of the latest snapshot.

The background sweep folds the six banked kinds of interface 0, then of interface 1 and so on, with the drop fold first so that it fits between the prune folds. A prune fold takes one fan-out frame of five cycles, so a sweep takes 256 x 5 x 5 = 6,400 cycles plus any host folds, inside the 8,192 cycles of Interface, section Counters.

MDIO
----

Each side has one master. A frame starts in the cycle after the ``MDIO_COMMAND`` write with ``start`` set. The master counts a phase from 0 to 39 and a bit number from 0 to 64, and begins at phase 20 of bit 0.

=========  ============================================================================
Phase      Action
=========  ============================================================================
20         MDC low, MDIO takes the next frame bit (released from bit 46 of a read and
           from the end of bit 63 of a write)
0          MDC high, and ``mdio_in`` is sampled for bits 47 to 63 of a read
19         the bit number advances
=========  ============================================================================

Because ``mdc`` and ``mdio_out`` pass through equal output registers and ``mdio_in`` through one input register, the sample taken in the phase-0 cycle is the pin value one ``core_clk`` cycle before MDC rises at the pin. A frame ends after phase 39 of bit 64, which makes 20 + 64 x 40 = 2,580 cycles, and ``busy`` then clears, ``IRQ_STATUS.mdio_done`` is set and a read loads ``MDIO_DATA``. ``no_response`` holds bit 47 of the last read. While the core is in reset, MDC is low, MDIO is released and ``PHY_RESET`` reads 0xFF.

Start-up
--------

After ``core_reset`` the counter banks clear one word per cycle (512 cycles for the event banks, 1,536 for the fold totals) and the shadow RAM clears in 512 cycles. The background sweep starts when the fold totals are clear. Requests are served once the sweeps are done and ``units_ready`` is high, which the integration must drive from the lookup unit's ``table_ready``, the fan-out, the egress record store and the buffer. The slowest of those, the displacement table, takes 4,096 cycles, the limit of Interface, section Core not ready.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two events for one counter in successive cycles
     - Both land, through the forwarding of the bank pipeline.
   * - A snapshot and events of its bank
     - Events queued before the request are in the snapshot. Later ones are in this or the next.
   * - A host fold and the background sweep
     - The host fold goes first. A sweep fold already taken by the fan-out stays ahead of it, and the results come back in order.
   * - A strobe in the cycle in which its row is drained
     - The strobe goes into the cleared accumulator and is added in the next turn.
   * - A host capture and the events of its bank
     - The capture takes the cycle. A grant of that cycle is not taken, and the event stays at the head of its queue.
   * - A record commit and a drained epoch
     - The commit writes the inactive set only after ``epoch_drained`` of that epoch has been high, with the replay first.
   * - ``DISP_INDEX`` or ``DISP_HIGH`` write and the next access
     - The next access waits until the table port has finished.
   * - Host access and a core reset
     - Refused at D1, or refused while waiting within 3 cycles. Never served twice.
   * - Host access and ``host_reset``
     - The cut access may or may not take effect. The next one is served once.
   * - ``PUNT_DATA`` read with no frame ready
     - The read returns 0 and pops nothing, even if a frame becomes ready before the answer.
   * - Core reset and an inject that ends
     - ``STATUS.inject_aborted`` is set if the host domain still saw ``inject_busy`` within a cycle of the reset's start. Within about three ``host_clk`` cycles of the end, either outcome.
   * - Record commit and an inject grant
     - ``record_draining`` rises in the cycle in which the commit enters DRAIN. A grant that the engine gave before stays.

Resources and timing
--------------------

``make -f tb/unit/host/unit.mk ooc-host`` synthesizes ``host_port`` alone with ``synth_ecp5 -nowidelut`` and runs ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120`` on seeds 1 to 4 side by side (``HOST_SEEDS``), because each nextpnr process uses one core. It fails unless every seed meets 120 MHz on ``clock``. The figures below are from those runs (yosys 0.69, nextpnr-ecp5 0.11.1). The earlier runs used seed 1 only, runs 4 and 5 ran the same commands by hand, three seeds at a time, run 6 ran seeds 1 and 2 through the target and seeds 3 and 4 by hand, and runs 7, 8, 11 and 12 ran the target with ``HOST_SEEDS`` set to two seeds at a time.

==========  ====================================================================  ============================================  ==========================
Run         Change                                                                Critical path on ``clock``                    Fmax ``clock`` (MHz)
==========  ====================================================================  ============================================  ==========================
committed   decode at push, registered bank operation, masked priority arbiter    device-wide accumulators through the          93.8 (seed 1)
                                                                                  transmit grant to the accumulator reset
1           egress strobes as sent, flushed and row inputs, device-wide and       masked arbiter (two carry chains) to its      114.9 (seed 1)
            per-port kinds in rows taken in turn, no accumulator flush            own pointer enable
2           arbiter pointer moves every cycle, priority written as a loop         queue head through the arbiter and ``pop``    108.2, 108.1, 99.8, 114.2
                                                                                  into the barrier load ``level - pop``
3           barrier counted a cycle after the request, pops of that cycle         queue head through the arbiter and ``pop``    102.6, 99.3, 107.6, 103.9
            taken off a cycle later                                               into the barrier decrement
4           every pop counted a cycle late (``271ca76``)                          register address decode to the MDIO frame     112.8, 115.4, 111.2, 110.2
                                                                                  reset, or a receive queue head through the
                                                                                  arbiter into the bank operation
5           runts, receive errors and overflows gathered in the rows              a receive queue head through the arbiter      113.6, 114.2, 115.2, 107.7
                                                                                  and ``pop`` into a queue's output enable,
                                                                                  or into the bank operation
6           request bus sampled a cycle ahead, decoded into registered read       a receive queue head through the arbiter      110.7, 116.8, 114.7, 116.2
            selects and one-cycle write commands                                  into another queue's output or the bank
                                                                                  operation
7           register reads gathered through registered stages, kept address       a receive queue head through the arbiter      117.5, 111.0 (seeds 1, 2)
            and select copies                                                     into another queue's output
8           registered arbiter grants, event queues read from distributed RAM,    a receive queue's level and head through      139.8, 138.4, 143.2, 141.8
            a kept copy of ``clearing`` in each bank                              the arbiter into the grant, or a row sum
                                                                                  into ``snapshot_value``
9           own registers read into ``read_value`` in the cycle after the         a receive queue's read pointer through the    139.8, 136.7, 137.9, 135.8
            decode, a stage for ``active_epoch``                                  head read and the arbiter into the grant,
                                                                                  or the fold totals' block RAM
10          event queues 8 deep, and the outer-tag push: ``RECORD_OUTER`` and     the snapshot select into the enable of        140.0, 131.0, 144.6, 140.9
            ``OUTER_TPID`` staging, the outer part in the read-back store and     ``snapshot_value``, a flushed queue's level
            the replay register (RTL of ``99a3bc8``)                              into the grant, or the fold totals' block
                                                                                  RAM
11          the control-plane registers, stages and strobes, six-bit kinds,       the selected kind's decode into the enable    138.3, 133.1, 127.7, 130.3
            ``PUNT_*`` through the receive queues, ``INJECT_*`` and the inject    of ``snapshot_value``, a row sum into
            strobes in two more row fields, registered ``record_draining``        ``snapshot_value``, or a receive queue's
                                                                                  level through the kind decode into its push
12          the selected counter decoded into registers a cycle ahead, each       a receive queue's level into the grant, the   136.3, 131.5, 136.6, 139.1
            receive source's decoded push kept apart from its queue level, an     read index into ``read_value``, or a row
            inject counted in place of a copy                                     sum into ``snapshot_value``
==========  ====================================================================  ============================================  ==========================

Each row lists the change of that run against the one before. Routing takes 6.2 to 7.8 ns of the 8.7 to 10.0 ns paths in runs 2 to 6, because the queues and their arbiters are spread out. No critical path of run 5 passes through the rows or the gathered counts, and its four seeds span the same range as those of run 4.

In run 6 the register paths leave the top of the list. The table gives the worst arrival at each of these registers on seeds 1 and 2, taken from the routed SDF of each run with every register on ``clock``:

=========================================  ============================  ============================
Endpoint                                   Run 5 (seed 1, seed 2), ns    Run 6 (seed 1, seed 2), ns
=========================================  ============================  ============================
``read_value``                             8.60, 8.23                    7.50, 7.54
``mdio_sides[*].master.frame``             7.96, 7.86                    5.38, 5.48
``mdio_sides[*].master.mdio_out``          7.74, 7.66                    5.00, 5.30
``counters.host_group``                    7.46, 7.29                    5.65, 5.16
``counters.host_address``                  7.62, 7.05                    4.41, 4.17
=========================================  ============================  ============================

In run 5 each of these paths starts at ``address`` or ``side``. In run 6 the MDIO frame is loaded behind the master's own ``busy``, and the snapshot registers behind ``select_kind``, while ``read_value`` still runs from the port index through the multiplexer of the per-port inputs. The decode itself now ends in the command registers, and its longest path (``sampled_address`` to ``write_port_control``) is 6.6 and 7.1 ns.

Run 7 takes the per-port and unit values out of the path to ``read_value``, which matters in the whole design, where they come from across the die. Out of context it changes little, because the receive queues still limit the unit. Run 8 removes that limit. Its worst paths are 6.98 to 7.23 ns: a queue's ``level`` through the head read, the request and the priority into ``grant`` (seeds 1 and 4), the 32-bit row sum into ``snapshot_value`` (seed 2) and the fold totals' block RAM into its word register (seed 3). Run 9 reads the own registers in the cycle after the decode again, because they need no stage, and only reads of other units' values take 4 cycles. Its worst paths are 7.15 to 7.36 ns, a receive queue's read pointer through the head read, the request and the priority into ``grant`` on seeds 2 to 4, and the fold totals' block RAM into its word register on seed 1.

=============================  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========
Figure (synthesis)             Committed  Run 1      Run 3      Run 4      Run 5      Run 6      Run 7      Run 8      Run 9      Run 10     Run 12
=============================  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========
LUT4                           4,567      4,974      5,019      5,134      5,611      5,556      5,584      5,274      5,305      5,458      5,988
CCU2C (two LUTs each)          261        561        578        584        626        626        632        576        570        570        634
Flip-flops                     3,441      4,071      4,115      4,593      4,798      4,863      4,934      4,195      4,181      4,323      4,689
Distributed RAM (DPR16X4)      122        145        145        145        169        169        169        169        169        169        194
EBR (DP16KD)                   8          9          9          9          9          9          9          9          9          9          9
=============================  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========

Run 5 adds 477 LUT4, 42 CCU2C, 205 flops and 24 DPR16X4 to run 4. The three gathered fields each take a 32-bit column of the row RAM, 32 bits of the registered row word and a 32-bit adder, and the 24 accumulators of 4 bits with their kind decode and the wider snapshot select take most of the rest.

Runs 11 and 12 took the package with six-bit kinds. The RTL of run 10 with that package gives 5,497 LUT4 and 137.1, 131.9, 142.5 and 139.8 MHz, and run 12 adds 491 LUT4, 64 CCU2C, 366 flops and 25 DPR16X4 to it, with no block RAM. The two row fields take a 16 x 64 slice of distributed RAM and two 32-bit adders, and the per-port punt registers (15 bits a port), the write commands and the two new stages take most of the flops. The receive banks keep their one block RAM each, because ``{port[1:0], kind}`` with the six-bit kind still addresses 256 of their 512 words. Run 11 put the six-bit kind decode into two paths that each came back to a register of the counter store, and run 12 takes it out of both. Run 11 also added the copy and inject bytes of a port in one cycle, which run 12 replaces by a choice, because the two never start in one cycle.

Run 10 adds 153 LUT4 and 142 flops to run 9, most of them the outer part's staging, ``OUTER_TPID`` and the wider replay register, and the read-back store takes the wider words in the same block RAM. The deeper event queues stay in the same distributed RAMs. Run 7 adds 71 flops for the stages and the kept copies, and run 9 takes off the register of the own-register stage. Run 8 removes 739 flops, 310 LUT4 and 56 CCU2C, because the 25 event queues no longer keep two output registers each.

The EBR count rises by one in run 1 because the flushed strobes need a bank of their own. One port can flush at close to one strobe per cycle while the other ports send, and the sent bank then has no room for it. The old transmit bank is gone, because the per-port and device-wide kinds now live in a 16 x 128 distributed RAM.

Known issues
------------

* The unit uses about 7,300 LUTs (LUT4 plus two per CCU2C) against the 2,200 of the plan, because the per-port accumulators and the 25 queues each bring adders and pointers. The control-plane registers and counters add about 620 of them. It uses 9 EBRs against the 4 of the plan. The map needs 2,500 counters of 32 bits, more than four EBRs hold (73,728 bits), and the shadow RAM of the active record set takes one more.
* Several ports that flush at once share the one flushed bank. Each flushed queue holds 16 strobes, so two ports that both flush at eight strobes in nine cycles overflow after about 70 cycles, and a count would be lost (the simulation stops with an error). A ready on ``flushed_valid`` in the egress unit, or a flush that strobes one port at a time, would remove this.
* The counter wrap at 2^32 is not exercised by the testbench.
* The testbench drives the punt store and inject engine ports from models of its own, so the registers meet the real store and engine only in the top-level tests.

Testbench
---------

``make unit-host`` builds ``tb/unit/host/host_tb.sv`` with Verilator and runs it at three ``host_clk`` periods (20, 27.3 and 100 ns). The bench drives the pins through ``host_io`` and ``mdio_io`` and models the lookup unit's table and staging ports, the fan-out's record, epoch and fold ports (with its five-cycle frame), the egress record port with random back-pressure, nine receive sources, the egress counter strobes of eight ports and two PHYs. It checks every bus access against the cycle rules (``WAIT_N`` in D1, AD drive, the wait bound of Interface, section Wait bounds, for the run's clock period), every register against its model (``PORT_CONTROL`` of every port is read again after all eight writes, so a write that reaches another port shows), every counter read against the reference counts at the start of the address cycle and at the end of the access, the record sets after every commit, MDIO frames and MDC half periods at the PHY, interrupts at the pin, and accesses across core resets (by ``CONTROL`` and by a lock loss with a stopped clock, after odd and even access counts), a core reset during a waiting access and a host reset during a waiting access. Test ``short_event_test`` makes every parser source send ``RX_RUNT``, ``RX_ERROR`` or ``RX_OVERFLOW`` in every cycle that its frame events leave free, reads those and the other receive counters during it, and then reads every receive counter. Test ``egress_rate_test`` drives ``sent_valid`` on every port every 15 cycles in step, flushes 3,000 copies of port 3 in words of eight, strobes ``aborted`` and ``corrupted`` on every port in every cycle for a while, reads counters throughout and then reads every interface and transmit counter. Test ``counter_low_write_test`` runs after the traffic has stopped. It takes a snapshot of a counter above 65,535 and then writes ``COUNTER_LOW`` with an out-of-range counter selected, and the reverse, and checks each time that ``COUNTER_HIGH`` still returns the upper half of the earlier snapshot, that the write waits no longer than any other core write, and that the counter and ``COUNTER_SELECT`` are unchanged. It ends with ``N passed, N failed``. After the three periods, ``unit-host`` builds and runs the receive event burst bench with ``tb/unit/host/run_event_burst.sh``, which must also end with 0 failed.

``make -f tb/unit/host/unit.mk unit-host-mutants`` builds eleven copies of the RTL, each with one planted fault, and fails unless the bench fails on each. The faults are listed above the target in ``tb/unit/host/unit.mk``. The eighth, a ``COUNTER_LOW`` write that starts a snapshot, fails only the two ``COUNTER_HIGH`` checks after the writes.
