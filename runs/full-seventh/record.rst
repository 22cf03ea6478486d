Seventh place and route of the whole design
===========================================

The core clock rises from 75.2 to 79.7 MHz (sixth record, netlist O) to 81.8 to 86.6 MHz against
its 90 MHz target. Every other clock meets its target on every seed, the receive clock of port 2
included, hold passes and every clock-domain crossing is within its bound. ``ecppack`` wrote each
bitstream. The core clock still fails.

The flow is that of the sixth record: ``flow/synth.sh`` (yosys 0.69, ``synth_ecp5 -nowidelut``),
nextpnr-ecp5 0.11.1 with every clock constrained from ``constraints/router.lpf``, the regions and
fixed block RAM sites of ``flow/floorplan.py``, the static placer and router1, run as
``flow/pnr.sh`` with ``TIMING_ALLOW_FAIL=1``. Such a run cannot sign off. The four seeds ran side by
side from one synthesis, beside simulations, and router1 took 2,369 to 2,571 s, against 1,598 s on
seed 1 of O.

=======  ==========================================================================================
Netlist  RTL
=======  ==========================================================================================
O        ``b9f29a1``, the netlist of the sixth record
P        ``e36a5e0``: O with the changes below
=======  ==========================================================================================

The commits after ``e36a5e0`` up to the one that adds this record change documents only.

What changed
------------

The sixth record left four families of core paths at 11.5 to 13.5 ns, and a run of ``12db9aa``
showed three more once the host register read was out of the way. Each change below cuts one of
them at a register, and each unit was timed alone before and after.

==========================  ======================================================================  ==================
Unit                        Change                                                                  Alone, seeds 1, 2
==========================  ======================================================================  ==================
Egress reader               ``tx_held`` registered at the reader, its own copy of the link state,   134.2, 137.7 MHz
                            the flush and start flags formed a cycle ahead                          (124.8, 135.8)
Refcount manager            requester readies from flip-flops, the granted entry masked in READ     130.2, 125.1 MHz
                            and emptied at its end                                                  (120.4, 118.5)
Ingress parser              counter events from a register, checksum halves registered before the   182.0, 181.0 MHz
                            adder, the frame ended from ``handed_over``, the abort offered from a   (162.8, 155.2)
                            register
Fan-out admission           each group's fit decided a cycle early against 16 precomputed bounds,   132.3, 138.3 MHz
                            copies counted from the registered port members                         (122.6, 121.5)
Host port                   the request bus sampled a cycle ahead and decoded into registered       110.7, 116.8 MHz
                            selects and write commands                                              (113.6, 114.2)
==========================  ======================================================================  ==================

The figures in brackets are those of ``b9f29a1``, from the same out-of-context targets and seeds.
The host port alone is still limited by its receive queue heads, which no run of the whole design
shows among its worst paths. The admission's bounds cost 1,024 carry pairs, 456 LUT4 and 1,187
flip-flops.

Timing after routing
--------------------

Fmax of netlist P (MHz):

==============  ======  ======  ======  ======  ======
Clock           Target  Seed 1  Seed 2  Seed 3  Seed 4
==============  ======  ======  ======  ======  ======
core_clock        90.0    81.8    84.1    86.6    84.0
sram_clock       150.0   197.0   186.2   191.0   190.5
tx_clock         125.0   149.2   143.4   150.8   147.0
host_clk          50.0   124.8   162.7   148.9   134.1
rgmii_rxc[0]     125.0   146.4   150.9   162.2   153.3
rgmii_rxc[1]     125.0   165.7   153.6   141.8   154.8
rgmii_rxc[2]     125.0   134.0   136.8   141.7   131.4
rgmii_rxc[3]     125.0   147.1   130.8   139.4   134.8
rgmii_rxc[4]     125.0   139.9   140.9   152.6   150.9
rgmii_rxc[5]     125.0   157.6   179.1   165.7   163.8
rgmii_rxc[6]     125.0   173.7   149.5   162.6   144.6
rgmii_rxc[7]     125.0   142.0   143.3   144.8   158.4
==============  ======  ======  ======  ======  ======

Before and after, range over seeds 1 to 4 (MHz):

============  ======  ===============  ===============
Clock         Target  O (sixth)        P
============  ======  ===============  ===============
core_clock      90.0  75.2 to 79.7     81.8 to 86.6
sram_clock     150.0  187.8 to 194.4   186.2 to 197.0
tx_clock       125.0  145.4 to 157.0   143.4 to 150.8
host_clk        50.0  101.6 to 107.2   124.8 to 162.7
rgmii_rxc[2]   125.0  121.8 to 144.0   131.4 to 141.7
============  ======  ===============  ===============

