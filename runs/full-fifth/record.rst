Fifth place and route of the whole design
=========================================

The whole design now places, routes and packs on the frozen pinout. router1 finished every
static-placer run of this record in 24 to 28 minutes, and ``ecppack`` wrote each bitstream. Timing
is not closed. On the final netlist (M below) the core clock reaches 64.3 to 66.9 MHz against 90
and the SRAM clock 103.0 to 114.8 MHz against 150 on seeds 1 to 4, while every other clock meets
its target, hold passes and every clock-domain crossing is within its bound.

Every run used ``flow/synth.sh`` (yosys 0.69, ``synth_ecp5 -nowidelut``), nextpnr-ecp5 0.11.1 with
every clock constrained from ``constraints/router.lpf``, the regions and fixed block RAM sites of
``flow/floorplan.py``, no ``--lpf-allow-unconstrained``, and ``--timing-allow-fail`` so that the
route and bitstream are written although the core and SRAM clocks fail. That option makes these runs
unfit for sign-off. The runs of the tables below are ``flow/pnr.sh`` with ``TIMING_ALLOW_FAIL=1``,
which is what ``make pnr TIMING_ALLOW_FAIL=1 SEED=n`` runs. That target, run on ``b8ce0a5``,
repeated seed 1 of the static placer from synthesis to bitstream with the same figures in 37 min
54 s beside four other runs, and then failed as it must on the core and SRAM clocks.

=======  ==========================================================================================
Netlist  RTL
=======  ==========================================================================================
L        ``451d04e``: rows written a quarter at a time through four write ports, the runt rule in
         the receive FIFO
M        ``89b51de``: L with the egress flush of every copy queued before a link drop, and the cell
         buffer's quarter multiplexer written per port (proved equal to the per-bit form)
=======  ==========================================================================================

``250cd30`` has the RTL of ``89b51de``.

What changed
------------

The fourth record ran router2 only, because router1 had been stopped on every earlier netlist with
tens of thousands of arcs left, after 30 minutes on netlist A and 34 minutes on netlist E. On
netlist L and its seed 1 placement, router2 again stalled above 6,000 overused wires, while router1
routed the same placement in 17.6 minutes (a routing-only run from the placed netlist, whose
derived clock constraints were lost, so its timing is not used here). The whole flow was then run
again with router1 in one nextpnr call, where it finished on every seed.

The router2 runs of netlist L started from placement-only runs (static placer, two threads) and
were routed from the placed netlist, so their timing weights came from the same lost constraints.
The heap placement had ``--placer-heap-beta 0.7``, which gave the same placement as 0.8. Every
router2 run was stopped at its last iteration. Overused wires by iteration (alternate weights),
against netlist K of the fourth record, with the iteration of the lowest and of the last count in
brackets:

===================================  ======  ======  ======  =======  =======  =======  ========  ===========  ===========
Run                                  iter 1  iter 3  iter 5  iter 10  iter 20  iter 50  iter 100       lowest         last
===================================  ======  ======  ======  =======  =======  =======  ========  ===========  ===========
K, seed 1 (fourth record)            54,171  35,403  27,275   19,466   15,129   11,992             9,458 (99)  10,352 (116)
L, seed 1                            52,587  32,466  24,734   17,890   13,496    8,912     7,436  6,164 (140)   6,176 (159)
L, seed 1, net margin 8 tiles        53,207  32,641  24,413   17,673   13,367    9,210     6,897  6,011 (132)   6,072 (139)
L, seed 2, net margin 8 tiles        53,162  32,509  24,650   17,522   13,314    9,492            7,041 (96)    7,089 (97)
L, seed 3, net margin 8 tiles        52,475  32,292  24,701   16,657   12,269    9,172            7,937 (77)    7,937 (77)
L, seed 1, heap placer               53,750  34,890  26,884   19,585   15,417                    13,525 (37)   13,525 (37)
===================================  ======  ======  ======  =======  =======  =======  ========  ===========  ===========

