Host port
=========

The host port connects the management processor's bus to the core. Its bus slave (``rtl/host/host_bus.sv``) runs on ``host_clk`` and holds the registers at 0x0000 to 0x0003. Every other access crosses to the core by a toggle handshake and is served by ``rtl/host/host_registers.sv`` on ``core_clk``, which holds the core registers, the record commit (``host_records.sv``), the counter store (``host_counters.sv`` with ``host_counter_bank.sv``) and the two MDIO masters (``host_mdio.sv``). The top module is ``host_port``. The register map, the bus cycles and the counter rules are those of Interface, and this note describes how the RTL meets them.

Ports
-----

Bus pins arrive through ``rtl/io/host_io.sv`` and leave through its output registers, so every input is seen one ``host_clk`` cycle late and every output appears one cycle late. The same holds for the MDIO pins in ``rtl/io/mdio_io.sv`` on ``core_clk``.

==============================================  ======  ======================================================================
Port                                            Dir     Meaning
==============================================  ======  ======================================================================
``clock``, ``reset``                            in      ``core_clk`` and ``core_reset``
``host_clock``, ``host_reset``                  in      ``host_clk`` and the host-domain reset
``core_pll_locked``, ``tx_pll_locked``          in      PLL lock levels, synchronized in the host domain
``sram_reset``                                  in      SRAM-domain reset level, shown as ``STATUS.sram_ready``
``ad_in``, ``ad_out``, ``ad_drive``             in/out  ``host_io`` data pins
``ale``, ``cs_n``, ``wr_n``, ``rd_n``           in      ``host_io`` strobes
``wait_n``, ``irq_n``                           out     ``host_io`` outputs
``*_reset_request``                             out     ``CONTROL`` holds for the core, SRAM, transmit and receive domains
``units_ready``                                 in      every other unit has finished its start-up sweep
``port_enable``, ``port_link_up``, ``port_pvid`` out     ``PORT_CONTROL`` fields per port
``rx_clock_lost``, ``rx_in_reset``              in      per port, for ``PORT_STATUS`` and ``IRQ_STATUS.rx_clock_lost``
``port_flushing``, ``port_charge``              in      per port, for ``PORT_STATUS.flushing`` and ``PORT_CHARGE``
``free_cells``                                  in      ``FREE_CELLS``
``table_write_*``, ``table_read_*``             out/in  displacement table port of the lookup unit
``stage_*``, ``entry_command_*``, ``entry_*``   out/in  entry staging and command port of the lookup unit
``record_*``, ``active_epoch``                  out/in  lane record port of the fan-out
``epoch_drained``                               in      per epoch, from the fan-out
``egress_record_*``                             out/in  egress record port: ``valid``, ``ready``, ``epoch``, ``index``, ``data``
``counter_*``, ``result_*``                     out/in  fold port of the fan-out
``event_valid``, ``event_kind``,                in      one event per source and cycle: counter kind, index (port or
``event_index``, ``event_amount``                       interface) and amount, no ready
``global_amount``                               in      per cycle, 0 to 7 counts each of ``LOOKUP_DISCARDED``,
                                                        ``SRAM_CORRECTED``, ``BUFFER_CORRECTED``, ``BUFFER_UNCORRECTABLE``
``mdc``, ``mdio_out``, ``mdio_drive``           out     ``mdio_io`` per side
``mdio_in``, ``phy_irq_n``                      in      ``mdio_io`` per side
``phy_reset_n``                                 out     inverse of ``PHY_RESET``
==============================================  ======  ======================================================================

The parameters ``RECEIVE_SOURCES`` (9) and ``TRANSMIT_SOURCES`` (8) set the event sources. Receive sources come first and may carry only the per-port receive kinds (``RX_GOOD`` to ``RPF_FAIL`` and ``RX_ABORTED``), which fits the eight parsers and the lookup unit. Transmit sources may carry ``COPIES_SENT``, ``BYTES_SENT``, ``COPIES_FLUSHED``, ``TX_FRAMES``, ``TX_BYTES``, ``TX_ABORTED`` and ``TX_CORRUPTED``. An event of any other kind, or with a port index above 7, is dropped and stops the simulation with an error.

Bus access
----------

The slave decodes an access in the cycle in which it sees the address cycle (cycle D1 at the pins), so ``WAIT_N`` is high in D1 and low from D2 for a core access. A host-domain register and a refused access complete in D2. For a core read the request bus (address and direction) is loaded at the end of D1 and the request toggle flips at the end of D2. A core write loads its data at the end of D2, one cycle later. The core side answers as below, and the slave presents the response data and releases ``WAIT_N`` in the cycle after the synchronized response toggle equals its own.

