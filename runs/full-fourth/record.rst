Fourth place and route of the whole design
==========================================

Three netlists of the design and two diagnostic netlists were placed on the frozen pinout with
every clock constrained from ``constraints/router.lpf``, by ``flow/synth.sh`` (yosys 0.69,
``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1 with ``--placer static``, the regions and fixed
block RAM sites of ``flow/floorplan.py``, router2 with its alternate weights and seed 1 (netlist K also on seed 2). Every run
had ``--timing-allow-fail``, so that a finished route would be written whatever its timing, and none
had ``--lpf-allow-unconstrained``. No run finished routing, so there is again no routed Fmax, worst
path, hold or crossing figure and no bitstream of the whole design.

=======  ====================================================================================
Netlist  RTL
=======  ====================================================================================
H        ``271ca76``: netlist G of the third record with one fold turn signal in the fan-out
J        ``cbe4ac4``: each buffer quarter stored beside its check byte, the last row handed over
         as it stands, and the receive counters gathered per port
K        ``595bcec``: J without the buffer's holding registers
D1       H with ``host_counters`` replaced by constant outputs (diagnostic only)
D2       H with the buffer's write data replaced by one bit per port, repeated over the row
         (diagnostic only)
=======  ====================================================================================

Synthesis (yosys ``stat``):

=======  =======  =====  ======  =======  ===
Netlist     LUT4  CCU2C     FFs  LUT RAM  EBR
=======  =======  =====  ======  =======  ===
H         44,873  4,682  47,400      365  190
J         45,088  4,730  47,637      389  190
K         45,022  4,730  45,490      389  190
D1        37,804  3,923  41,607      240  174
D2        40,856  4,682  41,022      365  190
=======  =======  =====  ======  =======  ===

Utilization of netlist K after packing (seed 1), and by unit from ``flow/units.py``:

::

  Total LUT4s:     56816/83640    67%
      logic LUTs:  45022/83640    53%
      carry LUTs:   9460/83640    11%
        RAM LUTs:   1556/10455    14%
  TRELLIS_COMB:    60710/83640    72%
  TRELLIS_FF:      45306/83640    54%
  DP16KD:            190/  208    91%

======================================================  ======  ======  ======  ===  =====
Unit                                                      LUTs   Table     FFs  EBR  Table
======================================================  ======  ======  ======  ===  =====
Gigabit MAC with FIFOs and counters                      6,142  16,000   4,225   16     16
Ingress parser and key builder                           6,895   7,200   6,504    0      0
Group lookup and SRAM controller                         2,743   3,500   3,092    4      4
Leg evaluator lane with banked state                    10,153   8,800   7,968   32     32
Prefix-sum compaction and copy scheduler                 9,724   2,500   6,078    8      0
Cell buffer, 256-bit with SECDED, and refcount manager   4,653   3,000   3,548   96     84
Egress queue and rewrite                                 8,865   8,800   9,303   25      8
Host port, per-leg statistics, PHY management            6,661   2,200   4,499    9      4
I/O ring, clocks and glue                                  202       -     273    0      -
Total                                                   56,038  52,000  45,490  190    148
======================================================  ======  ======  ======  ===  =====

Every run put all twelve clocks on the global network.

Where the congestion is
-----------------------

``flow/heat_by_unit.py`` shares router2's congestion map by coordinate among the cells placed on
each tile. On netlist G of the third record after 48 iterations (seed 1), the parsers take 25 % of
the heat with 0.61 per cell, and the buffer's write side (holding registers, row multiplexer,
encoder and bank write data) about 13 % with 0.7 to 0.8 per cell. The egress readers (12 %), the
leg lanes (10 %) and the admission (8 %) follow with 0.2 to 0.3 per cell. Every wire type falls at
about the same slow rate from iteration 20 on, including the tile-internal ones, so the router is
not held by a few impossible pins but by the demand in the middle of the die.

Two diagnostic netlists tested which demand matters. D1 removes the counter store, which sits
outside the hot area, and 16 % of the LUTs and 12 % of the flip-flops with it. D2 keeps every unit
but removes the 256-bit write data path between the parsers' row registers and the EBRs (the parser
row registers, the buffer's holding registers, row multiplexer and encoder). At equal iterations D1
lowered the overuse by 13 % (iteration 10) to 23 % (iteration 50), about what a smaller design
should gain. D2 lowered it by a factor of 2.4 at iteration 10, 3.4 at iteration 20 and 6 at
iteration 50, and its overuse kept falling for hundreds of iterations.

The fixes
---------

Netlist J stores quarter ``q`` of a row and its SECDED byte in bits ``72q`` to ``72q + 71``, so that
the quarter fills slices ``2q`` and ``2q + 1`` and is encoded and checked next to those EBRs. Before,
all 32 check bits were stored in slice 7, so each quarter's check byte was formed from data in two or
three other slices and carried to slice 7, and read back from there for the syndrome. The parser hands over its last row as it stands instead of
zeroing the words past the frame, which removes the tail multiplexer in front of each outgoing row
register. The port paths synthesized 641 LUTs smaller on J than on H, although the parsers also
gained the fast status-word path of the gathered receive counts.

