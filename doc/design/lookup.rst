Group lookup and SRAM controller
================================

The lookup unit (``lookup_unit``) takes one lookup request from each of the eight ingress parsers,
turns the flow key into a bucket of the external SRAM, reads the six words of that bucket in the
SRAM domain and hands the result back to the core in request order. A hit goes to the leg
evaluation with its entry. A miss, an RPF failure or an uncorrectable entry aborts the packet's
chain and gives one counter event. The host stages and commits entries, reads them back and
keeps the displacement table through the same unit.

The unit has two halves joined by two ``async_fifo`` instances. The core half runs on ``clock``
(``core_clk``, 90 MHz) and the SRAM half on ``sram_clock`` (150 MHz). Only the bucket, an 8-bit
sequence number and one command flag cross towards the SRAM (25 bits, a ``lookup_request_t``
below the flag). The packet context stays in an 8-entry ``sync_fifo`` in the core, and at most
eight lookups are outstanding, the specification's limit. Six decoded ``lookup_response_t`` words
come back per lookup, two to a FIFO entry.

========================  ============================================================
File                      Contents
========================  ============================================================
``lookup_unit.sv``        top level, FIFOs and the hold logic
``lookup_issue.sv``       round-robin arbiter, issue slot, hashes, displacement table
``lookup_result.sv``      sequence and entry checks, result register, counter events
``lookup_staging.sv``     host staging registers and entry command state
``lookup_sram.sv``        SRAM command sequencer, read tags, SECDED decode, readback
========================  ============================================================

Ports
-----

Every valid/ready pair transfers on a rising edge of its clock where both are high. All ports are
in the core domain except the SRAM ports, which are in the ``sram_clock`` domain and connect to
``rtl/io/sram_io.sv`` as ``router_top`` does.

===========================  ======  =====  ===================================================
Port                         Dir     Bits   Meaning
===========================  ======  =====  ===================================================
``clock``, ``reset``         in      1      core clock, synchronous reset (``core_reset``)
``sram_clock``               in      1      SRAM clock
``sram_reset``               in      1      SRAM domain reset
``request_valid/ready``      in/out  8      one request per parser port
``request_context``          in      8x140  ``packet_context_t``, ``sequence_number`` is ignored
``hit_valid/ready``          out/in  1      a hit, in request order with the aborts
``hit_context``              out     140    context, ``sequence_number`` as issued
``hit_control``              out     64     ``entry_control_t`` (word 1)
``hit_legs``                 out     256    legs 0 to 31, leg ``i`` in bits ``8i+7:8i``
``abort_valid/ready``        out/in  1      a miss, RPF failure or uncorrectable entry
``abort_head``               out     12     head cell of the chain to release
``count_valid``              out     1      one pulse per accepted abort, a cycle later
``count_kind``               out     5      ``COUNT_LOOKUP_MISS``, ``_UNCORRECTABLE`` or ``COUNT_RPF_FAIL``
``count_port``               out     3      arrival port of the aborted packet
``discard_event``            out     1      a response word was discarded (``COUNT_LOOKUP_DISCARDED``)
``corrected_event``          out     1      a lookup or entry read word was corrected (``COUNT_SRAM_CORRECTED``)
``table_write_*``            in      12+18  displacement table write, valid/ready
``table_read_valid/ready``   in/out  1      displacement table read request, index in ``table_read_index``
``table_read_done``          out     1      pulse, ``table_read_data`` is valid from then on
``table_ready``              out     1      the table clear after reset has finished
``stage_write``              in      1      write ``stage_write_data`` to staging offset ``stage_address``
``stage_address``            in      5      ``4w + k`` for part ``k`` of word ``w``, 24 for the bucket
``stage_read_address``       in      5      ``stage_read_data`` returns it one cycle later
``command_write``            in      1      ``command_data`` 1 commits, 2 reads, others are ignored
``entry_busy``               out     1      ``ENTRY_STATUS.busy``
``entry_interrupted``        out     1      ``ENTRY_STATUS.interrupted``
``entry_uncorrectable``      out     1      ``ENTRY_STATUS.uncorrectable``
``entry_corrected``          out     1      ``ENTRY_STATUS.corrected``
``entry_done``               out     1      pulse when a command completes or is cut (``IRQ_ENTRY_DONE``)
``sram_*``                   out     --     next values of the SRAM pins, ``sram_drive`` enables DQ
``sram_read_data``           in      72     DQ from the input registers of ``sram_io``
===========================  ======  =====  ===================================================

