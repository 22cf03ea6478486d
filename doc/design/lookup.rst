Group lookup and SRAM controller
================================

The lookup unit (``lookup_unit``) takes one lookup request from each of the eight ingress parsers,
turns the flow key into a bucket of the external SRAM, reads the six words of that bucket in the
SRAM domain and hands the result back to the core in request order. A hit goes to the leg
evaluation with its entry. A miss, an RPF failure or an uncorrectable entry aborts the packet's
chain and gives one counter event. The host stages and commits entries, reads them back and
keeps the displacement table through the same unit.

The unit has two halves joined by two ``async_fifo`` instances of 512 words. The core half runs on
``clock`` (``core_clk``, 90 MHz) and the SRAM half on ``sram_clock`` (150 MHz). Only the bucket, an
8-bit sequence number and one command flag cross towards the SRAM (25 bits, a
``lookup_request_t`` below the flag). The packet context stays in a 16-entry ``sync_fifo`` in the
core, so at most 16 lookups are outstanding. Six decoded ``lookup_response_t`` words come back per
lookup.

========================  ============================================================
File                      Contents
========================  ============================================================
``lookup_unit.sv``        top level, FIFOs and the hold logic
``lookup_issue.sv``       round-robin arbiter, hashes, displacement table, issue stage
``lookup_result.sv``      sequence and entry checks, result register, counter events
``lookup_staging.sv``     host staging registers and entry command state
``lookup_sram.sv``        SRAM command sequencer, read tags, SECDED decode, readback
========================  ============================================================

Ports
-----

Every valid/ready pair transfers on a rising edge of its clock where both are high. All ports are
in the core domain except the SRAM ports, which are in the ``sram_clock`` domain and connect to
``rtl/io/sram_io.sv`` as ``router_top`` does.

===========================  =====  =====  ===================================================
Port                         Dir    Bits   Meaning
===========================  =====  =====  ===================================================
``clock``, ``reset``         in     1      core clock, synchronous reset (``core_reset``)
``sram_clock``               in     1      SRAM clock
``sram_reset``               in     1      SRAM domain reset
``request_valid/ready``      in/out 8      one request per parser port
``request_context``          in     8x140  ``packet_context_t``, ``sequence_number`` is ignored
``hit_valid/ready``          out/in 1      a hit, in request order with the aborts
``hit_context``              out    140    context, ``sequence_number`` as issued
``hit_control``              out    64     ``entry_control_t`` (word 1)
``hit_legs``                 out    256    legs 0 to 31, leg ``i`` in bits ``8i+7:8i``
``abort_valid/ready``        out/in 1      a miss, RPF failure or uncorrectable entry
``abort_head``               out    12     head cell of the chain to release
``count_valid``              out    1      one pulse per accepted abort, a cycle later
``count_kind``               out    5      ``COUNT_LOOKUP_MISS``, ``_UNCORRECTABLE`` or ``COUNT_RPF_FAIL``
``count_port``               out    3      arrival port of the aborted packet
``discard_event``            out    1      a response word was discarded (``COUNT_LOOKUP_DISCARDED``)
``corrected_event``          out    1      a lookup word was corrected (``COUNT_SRAM_CORRECTED``)
``table_write_*``            in     12+18  displacement table write, valid/ready
``table_read_valid/ready``   in/out 1      displacement table read request, index in ``table_read_index``
``table_read_done``          out    1      pulse, ``table_read_data`` is valid from then on
``table_ready``              out    1      the table clear after reset has finished
``stage_write``              in     1      write ``stage_write_data`` to staging offset ``stage_address``
``stage_address``            in     5      ``4w + k`` for part ``k`` of word ``w``, 24 for the bucket
``stage_read_address``       in     5      ``stage_read_data`` returns it one cycle later
``command_write``            in     1      ``command_data`` 1 commits, 2 reads, others are ignored
``entry_busy``               out    1      ``ENTRY_STATUS.busy``
``entry_interrupted``        out    1      ``ENTRY_STATUS.interrupted``
``entry_uncorrectable``      out    1      ``ENTRY_STATUS.uncorrectable``
``entry_corrected``          out    1      ``ENTRY_STATUS.corrected``
``entry_done``               out    1      pulse when a command completes or is cut (``IRQ_ENTRY_DONE``)
``sram_*``                   out    --     next values of the SRAM pins, ``sram_drive`` enables DQ
``sram_read_data``           in     72     DQ from the input registers of ``sram_io``
===========================  =====  =====  ===================================================

The staging offsets equal the register offsets from ``ENTRY_WORD`` in the register map, so the
host port can pass ``address - ENTRY_WORD`` through. The host port loads ``DISP_LOW`` and
``DISP_HIGH`` from ``table_read_data`` after a ``DISP_INDEX`` write and writes the table on a
``DISP_HIGH`` write.

Lookup pipeline
---------------

A lookup passes these core cycles. All stages move together on ``advance``, which is low only
when stage 3 cannot push or the host writes the table.

