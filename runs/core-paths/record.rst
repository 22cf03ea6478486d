Core clock paths after release 1.0
==================================

The two worst core path families of release 1.0 are cut at their cause, and the parser's ready to
its receive FIFO is now a register. On the RTL of ``f6cbb56`` the core clock reaches 96.3, 95.1,
95.5 and 100.1 MHz on seeds 1 to 4, against 92.2, 99.2, 98.3 and 96.7 MHz at release 1.0, so the
committed seed has 0.73 ns of slack instead of 0.27 ns. Every other clock meets its target on
every seed, hold passes and every clock-domain crossing is within its bound.

The flow is that of the release: ``flow/synth.sh`` (yosys 0.69, ``synth_ecp5 -nowidelut``), then
``make pnr-seeds`` with nextpnr-ecp5 0.11.1, the static placer, router1 and no allow-fail option,
four seeds side by side from one synthesis. It ran on a copy of the work tree, not from a clean
clone, and no ``make release`` was run. The figures before the change are the release record's
for seeds 1 to 4, and the paths before it come from seeds 1 and 3 of the release RTL (``ee56d94``,
whose RTL is that of ``51c8c80``), placed and routed again with ``flow/pnr.sh`` and the same
settings. Both gave the release record's figures to the digit (92.2 and 98.3 MHz).

Causes and fixes
----------------

**Parser allocated into state.** The compare ``allocated == 0`` drove the parser's frame end and
its ``alloc_first`` output. The refcount manager registers ``alloc_first`` as it arrives, so
nextpnr packed the compare's last LUT into the slice of that register, in the middle of the die.
The routed netlist of seed 1 shows both LUTs of the compare at (57, 57), the last one in the same
slice as ``core.refcount.alloc_asking_first[5]``, while the parser sits at (100 to 105, 41 to 42):

::

  routing  2.97  parser.allocated (100, 42) -> parser.alloc_first_LUT4_Z_D_LUT4_Z (57, 57)
  logic    0.18  parser.alloc_first_LUT4_Z_D_LUT4_Z (57, 57)
  routing  0.45  -> parser.alloc_first_LUT4_Z (57, 57)
  logic    0.18  parser.alloc_first_LUT4_Z (57, 57)   packed with refcount.alloc_asking_first_TRELLIS_FF_Q_6
  routing  2.83  -> parser.alloc_first_LUT4_D (101, 42)
  ...      five more LUTs of the frame end into parser.state (104, 42)

The parser now decides on a flag of its own, ``allocated_none``, set when a chain ends and cleared
when a cell is given, and the compare behind ``alloc_first`` feeds the refcount manager alone. An
RTL assertion checks the flag against ``allocated`` in every cycle.

**Lookup context into the result register.** The result register (462 flip-flops) was loaded at
word 5, and its enable came from the word-5 decision on the head context. The context registers
sit near the top of the die by the response FIFO and the result register is placed towards
dispatch, so the enable crossed the die (``context_pop``, 4.26 ns from (73, 12) to (56, 73) on
seed 3). The register is now loaded in every cycle in which it is empty and a context waits, and
word 5 only sets ``result_valid``. The outputs are read only while ``result_valid`` is high, and
they hold from the load that set it. An RTL assertion compares the register with a copy loaded at
word 5 in every cycle in which it is full.

**Parser ready into the receive FIFO.** ``word_ready`` was formed from the take, which reads the
FIFO hold (``word_held``), ``port_lost`` and the stall registers, and it fed the FIFO's fetch,
read pointer and block RAM enable. The worst path ran from the MAC through the parser and back:

::

  seed 1   8.66  routing 6.89   7 levels  port_path[0].parser.word_held -> port_path[0].receive.receive_fifo.ram_valid
  seed 3   8.35  routing 6.93   5 levels  port_path[1].parser.in_data   -> port_path[1].receive.receive_fifo.ram_valid

It met the period, but it is the far combinational ready across units that the other units
register. ``word_ready`` is now the empty flag of a spare word register in the parser. A word that
the FIFO hands over while the input register keeps its word waits there, and the input register
takes it before any word from the FIFO. The input register therefore loads every word in the same
cycle as before, so no cycle count of the specification's latency table changes and the table is
unchanged. The FIFO gives up a word up to one word earlier, and while the spare register holds a
word the FIFO holds one word less, so a frame meets a full FIFO one word later.

A first form failed
-------------------

The first form kept ``alloc_first`` and the cell count for the refcount manager and the lookup in
registers of their own beside ``allocated_none``, each marked ``(* keep *)``. Synthesis gave the
three registers one LUT for their synchronous reset (the end of a chain), and nextpnr placed it by
the far copies in the middle of the die, so the frame end went there and back again. The core
clock fell to 88.0, 87.2, 89.7 and 93.2 MHz, and seeds 1 to 3 failed:

