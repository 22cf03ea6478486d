Release 1.1 of the whole design, with the outer-tag push
========================================================

``make release`` passed in a clean clone of commit ``75e4965`` in 3,496 s, with every clock met on
seeds 1, 3 and 4 and seed 2 missing the core clock. That commit has the outer-tag push in the egress
reader, the egress record store and the host's record path, the receive MAC's count of owed
``RX_OVERFLOW`` frames, the parser and lookup changes of run record "Core clock paths after release
1.0", the parser's ``cells_met`` register (``7b677d2``) and a reset copy of its own for each read
ready of the cell buffer. The run did lint, synthesis with ``make test``, packing and ``make
model``, and then the sign-off place and route of four seeds with no allow-fail option beside the
full-length, random-initial-value, planted-fault, skeleton, coverage and gate-level runs. Seeds 5
to 8 were placed and routed afterwards from the same netlist. The flow is that of release 1.0
(``runs/release-1.0``). The sections after the placement picture keep the four other release runs:
``2ead322``, one change later, failed on the committed seed, and ``f3bf518``, ``99a3bc8`` and
``127a8dd`` came before.

Release summary
---------------

From ``build/release/summary.txt``::

  release: commit 75e4965
  lint             pass      8 s
  synth-test       pass    548 s
  pack             pass      7 s
  model            pass    221 s
  coverage         pass    307 s
  test-top-full    pass   1047 s
  test-top-xinit   pass    182 s
  mutants          pass     20 s
  skeleton         pass     14 s
  coverage-full    pass   1110 s
  gate-smoke       pass    953 s
  pnr-seeds        pass   2712 s
  release: done in 3496 s

``make test`` passed 73 top-level tests with no known miss. ``make model`` ran the cell lifetime
model (731,726 states in 24 s) and the refcount pipeline model (1,042,174 states in 60 s) and saw
its six wrong variants fail. ``test-top-full`` passed all 73 tests at full length, and
``test-top-xinit`` its 40 runs. ``coverage`` and ``coverage-full`` passed (98.16 % of the RTL's
lines, against 90 %). ``gate-smoke`` passed ``tb_smoke`` (8,214 checks) and ``tb_mixed_traffic``
(3,399) on the netlist, and ``tb_smoke`` failed 168 checks with the planted fault. ``mutants``
caught all seven planted faults. ``git diff 51c8c80 -- constraints/pins.csv constraints/router.lpf``
is empty.

With every leg pushing, ``tb_line_rate_full`` at full length gave::

  tb_top: offered: 120000 frames, 11.9049 Mpps on eight ports
  tb_top: intake: 120000 lookups of 120000 frames
  tb_top: SRAM: 71.43 M reads/s over 10080.3 us against 105 M/s
  tb_top: dispatch: 120000 packets in 907230 core cycles, 7.560 cycles per packet against 7.6
  tb_top: port 0: ... 64 to 64 bytes ..., 1.4881 M copies/s against 1.4881 M/s at line rate
  tb_top: port 2: ... 68 to 68 bytes ..., 1.4205 M copies/s against 1.4205 M/s at line rate
  tb_top: port 6: ... 72 to 72 bytes ..., 1.3587 M copies/s against 1.3587 M/s at line rate

``tb_latency_idle_port`` and ``tb_latency_idle_push`` measured 1,632.0 ns at full length, and
``tb_record_commit_wait`` saw ``busy`` clear 247.94 and 248.16 us after the commit.

Timing after routing
--------------------

From ``build/pnr-seeds``, and for seeds 5 to 8 from ``flow/pnr_seeds.sh`` on the same netlist
(Fmax in MHz)::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6   Seed 7   Seed 8
  core_clock        90.0     95.4     89.9     93.7     93.7     90.6     89.5     90.9     88.7
  sram_clock       150.0    189.1    192.1    193.8    187.5    184.5    189.4    184.4    178.5
  tx_clock         125.0    148.8    147.7    143.3    137.5    145.0    141.3    150.3    139.9
  host_clk          50.0    161.2    148.8    136.2    149.6    147.3    139.5    148.6    137.7
  rgmii_rxc[*]     125.0    140.0    137.9    137.6    130.0    144.2    142.7    145.7    153.7   (slowest)
  pnr                        pass     FAIL     pass     pass     pass     FAIL     pass     FAIL
  hold                       pass     pass     pass     pass     pass     pass     pass     pass
  crossings                  pass     pass     pass     pass     pass     pass     pass     pass
  pnr-seeds: seeds passing: 1 3 4

