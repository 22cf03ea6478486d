Sixth place and route of the whole design
=========================================

The SRAM and transmit clocks now meet their targets after routing on every seed, and the core
clock rises from 64.3 to 66.9 MHz to 75.2 to 79.7 MHz against its 90 MHz target. Hold passes, every
clock-domain crossing is within its bound, and ``ecppack`` wrote each bitstream. The core clock
still fails, and the receive clock of port 2 fails on seed 4 (121.8 MHz against 125).

Every run used ``flow/synth.sh`` (yosys 0.69, ``synth_ecp5 -nowidelut``), nextpnr-ecp5 0.11.1 with
every clock constrained from ``constraints/router.lpf``, the regions and fixed block RAM sites of
``flow/floorplan.py``, the static placer and router1. Each run is ``flow/pnr.sh`` with
``TIMING_ALLOW_FAIL=1`` (what ``make pnr TIMING_ALLOW_FAIL=1 SEED=n`` runs), so that the route and
bitstream are written although the core clock fails. Such a run cannot sign off. The four seeds
ran side by side from one synthesis, beside unit builds and simulations, and took 35 to 38 minutes
each (router1 1,598 s on seed 1).

=======  ==========================================================================================
Netlist  RTL
=======  ==========================================================================================
M        ``89b51de``, the netlist of the fifth record
N        ``12db9aa``: O with register reads in two core cycles and the receive counter events
         registered in front of their queues
O        ``b9f29a1``: the RTL below, without the change of N, which failed two top-level tests
=======  ==========================================================================================

``b9f29a1`` and the commits after it up to the one that adds this record differ from O only in
documents, tests and the planted-fault table.

What changed
------------

The fifth record found two families of failing paths. The refcount manager's request arbiter took
every release and abort in the cycle of its offer, so a reader's ``release_valid`` ran through the
arbiter and a parser's ``abort_ready`` back into the arbiter's round-robin state. The SRAM read
word went from the I/O cells through the SECDED decode in one cycle, and yosys had folded the
syndrome register behind a ROM next to the pins. Between M and O:

* The refcount manager holds each release, abort and miss in a register of its requester and
  grants from there. ALLOC requests are registered, answered from flops two to nine cycles later,
  and the link arbiter is held off by the registered linked ALLOC requests, not by the ALLOC grant.
* The SRAM read word is registered in the fabric after the I/O capture, the correctable check is
  split at the decode register, and the syndrome is kept as half parities.
* The cell buffer holds each parser's quarter and each reader's row read in a register and grants
  among the held ones. The parser offers its rows, requests and aborts from its registered enable,
  and the lookup issue grants on the registered choice of port.
* The transmit MAC reads its stage a cycle ahead into a head register and registers each line byte
  before the CRC, and the transmit FIFO's write ready is a flip-flop.
* Every local reset copy starts asserted at the end of configuration.

The synthesized design went from 55,422 to 55,341 LUTs (LUT4, two per CCU2C and four per
TRELLIS_DPR16X4) and from 42,707 to 44,277 flip-flops, most of the new ones in holding registers.

Timing after routing
--------------------

Fmax of netlist O (MHz):

==============  ======  ======  ======  ======  ======
Clock           Target  Seed 1  Seed 2  Seed 3  Seed 4
==============  ======  ======  ======  ======  ======
core_clock        90.0    75.2    78.5    79.7    79.5
sram_clock       150.0   192.0   194.4   187.8   192.5
tx_clock         125.0   148.5   157.0   153.3   145.4
host_clk          50.0   103.7   107.2   104.5   101.6
rgmii_rxc[0]     125.0   154.6   157.5   166.4   161.9
rgmii_rxc[1]     125.0   151.3   141.4   151.5   168.9
rgmii_rxc[2]     125.0   129.2   133.3   144.0   121.8
rgmii_rxc[3]     125.0   143.7   136.9   146.9   132.6
rgmii_rxc[4]     125.0   149.1   156.1   145.2   149.3
rgmii_rxc[5]     125.0   174.6   172.5   168.1   155.7
rgmii_rxc[6]     125.0   157.3   168.6   170.7   151.4
rgmii_rxc[7]     125.0   146.3   159.2   161.8   144.1
==============  ======  ======  ======  ======  ======

Before and after, range over seeds 1 to 4 (MHz):

===========  ======  ===============  ===============  ===============
Clock        Target  M (fifth)        N                O
===========  ======  ===============  ===============  ===============
core_clock     90.0  64.3 to 66.9     77.4 to 83.7     75.2 to 79.7
sram_clock    150.0  103.0 to 114.8   183.2 to 207.6   187.8 to 194.4
tx_clock      125.0  128.4 to 130.7   142.2 to 152.2   145.4 to 157.0
host_clk       50.0  106.0 to 113.8   118.3 to 151.3   101.6 to 107.2
===========  ======  ===============  ===============  ===============