The staging offsets equal the register offsets from ``ENTRY_WORD`` in the register map, so the
host port can pass ``address - ENTRY_WORD`` through. The host port loads ``DISP_LOW`` and
``DISP_HIGH`` from ``table_read_data`` after a ``DISP_INDEX`` write and writes the table on a
``DISP_HIGH`` write.

A requester must hold ``request_valid`` and its context until it sees ``request_ready``, because
the arbiter registers the eight valids, picks the port from those registers one cycle before it
grants it, and grants on that registered choice alone. ``request_ready`` therefore depends on no
requester's valid in its own cycle, and a request that is raised in cycle ``a`` is granted in cycle
``a + 2`` at the earliest. A request withdrawn before its grant still meets the grant, which the
slot gives back with its credit a cycle later, and no lookup is issued for it (unit test case
``withdrawn``).

FIFOs and sizes
---------------

=====================  ==========  ==============  ===================================================
FIFO                   Depth       Storage         Why this depth
=====================  ==========  ==============  ===================================================
context (core)         8           LUT RAM         one entry per outstanding lookup
request (crossing)     16          LUT RAM         8 lookups and one entry command, with room to spare
response (crossing)    8 pairs     LUT RAM         16 words cover the round trip of the space check
=====================  ==========  ==============  ===================================================

The response depth was found by simulation: with 16 words the rate test gives 6.0 core cycles per
lookup, and a single-word FIFO of 8 words gave 13.0. Both crossing FIFOs sit in distributed RAM, so
the 4.3 ns clock-to-output time of a block RAM never starts a path in the SRAM domain. The only
block RAMs left are the four of the displacement table.

Lookup pipeline
---------------

The issue side has one slot, which holds a lookup or an entry command from its grant to its push.
The arbiter registers the request lines, and from those registers it registers its choice of port
every cycle, the first requesting port at or after its pointer. The long nets from the eight
parsers therefore end at a flip-flop, and the grant and the context multiplexer both start from a
register.

=======  ===============================================================================
Cycle    Action
=======  ===============================================================================
0        The chosen port is granted if the slot is free, a credit is left, the FIFOs are
         not held and no host read or entry command is waiting. Its context is loaded
         into the slot and the pointer moves past the port.
1        h2 of the key addresses the displacement table (4,096 x 18, four DP16KD).
         The four h1 values are registered.
2        The table word is registered.
3        The bucket ``h1[select] ^ displacement`` goes straight into the request FIFO,
         and the context, with its sequence number, into the context FIFO. A new grant
         can load the slot in the same cycle.
=======  ===============================================================================

The slot therefore issues at most one lookup every three cycles. A lookup holds a credit from its
grant until its context leaves the context FIFO, and no port is granted while all eight credits
are out. The pop is counted a cycle late, so the credit count never falls below the FIFO's use and
neither FIFO's ready is looked at on the push (both are asserted in simulation).

The SRAM half pops a request at a lookup boundary and issues the six reads at six consecutive
``sram_clock`` edges, word 0 first. The next lookup starts at the edge after word 5, so lookups
follow each other with no gap. The boundary is a register of its own. A lookup starts only while
the registered response level plus the reserved entries leaves room for three pairs. The reserve
grows by three when a lookup starts and shrinks by one per pair written, both a cycle late, which
is exactly the lag of the level register. Each read carries a tag of the sequence bits and the
word index for ``PIN_READ_LATENCY + 2`` edges: the edge that reaches the output registers, the
pin latency and a fabric register (``read_word``) that takes the word from the input registers of
``sram_io``. The syndrome is registered at the next edge as two half parities per check bit,
each over at most 15 bits, and the corrected word follows one edge later. An even word waits in a register for its odd partner, and the pair is written to the response FIFO.
The first pair of a lookup is written at the tenth ``sram_clock`` edge after its request is read.