Seeds 1 (the committed seed), 3 and 4 meet every clock, so the step passed. Seed 2 misses the core
clock by 0.01 ns (89.9 MHz). Of the eight seeds five meet the core clock, at 90.6 to 95.4 MHz, and
three miss it, at 88.7 to 89.9 MHz. Hold passed on all eight with a worst slack of 0.317 ns
(``flow/hold.py``), and every crossing was within its bound (``flow/crossings.py``, 274
synchronizer inputs). After packing, 60,233 of 83,640 logic cells are used (72.0 %) and 190 of 208
block RAMs. router1 took 1,686 to 2,173 s on seeds 1 to 4 and 1,608 to 1,781 s on seeds 5 to 8.

The cell buffer's reset no longer reaches the readers. Every path from the buffer into a reader
now starts at the request register (``request_held``), 8.10 to 8.52 ns on seeds 1 to 4. The worst
core path on five of the eight seeds runs from the fan-out's ``active_epoch`` through the inactive
epoch's drained flag into the state of the host's record commit, 6 logic levels with a hop of 3.7
to 4.1 ns across the die::

  seed 1  10.60 ns   core.dispatch.active_epoch -> core.host.registers.records.state
  seed 2  11.35 ns   core.dispatch.lanes[12].evaluator.arrival_vlan -> ...evaluator.ram_read_enable
  seed 3  10.79 ns   core.dispatch.active_epoch -> core.host.registers.records.state
  seed 4  10.91 ns   core.dispatch.lanes[12].evaluator.arrival_port -> ...evaluator.ram_read_enable
  seed 5  11.15 ns   core.dispatch.active_epoch -> core.host.registers.records.state
  seed 6  11.28 ns   core.dispatch.active_epoch -> core.host.registers.records.state
  seed 7  11.11 ns   core.dispatch.active_epoch -> core.host.registers.records.state
  seed 8  11.39 ns   core.dispatch.active_epoch -> core.host.registers.records.state

The worst path into a parser's ``state`` is 7.38 to 7.87 ns on seeds 1 to 4, and every path from a
parser into its receive FIFO starts at the registered ``word_ready``, at most 5.04 to 5.43 ns.

Core clock by run
-----------------

Each release run of this change, with the RTL change that it added (MHz on seeds 1 to 4, target
90)::

  Commit    Added                                            Seed 1   Seed 2   Seed 3   Seed 4
  127a8dd   the push, before the core-path cut                92.7     94.4    100.0     96.7
  99a3bc8   the core-path cut                                 94.5     92.8     89.1     92.9
  f3bf518   cells_met in the parser                           94.5     91.2     94.1     89.1
  75e4965   a reset copy for each read ready of the buffer    95.4     89.9     93.7     93.7
  2ead322   the record commit's drained flag registered       89.8     95.3     95.2     96.3

Each change took its path out of the worst endpoints of every seed, and the next family took its
place at a similar delay. On ``75e4965`` seeds 5 to 8 gave 90.6, 89.5, 90.9 and 88.7 MHz, and on
``2ead322`` 89.2, 91.5, 87.0 and 93.0 MHz, so five of eight seeds meet the core clock on each. The
core clock is limited by about a dozen families of paths between 10.5 and 11.4 ns, and by the seed
on which one of them draws a long hop.

Growth of the two units
-----------------------

The baseline is ``flow/units.py`` on the synthesized netlist of release 1.0 (``51c8c80``), recorded
before the change, and the limit of each unit is that baseline plus a tenth. The other figures are
from the synthesis step of the run on ``127a8dd``, and the last paragraph gives those of ``99a3bc8``.