Netlist K drops the buffer's one-row holding register of every port (2,048 flip-flops in the middle
of the die). The write grant is now the parser's ready, the cell and half are taken at the grant,
and the row multiplexer reads the parser's outgoing register in the cycle after it, which the
parser keeps unchanged. The buffer's design note gives the new write timing. The grant now goes
back to the parsers in the cycle of their offer, a path across the middle of the die. The core
clock's placement estimate did not change (51.7 MHz on seed 1 for H and K), but nextpnr names no
path at that stage, so the new path has not been timed.

A floorplan that put the parsers' logic (not their row registers) in two regions beside the MACs
was tried on H and made things worse: wirelength 596,549 against 510,457, core clock estimate 36.3
against 51.7 MHz, and 39,967 overused wires at iteration 5 against 31,052. The parsers sit in the
middle because their rows and lookup requests go there.

Placement and routing
---------------------

router2 overused wires by iteration (alternate weights, seed 1 unless named), with the iteration
of the lowest and of the last count in brackets:

============================  ======  ======  ======  =======  =======  =======  ===========  ============
Run                           iter 1  iter 3  iter 5  iter 10  iter 20  iter 50       lowest          last
============================  ======  ======  ======  =======  =======  =======  ===========  ============
H                             56,225  38,306  31,052   23,839   19,507   17,068  15,579 (77)   16,172 (92)
H, parsers beside their MACs  60,962  46,464  39,967                              39,967 (5)    39,967 (5)
J                             55,016  35,531  28,188   20,712   16,541           16,311 (22)   16,311 (22)
K                             54,171  35,403  27,275   19,466   15,129   11,992   9,458 (99)  10,352 (116)
K, seed 2                     53,497  34,797  26,540   18,798   15,316   11,146   9,302 (84)    9,571 (94)
D1, no counter store          48,218  32,656  25,878   20,747   15,709   13,156  13,002 (54)   13,179 (58)
D2, no write data path        45,967  25,616  17,582    9,915    5,801    2,866    384 (674)     869 (720)
============================  ======  ======  ======  =======  =======  =======  ===========  ============

Placement estimates (MHz):

=================================  ======  ======  ======  ===========  ======  ==========
Run                                  core    SRAM      tx      receive    host   wirelength
=================================  ======  ======  ======  ===========  ======  ==========
Target                               90.0   150.0   125.0        125.0    50.0
H                                    51.7    98.9   104.8  115.1-173.2    91.1     510,457
H, parsers beside their MACs         36.3    96.5    95.5  128.5-170.4   150.7     596,549
J                                    49.4    97.6   110.6  126.3-154.1    95.4     505,672
K                                    51.7   104.5   111.3  123.6-174.0    89.0     500,975
K, seed 2                            50.4   102.6   102.8  121.7-156.4    90.1     500,219
D1                                   49.9   108.0   103.5  123.6-176.3   100.7     421,831
D2                                   55.1   100.8   106.2  128.5-168.9    92.1     448,797
=================================  ======  ======  ======  ===========  ======  ==========

The wirelength is that of the final placement (SA refinement, last iteration).

Findings
--------

The fixes lowered the overuse at every iteration against H, J by 2 % at the first iteration and
15 % at the twentieth, and K by 4 % at the first, 22 % at the twentieth and 30 % at the fiftieth.
K went below the best of every earlier run, to 9,458 overused wires on seed 1 (iteration 99) and
9,302 on seed 2 (iteration 84), but neither converges. Seed 1 moved between 9,458 and 10,927 over
its last 17 iterations. Both runs were stopped, seed 1 at iteration 116 and seed 2 at iteration 94.
On K after 99 iterations the parsers still take 25 % of the heat, followed by the readers (13 %),
the leg lanes (11 %), the admission (8 %) and the compaction (8 %).

D2 shows that the write data path was the largest single load in the middle of the die, but also
that it is not the only one. Without it the overuse fell below 500 wires by iteration 494, reached
384 at iteration 674 and moved between 400 and 900 until the run was stopped at iteration 720, with
the rest of the design unchanged. At iteration 600, ``flow/heat_by_unit.py`` put 28 % of what
remained on the compaction, whose crossbar of 32 legs into eight slots lies along the top edge, and
22 % on the leg lanes beside it. The heat shares of K and D2 come from placement-only runs with the
same seed and thread count, which ended at the same wirelength as the routed runs (500,975 and
448,797).

The next netlist should take the remaining write registers out of the middle and spread the rest
of its load. The parser holds two 256-bit registers because row 0 must wait for the first cell,
which it takes only at the frame's 15th word to keep runts out of the buffer. With the runt rule in the receive
MAC, as Specification, section Receive MAC, states it, the first cell could be taken at word 0 and
one row register would do. Writing each 64-bit quarter to its own pair of slices through four
narrow write ports would keep the write data next to its EBRs. After that comes the compaction at
the top edge. The compaction with the admission and the host port are still 7,224 and 4,461 LUTs
over the unit table.

Not run: seeds 3 and 4, router1 on the new netlists, and any timing-driven analysis after routing,
because no route finished. ``make pnr`` was not run on this commit for the same reason.

Placement picture
-----------------

``placement.png`` shows netlist K on seed 1 after placement, one dot per tile, coloured by the
second level of the hierarchy.