The input registers sit along the whole top edge, so the fabric register gives the hop from a pin
at either end to the decoder a cycle of its own. The check for a correctable syndrome is split at
the decode register. Before it, one term per high nibble of the syndrome is formed, and after it
the OR of the 16 terms gives the corrected and uncorrectable flags on their way into the pair
register and the FIFO. The enables of the six readback words are decoded from the tag a cycle
early. The correctable syndromes must not be written as a table indexed by the syndrome. yosys turns such a table into a ROM, folds the syndrome register into the ROM's address
and moves that register behind the ROM, which puts the syndrome and the table lookup into the
cycle after the input registers.

The core takes one response entry at a time into a pair register and uses the low word, then the
high word, one per cycle. A word whose sequence bits differ from the head context (or that arrives
with no context) is discarded and counted. Word 0 is compared with the key, word 1 is kept as the
control word and words 2 to 4 as legs. With word 5 the outcome is decided in this order and loaded
into the result register, and the context is popped:

#. uncorrectable, if any word was uncorrectable or a word of the entry was discarded,
#. miss, if word 1 is not valid or word 0 differs from the key,
#. RPF failure, if ``rpf_check`` is set and the arrival port or VLAN differs,
#. hit.

The result register is loaded in every cycle in which it is empty and a context is at the head,
and word 5 sets ``result_valid``, so the last load is the one that word 5 or a flush pop would
have made. The outputs are read only while ``result_valid`` is high, and they hold from that load
until the handshake. The load enable of its 462 flip-flops therefore comes from two registers, and
the word-5 decision reaches only ``result_valid``. In simulation a copy loaded at word 5 alone is
compared with the result register in every cycle in which ``result_valid`` is high.

Word 5 is taken only while the result register is empty, which keeps ``hit_ready`` and
``abort_ready`` off the FIFO read logic. The core reads six words in six cycles, so it sustains one
lookup per 6 core cycles against the 7.56 that the aggregate packet rate needs. The SRAM half needs
6 of its cycles (3.6 core cycles) and the issue slot 3 core cycles per lookup.

The context FIFO is a LUT RAM of eight contexts with the head in a register beside it. While the
head is valid, the RAM is read at the context behind it in every cycle, so when word 5 pops the
head, the next context is already in a register and a registered select moves to it in the next
cycle. The pop reaches only the read pointer and that select, and never the RAM read or the
enables of the 140-bit context registers. A context is at the head two cycles after its push.

The registered requests and the registered choice each add a core cycle between a request and
its grant (22.2 ns in all), and step 4 of the specification's latency table counts both. With the registered requests ``tb_latency_idle_port`` measures 1,648 ns at most,
against 1,624 ns at ``e36a5e0`` and the 2 µs of the requirement.

Stalls
~~~~~~

========================================  ===============================================
Cause                                     Effect
========================================  ===============================================
``hit_ready`` or ``abort_ready`` low      the result register stays full, word 5 waits
                                          in the pair register, the response FIFO fills,
                                          the SRAM half stops starting lookups, the
                                          credits run out and no port is granted
host table write                          waits for the cycle after a lookup's table read
host table read                           no grant while it is requested; it uses the
                                          table in any cycle but a lookup's table read
entry command                             takes the slot ahead of the ports
FIFO hold or flush                        the slot holds its lookup or command, and no
                                          grant is made while held
table clear after reset                   no grant for 4,096 cycles
========================================  ===============================================

No stall passes from one register stage to the next in the same cycle. The push waits only on
``held`` and the flush, each one gate behind registers, and every grant condition comes from
registers.

Entry commands
--------------

The host writes 24 staging parts and the bucket, then writes ``command_data``. The command is
refused (ignored) while ``entry_busy`` is set, and so are staging writes. An accepted command
takes the issue slot as a marker in place of a lookup and travels through the request FIFO behind
every lookup already pushed. The SRAM half runs it when it reaches the head, between two lookups.

