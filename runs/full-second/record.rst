Second place and route of the whole design
==========================================

Three netlists were placed on the frozen pinout with every clock constrained from
``constraints/router.lpf``, by ``flow/synth.sh`` (yosys 0.69, ``synth_ecp5 -nowidelut``) and
nextpnr-ecp5 0.11.1 with ``--placer static``, without ``--lpf-allow-unconstrained`` or
``--timing-allow-fail``. Netlist A is the RTL of commit ``312bc6e`` (every clock on the global
network), B that of ``41717f3`` (own reset and control flops per unit) and C that of ``d4a70b8``
(cell buffer in 36-bit slices). The regions are those of ``flow/floorplan.py``: the MAC and SRAM
regions of ``41717f3``, and the slice regions of ``d4a70b8``, which the B runs matched to that
netlist's block RAM names (``banks[k].memory.0.j``). No run finished routing, so there is no
routed Fmax, worst path, hold or crossing figure and no bitstream of the whole design. The figures
below are nextpnr's placement estimates and router2's congestion counts.

Utilization
-----------

Netlist C, from ``flow/units.py`` and from nextpnr after packing (seed 1).

::

  Total LUT4s:     56,580/83,640    67%
  TRELLIS_COMB:    60,462/83,640    72%
  TRELLIS_FF:      50,066/83,640    59%
  DP16KD:             190/   208    91%

======================================================  ======  ======  ======  ===  =====
Unit                                                      LUTs   Table     FFs  EBR  Table
======================================================  ======  ======  ======  ===  =====
Gigabit MAC with FIFOs and counters                      6,164  16,000   4,225   16     16
Ingress parser and key builder                           7,131   7,200   6,472    0      0
Group lookup and SRAM controller                         2,128   3,500   3,092    4      4
Leg evaluator lane with banked state                    10,165   8,800   7,968   32     32
Prefix-sum compaction and copy scheduler                 9,807   2,500   5,664    8      0
Cell buffer, 256-bit with SECDED, and refcount manager   4,764   3,000   8,960   96     84
Egress queue and rewrite                                 8,789   8,800   9,303   25      8
Host port, per-leg statistics, PHY management            6,687   2,200   4,294    9      4
I/O ring, clocks and glue                                  215       -     272    0      -
Total                                                   55,850  52,000  50,250  190    148
======================================================  ======  ======  ======  ===  =====

Clocks on the global network
----------------------------

The first run routed ``core_clock`` and ``tx_clock`` in general routing on all three seeds: its
logs name ten clocks in their global routing lines. nextpnr-ecp5 gives a clock that drives a
block RAM clock pin only global channels 0 to 7, takes the lowest free channel for each clock in
turn, and skips a clock that finds none of its channels free without a warning. Ten clocks
clocked block RAM and the eight receive clocks came first. A twelve-clock probe design confirmed
the rule and that nextpnr visits its own DCCAs before those of the netlist.

The receive FIFO now crosses into the core through 16 words of LUT RAM and keeps its 512 x 36
block RAM on ``core_clk``, and the DCCAs of the receive, host and SRAM clocks are in the netlist.
Every run below put all twelve clocks on the global network, ``core_clock`` and ``tx_clock`` on
channels 0 and 1:

::

  Info:     routing clock net $glbnet$tx_clock using global 0
  Info:     routing clock net $glbnet$core_clock using global 1
  Info:     routing clock net sram_clock using global 2
  Info:     routing clock net rx_clock[7] using global 3
  ...
  Info:     routing clock net host_clock using global 11

``flow/report.py`` now fails a log that does not name every clock in such a line.

Placement estimates (MHz)
-------------------------

===============================  =========  ==========  =========  ===========  =========
Run                                   core        SRAM         tx      receive       host
===============================  =========  ==========  =========  ===========  =========
Target                                90.0       150.0      125.0        125.0       50.0
First run, seeds 1, 2, 3         41.1-52.2  96.1-102.9  72.0-72.4   65.3-133.2  75.0-84.5
A, seed 1                             54.5        97.3       49.2   76.5-124.6       81.0
A, seed 2                             51.8       107.5       64.1   70.4-114.0       76.8
A, seed 3                             36.4        97.3       72.7   75.1-119.9       86.1
A, seed 1, MAC and SRAM regions       47.5        93.8       58.7  117.2-156.5      145.3
A, heap placer, density 0.75          36.0        63.0       60.2  122.5-137.3      130.9
B, seed 2, MAC and SRAM regions       46.2        89.5       84.5   93.9-129.4       96.4
B, seed 1, all regions                52.3        84.5       81.9  116.3-166.1      122.8
B, seed 2, all regions                49.4       101.4       78.7  126.3-147.3       84.7
C, seed 1, all regions                45.4       105.2       73.7  121.7-153.5       76.3
C, seed 2, all regions                40.4       109.6       83.6  124.6-160.5       67.1
===============================  =========  ==========  =========  ===========  =========

On the static placer the slowest receive clock was estimated at 65 to 77 MHz without the MAC
regions (six placements) and at 94 to 126 MHz with them (six placements). The transmit clock went
from 49 to 73 MHz on netlist A to 74 to 85 MHz on B and C, whose transmit MACs have reset and hold
synchronizers of their own. The core clock stays at 36 to 55 MHz on every placement.

Routing
-------

