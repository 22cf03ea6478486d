Host port with gathered receive counts
======================================

The host port was synthesized and placed out of context on the RTL of ``271ca76`` (before) and of
``6584383`` (after), with the commands of ``make -f tb/unit/host/unit.mk ooc-host`` (yosys 0.69,
``synth_ecp5 -nowidelut``, nextpnr-ecp5 0.11.1 with ``--out-of-context --placer static --freq 120``)
run by hand on seeds 1 to 4, three processes at a time. The whole design was synthesized with
``make synth`` on the RTL of ``271ca76`` and of ``fe1003f``, whose host port is that of ``6584383``.

Cause
-----

``tb_runt_storm`` sends a 2-byte runt every 32 ns on three ports. The parsers of ports 1 to 3 sent
94 M ``RX_RUNT`` events/s into the receive bank of ports 0 to 3, which takes one event per core
cycle (90 M/s), so an event queue of ``host_counters`` overflowed and ``RX_RUNT[3]`` read 978 of
1,200. On every port, the shortest burst (an SFD alone, 16 ns) would also have filled each receive
FIFO, because the parser took two cycles for a status word without data.

Fix
---

``RX_RUNT``, ``RX_ERROR`` and ``RX_OVERFLOW`` of each port are gathered in 4-bit accumulators and
added in the port's turn of the counter rows, once every nine cycles, so they never enter a queue.
The parser decides a status word without data in one cycle. Specification, section Event rates,
derives both. ``tb_runt_storm`` passes, and ``tb_burst_storm`` (24 ns runts on all eight ports)
passes and stops on a queue overflow with the store of ``271ca76``.

Results
-------

Lines from the nextpnr logs, seed 1:

::

  before: ERROR: Max frequency for clock      'clock': 112.84 MHz (FAIL at 120.00 MHz)
  after:  ERROR: Max frequency for clock      'clock': 113.61 MHz (FAIL at 120.00 MHz)

==============================================  ===========================  ===========================
Figure                                          Before (``271ca76``)          After (``6584383``)
==============================================  ===========================  ===========================
LUT4, out of context                            5,134                        5,611
CCU2C, out of context                           584                          626
Flip-flops, out of context                      4,593                        4,798
DPR16X4, out of context                         145                          169
EBR, out of context                             9                            9
Fmax of ``clock``, seeds 1 to 4 (MHz)           112.8, 115.4, 111.2, 110.2   113.6, 114.2, 115.2, 107.7
Host port LUTs in ``flow/units.py``             6,382                        6,559
Host port flops in ``flow/units.py``            4,295                        4,499
==============================================  ===========================  ===========================

The worst paths after the change run from a receive queue head through its arbiter into the bank
operation or a queue's output enable, as before. None passes through the rows or the gathered
counts. The lookup unit and the cell buffer moved by 384 and 462 LUTs between the two whole-design
netlists without a change to their RTL, so the host port's difference there (177 LUTs) is less
certain than the out-of-context one.

Not met or not checked
----------------------

The 120 MHz goal of the core clock is missed before and after. ``make ooc-host`` itself was not run,
because its four nextpnr processes side by side exceed the three that were free. The whole-design
netlist was not placed.