From ``flow/units.py`` (LUTs count LUT4 once, carry twice and RAM LUTs four times)::

  Unit                                   51c8c80                 127a8dd                 Limit
                                         LUTs    FFs    EBR      LUTs    FFs    EBR      LUTs    EBR
  Leg evaluator lane with banked state   10,165  7,968  32       10,161  7,968  32       11,181  35
  Egress queue and rewrite                8,409  9,359  25        8,608  9,648  25        9,249  27
  Host port, statistics, PHY management   6,927  4,106   9        7,001  4,180   9        -       -
  Whole design                           54,412 43,867 190       54,710 44,230 190

The lanes did not change. The egress copy of the records grew from 13 to 29 bits in its one block
RAM, and the host's read-back store from 32 to 36 bits a word in its one block RAM, so no block RAM
was added and the site table is unchanged. A first form of the reader summed three copy sizes per
bundle word and took the egress unit to 9,072 LUTs; it now adds the words that a copy gains to the
stored length when the record arrives (8,608).

On ``99a3bc8`` the leg lanes take 10,151 LUTs and 32 EBRs and the egress queues and rewrite 8,603
LUTs and 25 EBRs, both within their limits. The whole design takes 55,658 LUTs, 44,782 flip-flops
and 190 EBRs, with the receive MAC's owed count (about 690 LUTs) and the parser's spare register.
On ``f3bf518`` the two units take 10,147 LUTs and 32 EBRs and 8,603 LUTs and 25 EBRs, and the whole
design 55,638 LUTs, 44,790 flip-flops and 190 EBRs. On ``75e4965``, the release commit, they take
10,168 LUTs and 32 EBRs and 8,609 LUTs and 25 EBRs, and the whole design 55,713 LUTs, 44,806
flip-flops and 190 EBRs.

Placement picture
-----------------

``placement.png`` shows seed 1 of the run on ``75e4965`` after routing, one dot per tile, coloured by
the second level of the hierarchy.

Run on 2ead322
--------------

``2ead322`` registers the inactive epoch's drained flag in the host before the record commit's
state takes it. ``make release`` on it passed every step but ``pnr-seeds`` (2,897 s), which failed
because the committed seed missed the core clock::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6   Seed 7   Seed 8
  core_clock        90.0     89.8     95.3     95.2     96.3     89.2     91.5     87.0     93.0
  pnr-seeds: seeds passing: 2 3 4
  pnr-seeds: error: committed seed 1 fails

The path from ``active_epoch`` into the commit's state left the reports of all eight seeds. The
worst core path of seeds 1 and 5 is now the dispatch's sweep address into its drop banks (11.25 and
11.33 ns, 4 logic levels, 10.0 ns of routing), and that of seed 7 a reader's copy count into its
record index (11.61 ns). Hold and crossings passed on all eight. The change was taken back on main,
so the RTL of main is that of ``75e4965``.

Run on f3bf518
--------------

``f3bf518`` adds ``cells_met`` to ``99a3bc8``. ``make release`` on it passed in 3,312 s with every
step passing and the test figures of the release run above.

From ``build/pnr-seeds`` (Fmax in MHz)::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4
  core_clock        90.0     94.5     91.2     94.1     89.1
  sram_clock       150.0    189.6    190.0    180.4    189.5
  tx_clock         125.0    130.0    140.2    132.4    141.9
  host_clk          50.0    136.7    134.2    161.4    139.9
  rgmii_rxc[*]     125.0    151.7    142.9    148.4    150.2   (slowest of the eight)
  pnr                        pass     pass     pass     FAIL
  hold                       pass     pass     pass     pass
  crossings                  pass     pass     pass     pass
  pnr-seeds: seeds passing: 1 2 3

Seeds 1 (the committed seed), 2 and 3 meet every clock, so the step passed. Seed 4 misses the core
clock by 0.12 ns (89.1 MHz). Hold passed on all four with a worst slack of 0.359 ns
(``flow/hold.py``), and every crossing was within its bound (``flow/crossings.py``, 274
synchronizer inputs). After packing, 60,158 of 83,640 logic cells are used (71.9 %) and 190 of 208
block RAMs. router1 took 2,107, 2,129, 1,932 and 1,934 s on seeds 1 to 4.

