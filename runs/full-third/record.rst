Third place and route of the whole design
=========================================

Three netlists were placed on the frozen pinout with every clock constrained from
``constraints/router.lpf``, by ``flow/synth.sh`` (yosys 0.69, ``synth_ecp5 -nowidelut``) and
nextpnr-ecp5 0.11.1 with ``--placer static`` and the regions of ``flow/floorplan.py``, without
``--lpf-allow-unconstrained`` or ``--timing-allow-fail``. Netlist E is the RTL of ``e4731f4``, the
last netlist of the second record. Netlist F is the RTL of ``54755a4``, in which the cell buffer
clears its unread banks in the EBR read port. Netlist G is the RTL of ``e777c21``, in which the
compaction selects each group in two registered levels. All three were placed with every block RAM
fixed on a site from ``constraints/ebr_sites.csv`` (``885cbb4``), and netlist E also without. No run finished routing, so there is again
no routed Fmax, worst path, hold or crossing figure and no bitstream of the whole design. The
figures below are nextpnr's placement lines, its timing estimates after placement and router2's
overuse counts.

Cause found: the block RAM snap
-------------------------------

The static placer spreads logic and block RAMs together and snaps the block RAMs to their four
rows once their overlap is below 15 %. It then legalizes the logic as soon as the logic overlap is
below 10 %, which on this design came one iteration later, so the logic was never spread again
around the snapped block RAMs. The placement lines of netlist E on seed 1 with free block RAMs:

::

  Info: HPWL after legalise: 776975.875000 (delta: 313078.093750)     block RAMs snapped
  Info: HPWL after legalise: 1026901.000000 (delta: 249581.000000)    logic legalized
  Info:   at iteration #38: temp = 0.000000, timing cost = 3152, wirelen = 858021

The global placement had 464,000 before the snap. In the previous record, the EBR outputs of the
lanes ran about 100 tiles to their logic on average, and the cell buffer's bank output flops spread
up to 40 rows from their EBRs.

Fix: ``flow/ebr_sites.py`` writes a site for every block RAM from a placed netlist. The cell
buffer's EBRs go to their slice region in bank order, so that each group of four banks fills one
group of four sites. Every other EBR goes to the free site nearest to the cells it connects to.
``flow/floorplan.py`` binds every EBR to its site before placement, so the global placer spreads
the logic around block RAMs that do not move. The committed table was made from the placement of
netlist E (seed 1) with a first table made from the second record's placement of ``d4a70b8``. A
second pass over the placement of netlist F moved 23 of the 102 non-buffer EBRs and cut their
weighted distance by 3 %, so the table was not changed again. ``make ebr-sites`` was run once on
netlist F from a clean build folder (synthesis and a placement with free block RAMs, 22 minutes):
it wrote a table with a weighted distance of 189,450 against 249,813 as placed, which was not
kept. Dropping a line from the table stopped nextpnr with "floorplan: block RAMs without a site ['core.refcount.link_memory.0.2']" and
exit code 125.

Cause found: the bank output registers
--------------------------------------

With fixed block RAMs the largest share of the estimated wire of netlist E was still the cell
buffer's read side: the nets into and out of the 3,168 bank output flops between each EBR and the
first OR level took 172,599 of the 365,631 tile lengths that ``flow/wire_by_unit.py`` estimates for
the buffer's nets (seed 1). Netlist F holds the read port of every bank that is not read in synchronous reset (``RSTB``), so
the EBR outputs are zero and the OR reads them directly. The flops and one cycle of read latency
are gone: 46,985 flops instead of 50,250, and the buffer's nets come to 200,608 tile lengths.
Legalizing the logic now adds 16 % to the global placement instead of 46 %. The unit still meets
120 MHz out of context (128.02 MHz on seed 1, 138.60 MHz on seed 2).

Placement
---------

Half-perimeter wirelength from nextpnr's placement lines (SA refinement, final iteration):

==============================================  ==================  =================  ==========
Run                                             before legalizing   after legalizing        final
==============================================  ==================  =================  ==========
E, seed 1, free block RAMs                                 463,898          1,026,901     858,021
E, seed 1, fixed block RAMs                                490,744            716,946     657,738
E, seed 1, fixed, ``--no-tmdriv``                          475,652            748,316     698,725
F, seed 1, fixed                                           477,783            554,453     508,533
F, seed 2, fixed                                           477,469            551,222     505,854
F, seed 3, fixed                                           478,244            552,671     510,280
F without ``-nowidelut``, seed 1, fixed                    479,235            580,290     528,963
G, seed 1, fixed                                           476,361            560,058     514,288
G, seed 2, fixed                                           476,600            561,081     514,626
==============================================  ==================  =================  ==========