A commit issues seven writes to the bucket in this order: word 1 with the valid bit clear, words
0, 2, 3, 4 and 5, then word 1 as staged. The SRAM half reads the staged words from the core
registers, which stay still while the command is busy, and computes the check bits on the way,
as two half parities at one edge and their XOR at the next.
Write data reaches ``sram_write_data`` two edges after its command, and ``sram_drive`` turns on
one edge earlier than the first data. The command sequencer keeps these rules:

* at least ``READ_TO_WRITE_IDLE`` (2) deselect edges after the last read before the first write,
* ``WRITE_TO_READ_IDLE`` (1) deselect edge after the last write before the next command,
* ``sram_oe_n`` is high in reset and low otherwise, ``sram_adv_ld_n`` is always low.

A readback issues six reads of the bucket. The decoded words go to readback registers in the SRAM
domain with the uncorrectable and corrected flags and the number of corrected words. The completion
crosses back as a toggle through ``bit_sync``, and the core then copies the six words into the
staging registers in one cycle. A completed read adds its corrected words to a pending count in the
core, which ``corrected_event`` hands on one per cycle in cycles without a corrected lookup word. A
read cut by a reset and started again counts only the words of the run that completes.

Requests that meet
------------------

=========================================  ==================================================
Requests                                   Outcome
=========================================  ==================================================
Commit and a lookup of the same bucket     A lookup granted before the command took the slot
                                           reads the old entry, because the marker follows
                                           it through the FIFO. A lookup granted after
                                           ``entry_busy`` cleared reads the new entry. One
                                           granted in between reads either entry, whole,
                                           since no read falls inside a burst.
Table write and a lookup of that index     The lookup reads the table in the cycle after its
                                           grant, and the write waits out that cycle. A
                                           write in the cycle of the grant is seen, a later
                                           one is not.
Table move, then invalidating the old      Safe without a wait: every lookup that used the
bucket                                     old displacement is ahead of the commit marker.
Host table read and port requests          The read wins, and no port is granted while it
                                           is requested.
Entry command and port requests            The command wins the slot.
Two entry commands                         The second is ignored while ``entry_busy`` is set.
Eight ports requesting at once             Round robin, one grant per three cycles, and
                                           with credits short one grant per lookup completed.
=========================================  ==================================================

Resets
------

Both FIFOs are reset as a unit from either side. ``held`` (core side) and the engine reset (SRAM
side) follow the FIFO holds, so the SRAM half is held in reset whenever the FIFOs are.

=============================  ===============================================================
Reset                          Effect
=============================  ===============================================================
``reset`` (core)               Everything in the core half is cleared, including the staging
                               registers, the credits and the status bits. The SRAM half is
                               held through the FIFO hold, so every lookup in progress is
                               dropped with no output. After the reset the table is cleared to
                               zero in 4,096 cycles, and no request is accepted until
                               ``table_ready`` rises.
``sram_reset``                 Every outstanding lookup becomes a counted miss and its chain
                               is aborted. The flush pops the context FIFO one context every
                               second cycle after ``held`` rises, and each pop returns its
                               credit. No request is granted while held, and a lookup in the
                               issue slot is pushed once the hold and the flush have ended.
Commit pushed before the hold  Cut. ``entry_busy`` clears, ``entry_interrupted`` is set and
                               ``entry_done`` pulses. The bucket holds its old entry, an
                               invalid entry or the whole new entry, because word 1 is written
                               invalid first and valid last and the write data registers
                               have no reset, so every write that reached the pins gets its
                               own data.
Command not yet pushed         Waits and runs when the hold ends, including a command
                               written while the SRAM domain is held.
Readback pushed before hold    Runs again from word 0 when the hold ends.
=============================  ===============================================================

The specification also says that a new lookup is a miss at once while the SRAM domain is held.
This unit refuses requests while held instead, as the requirement that no port accepts a transfer
while the logic behind it is in reset asks, and its testbench checks that.

