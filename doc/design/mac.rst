Gigabit MACs
============

Each port has one receive MAC (``rtl/mac/mac_rx.sv``) and one transmit MAC (``rtl/mac/mac_tx.sv``). Each contains its own 512 x 36 FIFO in one EBR, so the receive MAC hands 36-bit words to the core and the transmit MAC takes 36-bit words from the core. The transmit FIFO is an asynchronous FIFO (``rtl/common/async_fifo.sv``) from ``core_clk`` to ``tx_clk``. The receive MAC crosses into the core through a 16 x 36 asynchronous FIFO in LUT RAM and keeps its 512 x 36 FIFO on ``core_clk`` (``rtl/mac/frame_fifo.sv``), so that no receive clock drives a block RAM (see the primary clock network in the clock plan). Both compute the IEEE 802.3 CRC-32 one byte per cycle with ``crc_byte`` of ``rtl/mac/mac_crc_pkg.sv``. You instantiate one of each per port in the core, next to the I/O ring cells ``rgmii_rx_io`` and ``rgmii_tx_io``.

Receive MAC
-----------

Ports
~~~~~

===============  =========  ===========  ===================================================================
Port             Direction  Clock        Meaning
===============  =========  ===========  ===================================================================
``rx_clock``     in                      the PHY's RXC
``rx_reset``     in         rx_clock     receive domain reset, asserted asynchronously
``rise[4:0]``    in         rx_clock     IDDRX1F Q0: RXD[3:0] and RX_DV
``fall[4:0]``    in         rx_clock     IDDRX1F Q1: RXD[7:4] and RX_DV xor RX_ER
``core_clock``   in                      ``core_clk``
``core_reset``   in         core_clock   core reset
``word_valid``   out        core_clock   a receive FIFO word (``rx_word_t``) is offered
``word_ready``   in         core_clock   the word is taken at this edge
``word``         out        core_clock   the word
``held``         out        core_clock   the FIFO is held in reset, seen from the core side
===============  =========  ===========  ===================================================================

Operation
~~~~~~~~~

A byte is ``{fall[3:0], rise[3:0]}``, RX_DV is ``rise[4]`` and RX_ER is ``rise[4] ^ fall[4]``. While RX_DV is low nothing is looked at, so false carrier and in-band status are ignored. A burst starts with any number of 0x55 bytes, including none, and the frame starts after the first 0xD5. Any other byte, or RX_ER, before the SFD makes the MAC ignore the burst until RX_DV falls and then write one status word with ``rx_error`` set and length 0.

Inside a frame every byte is counted in the length L and passed through the CRC. The last four bytes are held back in a shift register, so the FCS never reaches the FIFO. Bytes that leave the shift register are gathered four at a time into a data word (first byte in bits 7:0, ``last_bytes`` 3). When RX_DV falls, a partial word with 1 to 3 bytes is written with ``last_bytes`` set to its byte count minus one and its unused bytes zero, and the status word follows in the next cycle. The FCS is good when the CRC register holds the residue 0xDEBB20E3.

========================  =================================================================
Status field              Set when
========================  =================================================================
``length``                L, the bytes from the destination address through the FCS
``fcs_error``             the CRC register does not hold the residue at the end
``rx_error``              RX_ER was seen during the frame
``runt``                  L < 64
``too_long``              byte 1,523 arrived, and ``length`` is then 1,523
``overflow``              a data word of the frame found no room
========================  =================================================================

A frame is cut when byte 1,523 arrives. The status word is written in that cycle, the bytes still in the shift register and the partial word are dropped, and the rest of the burst is ignored until RX_DV falls. A cut frame has therefore written at most 379 data words (1,516 bytes), which is 24 cells.