::

  core_clock -> core_clock: 11.36 ns, routing 9.06 ns, 9 logic levels    (seed 1)
    from core.port_path[7].parser.allocated at (110, 49)
    to   core.port_path[7].parser.allocated_none at (95, 52)
    longest hop 2.43 ns, (101, 48) to (60, 50), net to chain_cells_TRELLIS_FF_Q_LSR_LUT4_Z

In that run the lookup and ready changes already did their part (``hit_context`` at 6.73 ns, the
FIFO read side at 6.06 ns from ``word_ready`` on seed 1). The copies were removed, and
``allocated`` again drives ``abort_cells`` and the request's cell count.

Timing after routing
--------------------

Fmax (MHz), from the table of ``flow/seeds.py``::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4
  core_clock        90.0     96.3     95.1     95.5    100.1
  sram_clock       150.0    186.4    190.8    190.4    197.2
  tx_clock         125.0    143.1    135.1    141.4    137.0
  host_clk          50.0    144.6    141.7    133.9    139.7
  rgmii_rxc[0]     125.0    141.3    154.9    149.7    138.4
  rgmii_rxc[1]     125.0    156.6    161.9    145.0    156.4
  rgmii_rxc[2]     125.0    156.2    152.5    171.5    152.7
  rgmii_rxc[3]     125.0    148.7    159.5    162.3    152.7
  rgmii_rxc[4]     125.0    176.3    176.9    178.5    174.7
  rgmii_rxc[5]     125.0    168.4    162.4    161.4    149.0
  rgmii_rxc[6]     125.0    157.7    155.2    155.3    160.6
  rgmii_rxc[7]     125.0    151.2    173.3    166.7    160.3
  pnr                        pass     pass     pass     pass
  report                     pass     pass     pass     pass
  hold                       pass     pass     pass     pass
  crossings                  pass     pass     pass     pass
  pnr-seeds: pass

``flow/hold.py`` passed on all four seeds with a worst slack of 0.317 ns, and
``flow/crossings.py`` passed on all four with 274 synchronizer inputs. router1 took 3,356 to
4,180 s per seed, beside the unit runs and simulations.

Before and after, range over seeds 1 to 4 (MHz):

============  ======  ===============  ===============
Clock         Target  Release 1.0      ``f6cbb56``
============  ======  ===============  ===============
core_clock      90.0  92.2 to 99.2     95.1 to 100.1
sram_clock     150.0  189.7 to 194.2   186.4 to 197.2
tx_clock       125.0  129.5 to 137.8   135.1 to 143.1
host_clk        50.0  138.9 to 145.3   133.9 to 144.6
receive        125.0  135.8 to 197.8   138.4 to 178.5
============  ======  ===============  ===============

The core clock gained 4.1 and 3.4 MHz on seeds 1 and 4 and lost 4.1 and 2.8 MHz on seeds 2 and 3,
where other paths now lead, and its lowest seed rose from 92.2 to 95.1 MHz.

Worst paths
-----------

Each family of this record, worst endpoint over all ports, from ``flow/paths.py --sdf`` (ns, with
the setup time, so seed 1's parser path shows 11.08 ns where the report's critical path gives
10.84 ns). The receive FIFO row times only the paths that start in a parser
(``--start 'parser\.' --match 'receive\.receive_fifo'``).

=======================================  ======  ======  ======  ======  ======  ======
Family                                   Before          After
---------------------------------------  --------------  ------------------------------
Endpoint                                 Seed 1  Seed 3  Seed 1  Seed 2  Seed 3  Seed 4
=======================================  ======  ======  ======  ======  ======  ======
a parser's ``state``                     11.08   9.20    8.91    9.24    9.92    9.17
``result.hit_context``                   9.99    10.29   6.51    6.43    6.71    7.01
receive FIFO read side, from a parser    8.66    8.35    4.90    5.51    5.73    5.01
=======================================  ======  ======  ======  ======  ======  ======

After the change the longest hop into a parser's ``state`` is 0.87 to 1.63 ns, against 2.97 ns
before on seed 1, and each FIFO path starts at ``word_ready`` with one to three logic levels. The
parser's ``state`` is still reached through the compare of ``allocated`` with ``cells_wanted`` and
the end of frame (9 to 12 logic levels), now inside the parser.