The net margin is router2's ``bbMargin`` (3 tiles by default), raised in the placed netlist's
settings to let nets detour around the hot rows. It changed little. The quarter write ports lowered
the overuse against K by 3 % at the first iteration, 11 % at the twentieth and 26 % at the fiftieth.
After 109 iterations of L on seed 1, ``flow/heat_by_unit.py`` put 17 % of the heat on the parsers,
16 % on the egress readers, 11 % on the leg lanes, 10 % on the compaction and 9 % on the admission.
By place, the heat lies along block RAM row 46 (the parsers and the buffer's write multiplexers),
along row 70 (the egress readers and the admission) and at the top edge (the compaction).

Timing after routing
--------------------

Fmax of netlist M (MHz), static placer:

==============  ======  ======  ======  ======  ======
Clock           Target  Seed 1  Seed 2  Seed 3  Seed 4
==============  ======  ======  ======  ======  ======
core_clock        90.0    66.3    65.6    64.3    66.9
sram_clock       150.0   114.8   103.0   110.5   108.2
tx_clock         125.0   130.0   130.7   128.8   128.4
host_clk          50.0   110.5   113.8   109.2   106.0
rgmii_rxc[0]     125.0   155.2   146.5   145.9   155.0
rgmii_rxc[1]     125.0   155.0   159.7   145.5   164.6
rgmii_rxc[2]     125.0   133.1   137.1   143.4   142.0
rgmii_rxc[3]     125.0   141.4   150.1   140.1   139.2
rgmii_rxc[4]     125.0   138.7   138.2   131.9   143.8
rgmii_rxc[5]     125.0   147.8   158.1   145.6   159.9
rgmii_rxc[6]     125.0   157.4   151.9   149.3   160.2
rgmii_rxc[7]     125.0   159.0   153.4   154.4   158.8
==============  ======  ======  ======  ======  ======

Fmax of netlist M (MHz), heap placer (``PLACER=heap``), seeds 1 to 4:

==============  ======  ======  ======  ======  ======
Clock           Target  Seed 1  Seed 2  Seed 3  Seed 4
==============  ======  ======  ======  ======  ======
core_clock        90.0    72.0    72.2    71.2    73.0
sram_clock       150.0   118.6   114.7   118.0   115.0
tx_clock         125.0   132.8   129.1   133.1   136.2
host_clk          50.0   137.4   133.8   134.4   126.8
rgmii_rxc[0]     125.0   148.3   159.4   140.3   153.7
rgmii_rxc[1]     125.0   149.5   145.8   139.8   148.4
rgmii_rxc[2]     125.0   127.1   127.8   135.9   131.1
rgmii_rxc[3]     125.0   138.1   143.3   133.4   136.6
rgmii_rxc[4]     125.0   153.9   153.6   151.4   150.3
rgmii_rxc[5]     125.0   153.9   162.5   164.8   142.3
rgmii_rxc[6]     125.0   147.2   154.4   158.3   159.6
rgmii_rxc[7]     125.0   157.8   154.6   147.2   139.0
==============  ======  ======  ======  ======  ======

The heap placer, which stopped on the first record's netlist unless its cell placement time-out
was lifted, placed M with its default settings on every seed. It gains about 6 MHz on the core
clock and 6 MHz on the SRAM clock, but router1 takes about twice as long on its placements: the
runs took 51 to 66 minutes in all against 25 to 28 for the static placer. Hold (0.317 ns) and crossings passed on all four. ``make pnr`` keeps the
static placer for its shorter run. On netlist L the heap placer gave core 72.4 MHz and SRAM
115.9 MHz on seed 1.

Netlist L with the static placer gave core 58.7 to 66.0 MHz, SRAM 104.8 to 108.1 MHz and transmit
122.5 to 129.6 MHz on seeds 1 to 4, so the transmit clock failed on seed 2. Hold and crossings were
checked on seed 1 of L only (passing).

``flow/hold.py`` passed on all four static runs of M, worst slack 0.317 ns (a buffer EBR address
pin and FIFO address pins). ``flow/crossings.py`` found 274 synchronizer inputs and passed on all
four. It first stopped on the SRAM domain's reset state, synchronized into the host domain for
``STATUS.sram_ready``, which the crossing table of the clock plan did not list. That row now has the
19.0 ns bound of the other host status bits (worst routed delay 0.91 ns on seed 1). Every clock is
on the global network, and no flop marked for an I/O cell was left in a slice.

Worst paths
-----------

``flow/paths.py`` on seed 1 of M (static placer):

::

  core_clock -> core_clock: 15.09 ns, routing 12.71 ns, 11 logic levels
    from core.readers.ports[2].reader.release_valid at (37, 78)
    to   core.refcount.request_arbiter.above_last at (88, 68)
    longest hop 2.18 ns, (84, 64) to (50, 73), net core.lookup.abort_ready

  sram_clock -> sram_clock: 8.71 ns, routing 6.59 ns, 9 logic levels
    from sram_pins.data_pins.pin_cell[5].buffer$IOL at (11, 0)
    to   core.lookup.engine.decoded_corrected at (74, 2)
    longest hop 3.13 ns, (11, 0) to (70, 3), net sram_read_data[5]

  tx_clock -> tx_clock: 7.69 ns, routing 5.86 ns, 8 logic levels
    from core.port_path[2].transmit.stage_read at (3, 64)
    to   core.port_path[2].transmit.crc at (6, 72)

The core clock fails on one family of paths. The refcount manager's request arbiter takes releases
from the eight egress readers and aborts from the eight parsers and the lookup in the cycle in which
they are offered, and the ready that goes back to the parsers and the lookup feeds their next
request and the arbiter's own round-robin state in the same cycle. On all four seeds of M the worst
path runs from a reader's ``release_valid`` through the arbiter and an ``abort_ready`` back to the
arbiter's ``above_last`` (11 logic levels, 12.6 to 13.2 ns of routing in 15.0 to 15.5 ns). On seeds
2 to 4 of L and on its heap placement the same path runs on into a parser's ``allocated`` and
header registers (12 logic levels). The readers sit near row 78, the parsers near row 35 and the
arbiter between them, so routing is more than four fifths of the delay. A registered request in
front of the arbiter would cut the path at the cost of one cycle per release and abort. On the heap
placements of M the worst core paths are 13.7 to 14.1 ns: from one egress reader's
``row_valid`` to another reader's ``link_cell`` through the buffer's read requests (seeds 1 and 4,
13 logic levels), from one parser's ``port_enable`` to another parser's ``source`` (seed 2), and
from a parser through its ``abort_ready`` back into its own header registers (seed 3, 14.1 ns).

The SRAM clock fails on the read data check: the word is captured in the I/O cells along the top
edge (columns 6 to 116) and goes through the SECDED decode to ``decoded_corrected`` in the same
cycle, with 3.1 ns of it in one hop from a pin at the left end to the decoder in the middle. A
fabric register after the I/O cell, or the decode split over two cycles, would remove that hop from
the decode path.

Utilization
-----------

Netlist M after packing (seed 1) and by unit from ``flow/units.py``:

::

  Total LUT4s:     56200/83640    67%
      logic LUTs:  44326/83640    52%
      carry LUTs:   9540/83640    11%
        RAM LUTs:   1556/10455    14%
  TRELLIS_COMB:    60126/83640    72%
  TRELLIS_FF:      42523/83640    51%
  DP16KD:            190/  208    91%

======================================================  ======  ======  ======  ===  =====
Unit                                                      LUTs   Table     FFs  EBR  Table
======================================================  ======  ======  ======  ===  =====
Gigabit MAC with FIFOs and counters                      6,515  16,000   4,347   16     16
Ingress parser and key builder                           5,826   7,200   3,464    0      0
Group lookup and SRAM controller                         2,786   3,500   3,092    4      4
Leg evaluator lane with banked state                    10,153   8,800   7,968   32     32
Prefix-sum compaction and copy scheduler                 9,672   2,500   6,078    8      0
Cell buffer, 256-bit with SECDED, and refcount manager   4,730   3,000   3,677   96     84
Egress queue and rewrite                                 8,825   8,800   9,311   25      8
Host port, per-leg statistics, PHY management            6,724   2,200   4,499    9      4
I/O ring, clocks and glue                                  191       -     271    0      -
Total                                                   55,422  52,000  42,707  190    148
======================================================  ======  ======  ======  ===  =====

Against netlist K of the fourth record, the parsers lost 1,069 LUTs and 3,040 flip-flops with their
256-bit row registers, and the design 616 LUTs and 2,783 flip-flops in all.

Not run
-------

router2 was not run on netlist M. No gate-level simulation of the routed netlist was run, and hold
is checked on nextpnr's SDF, whose clock network has zero delay. No run was made without
``--timing-allow-fail``, because the core and SRAM clocks fail on every seed.

Placement picture
-----------------

``placement.png`` shows netlist M on seed 1 (static placer) after routing, one dot per tile,
coloured by the second level of the hierarchy: the dispatch across the top and middle rows, the
egress readers in the lower half, the buffer around block RAM rows 46 and 70, and the port paths at
the left and right edges.