The parser's chain from ``allocated`` into ``state`` is gone from the 25 worst core endpoints of
every seed. The worst path into a parser's ``state`` is now 7.19 to 7.95 ns (8 or 9 logic levels,
no hop over 1.22 ns), against 10.8 to 11.2 ns on ``99a3bc8``. The worst core paths are now
elsewhere::

  seed 1  10.82 ns  9 levels  core.host.registers.side -> core.host.registers.read_value
  seed 2  11.08 ns  7 levels  core.buffer.read_arbiter.reset -> core.readers.ports[1].reader.link_cell
                              (longest hop 5.00 ns on net core.buffer_reset)
  seed 3  10.83 ns  9 levels  core.host.registers.read_index -> core.host.registers.read_value
  seed 4  11.34 ns  7 levels  core.buffer.read_arbiter.reset -> core.readers.ports[1].reader.link_cell
                              (longest hop 4.78 ns on net core.buffer_reset)

On seeds 2 and 4 the cell buffer's reset, a net with one register for the whole buffer in the
middle of the die, holds every reader's ``read_ready`` low, and the ready feeds the reader's row
request into ``link_cell``, ``current_cell`` and ``row_cell``. The five worst endpoints of seed 4
after the first are 10.55 ns through the same net and 10.46 ns into the host's ``read_value``.

Every path from a parser into its receive FIFO starts at the registered ``word_ready``, at most
5.21, 5.83, 5.15 and 5.31 ns on seeds 1 to 4 (``flow/paths.py --match
'port_path\[[0-7]\]\.receive\.' --start 'parser\.'``).

Run on 99a3bc8
--------------

From ``build/release/summary.txt``::

  release: commit 99a3bc8
  lint             pass     13 s
  synth-test       pass   1090 s
  pack             pass     18 s
  model            pass    538 s
  coverage         pass    564 s
  test-top-full    pass   2123 s
  test-top-xinit   pass    246 s
  mutants          pass     42 s
  skeleton         pass     31 s
  coverage-full    pass   2107 s
  gate-smoke       pass   1865 s
  pnr-seeds        pass   7582 s
  release: done in 9241 s

``make test`` passed 71 top-level tests with no known miss. ``make model`` ran the cell lifetime
model (731,726 states in 54 s) and the refcount pipeline model (1,042,174 states in 142 s) and
saw its six wrong variants fail. ``test-top-full`` passed all 71 tests at full length, and
``test-top-xinit`` its 40 runs. ``coverage`` and ``coverage-full`` passed (98.16 % of the RTL's
lines in the short run, against 90 %). ``gate-smoke`` passed ``tb_smoke`` (8,214 checks) and
``tb_mixed_traffic`` (3,399) on the netlist, and ``tb_smoke`` failed 168 checks with the planted
fault. ``mutants`` caught all seven planted faults. ``git diff 51c8c80 -- constraints/pins.csv
constraints/router.lpf`` is empty.

With every leg pushing, ``tb_line_rate_full`` at full length gave::

  tb_top: offered: 120000 frames, 11.9049 Mpps on eight ports
  tb_top: intake: 120000 lookups of 120000 frames
  tb_top: SRAM: 71.43 M reads/s over 10080.3 us against 105 M/s
  tb_top: dispatch: 120000 packets in 907230 core cycles, 7.560 cycles per packet against 7.6
  tb_top: port 0: ... 64 to 64 bytes ..., 1.4881 M copies/s against 1.4881 M/s at line rate
  tb_top: port 2: ... 68 to 68 bytes ..., 1.4205 M copies/s against 1.4205 M/s at line rate
  tb_top: port 6: ... 72 to 72 bytes ..., 1.3587 M copies/s against 1.3587 M/s at line rate

``tb_latency_idle_port`` measured 1,632.0 ns over 84 copies at full length. The tests added after
this commit, ``tb_latency_idle_push`` and ``tb_record_commit_wait``, were not part of the run.