"Before legalizing" is the global placement before the block RAM snap (free block RAMs) or before
the logic is legalized (fixed block RAMs).

A run of netlist F with a region of 21 by 9 tiles for each parser stopped in the placer with
"Unable to find legal placement for all cells, design is probably at utilisation limit". The
static placer applies regions only when it legalizes, so those 13,946 cells all had to move at
once.

Timing estimates after placement (MHz):

==============================  ======  ======  ======  ===========  ======
Run                               core    SRAM      tx      receive    host
==============================  ======  ======  ======  ===========  ======
Target                            90.0   150.0   125.0        125.0    50.0
E, seed 1, free block RAMs        46.2    98.8    76.1  112.9-148.7    73.2
E, seed 1, fixed                  37.5    91.7    79.1  124.4-177.9    92.4
F, seed 1, fixed                  50.8   105.9   106.9  121.6-156.4    90.0
F, seed 2, fixed                  49.9    97.0   104.8  131.7-165.5    91.0
F, seed 3, fixed                  50.3    97.0   108.3  126.3-165.5    93.1
G, seed 1, fixed                  51.5   106.0   104.1  123.0-174.0    97.1
G, seed 2, fixed                  52.7    97.6   100.2  114.0-176.3    96.9
==============================  ======  ======  ======  ===========  ======

Utilization of netlist F after packing (seed 1), and by unit from ``flow/units.py``:

::

  Total LUT4s:     56473/83640    67%
      logic LUTs:  44919/83640    53%
      carry LUTs:   9364/83640    11%
        RAM LUTs:   1460/10455    13%
  TRELLIS_COMB:    60355/83640    72%
  TRELLIS_FF:      46801/83640    55%
  DP16KD:            190/  208    91%

======================================================  ======  ======  ======  ===  =====
Unit                                                      LUTs   Table     FFs  EBR  Table
======================================================  ======  ======  ======  ===  =====
Gigabit MAC with FIFOs and counters                      6,126  16,000   4,225   16     16
Ingress parser and key builder                           7,474   7,200   6,472    0      0
Group lookup and SRAM controller                         2,207   3,500   3,092    4      4
Leg evaluator lane with banked state                    10,139   8,800   7,968   32     32
Prefix-sum compaction and copy scheduler                 9,804   2,500   5,663    8      0
Cell buffer, 256-bit with SECDED, and refcount manager   4,663   3,000   5,695   96     84
Egress queue and rewrite                                 8,806   8,800   9,303   25      8
Host port, per-leg statistics, PHY management            6,305   2,200   4,294    9      4
I/O ring, clocks and glue                                  219       -     273    0      -
Total                                                   55,743  52,000  46,985  190    148
======================================================  ======  ======  ======  ===  =====

Every run put all twelve clocks on the global network, as in the second record.

Routing
-------

router2 with the alternate weights, overused wires by iteration (the iteration of the lowest and of
the last count in brackets). The second record's lowest count was 44,178.

=================================================  =======  ======  ======  ============  ============
Run                                                 iter 1  iter 3  iter 5        lowest          last
=================================================  =======  ======  ======  ============  ============
E, seed 1, fixed                                    60,699  44,571  37,360   24,985 (30)   25,399 (31)
E, seed 1, fixed, ``--no-tmdriv``                   63,851  45,563  39,959   30,260 (25)   30,260 (25)
F, seed 1, fixed                                    56,937  39,344  31,897   17,404 (57)   17,456 (73)
F, seed 2, fixed                                    56,775  38,805  31,826   17,533 (72)   17,831 (74)
F, seed 1, fixed, ``--no-tmdriv``                   57,796  38,191  31,966   20,412 (35)   20,733 (45)
F without ``-nowidelut``, seed 1, fixed             59,839  42,331  34,860   29,205 (9)    29,205 (9)
G, seed 1, fixed                                    55,990  38,397  30,814   16,867 (48)   16,867 (48)
G, seed 2, fixed                                    56,464  38,558  30,836   17,481 (48)   17,481 (48)
=================================================  =======  ======  ======  ============  ============