Crossings
---------

Besides the two FIFOs, three signals cross between the domains. The staged words are read by the
SRAM half only while a command marker is in flight, when the host cannot change them. The readback
words, flags and corrected count are written by the SRAM half before it flips the completion toggle and stay
still until the next readback. The completion toggle passes a two-stage ``bit_sync``, and both
ends of the toggle are cleared by the FIFO hold.

Verification
------------

``make unit-lookup`` (``tb/unit/lookup/unit.mk``) builds ``lookup_tb`` with Verilator and runs it.
``make lint-lookup`` lints the unit with Verilator, Icarus Verilog and slang. The testbench drives
the unit, the real ``sram_io`` with the ECP5 cell models and the SRAM model
``tb/unit/lookup/sram_model.sv``, and checks every result in request order against its own decode
of the SRAM contents. It covers table clear and host access, staging registers, 48 entries
placed with shared-h2 and shared-h1 keys, readback of clean, corrected and uncorrectable entries (with the corrected words counted),
random traffic with 30% back-pressure, the rate and the round-robin share with every port
requesting, commits, an h2 group move and host table reads under traffic, SRAM resets in
mid-traffic and during every step of a commit, a readback cut by a reset, a core reset in
mid-traffic, requests in the first cycle after each reset, and discarded response words. It
checks that no more than eight lookups are ever outstanding (granted and not yet in the result
register). The SRAM model checks the turnaround rules and OE_N, and the testbench counts every
sample with DQ driven from both ends. The RTL asserts that neither issue FIFO is full on a push,
that the response FIFO has room on every write and that the registered boundary matches the state.

The SRAM model is a 512K x 72 pipelined NBT part clocked by ``sram_clk``: a read at an edge drives
its word for the second edge after it, and a write takes its data at the second edge after it.
Its ``ENABLE_DELAY`` (3.5 ns) and ``OUTPUT_DELAY`` (8 ns) place the data window as the read budget
does, so a controller with the wrong read latency captures stale words. Unwritten words read as
zero, a clean code word with valid clear. ``load``, ``peek`` and ``flip`` give back-door access.

The run of the code in this revision gave the following figures.

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
Checks                                 27,362 passed, 0 failed
Lookups accepted and completed         8,052 accepted, 8,044 completed (8 dropped by the core reset)
Rate, every port always requesting     6.000 core cycles per lookup (limit 7.56)
Grants per port in the rate test       250 to 250
Most lookups outstanding               8 (limit 8)
SRAM bus rule violations, contention   0, 0
=====================================  ==========================================

At ``e36a5e0`` the same run gave 27,416 checks. With grants a cycle later the random test draws
another mix of outcomes (1,324 hits against 1,290), and the other figures are equal.

Each of these faults was planted alone in a copy of the RTL, and each made the test fail:

==============================================================  ==========================================
Planted fault                                                   Result
==============================================================  ==========================================
one credit more than the context FIFO holds                     9 lookups outstanding, 1 failed check
arbiter pointer not moved past the granted port                 grants 0 to 2000 per port, 1 failed check
host table read allowed in a lookup's table cycle               11 failed table reads under traffic
reserve of one entry per lookup instead of three                run stalls, 9 failed checks
pair halves swapped                                             10,515 failed checks
boundary register one read early                                assertion stops the run, no closing line
response FIFO of 8 single words                                 13.0 cycles per lookup, 1 failed check
read tags one edge short of the fabric register                 8,079 failed checks
check-bit syndromes left out of the correctable table           386 failed checks
correctable term formed without its high nibble                 117 failed checks
port chosen from the live request lines, not the registered     0 of 24 withdrawn requests met a grant two
ones                                                            cycles after rising, 1 failed check
lost grant never found                                          11,522 failed checks
head select not moved by a pop                                  wrong aborts, lookups left, time-out,
                                                                5 failed checks
lost grant checked against the live request line                13,516 failed checks
result register loaded while full (``head_valid`` alone)        assertion stops the run, no closing line
==============================================================  ==========================================