The receive clock of port 2 passing on seed 4 comes from a different placement, not from a change
of that path, which is as it was (the write side of the crossing FIFO, pulled toward the block RAM
FIFO on row 22).

``flow/hold.py`` passed on all four seeds, worst slack 0.317 ns (0.359 ns on seed 4), and
``flow/crossings.py`` passed on all four with 274 synchronizer inputs. The host request bus is now
sampled in every core cycle, and its routed delay stays within the 10.1 ns bound of the clock plan.
No flop marked for an I/O cell was left in a slice.

Worst paths
-----------

``flow/paths.py`` on seed 1 of P:

::

  core_clock -> core_clock: 12.22 ns, routing 10.56 ns, 7 logic levels
    from core.host.registers.side at (103, 51)
    to   core.host.registers.read_value at (99, 53)
    longest hop 3.60 ns, (96, 21) to (41, 48), net core.host.registers.select_disp_high

  sram_clock -> sram_clock: 5.08 ns, routing 3.60 ns, 6 logic levels
    from core.lookup.engine.syndrome_upper at (75, 2)
    to   core.lookup.engine.decoded_data at (76, 5)

  tx_clock -> tx_clock: 6.70 ns, routing 5.84 ns, 1 logic levels
    from clocks.tx_domain[1].tx_reset_sync.reset at (94, 62)
    to   core.port_path[1].transmit.crc at (2, 31)
    longest hop 5.34 ns, (94, 62) to (2, 32), net tx_reset[1]

The worst distinct core endpoints of the four seeds (``flow/paths.py --sdf ... --endpoints 25``)
are 10.8 to 12.5 ns and fall into five families:

* the host register read into ``read_value``, from ``side`` or ``stage_address`` through the
  per-port and lookup inputs (11.6 to 12.5 ns on every seed). The netlist has no flops of its own
  for address bits 1 and 2, which yosys merged with ``stage_address``, and that register also drives
  the lookup unit's staging across the die,
* the receive clock monitor's ``lost`` flag into the receive FIFO's read side and the parser's
  status flags (10.9 to 11.7 ns, ports 2 and 3),
* the refcount manager's registered ALLOC requests into the free list's read (10.8 to 11.7 ns,
  10 and 11 logic levels),
* the lookup result's ``result_valid`` into the context RAM's read (11.1 to 11.6 ns),
* the admission's registered port members into a port's ``eligible`` (11.3 ns on seed 1, 11 logic
  levels), and a parser's ``allocated`` into the lookup issue's ``chosen_port`` (11.4 ns on seed 2).

The transmit clock's worst path on seed 1 is the reset of port 1's transmit domain, whose
synchronizer was placed by the right bank while the MAC sits by the left one. It passes at
149.2 MHz.

Utilization
-----------

Netlist P after packing (seed 1) and by unit from ``flow/units.py``:

::

  Total LUT4s:     58727/83640    70%
      logic LUTs:  44671/83640    53%
      carry LUTs:  11722/83640    14%
        RAM LUTs:   1556/10455    14%
  TRELLIS_COMB:    63565/83640    75%
  TRELLIS_FF:      45761/83640    54%
  DP16KD:            190/  208    91%

======================================================  ======  ======  ======  ===  =====
Unit                                                      LUTs   Table     FFs  EBR  Table
======================================================  ======  ======  ======  ===  =====
Gigabit MAC with FIFOs and counters                      5,990  16,000   4,905   16     16
Ingress parser and key builder                           5,389   7,200   3,880    0      0
Group lookup and SRAM controller                         2,159   3,500   3,236    4      4
Leg evaluator lane with banked state                    10,171   8,800   7,968   32     32
Prefix-sum compaction and copy scheduler                12,379   2,500   7,297    8      0
Cell buffer, 256-bit with SECDED, and refcount manager   5,667   3,000   4,471   96     84
Egress queue and rewrite                                 8,493   8,800   9,351   25      8
Host port, per-leg statistics, PHY management            7,570   2,200   4,564    9      4
I/O ring, clocks and glue                                  131       -     273    0      -
Total                                                   57,949  52,000  45,945  190    148
======================================================  ======  ======  ======  ===  =====

``flow/units.py`` moves several hundred LUTs between the parser, lookup and host rows from one
netlist to the next, so the split by unit is approximate. The total rose by 2,608 LUTs against O,
most of it the admission's bounds.

Not run
-------

router2 and the heap placer were not run on this netlist. No gate-level simulation of the routed
netlist was run, and hold is checked on nextpnr's SDF, whose clock network has zero delay. No run
was made without ``--timing-allow-fail``, because the core clock fails on every seed.

Placement picture
-----------------

``placement.png`` shows netlist P on seed 1 after routing, one dot per tile, coloured by the second
level of the hierarchy.