From ``build/pnr-seeds`` (Fmax in MHz)::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4
  core_clock        90.0     94.5     92.8     89.1     92.9
  sram_clock       150.0    192.4    201.1    187.7    187.1
  tx_clock         125.0    131.6    138.4    142.4    133.0
  host_clk          50.0    140.6    160.3    144.9    150.8
  rgmii_rxc[*]     125.0    151.0    149.2    142.2    143.1   (slowest of the eight)
  pnr                        pass     pass     FAIL     pass
  hold                       pass     pass     pass     pass
  crossings                  pass     pass     pass     pass
  pnr-seeds: seeds passing: 1 2 4

Seeds 1 (the committed seed), 2 and 4 meet every clock, so the step passed. Seed 3 misses the core
clock by 0.12 ns (89.1 MHz). Hold passed on all four with a worst slack of 0.317 ns
(``flow/hold.py``), and every crossing was within its bound (``flow/crossings.py``, 274
synchronizer inputs). After packing, 60,178 of 83,640 logic cells are used (71.9 %) and 190 of 208
block RAMs. router1 took 4,028, 3,286, 6,622 and 3,109 s on seeds 1 to 4.

The parser's ``allocated`` no longer reaches the middle of the die. Its worst path on seeds 2, 3
and 4 now runs from port 7's cell count through a chain of 14 logic levels with short hops into
its ``state``. The first LUTs of the chain also feed the refcount manager's ``alloc_asking``
register, and the rest is the parser's ``final_good``, ``final_enabled`` and ``cell_given`` logic.
The chain was not taken apart further::

  seed 3
    core_clock -> core_clock: 11.22 ns, routing 8.31 ns, 14 logic levels
      from core.port_path[7].parser.allocated at (76, 57)
      to   core.port_path[7].parser.state at (91, 55)
      longest hop 1.31 ns, (76, 57) to (80, 60), net core.abort_cells[37]

On seed 1 the worst core path is the cell buffer's held quarter into its quarter flag (10.58 ns,
10 logic levels). The path from the lookup context into the result register of release 1.0 is gone
from the 25 worst core endpoints of every seed, and the result unit's worst is now inside it (on
seed 1, ``upper`` into ``leg_words`` at 9.97 ns).

The core clock did not gain from the cut. Against the run on ``127a8dd`` (92.7, 94.4, 100.0 and
96.7 MHz) it reached 94.5, 92.8, 89.1 and 92.9 MHz. The same cut on the RTL before the push gave
95.1 to 100.1 MHz (run record "Core clock paths after release 1.0"). Since then the push, the
receive MAC's owed count and this cut have all landed, and the worst paths of this run are the
parser's chain above and the arbiters of the cell buffer and the refcount manager, each 10 to 14 logic
levels with short hops, so the loss comes from logic depth and not from distance. The run on
``f3bf518`` above has the parser's change that followed.

Every path from a parser into its receive FIFO starts at the registered ``word_ready``, at most
5.66, 5.65 and 5.34 ns on seeds 1, 2 and 4 (``flow/paths.py --match 'port_path\[[0-7]\]\.receive\.'
--start 'parser\.'``), against 8.66 ns from ``word_held`` through the take in release 1.0.
``check_registered.py`` finds ``word_ready`` in a flip-flop of its own in all eight parsers of
this netlist.

First run on 127a8dd
--------------------

From ``build/release/summary.txt``::

  release: commit 127a8dd
  lint             pass     15 s
  synth-test       pass   1227 s
  pack             pass     13 s
  model            pass    656 s
  coverage         FAIL    706 s
  coverage-full    FAIL   1063 s
  gate-smoke       FAIL   1293 s
  test-top-full    pass   3170 s
  test-top-xinit   pass    380 s
  mutants          pass     37 s
  skeleton         pass     21 s
  pnr-seeds        pass   6721 s
  release: done in 8632 s

Three steps failed for causes outside place and route:

* ``coverage`` and ``coverage-full``: ``tb_reset_sram_overflow``, then a listed known miss, failed,
  and a failing test gives no coverage. The test had found that ``RX_OVERFLOW`` missed frames that a
  full receive FIFO drops. The receive MAC now keeps a count of the frames owed to the counter
  (``798d36a``), the test passes, and on ``19a180d`` ``make coverage`` and ``make coverage-full``
  both pass at 98.15 % of the RTL's lines. ``coverage-full`` was stopped by hand in this run once
  the failure was known, to free its cores for the routing.
* ``gate-smoke``: the planted fault names the net in front of bit 3 of port 0's ``new_checksum``,
  and this synthesis named that net differently, so the fault script found no LUT and stopped. The
  script now finds the LUT through the register (``6fe8b1c``), and ``make gate-smoke`` passes on
  that commit: ``tb_smoke`` 8,214 and ``tb_mixed_traffic`` 3,399 checks on the netlist, and the
  planted fault fails 168 checks.

The other steps passed. ``test-top-full`` passed with ``tb_reset_sram_overflow`` as the listed miss.
With every leg pushing, ``tb_line_rate_full`` at full length gave::

  tb_top: offered: 120000 frames, 11.9049 Mpps on eight ports
  tb_top: dispatch: 120000 packets in 907230 core cycles, 7.560 cycles per packet against 7.6
  tb_top: SRAM: 71.43 M reads/s over 10080.3 us against 105 M/s
  tb_top: port 0: ... 64 to 64 bytes ..., 1.4881 M copies/s against 1.4881 M/s at line rate
  tb_top: port 2: ... 68 to 68 bytes ..., 1.4205 M copies/s against 1.4205 M/s at line rate
  tb_top: port 6: ... 72 to 72 bytes ..., 1.3587 M copies/s against 1.3587 M/s at line rate

``tb_latency_idle_port`` measured 1,632 ns at full length, as in release 1.0. It sends no pushed
copy, so the latency with the push rests on the argument of Specification, section Latency.

All four seeds of that run passed their clock report, hold check and crossing check with no allow-fail option,
so the step passed::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4   Release 1.0, seeds 1 to 4
  core_clock        90.0    92.69    94.43   100.02    96.73   92.2 to 99.2
  sram_clock       150.0   193.24   181.62   193.27   176.34   189.7 to 194.2
  tx_clock         125.0   143.29   143.37   143.88   138.03   129.5 to 137.8
  host_clk          50.0   143.20   148.92   142.63   157.33   138.9 to 145.3
  rgmii_rxc        125.0   140.3 to 178.9 over the four seeds             135.8 to 197.8

Hold passed on all four with a worst slack of 0.317 ns (``flow/hold.py``), and every crossing was
within its bound (``flow/crossings.py``). After packing, seed 1 has 59,198 of 83,640 logic cells
(70.8 %, against 70.5 % in release 1.0) and 190 of 208 block RAMs.

The worst core path is still the parser's ``allocated`` into its ``state`` on seeds 1, 2 and 4, and
the lookup result register on seed 3 (10.00 ns from ``core.lookup.result.pair``, longest hop 3.95 ns
on ``core.lookup.context_pop``)::

  seed 1
    core_clock -> core_clock: 10.79 ns, routing 8.77 ns, 9 logic levels
      from core.port_path[4].parser.allocated at (110, 47)
      to   core.port_path[4].parser.state at (109, 45)
      longest hop 2.90 ns, (110, 47) to (60, 54), net core.abort_cells[23]
  seed 4
    core_clock -> core_clock: 10.34 ns, routing 8.50 ns, 8 logic levels
      from core.port_path[5].parser.allocated at (103, 39)
      to   core.port_path[5].parser.state at (103, 38)
      longest hop 2.97 ns, (102, 39) to (59, 54), net core.port_path[5].parser.alloc_first

The push added no path of its own to the top of the core clock's list. The cut of this parser path
was not in this run. router1 took about 3,700 s on seeds 1, 2 and 4 and about 5,400 s on seed 3, beside the simulations of the
release.

Not run
-------

router2 and the heap placer were not run, and hold is checked on nextpnr's SDF, whose clock network
has zero delay. Seeds 5 to 8 were run on ``75e4965`` and ``2ead322`` only.
