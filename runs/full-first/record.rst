First place and route of the whole design
=========================================

The whole design was placed on the frozen pinout with every clock constrained from
``constraints/router.lpf`` (no ``--lpf-allow-unconstrained``, no ``--timing-allow-fail``), from a
netlist that ``flow/synth.sh`` wrote from the working tree at the integration of the core, between
commits ``fd14b00`` and ``31e79db``. That netlist differs from the committed design in the flush
handshake between the egress readers and the host counters, which ``31e79db`` added, and in nothing
that changes its size: the netlist of commit ``6c2606c`` has 54,996 LUTs against 55,023.
Three runs went side by side: ``--placer static`` on seeds 1 and 2 with router1, and ``--placer
static`` on seed 3 with router2. A heap-placer run stopped with "Unable to find legal placement for
cell 'core.buffer.bank_output_TRELLIS_FF_Q_1508'" and a second one with no placement time-out was
stopped after 40 minutes of routing with 267,820 arcs left.

Utilization
-----------

From nextpnr after packing (seed 1) and from ``flow/units.py`` on the netlist of commit
``6c2606c``.

::

  Total LUT4s:     55609/83640    66%
      logic LUTs:  44699/83640    53%
      carry LUTs:   9152/83640    10%
        RAM LUTs:   1172/10455    11%
  TRELLIS_FF:      47975/83640    57%
  DP16KD:            190/  208    91%

==========================================================  ======  ======  ======  ===  ====
Unit                                                        LUTs    Table   FFs     EBR  Table
==========================================================  ======  ======  ======  ===  ====
Gigabit MAC with FIFOs and counters                          5,727  16,000   3,728   16    16
Ingress parser and key builder                               7,497   7,200   6,472    0     0
Group lookup and SRAM controller                             2,485   3,500   3,085    4     4
Leg evaluator lane with banked state                         9,789   8,800   6,975   32    32
Prefix-sum compaction and copy scheduler                     9,773   2,500   5,540    8     0
Cell buffer, 256-bit with SECDED, and refcount manager       5,051   3,000   8,537   96    84
Egress queue and rewrite                                     8,805   8,800   9,303   25     8
Host port, per-leg statistics, PHY management                5,665   2,200   4,293    9     4
I/O ring, clocks and glue                                      204       -     234    0     -
Total                                                       54,996  52,000  48,167  190   148
==========================================================  ======  ======  ======  ===  ====

The MAC figure is low against the table because the counters of every port sit in the host port.

Placement estimates (MHz)
-------------------------

nextpnr prints these after placement from its delay estimate; none of the runs finished routing, so
no routed figure exists.

=============  ======  ====================  ====================  ====================
Clock          Target  Static, seed 1        Static, seed 2        Static, seed 3
=============  ======  ====================  ====================  ====================
core_clock       90.0  41.1                  41.9                  52.2
sram_clock      150.0  98.2                  102.9                 96.1
tx_clock        125.0  72.0                  72.4                  72.0
host_clk         50.0  75.0                  84.5                  82.7
rgmii_rxc[0]    125.0  71.7                  102.0                 68.9
rgmii_rxc[1]    125.0  79.5                  65.3                  65.5
rgmii_rxc[2]    125.0  86.6                  80.7                  66.8
rgmii_rxc[3]    125.0  73.4                  102.9                 87.3
rgmii_rxc[4]    125.0  65.4                  128.7                 96.8
rgmii_rxc[5]    125.0  80.4                  106.0                 86.4
rgmii_rxc[6]    125.0  98.0                  133.2                 94.0
rgmii_rxc[7]    125.0  86.4                  101.2                 86.0
=============  ======  ====================  ====================  ====================

Placement
---------

``placement.png`` shows the placement of seed 1 (written again with ``--no-route``; the same checksum,
0x2df9d996, as the routed run), one dot per tile that holds a cell, coloured by unit: fan-out and
dispatch blue, egress readers orange, cell buffer and refcount manager green, host port red, lookup
purple, the eight port paths in the remaining colours near the side banks. The fan-out spreads over
the whole right half and the middle, between the cell buffer in the upper left and the egress
readers in the lower left.

Routing
-------

router1 started with about 271,000 arcs to route. When this record was written the two router1 runs
had run 91 and 94 minutes and were still routing:

::

  seed 1: iteration 582000, 112,674 arcs left after 5,489 s of routing
  seed 2: iteration 473000, 138,304 arcs left after 5,615 s of routing

router2 (seed 3) had finished six iterations and its overuse had stopped falling:

::

  iter=4 wires=1307356 overused=62454 overuse=66063
  iter=5 wires=1326753 overused=62499 overuse=65960
  iter=6 wires=1342376 overused=65612 overuse=68967

The runs were left going and end with the session, so no bitstream, routed Fmax, crossing or hold
result was produced by them.

Findings
--------

Every unit but the host port met 120 MHz on its own clock out of context, so the loss comes from
placing the units together. The placement estimate of the receive clocks varies from 65 to 133 MHz
between seeds for identical logic, which suggests that the receive MACs are pulled away from their
pins towards the core, and the transmit clock sits at 72 MHz on every seed, which suggests the
transmit reset net that the skeleton record found spanning both side banks, now with eight MACs
behind it. Neither was confirmed on a routed path. router1
spent over an hour with 120,000 to 150,000 arcs left and its overuse falling slowly, and router2
still had 62,454 overused wires after four iterations, so the design is congested as placed: the
256-bit write and read networks of the cell buffer cross the die to 88 block RAMs, and the
compaction packs each port's legs in slot order over wide multiplexers.

The next run should take these fixes together: a reset synchronizer per side bank and per MAC for
the transmit and receive domains, the receive and transmit MACs kept near their banks, the cell
buffer's row networks registered once more between the ports and the banks, and the compaction's
slot multiplexers narrowed. Routing was not finished, so no critical path, crossing or hold figure
of the whole design exists yet.

Follow-up
---------

The global routing lines of these logs name ten clocks, not twelve: ``core_clock`` and
``tx_clock`` were left to the general router, which had to route their 44,000 and 1,600 loads
through fabric wires. ``runs/full-second/record.rst`` gives the cause and the fix; the congestion
outlasted it.