Not covered by a test: a single response word lost to a sequence mismatch (the whole-lookup
mismatch is tested), and the 8-bit sequence wrapping with 256 lookups outstanding, which the
credits rule out. A context FIFO whose head becomes valid a cycle early, in the cycle in which its
RAM word is still being written, also passes every test, because the first response word of a
lookup comes back many cycles after its context was pushed.

Out-of-context timing
---------------------

``make ooc-lookup`` synthesizes the unit alone with ``synth_ecp5 -nowidelut`` and places and routes
it with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer heap``, the core
clock at 120 MHz and ``sram_clock`` at 200 MHz (``tb/unit/lookup/ooc_clocks.py``), on seeds 1 to 4
side by side. The static placer did not converge on this unit in two earlier runs (over 13
minutes, at iterations 5,000 to 10,000), so the target uses the heap placer. It passes when seed 1 and at
least one other seed meet both clocks. Set ``LOOKUP_OOC`` to place the results elsewhere.

The committed unit before this revision reached 93.65 MHz on ``clock`` and 122.77 MHz on
``sram_clock`` (heap placer, seed 1). Its two critical paths were stalls and levels computed on the
path:

* ``sram_clock``, 8.15 ns: the response level (gray decode and subtraction) through the response
  FIFO push into the adder of the reserve count, 5.11 ns of it routing.
* ``clock``, 10.68 ns: the context FIFO pointers through its full check into the push, the
  pipeline ``advance``, the table read handshake and the arbiter, a stall that rippled back
  through every stage of the issue pipeline, 7.49 ns of it routing.

Four runs followed, each on seeds 1 to 4.

#. Credits and a single issue slot replaced the stalling pipeline. The reserve count was
   registered and no longer looks at the FIFO's ready, and the boundary of the SRAM sequencer
   became a register. The crossing FIFOs moved to distributed RAM (16 requests, 32 responses)
   and the outstanding limit to eight. The core then failed on the table's block RAM output
   (8.9 ns through the read-during-write bypass into the bucket) and on the 140-bit context
   multiplexer behind the combinational arbiter (9.7 ns, 7.9 ns routing). The SRAM clock failed
   inside ``async_fifo``, from the synchronized read pointer through the full check to the RAM
   write enable.
#. The arbiter choice and the table word were registered, the bucket is computed on the way
   into the request FIFO, and the response FIFO shrank to 16 words. The core met 120 MHz on every
   seed. The SRAM clock still failed on the
   FIFO's full check, and on seed 2 on the start of a readback gating the readback registers.
#. Responses cross in pairs, so the response FIFO has 8 entries and 4-bit pointers, and the
   readback registers no longer wait on the start. The SRAM clock reached 198 MHz on seed 2.
   Its remaining paths were the FIFO's full check and the start of a lookup feeding the next
   boundary through the state decode.
#. The boundary register is now set from the counters alone, or cleared by a start. Seed 1
   meets both clocks.
#. The read word is registered in the fabric before the check, the correctable check is split
   at the decode register, and the FIFO's write side registers its ready flag from a gray-code
   compare. Every seed meets both clocks.
#. In the whole device the SRAM clock then failed on ``sram_reset``, which reached the engine's
   reset logic from the clock block across the die. The engine now takes its reset from the FIFO
   holds alone. The syndrome and the write check bits are registered as two half parities, the
   readback enables come from registers, and the registered push picks the FIFO's ready flag
   from two registered compares. Seeds 1, 2 and 4 meet both clocks.

=========  ===================  ===================  ===================  ===================
Run        Seed 1 (MHz)         Seed 2 (MHz)         Seed 3 (MHz)         Seed 4 (MHz)
           core / SRAM          core / SRAM          core / SRAM          core / SRAM