=====  ====================================================================================
Cycle  Core side of a register access (``core_clk``)
=====  ====================================================================================
c0     the synchronized request toggle differs from ``request_seen``, the bus is captured
c1     decode, the write takes effect, the read value is loaded into the response bus
c2     the response toggle flips (``SERVE_ANSWER``)
=====  ====================================================================================

An ``ENTRY_WORD`` or ``ENTRY_BUCKET`` read takes one more cycle for the staging RAM of the lookup unit, and a ``COUNTER_LOW`` read waits for its snapshot. The core service is therefore 2 cycles for most registers and 3 for the staging, against the 4 of Interface, section Wait bounds. A counter read takes about 10 cycles plus the wait for queued events or for the fold, against the 40 of that section.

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

Core registers live in ``host_registers``. A new interrupt event wins over a W1C clear of its bit. ``IRQ_STATUS.phy`` follows ``phy_irq_n`` with one cycle of delay, ``rx_clock_lost`` is set on the rising edge of a port's lost flag, and ``ecc`` is set by a ``LOOKUP_UNCORRECTABLE`` event, a nonzero ``BUFFER_UNCORRECTABLE`` amount or an entry read that ends uncorrectable. The interrupt level is registered once in the core and synchronized in the host domain, and ``irq_n`` is high while the core is not trusted. ``MDIO_COMMAND`` bit 12 (``no_response``) has no constant in ``router_regs_pkg``, so it is defined locally.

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
SHADOW  write the record into the shadow RAM, two 32-bit words, and clear ``busy``
======  =========================================================================================

The shadow RAM (512 x 32, one EBR) holds the active set, because the active set always equals the latest commit of every interface. A ``RECORD_COMMAND`` read copies the shadow record of ``RECORD_INDEX`` into ``RECORD_DATA`` in three cycles. After reset the previous record is interface 0 with an all-zero record, which both egress sets already hold, so the first replay is harmless.

Counters
--------

Counters are kept in five block RAMs with one read-modify-write pipeline each:

===============  ==========================================================  ===========================
Bank             Counters                                                    Fed by
===============  ==========================================================  ===========================
receive, low     receive kinds of ports 0 to 3, address ``{port[1:0], kind}``  receive sources
receive, high    receive kinds of ports 4 to 7                               receive sources
transmit         transmit kinds and device-wide kinds at ``{0, kind, port}``,  transmit sources and the
                 ``COPIES_FLUSHED`` at ``{1, interface}``                    device-wide accumulators
sent             ``COPIES_SENT`` and ``BYTES_SENT`` at ``{kind[0], interface}``  transmit sources
fold totals      32-bit totals of the six banked kinds, 1,536 words           fold results of the fan-out
===============  ==========================================================  ===========================

Each source writes into its own four-entry queue (``sync_fifo``), and the event is decoded into its bank and address as it is pushed. Every event bank has a round-robin arbiter over the heads that point to it and takes one event per cycle. The device-wide counts wait in 16-bit accumulators and go into the transmit bank in a cycle that no event uses, or ahead of the events once an accumulator passes 32,767.

The bank pipeline registers the operation in cycle s0, reads the RAM in s1, registers the word in s2, adds in s3 and writes in s4. An operation up to three places ahead may not have reached the RAM when the word was read, so s3 takes the newest of the three results in s4, s5 and s6 that has the same address instead of the RAM word. Two events for one counter in successive cycles therefore both land.

Snapshots
~~~~~~~~~

A ``COUNTER_LOW`` read sends one snapshot request:

* a kind that the bank set does not keep at that index returns 0 at once,
* a banked kind (``ENQUEUE_DROPS`` and the five prune kinds) is folded in the fan-out, ahead of the background sweep. The fold result is added to the total with a capture, and the new total is the snapshot,
* a device-wide kind takes the accumulator's amount in the same operation and clears it,
* any other kind first waits until every event that its queues held at the request has been popped, then runs one captured operation ahead of the events in its bank. The pipeline forwarding puts every earlier event into the snapshot.

An event strobed before the request reached the core is therefore in the snapshot, and one strobed while it waits may be in it or in the next. ``COUNTER_HIGH`` returns the upper half of the latest snapshot.

The background sweep folds the six banked kinds of interface 0, then of interface 1 and so on, with the drop fold first so that it fits between the prune folds. A prune fold takes one fan-out frame of five cycles, so a sweep takes 256 x 5 x 5 = 6,400 cycles plus any host folds, inside the 8,192 cycles of Interface, section Counters.

Rates
~~~~~