=======  ===============================================================================
Cycle    Action
=======  ===============================================================================
0        The arbiter grants the first valid port at or after its pointer, which then moves
         past the granted port. The context is registered in stage 1.
1        h2 of the key addresses the displacement table (4,096 x 18, four DP16KD).
         The four h1 values are computed in parallel.
2        The bucket is ``h1[select] ^ displacement`` and is registered in stage 3.
3        The request is written to the request FIFO and the context, with its sequence
         number, to the context FIFO.
=======  ===============================================================================

The SRAM half pops a request at a lookup boundary and issues the six reads at six consecutive
``sram_clock`` edges, word 0 first. The next lookup starts at the edge after word 5, so lookups
follow each other with no gap. A lookup starts only while the response FIFO has room for its six
words (level and reserved words, registered, with two spare words). Each read carries a tag of
the sequence bits and the word index for ``PIN_READ_LATENCY + 1`` edges, the edge that reaches
the output registers plus the pin latency. The syndrome is registered at the next edge, the
corrected word and its flags one edge later, and the word is then written to the response FIFO.

The core takes one response word per cycle through an input register. A word whose sequence bits
differ from the head context (or that arrives with no context) is discarded and counted. Word 0
is compared with the key, word 1 is kept as the control word and words 2 to 4 as legs. With word 5
the outcome is decided in this order and loaded into the result register, and the context is
popped:

#. uncorrectable, if any word was uncorrectable or a word of the entry was discarded,
#. miss, if word 1 is not valid or word 0 differs from the key,
#. RPF failure, if ``rpf_check`` is set and the arrival port or VLAN differs,
#. hit.

The core reads six words in six cycles, so it sustains one lookup per 6 core cycles against the
7.56 that the aggregate packet rate needs. The SRAM half needs 6 of its cycles (3.6 core cycles)
per lookup.

Stalls
~~~~~~

========================================  ===============================================
Cause                                     Effect
========================================  ===============================================
``hit_ready`` or ``abort_ready`` low      word 5 waits in the input register, the
                                          response FIFO fills, the SRAM half stops
                                          starting lookups, 16 outstanding lookups fill
                                          the context FIFO and stage 3 stops pushing
host table write                          the whole issue pipeline stalls for that cycle
host table read                           the arbiter grants nothing for one cycle, the
                                          read takes the empty stage 1 slot
entry command                             the command marker takes one stage 1 slot
FIFO hold or flush                        no grant and no push until both have ended
table clear after reset                   no grant for 4,096 cycles
========================================  ===============================================

The request FIFO is never full, because it holds at most the 16 lookups of the context FIFO and
one command marker. Its ready is therefore not used on the push path (it is asserted in
simulation).

Entry commands
--------------

The host writes 24 staging parts and the bucket, then writes ``command_data``. The command is
refused (ignored) while ``entry_busy`` is set, and so are staging writes. An accepted command
enters stage 1 as a marker in place of a lookup and travels through the request FIFO behind every
lookup whose bucket was already computed. The SRAM half runs it when it reaches the head, between
two lookups.

A commit issues seven writes to the bucket in this order: word 1 with the valid bit clear, words
0, 2, 3, 4 and 5, then word 1 as staged. The SRAM half reads the staged words from the core
registers, which stay still while the command is busy, and computes the check bits on the way.
Write data reaches ``sram_write_data`` two edges after its command, and ``sram_drive`` turns on
one edge earlier than the first data. The command sequencer keeps these rules:

* at least ``READ_TO_WRITE_IDLE`` (2) deselect edges after the last read before the first write,
* ``WRITE_TO_READ_IDLE`` (1) deselect edge after the last write before the next command,
* ``sram_oe_n`` is high in reset and low otherwise, ``sram_adv_ld_n`` is always low.

A readback issues six reads of the bucket. The decoded words go to readback registers in the SRAM
domain with the uncorrectable and corrected flags. The completion crosses back as a toggle through
``bit_sync``, and the core then copies the six words into the staging registers in one cycle.

Requests that meet
------------------

=========================================  ==================================================
Requests                                   Outcome
=========================================  ==================================================
Commit and a lookup of the same bucket     A lookup whose bucket was computed before the
                                           command was accepted reads the old entry, because
                                           the marker follows it through the FIFO. A lookup
                                           computed after ``entry_busy`` cleared reads the
                                           new entry. One computed in between reads either
                                           entry, whole, since no read falls inside a burst.
Table write and a lookup of that index     The lookup in stage 1 reads the table after the
                                           write and sees the new value. Lookups already in
                                           stage 2 or 3 keep the old bucket.
Table move, then invalidating the old      Safe without a wait: every lookup that used the
bucket                                     old displacement is ahead of the commit marker.
Host table read and port requests          The read wins, the ports lose one cycle.
Entry command and port requests            The command wins one stage 1 slot.
Two entry commands                         The second is ignored while ``entry_busy`` is set.
Eight ports requesting at once             Round robin, one grant per cycle.
=========================================  ==================================================