=========  ===================  ===================  ===================  ===================
before     93.65 / 122.77       not run              not run              not run
1          112.25 / 126.82      116.23 / 133.08      108.39 / 143.60      102.75 / 149.30
2          144.22 / 170.62      137.19 / 163.83      140.61 / 156.13      141.10 / 167.14
3          137.29 / 184.06      128.02 / 198.10      130.77 / 182.35      136.44 / 190.62
4          139.78 / 207.47      126.65 / 182.02      132.15 / 191.68      121.55 / 191.57
5          127.89 / 200.08      144.11 / 201.65      131.01 / 213.58      134.32 / 211.19
6          138.01 / 208.33      134.68 / 204.96      131.72 / 194.06      132.75 / 204.83
=========  ===================  ===================  ===================  ===================

Run 5 is the RTL of ``429adb7`` and run 6 that of ``066f64b``.

======================  ===================  ====================  ====================  ====================
Resource (nextpnr)      Before               Run 4                 Run 5                 Run 6
======================  ===================  ====================  ====================  ====================
LUT4 (total)            3,707                3,643                 3,663                 3,666
TRELLIS_FF              3,223                3,262                 3,374                 3,399
DP16KD                  7                    4                     4                     4
TRELLIS_RAMW            35                   77                    77                    77
======================  ===================  ====================  ====================  ====================

In run 4 the SRAM clock met 200 MHz on seed 1 only, and on seeds 2 to 4 its critical path lay
wholly inside ``rtl/common/async_fifo.sv``, from the synchronized read pointer through the gray
decode and the full check to the write enable of the distributed RAM. Run 5 removed it with the
registered ready flag. Two intermediate forms of run 5 were also placed. With the
correctable check written as one OR of 72 column matches after the syndrome register, that check
took 6 LUT levels and the SRAM clock reached 165.13 and 187.48 MHz on seeds 1 and 2. With a ready
flag that still decoded and subtracted the pointers, seed 4 reached 195.35 MHz on that path.

In run 6 the SRAM clock's critical paths run from the half parities of the syndrome into the
corrected word or the correctable terms, 4.8 ns to 5.2 ns through 6 LUT levels where 3 would
do. Seed 3 misses 200 MHz on that path at
194.06 MHz. The core clock's critical paths (7.2 ns to 7.6 ns) run from the result stage into the
enable of a FIFO's output register or into the key compare, and on seed 1 from the displacement
table's block RAM output into ``table_read_data``. Note that out of context the path from
``sram_read_data`` to ``read_word`` starts at a port and is not timed. The SRAM domain runs at
150 MHz in the device, and the worst seed leaves 29% out of context, short of the third.

In the whole device (``make pnr TIMING_ALLOW_FAIL=1``, static placer and router1) the RTL of
``066f64b`` reaches 187.20 and 192.72 MHz on the SRAM clock on seeds 1 and 2, against 114.8 and
103.0 MHz before this unit's read path was changed. On both seeds the worst SRAM path is the same
decode stage, 5.34 and 5.19 ns through 6 LUT levels, with no hop longer than 0.93 ns. The RTL of
``429adb7`` had reached 143.49 and 147.65 MHz on the same seeds, failing on ``sram_reset``, which
then reached the engine's reset logic from the clock block with 4.3 ns of routing.

Whole-design paths of e36a5e0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the whole design at ``e36a5e0`` (four seeds of the static placer and router1) two core paths of
this unit came close to or over the 11.11 ns period, both mostly routing:

* ``result_valid`` to the context FIFO's RAM output register and read register, 10.8 to 11.6 ns
  through 5 logic levels. The pop of the context FIFO depended on the result register through
  the word-5 decision and enabled both 140-bit registers of the FIFO.
* ``allocated`` in a parser to ``issue.chosen_port``, 10.7 to 11.4 ns through 10 logic levels. The
  round robin ran on the request lines as they arrived from the parsers.

The request lines are now registered at the arbiter, and the context FIFO reads the context behind
the head ahead of the pop (section Lookup pipeline). The unit alone gave these figures before
(``e36a5e0``) and after the change, with ``make ooc-lookup``:

=======  ===================  ===================  ===================  ===================
RTL      Seed 1 (MHz)         Seed 2 (MHz)         Seed 3 (MHz)         Seed 4 (MHz)
         core / SRAM          core / SRAM          core / SRAM          core / SRAM