Every frame writes its data words as they complete, including a runt, but the receive FIFO (``rtl/mac/frame_fifo.sv``, on ``core_clk``) shows them to the core only once 15 data words with four bytes each (60 bytes) of the frame are stored, or its status word is. The FIFO keeps a shown pointer beside its write pointer. While a frame is not shown, the shown pointer stays at the frame's first data word, and the fifteenth full data word moves it to the write pointer, which it then follows. A status word of a frame that is shown is stored after its data. A status word of a frame that is not shown (a runt, or a frame whose data words ran out of room before the fifteenth) is stored in the place of the frame's first data word, which withdraws the data words, so the core sees the status word alone and a runt never takes a cell. A runt of 61 to 63 bytes stores 14 full data words and a partial fifteenth, which does not show the frame. Because the crossing FIFO lies before the receive FIFO, the shown pointer moves within one clock domain and can jump by fifteen words at once, and the status word of a minimum frame reaches the core as early as with no rule.

FIFO room
~~~~~~~~~

The same rule holds at both FIFOs. A data word is written only if the FIFO, as seen on its write side, held fewer than its depth less two words in the cycle before (14 of 16 for the crossing FIFO, 510 of 512 for the receive FIFO). The level grows by at most one word per cycle, so at least one place is always left for the status word. The compare is made a cycle early to keep it off the FIFO write path. A data word that finds no room sets ``overflow`` and every later data word of that frame is dropped, so the core sees a prefix of the frame and then its status word. A status word is written whenever the FIFO is not full.

The core side of the crossing FIFO takes a word in every cycle in which one is offered, and stores it in the receive FIFO or drops it under the rule above, ORing its own overflow flag into the status word. The crossing FIFO receives at most one word per receive cycle and is emptied at ``core_clk``, so it holds a few words at most and its own room rule is a guard only.

Owed frames
~~~~~~~~~~~

The parser stops reading while it waits for a lookup, and while the SRAM domain is held it waits for the whole hold, so the receive FIFO fills. A status word that then finds the FIFO full cannot be written, and its frame is owed. The core side counts owed frames in ``owed`` (32 bits, with the flag ``owing``) and, in every cycle in which ``owing`` is set and the FIFO has a free place, writes an owed status word with ``overflow`` set, length 0 and no data. The write port is free for it, because while ``owing`` is set every data word from the crossing FIFO is dropped and every status word adds to the count instead of being written. A newer frame therefore never passes an owed one, even where a place is free, and the core sees the frames in arrival order. The parser counts each owed word in ``RX_OVERFLOW`` as a frame without data, at most one per core cycle (Specification, section Event rates).

The count steps by one up or down through a single adder. It wraps modulo 2^32 like the counter it feeds, and a wrap to zero leaves ``owing`` set, so that state stands for 2^32 owed frames. ``held`` clears the count together with the FIFO, so a reset of the receive FIFO from either side loses the owed frames with the stored ones.

Pipeline
~~~~~~~~

Edges are ``rx_clock`` rising edges, counted from the falling edge at which the IDDRX1F samples the high nibble of the last FCS byte.

======  ==============================================================================
Edge    Step
======  ==============================================================================
1       IDDRX1F presents the last byte on ``rise`` and ``fall``
2       the byte enters the shift register and the CRC, and the last data byte enters the gatherer
3       RX_DV low is seen, and the partial word is written (or the status word if there is none)
4       the status word is written
======  ==============================================================================

The status word is therefore written 3.5 receive cycles after the last FCS bit is sampled, within the four cycles of the specification's latency table.

Resets
~~~~~~

The MAC logic is reset by ``rx_reset`` or by the crossing FIFO's write-side hold, and the receive FIFO by its read-side hold (``held``), so a reset from either side (``rx_reset``, ``core_reset``) clears the MAC and empties both FIFOs as a unit. The write-side hold ends three ``rx_clock`` edges after ``rx_reset`` falls (the FIFO's reset synchronizer), and the MAC runs from the next edge, the release edge. The core side sees ``held`` high and no word while the FIFO is held, and the first word after the release is the first word of a frame.

A frame whose SFD is sampled at the release edge or later is received normally, even when RX_DV rose and its preamble began while the MAC was held. A frame whose SFD came before the release edge is ignored until RX_DV falls, because the rest of its bytes cannot be told from a new preamble.