The worst core endpoints after the change (seed 1, and the new family of seeds 2 to 4)::

  seed 1  10.50  routing 8.19  10 levels  core.refcount.selected -> core.refcount.request_arbiter.above_last
  seed 1  10.09  routing 7.78  10 levels  core.buffer.request_held -> core.buffer.read_arbiter.above_last
  seed 1  10.03  routing 8.26   7 levels  core.buffer.read_arbiter.reset -> core.readers.ports[0].reader.link_cell
  seed 2  10.63  routing 8.32  10 levels  core.buffer.request_held -> core.buffer.read_arbiter.above_last
  seed 2  10.41  routing 8.52   7 levels  core.lookup.request_fifo.read_gray_sync.reset -> core.port_path[2].parser.handed_over
  seed 3  10.61  routing 8.72   7 levels  core.lookup.request_fifo.read_gray_sync.reset -> core.port_path[3].parser.handed_over
  seed 4  10.15  routing 8.26   7 levels  core.lookup.response_fifo.read_held -> core.port_path[3].parser.handed_over

The request arbiters of the refcount manager and the cell buffer were 9.94 and 10.08 ns on seeds 1
and 3 before. The lookup unit's FIFO hold reaches a parser's ``handed_over`` through the lookup
grant and ``request_ready`` (8.88 and 9.73 ns before on seeds 3 and 1); it is the next family to
cut.

Units out of context
--------------------

``make ooc-ingress`` (seeds 1 and 2, static placer) and ``make ooc-lookup`` (seeds 1 to 4, heap
placer), core clock against the 120 MHz goal (MHz):

================  ===========  ==================================  ==================================
Unit              Seeds        Release 1.0                         ``f6cbb56``
================  ===========  ==================================  ==================================
Ingress parser    1, 2         169.2, 172.9                        181.6, 183.7
Lookup unit       1 to 4       140.9, 137.4, 135.5, 131.3          143.0, 142.7, 129.5, 137.1
================  ===========  ==================================  ==================================

Out of context neither unit has the far register of its family, so these runs show only that
each keeps its margin. The parser's worst path before was ``allocated`` into ``state`` through
``alloc_first`` (5.91 and 5.78 ns, 8 logic levels), and after it is ``words`` into
``high_term`` (5.51 ns) and the checksum fold (5.45 ns). The lookup unit's SRAM clock reaches
194.8, 198.6, 200.2 and 203.8 MHz against 192.3, 206.2, 210.2 and 209.4 MHz before, with the SRAM
half unchanged, so ``make ooc-lookup`` still fails its rule on seed 1 and now misses on seed 2.
The lookup runs were made on the RTL of this change before its comments were edited.

Utilization
-----------

Synthesis, by unit from ``flow/units.py`` (LUTs and flip-flops):

=====================================  ===============  ===============
Unit                                   Release 1.0      ``f6cbb56``
=====================================  ===============  ===============
Ingress parser and key builder         5,302 / 3,880    5,658 / 4,168
Group lookup and SRAM controller       2,659 / 3,243    2,604 / 3,243
Whole design                           54,412 / 43,867  54,683 / 44,155
=====================================  ===============  ===============

The parsers gain 36 flip-flops each: the spare word (34 bits kept), ``word_ready`` and
``allocated_none``. After packing, seed 1 has 59,203 of 83,640 logic cells (70.8 %, against
58,932) and 43,971 flip-flops, and still 190 EBRs.

Tests
-----

``make lint`` and ``make test`` pass on the committed RTL. All 60 short top-level tests pass
with the same check counts and log lines as the release RTL, which was run beside it, and
``tb_latency_idle_port`` measures the same largest latency, 1,632.0 ns. ``unit-ingress`` passes
seeds 1 to 6 (95,158 checks on seed 1) with a new check that ``word_ready`` never moves with an
input and four frames that meet the empty free list at their first cell. ``unit-lookup`` passes
with 27,362 checks, as before. ``tb/unit/ingress/check_registered.py`` passes on the whole
design's netlist for all eight parsers and fails on the release netlist. Each new check was seen
to fail on a planted fault (Ingress parser and Group lookup, the design notes) or on a netlist
that breaks its rule (``tests/check_checks.sh``).

Not run or not checked
----------------------

No ``make release``, full-length top-level run, random-initial-value run, gate-level run,
coverage run or planted-fault run of ``make mutants`` was made on this RTL. The receive FIFO's
overflow one word later was reasoned from the RTL and not tested, because no top-level test fills
a receive FIFO. ``check_registered.py`` looks at the parser's outputs only and would not have
caught the first form above, whose far registers shared their reset logic. The routed placement
was checked by hand for the packing of ``alloc_first`` on seed 1 of the release RTL only.

Placement picture
-----------------

``placement.png`` shows seed 1 of ``f6cbb56`` after routing, one dot per tile, coloured by the
second level of the hierarchy.