Resets
------

Both FIFOs are reset as a unit from either side. ``held`` (core side) and the engine reset (SRAM
side) follow the FIFO holds, so the SRAM half is held in reset whenever the FIFOs are.

=============================  ===============================================================
Reset                          Effect
=============================  ===============================================================
``reset`` (core)               Everything in the core half is cleared, including the staging
                               registers and the status bits. The SRAM half is held through
                               the FIFO hold, so every lookup in progress is dropped with no
                               output. After the reset the table is cleared to zero in 4,096
                               cycles, and no request is accepted until ``table_ready`` rises.
``sram_reset``                 Every outstanding lookup becomes a counted miss and its chain
                               is aborted. The flush pops the context FIFO one context per
                               cycle after ``held`` rises, and no request is granted or pushed
                               until the flush has ended and the hold has released.
                               Lookups waiting in stages 1 to 3 are issued afterwards.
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

Crossings
---------

Besides the two FIFOs, three signals cross between the domains. The staged words are read by the
SRAM half only while a command marker is in flight, when the host cannot change them. The readback
words and flags are written by the SRAM half before it flips the completion toggle and stay
still until the next readback. The completion toggle passes a two-stage ``bit_sync``, and both
ends of the toggle are cleared by the FIFO hold.

Verification
------------

``make unit-lookup`` (``tb/unit/lookup/unit.mk``) builds ``lookup_tb`` with Verilator and runs it.
The testbench drives the unit, the real ``sram_io`` with the ECP5 cell models and the SRAM model
``tb/unit/lookup/sram_model.sv``, and checks every result in request order against its own decode
of the SRAM contents. It covers table clear and host access, staging registers, 48 entries
placed with shared-h2 and shared-h1 keys, readback of clean, corrected and uncorrectable entries,
random traffic with 30% back-pressure, the rate with every port requesting, commits and an h2
group move under traffic, SRAM resets in mid-traffic and during every step of a commit, a readback
cut by a reset, a core reset in mid-traffic, requests in the first cycle after each reset, and
discarded response words. The SRAM model checks the turnaround rules and OE_N, and the testbench
counts every sample with DQ driven from both ends.

The SRAM model is a 512K x 72 pipelined NBT part clocked by ``sram_clk``: a read at an edge drives
its word for the second edge after it, and a write takes its data at the second edge after it.
Its ``ENABLE_DELAY`` (3.5 ns) and ``OUTPUT_DELAY`` (8 ns) place the data window as the read budget
does, so a controller with the wrong read latency captures stale words. Unwritten words read as
zero, a clean code word with valid clear. ``load``, ``peek`` and ``flip`` give back-door access.

The run of the code in this commit gave the following figures.

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
Checks                                 21,766 passed, 0 failed
Lookups accepted and completed         8,038 accepted, 8,018 completed (20 dropped by the core reset)
Rate, every port always requesting     6.000 core cycles per lookup (limit 7.56)
SRAM bus rule violations, contention   0, 0
=====================================  ==========================================

Three bugs were planted one at a time and each made ``make unit-lookup`` fail: the last commit
write sent to word 5 instead of word 1 (80 failed checks), the RPF check without the VLAN compare
(65 failed checks) and one deselect instead of two before a write (10 bus rule violations and 10
contention samples).

Not covered by a test: a single response word lost to a sequence mismatch (the whole-lookup
mismatch is tested), and the 8-bit sequence wrapping with 256 lookups outstanding, which the
16-entry context FIFO rules out.

Out-of-context timing
---------------------

``make ooc-lookup`` synthesizes the unit alone with ``synth_ecp5 -nowidelut`` and places and routes
it with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static``, the core
clock at 120 MHz and ``sram_clock`` at 200 MHz (``tb/unit/lookup/ooc_clocks.py``).

The first run failed both targets, at 93.3 MHz for ``clock`` and 78.4 MHz for ``sram_clock``. Both
critical paths started in the level logic of an ``async_fifo`` (gray decode and subtraction). On the
core side the request FIFO ready fed the push and ``advance``. On the SRAM side the response level
fed the space check and the start of a lookup. The push no longer uses the request FIFO ready,
and the SRAM half registers the level and the space check.

======================  ===================  ========================
Item                    Before the fix       After the fix
======================  ===================  ========================
LUT4                    3,068                3,588
CCU2C                   not recorded         64
TRELLIS_DPR16X4         35                   35
TRELLIS_FF              2,977                2,988
DP16KD                  7                    7
Fmax ``clock``          93.3 MHz (fail)      not finished
Fmax ``sram_clock``     78.4 MHz (fail)      not finished
======================  ===================  ========================

The place and route run after the fix had not finished when this note was written, so the unit
has no timing result yet. The LUT count is above the 3,500 of the plan's budget.