To tell the two cases apart, the MAC follows the burst on the wire while it is held. The flag ``preamble_so_far``, which no reset clears, is set in every cycle with RX_DV low and cleared by every byte that is not 0x55 without RX_ER. The MAC leaves reset in ``WAIT_IDLE``. If the flag is set there, it looks for a preamble or an SFD from that first cycle, as in ``IDLE``. Otherwise it waits for RX_DV low. The flag starts clear at configuration, so a burst under way then is ignored to its end.

Note that the flag keeps its value through a lost receive clock. When the clock returns, at least ten ``rx_clock`` edges pass before the release (the activity toggle, the core's monitor and the two reset synchronizers), and the flag follows those bytes. Only a frame whose data hold ten or more 0x55 bytes and then 0xD5 just where the clock returns could be taken for a new frame.

Transmit MAC
------------

Ports
~~~~~

===============  =========  ===========  ===================================================================
Port             Direction  Clock        Meaning
===============  =========  ===========  ===================================================================
``core_clock``   in                      ``core_clk``
``core_reset``   in         core_clock   core reset
``word_valid``   in         core_clock   a transmit word (``tx_word_t``) is offered
``word_ready``   out        core_clock   the word is taken at this edge
``word``         in         core_clock   the word
``held``         out        core_clock   the FIFO is held in reset, seen from the core side
``tx_clock``     in                      ``tx_clk``
``tx_reset``     in         tx_clock     transmit domain reset, asserted asynchronously
``rise[4:0]``    out        tx_clock     ODDRX1F D0: TXD[3:0] and TX_EN
``fall[4:0]``    out        tx_clock     ODDRX1F D1: TXD[7:4] and TX_EN (TX_ER is never asserted)
===============  =========  ===========  ===================================================================

Operation
~~~~~~~~~

The transmit FIFO's ``word_ready`` is a flip-flop (``READY_REGISTER`` of ``async_fifo``), set at an edge only while the FIFO has room for two more words, the word that may be written in the cycle before that edge and one more, so the egress reader's word logic starts from a register. The FIFO fills all 512 words under back-to-back writes and stops at 511 after an idle write cycle, more than the 381 words of the longest frame either way. The unit test of ``async_fifo`` runs both forms of the ready.

The MAC moves words from the FIFO into a 16-word staging buffer in distributed RAM, because the FIFO shows only its head word and the start rule needs a count. A frame starts when the staging buffer holds eight words (one row) or a word marked ``last``, and at least twelve idle cycles have passed since the previous FCS. The MAC then sends seven bytes 0x55 and 0xD5, the data bytes (``last_bytes`` + 1 of the last word), zero bytes up to 60 bytes, and the four FCS bytes, first byte in bits 7:0. If any word of the frame has ``corrupt`` set, the FCS is sent inverted bit for bit. ``rise`` and ``fall`` are registered in the MAC, and TXD is zero while TX_EN is low. ``tx_reset`` clears these two registers as soon as it is asserted, without a ``tx_clock`` edge. A PLL that loses lock stops ``tx_clk`` while the registers may hold part of a frame, and the first edge after the clock returns must send idle rather than that frame.

The start rule cannot underrun at line rate. The specification has the egress reader deliver a row (eight words) at least every 16 core cycles (178 ns) after a frame has started, while the wire takes 256 ns per row. At the start eight words are staged, which last 64 ns of preamble plus 256 ns of data. The next row is written within 178 ns and reaches the head register about 53 ns later (one core and three transmit cycles of crossing, one cycle into the stage and one into the head register), well before the 320 ns at which it is needed, and each further row gains 78 ns.

Cut frames
~~~~~~~~~~

=================================  ==========================================================================
Event in mid-frame                 Outcome
=================================  ==========================================================================
``tx_reset``                       TX_EN falls at the next edge, so the frame ends without a valid FCS
FIFO reset from the core side      the frame ends at once with four bytes of inverted FCS over the bytes sent
staging buffer empty (underrun)    as for a core reset, then the rest of that frame's words are dropped up to its ``last`` word
=================================  ==========================================================================

A frame that has reached its padding or its FCS when the core resets the FIFO is completed normally, because all of its data were already taken. After either reset the staging buffer is empty and the first word taken is the first word of a copy, because the egress unit resumes at the start of its next copy.

Pipeline
~~~~~~~~

From the edge at which the eighth word (or the last word) enters the staging buffer, the start is decided in the next cycle. The first preamble byte is registered as the line byte at the edge after that and on ``rise`` and ``fall`` one edge later, and the ODDRX1F drives it at the pin in the following cycle, four ``tx_clock`` cycles in all.

The staging buffer is read a cycle ahead into a head register, and the byte of each cycle is registered with its kind (data or pad, FCS byte, restart) before it enters the CRC. The CRC and the FCS byte select therefore start from flip-flops, and the LUT RAM output and the state decode are kept off them. Every byte leaves the pins one cycle later than it would without the line register, so preamble, gap, padding and FCS keep their timing. A cut frame still sends its first inverted FCS byte in the cycle after the cut, because ``corrupt`` is set at the edge that registers the cut.

Verification
------------

``make unit-mac`` builds ``tb/unit/mac/mac_tb.cpp`` against ``tb/unit/mac/mac_bench.sv`` (one receive and one transmit MAC) in Verilator and runs it with receive, core and transmit clocks of 8.001, 11.111 and 8.000 ns. You set the seed with ``MAC_SEED`` (1 by default). The testbench checks every receive FIFO word and every transmitted byte against its own frame model and prints ``N passed, N failed``.

The receive model applies the rule of the Operation section. A frame whose stored data words include 15 full words is expected with all of them and then its status word. Every other frame is expected as its status word alone, which includes the runts of 61 to 63 bytes. While the reader is stalled, the model counts the words held from an empty FIFO, so it knows which data word of each frame first finds no room and whether the frame keeps its prefix.

The testbench also checks when a frame is shown. The bench top brings the receive FIFO write port out (``push`` and ``write_data`` of ``receive_fifo``, as ``rx_store`` and ``rx_store_word``), and the testbench counts the full data words and the status words written since the last reset. A data word offered on ``word`` is checked once, against the writes made before that edge, and its frame must already have 15 full data words or its status word in the FIFO. The check runs in every phase.

========================================  ============================================================================
Phase                                     Checked
========================================  ============================================================================
directed receive frames                   60 to 68, 1,522, 1,523 and 3,000 bytes, no and long preamble, bad preamble, bad FCS, RX_ER at the first and last byte and in a 40-byte runt, a 61-byte runt with a bad FCS, runts of 0 to 5 and 8 bytes with a one-cycle gap, 14 runts and full frames alternating with no preamble and a one-cycle gap, false carrier, preamble-only bursts
random receive frames, slow reader        150 frames with random length, gap, preamble, RX_ER and FCS, reader ready 35 % of cycles
stalled reader                            three 1,400-byte frames: the first exact, the second a prefix of 160 words with ``overflow`` set, the third its status word alone
overflow after the fifteenth word         a fill to 495 words, then a 100-byte frame that keeps a prefix of 15 words and a 64-byte frame that stores none
overflow before the fifteenth word        a fill to 496 words, then frames of 100, 64, 30, 64 and 61 bytes with room for 14, 13, 12, 11 and 10 words, each expected as its status word alone
long hold                                 a fill to 511 words, then 323 bursts of 64, 2, 0, 1, 61, 1,522 and 1,600 bytes and bad preambles in turn. Three status words alone fill the FIFO (514 words with its two output registers), and each of the other 320 frames must come as one owed status word, in order, once the reader resumes
frames while owed words drain             a fill and 100 owed frames, then 60 runts of 2 bytes and 40 frames of 64 bytes from 50 receive cycles before the reader resumes. Each of these may come whole, as its status word alone with ``overflow`` set, or owed, but only in its place behind the owed words, and at least one must come owed and one whole
show rule                                 no data word is offered before 15 full data words or the status word of its frame are written
receive and core reset in mid-frame       the cut frame is lost whole, the next frame is exact
receive reset release                     with RX_DV low an SFD at the release edge, with a preamble across the release an SFD at the release edge and 5 cycles after it, each frame exact. A frame whose SFD came before the release, continued by 0x55 0x55 0x55 0xD5 after it, is ignored and the next frame is exact
random transmit frames                    160 frames of 1 to 1,518 bytes, padding, corrupt words, writer at the specified minimum rate, 12-byte gap, TXD zero when idle
underrun, transmit and core reset         a prefix of the frame, with an inverted FCS where the specification requires one, and exact frames afterwards
========================================  ============================================================================

The core reset of the transmit phases waits until the receive phases have finished, because it also empties the receive FIFO and would cut the stalled-reader frames.

Every seed below passed with the two hold phases. A frame counted as alone arrived as its status word only, owed frames are among the overflow frames, and an offered data word is counted once.

====  ==============  =====  ========  =====  ===================  ===============  =======  ======
Seed  Receive frames  Alone  Overflow  Owed   Data words offered   Transmit frames  Checks   Failed
====  ==============  =====  ========  =====  ===================  ===============  =======  ======
1     776             587    494       481    25,125               192              545,137  0
2     776             586    493       480    24,224               192              543,550  0
3     776             597    493       480    23,322               192              538,185  0
4     776             586    493       480    20,432               192              490,785  0
====  ==============  =====  ========  =====  ===================  ===============  =======  ======

Of the 100 frames sent as the owed words drain, 60 or 61 came owed and 38 or 39 whole on these seeds.

Each fault below was planted in a copy of the RTL and run with seed 1, and each made ``make unit-mac`` fail. The copies are not kept.

===================================================================  ======  =============================================================
Fault                                                                Failed  Caught by
===================================================================  ======  =============================================================
``SHOW_WORDS`` of 14 in ``mac_rx``                                   120     show rule (100 data words offered early), runts of 60 to 63 bytes
status word of a frame that is not shown stored after its data       56      every runt with data words, in all phases
partial fifteenth word shows the frame (``write_full`` ignored)      11      runts of 61 to 63 bytes
read side follows ``write_pointer`` instead of ``shown_pointer``     6,804   show rule (6,267 data words offered early), runts with data words
receive FIFO room compare at 509 words instead of 510                3       the 1,400-byte and 100-byte overflow frames, the alone count
runt flag set one byte late                                          9       64-byte frames
transmit gap of eleven bytes                                         1       gap check
head register reloaded only when empty, not on a pop                 189     transmit frames (underruns and wrong bytes)
pad bytes left out of the CRC in the line register                   53      transmit frames shorter than 60 bytes
MAC that waits for RX_DV low after every reset (the former rule)     3       the three frames whose SFD comes at or after the release edge
``preamble_so_far`` ignored, every burst joined after a reset        7       the frames after the resets in mid-frame, the frame after a frame whose SFD came before the release
no SFD looked for at the release edge                                3       SFD at the release edge, with RX_DV low and in a preamble
transmit FIFO ready from the next-pointer compare alone              1       transmit frame 4 (1,053 bytes for 893), then the ``sdp_ram`` assertion of a read and write of one address stopped the run
no owed count, a status word that finds the FIFO full is dropped     97      the 320 frames of the long hold, which never arrive, the frames of the drain phase, the owed, overflow and alone counts
a newer status word written ahead of the owed words at a free place  33      frames of the drain phase out of order
``owing`` cleared with two frames still owed                         4       the last frame of the long hold, the owed, overflow and alone counts
owed count of 8 bits                                                 4       the long hold, whose 320 frames give 64 owed words, and the same counts
===================================================================  ======  =============================================================

The model's own count of owed frames is checked as well. With the second fill of the long hold shortened to 300 bytes in a copy of the testbench, the model owes 314 frames and the run fails that check alone.

Resources and timing
--------------------

``make ooc-mac`` synthesizes each MAC alone with ``synth_ecp5 -nowidelut`` and places and routes it with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120`` on seeds 1 and 2 (``MAC_OOC_SEEDS``), each in its own folder under ``build/ooc/mac``. The I/O cells are not part of these runs.

The table gives ``mac_rx`` with the owed count and ``mac_tx`` with the transmit pin registers that start at zero. Fmax is given for seeds 1 and 2. The receive clock needs 166.7 MHz and the core clock 120 MHz to keep a third in hand over 125 and 90 MHz.

=========  =====  ===========  =====  =============  =====================  =====================
Unit       LUT4   Carry cells  FF     EBR (DP16KD)   Fmax, own clock        Fmax, core_clk
=========  =====  ===========  =====  =============  =====================  =====================
mac_rx     316    60           367    1              204.42, 177.09 MHz     177.75, 163.29 MHz
mac_tx     250    33           267    1              196.97, 196.85 MHz     299.40, 291.63 MHz
=========  =====  ===========  =====  =============  =====================  =====================

Before the owed count the same runs gave 261 LUT4, 44 carry cells and 334 FF for ``mac_rx``, with 186.32 and 209.25 MHz on ``rx_clock`` and 166.22 and 161.16 MHz on ``core_clock``. The count adds 55 LUT4, 16 carry cells and 33 FF, and in the whole design the eight MACs grow from 6,028 to 6,716 LUTs (``flow/units.py``). The receive side did not change, so its spread between the runs is placement. A first form of the count chose its step from the full compare of the receive FIFO, which put that compare in front of the 32-bit carry chain and gave 132.33 and 143.35 MHz on ``core_clock``. The step now comes from registers alone, and the compare reaches only the enable of the count.

On ``4728ccf``, before the receive reset release rule, the same runs gave 258 LUT4 and 333 FF for ``mac_rx`` (202.59 and 179.82 MHz on ``rx_clock``, 168.46 and 169.23 MHz on ``core_clock``) and 252 LUT4 for ``mac_tx`` (191.98 and 191.86 MHz on ``tx_clock``, 260.28 and 269.32 MHz on ``core_clock``). The release rule adds the preamble flag and 3 LUT4, and the spread on ``rx_clock`` between seeds is larger than the change.

Before that, the ``mac_tx`` figures were from the commands of ``make ooc-mac`` with ``--seed 1`` on ``c8c0e04``. Seed 2 gave 191.86 MHz on ``tx_clock`` and 269.32 MHz on ``core_clock``. Before the head and line registers (``2704200``, 347 LUT4, 27 carry cells, 220 FF) ``mac_tx`` reached 161.76 and 160.36 MHz on seeds 1 and 2, on the path from ``stage_read`` through the LUT RAM output, the byte select and ``crc_byte`` to ``crc`` (9 logic levels, 6.18 ns, 4.71 ns of it routing). With the head register alone (``f203001``) it reached 193.95 and 189.11 MHz. The registered ready costs ``core_clock`` margin only, because its two gray compares now sit in front of the flip-flop (300.48 and 315.06 MHz before).

The ``mac_rx`` figures are from the run of ``make ooc-mac`` on the commit that gave the receive FIFO end flag a signal of its own in ``mac_rx`` (``555a275``), with ``frame_fifo`` as the receive FIFO. Against the run on the commit that moved the receive FIFO onto ``core_clk`` (221 LUT4, 39 carry cells, 309 FF, 172.1 and 166.0 MHz), the show rule added 32 LUT4, 5 carry cells and 15 FF. ``mac_rx`` also uses 9 ``TRELLIS_DPR16X4`` for the crossing FIFO and ``mac_tx`` 9 for the staging buffer. Note that the receive and transmit domains run at 125 MHz, so the 120 MHz target leaves them less margin than the core. The first run of the receive MAC reached 124.0 MHz, below 125 MHz, on the length compare of the cut and on the FIFO room compare in front of the FIFO write. Both compares were moved a cycle earlier (flags for byte 64 and byte 1,522, and the registered room check above), which gave 151.0 MHz. The receive path left was the synchronized read pointer through the level subtraction of ``async_fifo`` to its write enable; the crossing FIFO now has 5-bit pointers.