router1 on netlist E (seed 1, fixed, ``--no-tmdriv``) went from 280,059 arcs to 131,000 left in
1,100 s and to 104,000 left after 2,050 s, and was stopped.

The alternate weights keep the weight of present congestion constant (``currCongWeightMult`` 0),
so only the history cost grows. Three reroutes of the placement of F on seed 1 let it grow by
0.5, 1.0 and 2.0 per iteration (set in the placed netlist's settings). They fell faster at first
and then stalled at the same level:

=====================================  =======  ======  ======  ============
Reroute of F, seed 1                    iter 1  iter 3  iter 5        lowest
=====================================  =======  ======  ======  ============
weight growth 0 (the same as above)     56,490  39,494  31,618   23,339 (13)
weight growth 0.5                       56,579  35,834  27,658   18,876 (14)
weight growth 1.0                       56,579  33,208  24,831   20,312 (12)
weight growth 2.0                       56,579  30,069  22,479   20,842 (8)
=====================================  =======  ======  ======  ============

Placed and routed in one run with a growth of 1.0, seeds 2 and 3 of netlist F stalled at 19,451
(iteration 12) and 19,343 (iteration 11) and were stopped at iterations 15 and 16.

Where the overuse stays
-----------------------

After 51 iterations of F on seed 1, router2's heat map by coordinate puts 12 % of the overuse on
the prefix-sum compaction (columns 18 to 48, rows 0 to 12), whose crossbar of 32 legs into eight
slots sits in 360 tiles at the top edge, and 39 % in the middle of the die (columns 48 to
108, rows 30 to 60), where the eight parsers, the buffer's holding registers and write multiplexer
and the lookup issue stage meet. The heat map by net, summed by unit, after 40 iterations:

=================================  ==========
Unit                                 share
=================================  ==========
Ingress parsers                         19 %
Prefix-sum compaction                   13 %
Egress readers                           8 %
Admission and charges                    8 %
Leg lanes                                6 %
Cell buffer, all nets                   19 %
=================================  ==========

By wire type the remaining overuse is spread over the two- and six-tile wires and the tile-internal
wires (``NONE``, 8,973 of 25,915 overused at iteration 9 on seed 1), which points to pin access in
full tiles as much as to long wires. The static placer aims at 70 % utilization, and the design
fills 72.16 % of the logic cells, so the placer inserts no spacers among them.

The compaction hot spot
-----------------------

Netlist G selects each group in two registered levels: each block of eight legs picks its survivor
for every slot, and the four blocks are ORed a cycle later. In router2's heat map at iteration 17
on seed 1 the congestion around the compaction (columns 12 to 54, rows 0 to 14) fell from 6,219 to
3,327, while the total stayed at about 42,400, because the middle of the die took the rest. The
overuse came down faster (18,957 against 19,677 at iteration 26 on seed 1, 18,813 against 19,524 on
seed 2) and was still falling by about a hundred wires per iteration when the runs were stopped at
iteration 48, at 16,867 and 17,481. The extra stage adds one cycle to the dispatch (1,432 ns
to the idle port) and 416 flip-flops (47,401 in all).

Findings
--------

Fixing the block RAMs and clearing the unread banks in the EBRs cut the placed wirelength on seed
1 by 41 % (858,021 to 508,533) and the lowest overuse from 44,178 to 17,404 wires, and the two-level
compaction select of netlist G brought it to 16,867, but routing still does not converge. What
remains is spread over the whole die, with most of it in the middle, where the parsers meet the
buffer's write port, and at the admission next to the readers. Router and placer settings alone
(timing weights, present-congestion growth, wide LUTs, seeds) all stalled between 17,400 and 30,000
overused wires. The next netlist should shrink the compaction and admission towards the
requirements' table (they are about 7,200 LUTs over it) and give the parsers a narrow path into
the buffer, so that the 256-bit rows are assembled next to the write multiplexer rather than in
each parser.

Placement picture
-----------------

``placement.png`` shows netlist F on seed 1 after placement, one dot per tile, coloured by the
second level of the hierarchy: fan-out and dispatch blue across the top band, egress readers
orange at the lower left, the host port green at the right, the cell buffer red along rows 46 and
70, the lookup purple along the top edge, and each port's MAC and parser in a colour of its own.