Netlist N reached 0.3 to 5.2 MHz more on the core clock than O on the same seeds, because its two-cycle register read removes
the path from the register address to ``read_value``. It was taken back, because with it
``tb_lifetime_case_02`` reached its pending link-drop window twice against the three times that
the case requires, and ``tb_burst_storm`` saw one 56-cycle gap in port 1's transmit stream. The
cause of either was not found in this run.

``flow/hold.py`` passed on all four seeds of O, worst slack 0.317 ns (a cell buffer block RAM
address pin, hold 0.086 ns). ``flow/crossings.py`` passed on all four with 274 synchronizer
inputs. Every clock is on the global network, and no flop marked for an I/O cell was left in a
slice (218 IOLOGIC, 232 PIO).

Worst paths
-----------

``flow/paths.py`` on seed 1 of O:

::

  core_clock -> core_clock: 13.29 ns, routing 11.10 ns, 10 logic levels
    from core.host.registers.side at (97, 57)
    to   core.host.registers.read_value at (96, 59)
    longest hop 3.05 ns, (29, 52) to (96, 50), net core.lookup.staging.corrected

  sram_clock -> sram_clock: 5.21 ns, routing 3.73 ns, 6 logic levels
    from core.lookup.engine.syndrome_lower at (63, 2)
    to   core.lookup.engine.decoded_data at (72, 3)

  tx_clock -> tx_clock: 6.73 ns, routing 4.70 ns, 9 logic levels
    from core.port_path[0].transmit.state at (16, 30)
    to   core.port_path[0].transmit.stage_lasts at (13, 37)

The worst core endpoints of the four seeds (``flow/paths.py --sdf ... --endpoints 25``) fall into
four families, each 11.5 to 13.5 ns with four fifths of it routing:

* the host register read, from ``registers.side`` and ``registers.address`` to ``read_value``,
  to the lookup unit's ``staging.staged_parts`` and to the counter block's ``host_kind`` and
  ``host_index`` (12.0 to 13.5 ns on every seed),
* a parser's ``allocated`` through its counter event logic into the host counter queues and their
  ``*_waiting`` flags (11.5 to 12.3 ns),
* a parser's input word and status flags through the checksum adder into ``pair_sum`` (20 and 21
  logic levels, 11.8 to 12.2 ns on seeds 2 and 4),
* the receive clock monitor's ``lost`` flag and the parser's ``word_held`` into the parser's
  ``final_parser_kind`` (11.6 to 12.3 ns).

On netlist N the first family was gone and the worst endpoints were the transmit FIFO's ``held``
and the egress queue's ``link_down`` into the egress reader (4.3 to 4.9 ns in one hop from the MAC
at the edge to the reader), the refcount manager's holding registers into the readers'
``release_ready``, and the admission's ``port_charge`` loop (9 to 17 logic levels).

The receive clock of port 2 fails on seed 4 by 0.2 ns. The path runs from ``rgmii_rx_ctl[2]`` at
row 50 through the receive MAC into the write side of the 16-word crossing FIFO at rows 24 to 31
(8.21 ns, 7 logic levels, a 2.1 ns hop). The block RAM FIFOs of ports 0 to 3 all stand on row 22
(``constraints/ebr_sites.csv``), and they pull the crossing FIFOs of ports 2 and 3 away from their
pins at rows 50 to 53.

Utilization
-----------

Netlist O after packing (seed 1) and by unit from ``flow/units.py``:

::

  Total LUT4s:     56119/83640    67%
      logic LUTs:  44155/83640    52%
      carry LUTs:   9630/83640    11%
        RAM LUTs:   1556/10455    14%
  TRELLIS_COMB:    60105/83640    71%
  TRELLIS_FF:      44093/83640    52%
  DP16KD:            190/  208    91%

======================================================  ======  ======  ======  ===  =====
Unit                                                      LUTs   Table     FFs  EBR  Table
======================================================  ======  ======  ======  ===  =====
Gigabit MAC with FIFOs and counters                      6,026  16,000   4,907   16     16
Ingress parser and key builder                           6,056   7,200   3,488    0      0
Group lookup and SRAM controller                         2,831   3,500   3,236    4      4
Leg evaluator lane with banked state                    10,148   8,800   7,968   32     32
Prefix-sum compaction and copy scheduler                 9,709   2,500   6,110    8      0
Cell buffer, 256-bit with SECDED, and refcount manager   5,512   3,000   4,471   96     84
Egress queue and rewrite                                 8,644   8,800   9,327   25      8
Host port, per-leg statistics, PHY management            6,209   2,200   4,499    9      4
I/O ring, clocks and glue                                  206       -     271    0      -
Total                                                   55,341  52,000  44,277  190    148
======================================================  ======  ======  ======  ===  =====

Not run
-------

router2 and the heap placer were not run on these netlists. No gate-level simulation of the routed
netlist was run, and hold is checked on nextpnr's SDF, whose clock network has zero delay. No run
was made without ``--timing-allow-fail``, because the core clock fails on every seed.

Placement picture
-----------------

``placement.png`` shows netlist O on seed 1 after routing, one dot per tile, coloured by the second
level of the hierarchy.