=======  ===================  ===================  ===================  ===================
before   123.47 / 205.47      137.29 / 218.39      128.88 / 210.17      137.80 / 189.47
after    140.92 / 192.34      137.42 / 206.19      135.46 / 210.17      131.32 / 209.42
=======  ===================  ===================  ===================  ===================

The core clock's worst path out of context after the change runs from the displacement table's
block RAM output into ``slot_table`` on seeds 1 and 2 (7.10 and 7.28 ns), as it did before on seed
1, from the slot context into the table's block RAM on seed 3 (7.38 ns) and from the response
FIFO's hold into the staging registers on seed 4 (7.61 ns). The SRAM clock's worst path is the
decode stage described above on every seed. It misses 200 MHz on seed 1 after the change and on
seed 4 before it, with the SRAM half unchanged, so the runs after the change fail the rule of
``make ooc-lookup`` that seed 1 must meet both clocks. The seeds ran in pairs (``LOOKUP_SEEDS``).
The unit takes 3,859 LUT4 and 3,421 flip-flops against 3,699 and 3,411 before. A first form that
read the head and the context behind it through two RAM read ports took 4,078 LUT4 for a similar
core clock.

A whole-design run of the RTL of ``43da72a`` on seed 1, with the settings of ``make pnr`` and
``TIMING_ALLOW_FAIL=1``, reaches 80.76 MHz on the core clock against 81.84 MHz for ``e36a5e0`` on
the same seed. Both are limited by the host register read (12.61 and 12.45 ns). Neither path above
is among the 400 worst core endpoints of that run, which go down to 8.23 ns. The worst core
endpoints in this unit are now these:

==============================================  ==============  ==============
Endpoint (worst start)                          e36a5e0 (ns)    43da72a (ns)
==============================================  ==============  ==============
``staging.stage_read_data`` (host register)     9.35            10.48
a parser's ``handed_over`` (``slot_state``)     9.56            10.18
``result.hit_context`` (``contexts_empty``)     9.72            10.17
``issue.chosen_port`` (``request_seen``)        10.72           8.68
``contexts.read_data``, now ``context_held``    9.83            below 8.23
==============================================  ==============  ==============

The load of the result register (about 470 flip-flops behind the word-5 decision) is now the
unit's own worst path, and the next one to cut if the core clock needs it.

Result register load
~~~~~~~~~~~~~~~~~~~~

Release 1.0 needed that cut. On seed 3 its worst core path was ``context_fetched`` into
``result.hit_context`` (10.17 ns, 8 logic levels), and the longest hop, 4.26 ns, ran on
``context_pop`` from the context registers near the top of the die to the result register,
which is placed towards dispatch (run record "Release 1.0 of the whole design"). The result
register is now loaded in every cycle in which it is empty and a context waits (section Lookup
pipeline), so the path into it is one LUT and the hop. In the whole design the worst path into
``hit_context`` fell from 9.99 and 10.29 ns on seeds 1 and 3 to 6.43 to 7.01 ns on seeds 1 to 4
(run record "Core clock paths after release 1.0").

``make ooc-lookup`` before and after the change (MHz):

=======  ===================  ===================  ===================  ===================
RTL      Seed 1               Seed 2               Seed 3               Seed 4
         core / SRAM          core / SRAM          core / SRAM          core / SRAM
=======  ===================  ===================  ===================  ===================
before   140.92 / 192.34      137.42 / 206.19      135.46 / 210.17      131.32 / 209.42
after    143.00 / 194.82      142.73 / 198.57      129.50 / 200.16      137.06 / 203.79
=======  ===================  ===================  ===================  ===================

The core clock's worst path out of context is in the issue stage on every seed after the change
(``slot_context`` into the displacement table on seeds 1, 2 and 4, the request FIFO's hold into
the staging registers on seed 3). The SRAM half did not change, but it was placed anew, and seed 2
now misses the 200 MHz goal as seed 1 did before, so the target still fails its own rule.