Each event bank takes one event per cycle. A parser sends at most three events per frame of at least 17 words, so four parsers and the lookup unit send at most 4 x 3 / 20 + 1 / 6 = 0.77 events per cycle into one receive bank even when their FIFOs drain a backlog. A transmit source that sends one event per copy of a 64-byte frame sends 1 / 60.5 per cycle per counter.

Note that the egress unit (Egress queues, readers and rewrite, section Ports) strobes ``sent_valid`` for four counters at once, and a flush strobes ``flushed_valid`` once per cycle per port. Neither fits the one-event-per-source input directly, and a sustained flush of one port at one event per cycle would take the whole transmit bank. This is listed as an open point in Known issues below.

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
   * - Accumulator flush and an event in the transmit bank
     - The event goes first unless the accumulator has passed 32,767.
   * - A record commit and a drained epoch
     - The commit writes the inactive set only after ``epoch_drained`` of that epoch has been high, with the replay first.
   * - ``DISP_INDEX`` or ``DISP_HIGH`` write and the next access
     - The next access waits until the table port has finished.
   * - Host access and a core reset
     - Refused at D1, or refused while waiting within 3 cycles. Never served twice.
   * - Host access and ``host_reset``
     - The cut access may or may not take effect. The next one is served once.

Resources and timing
--------------------

``make -f tb/unit/host/unit.mk ooc-host`` synthesizes ``host_port`` alone with ``synth_ecp5 -nowidelut`` and runs ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 --seed 1``. The figures below are from those runs (yosys 0.69, nextpnr-ecp5 0.11.1).

=============================  ==============  ==============
Figure                         First run       Second run
=============================  ==============  ==============
LUT4 after synthesis           4,826           4,567
TRELLIS_COMB after packing     6,572           6,039
Flip-flops                     3,284           3,441
Distributed RAM (DPR16X4)      139             122
EBR (DP16KD)                   8               8
Fmax ``clock`` (target 120)    55.4 MHz        93.8 MHz
Fmax ``host_clock``            257.3 MHz       192.6 MHz
=============================  ==============  ==============

The first run decoded each event at the head of its queue and fed the arbiters straight into the RAM address. The second decodes events when they are pushed, registers every bank operation and uses a masked priority arbiter. Its critical path (10.66 ns, 3.31 ns of logic) runs from the device-wide accumulators through the transmit bank's grant to the accumulator reset. Registering the accumulator choice, which only delays a flush by one cycle, is the next step and has not been run.

Known issues
------------

* The core clock does not reach the 120 MHz out-of-context target (table above). The long paths run from the event queue heads through the arbiters into the queue read logic.
* The unit uses about twice the 2,200 LUTs of the plan. Most of them are in the seventeen event queues and the four arbiters.
* It uses 8 EBRs against the 4 of the plan. The map needs 2,460 counters of 32 bits, which is more than four EBRs hold (73,728 bits), because ``COPIES_FLUSHED`` and the per-port and device-wide kinds were added after the plan. Two receive banks keep a backlog of short frames from eight parsers within one event per cycle per bank, and the shadow RAM of the active record set takes one more.
* The egress unit strobes ``sent_valid`` for four counters at once and ``flushed_valid`` once per cycle while it flushes. An adapter must turn each ``sent`` strobe into four events, and a long flush of one port at one event per cycle would fill its queue, because the transmit bank also serves the other seven ports. Neither has been built or run, and the counter input must change before the egress unit is connected.
* The counter wrap at 2^32 is not exercised by the testbench.

Testbench
---------

``make unit-host`` builds ``tb/unit/host/host_tb.sv`` with Verilator and runs it at three ``host_clk`` periods (20, 27.3 and 100 ns). The bench drives the pins through ``host_io`` and ``mdio_io`` and models the lookup unit's table and staging ports, the fan-out's record, epoch and fold ports (with its five-cycle frame), the egress record port with random back-pressure, seventeen event sources and two PHYs. It checks every bus access against the cycle rules (``WAIT_N`` in D1, AD drive, the wait bound of Interface, section Wait bounds, for the run's clock period), every register against its model, every counter read against the reference counts at the start of the address cycle and at the end of the access, the record sets after every commit, MDIO frames and MDC half periods at the PHY, interrupts at the pin, and accesses across core resets (by ``CONTROL`` and by a lock loss with a stopped clock, after odd and even access counts), a core reset during a waiting access and a host reset during a waiting access. It ends with ``N passed, N failed``.

``make -f tb/unit/host/unit.mk unit-host-mutants`` builds three copies of the RTL, each with one planted fault (no forwarding of the oldest bank result, no toggle adoption at the end of a core reset, MDIO sampled ten cycles after the MDC rise), and fails unless the bench fails on each.