router1 routed 272,000 arcs of netlist A until about 200,000 were left after 30 minutes, and then
took 240 s per 1,000 arcs. With its default weights router2 reduced the overuse for four or five
iterations and then held it or let it rise. With the alternate weights it fell further, by a few
hundred wires per iteration of about four minutes, to 44,000 to 66,000, and then flattened as well.
Overused wires by iteration (the iteration of the lowest and of the last count in brackets):

===============================================  =======  ======  ======  ===========  ===========
Run (router2)                                     iter 1  iter 3  iter 5       lowest         last
===============================================  =======  ======  ======  ===========  ===========
A, seed 3, default weights                       113,359  68,227  66,818   65,092 (4)   69,619 (6)
A, seed 1, MAC and SRAM regions                  116,382  72,083  70,574   68,931 (4)   73,701 (6)
A, heap placer, density 0.75                     113,206  70,177  68,005   67,241 (4)   68,005 (5)
B, seed 2, MAC and SRAM regions                  118,251  70,762  66,085   65,767 (4)   73,099 (7)
B, seed 1, all regions                           113,698  62,674  55,118   55,118 (5)   57,627 (7)
B, seed 2, all regions                           117,595  67,637  62,583   62,583 (5)   67,500 (7)
B, seed 1, all regions, no timing weights        114,213  59,739  52,476   52,476 (5)   57,078 (7)
B, seed 1, all regions, alternate weights         69,305  59,930  55,317  46,350 (22)  46,534 (25)
B, seed 1, alternate weights, no timing weights   66,823  55,063  50,493  44,178 (15)  44,665 (17)
B, seed 2, all regions, alternate weights         72,645  65,676  60,997  55,024 (13)  55,161 (16)
C, seed 1, all regions, alternate weights         75,662  70,973  67,443   65,817 (7)   65,817 (7)
C, seed 2, all regions, alternate weights         72,053  63,387  59,460  54,990 (10)  54,990 (10)
===============================================  =======  ======  ======  ===========  ===========

The overuse is spread over the whole die, mostly on the two- and six-tile wires (``H02``,
``V02``, ``H06``, ``V06``), and by the sixth iteration it gathers around block RAM rows 70 and 82
between columns 40 and 90, where the cell buffer's read side meets the egress readers. router2's
heat map by net, summed by unit, after the first and the sixth iteration (netlist B, seed 1, all
regions, default weights):

======================================  =======  =======  ======
Unit                                     iter 1   iter 6    LUTs
======================================  =======  =======  ======
Fan-out (lanes, compaction, admission)   89,421   22,406  19,940
Cell buffer                              60,203   26,518   3,606
Egress readers                           47,413   16,566   8,429
Ingress parsers                          35,791   20,935   7,102
Host port                                23,119    5,186   6,679
Lookup                                   14,096    4,248   2,137
Transmit and receive MACs                25,098    5,291   5,961
All nets                                333,164  119,360  55,709
======================================  =======  =======  ======

In netlist A the merged control nets of the lanes (``sweeping``, ``record_pending``, a counter
stage) and ``core_reset`` were the four highest-scoring nets after the first iteration (1,455 to
1,818 each). In netlist B ``core_reset`` ranks 490th with 45 and the lanes' copies score 30 or
less; the highest single nets are the constant-zero net and the eight one-hot select nets of the
cell buffer's write multiplexer (430 to 470 each). The buffer slice regions cut the cell buffer's
score after the first iteration from 72,475 to 60,203 and that of the 288-bit response bus from
6,326 to 2,815. Netlist C, which registers the select and the bank controls once per slice, did
not lower the overuse of its first iterations against netlist B.

router2 scales each arc's congestion cost by one minus the square of its criticality, so arcs of
paths that fail by a factor of two barely see congestion. Routing a placement without timing
weights (``timing_driven`` off in the placed netlist's settings, the constraints unchanged)
lowered the overuse a little faster at first but reached the same floor. The alternate weights
(``--router2-alt-weights``) went lowest, and lowest of all without timing weights, so ``make pnr``
now uses them. Their lowest count was still 44,178 overused wires.

Findings
--------

The design does not fit nextpnr's routing on this device as it stands. The congestion is broad,
and after the clock fix, the flop copies, the floorplan and the sliced buffer the largest shares
belong to the networks that meet at the cell buffer: the eight 256-bit rows from the parsers into
its holding registers and write multiplexer, and the 288-bit response bus to the eight readers.
The block RAM rows are 91 % full, and the rows at 70 and 82 lie twelve tiles apart. The units are
also larger than the requirements' table: compaction and admission by 7,300 LUTs and the host port
by 4,500, mostly its counter folding (about 5,000 LUTs).

The next netlist should bring the host counters and the admission to the table's size, spread the
block RAM users over the four rows by floorplan (the buffer slices away from the readers' queues
and the lanes' records), and place the parsers and readers around the buffer slices. Whether a
route converges cannot be known before those are in.

Floorplan check
---------------

``flow/floorplan.py`` stops nextpnr if a region of the whole design is empty or a buffer slice
does not hold eleven block RAMs. Changing its cell pattern to a name that does not exist stopped
the run with "floorplan: regions empty" and exit code 125.

Placement
---------

``placement.png`` shows netlist C on seed 1 with all regions after placement, one dot per tile,
coloured by unit: fan-out and dispatch blue across the top, egress readers orange at the lower
left, the cell buffer green along rows 46 and 70, the host port red at the right, the lookup purple
along the top edge, and the eight port paths by the side banks.
