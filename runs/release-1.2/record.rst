Release 1.2 of the whole design, with the control-plane path
=============================================================

``make release`` was run in a clean clone of commit ``5a88d76``. That commit adds the control-plane
path to release 1.1 (``75e4965``): the parser's classes and hand-off, the punt hand-off with its
eight policers and punt charge, the punt engine on fixed slots of the cell buffer's read port, the
link table and the refcount manager's request stage, the punt store, the inject buffer and engine,
the readers' inject path, the host registers and counter kinds 32 to 36. It also has the core
clock changes of run record "Core clock across eight seeds" (the record commit's registered
drained flag, a sweep address for every lane and drop bank, the lanes' registered prune tests and
a region for the reader of port 0). Seeds 5 to 8 were placed and routed beside the release from
the same netlist (``flow/pnr_seeds.sh`` on the synthesis of the integration branch at ``f9119b8``,
whose netlist is byte for byte that of the release: same MD5).

Every step passed but ``pnr-seeds``, which fails: the core clock misses on every seed that finished
routing, so release 1.2 is not made. The worst core path of each of them runs from a parser's
offer into the punt hand-off. When this record was written, seeds 1, 2 and 4 of the release were
still routing, so the summary has no line for ``pnr-seeds`` and the
run has no total.

Release summary
---------------

From ``build/release/summary.txt``::

  release: commit 5a88d76
  lint             pass      9 s
  synth-test       pass    673 s
  pack             pass      7 s
  model            pass    344 s
  coverage         pass    478 s
  test-top-full    pass   1409 s
  test-top-xinit   pass    550 s
  coverage-full    pass   1848 s
  mutants          pass    526 s
  skeleton         pass     12 s
  gate-smoke       pass   1280 s

``make test`` passed all 89 short top-level tests (73 of release 1.1, ``tb_line_rate_spread`` and 15
of the control-plane path) with no known miss, and every unit test, among them ``unit-punt``.
``make model`` ran the cell lifetime model with the punt engine (1,492,078 states in 71 s) and the
unchanged refcount pipeline model (1,042,174 states in 83 s), and saw its eight wrong variants fail,
the two new ones with "punt engine reads a row that is not written" and "every punted chain is held
once by the hand-off queue or the engine". ``test-top-full`` passed all 89 tests at full length and
``test-top-xinit`` its 60 runs (15 reset tests on four seeds). ``coverage`` and ``coverage-full``
passed with 98.37 % of the RTL's lines against 90 %.
``mutants`` caught all ten planted faults that it runs, and listed the eleventh as equivalent.
``gate-smoke`` passed ``tb_smoke`` (8,318 checks) and ``tb_mixed_traffic`` (3,503) on the netlist,
and ``tb_smoke`` failed 168 checks with the planted fault.
``git diff 51c8c80 -- constraints/pins.csv constraints/router.lpf`` is empty: no pin moved.

At full length ``tb_line_rate_full``, with control frames mixed into every port, gave::

  tb_top: offered: 120000 frames, 15000 of them control frames, 11.9049 Mpps on eight ports
  tb_top: intake: 105000 lookups of 105000 frames
  tb_top: SRAM: 630000 reads, 6.000 per packet
  tb_top: dispatch: 105000 packets in 907170 core cycles, 7.560 cycles per packet against 7.6
  tb_top: port 0: ... 64 to 64 bytes ..., 1.4881 M copies/s against 1.4881 M/s at line rate
  tb_top: port 2: ... 68 to 68 bytes ..., 1.4205 M copies/s against 1.4205 M/s at line rate
  tb_top: port 6: ... 72 to 72 bytes ..., 1.3587 M copies/s against 1.3587 M/s at line rate

and ``tb_line_rate_spread``, the case of release 1.0 with 32 legs four to a port and no push::

  tb_top: offered: 120000 frames, 0 of them control frames, 11.9049 Mpps on eight ports
  tb_top: intake: 120000 lookups of 120000 frames
  tb_top: SRAM: 71.43 M reads/s over 10080.3 us against 105 M/s
  tb_top: dispatch: 120000 packets in 907235 core cycles, 7.560 cycles per packet against 7.6
  tb_top: port 0: ... 68 to 68 bytes ..., 1.4205 M copies/s against 1.4205 M/s at line rate

The cycles per packet of ``tb_line_rate_full`` are counted over every frame offered, because a
control frame takes an arrival slot and no ADMIT. Other figures of the full runs::

  tb_latency_idle_port    latency to port 7: largest 1632.0 ns over 84 copies, limit 2000 ns
  tb_latency_idle_punt    latency to port 7: largest 1496.0 ns over 84 copies, limit 1927 ns
  tb_record_commit_wait   busy cleared 248.16 and 247.94 us after the commit, limit 250.0 us
  tb_record_commit_inject busy cleared 249.26 us after the commit (ports 3 and 7), limit 250.0 us
  tb_punt_flood           port 0: 67 cells punted in 2488.1 us, at most 68.4 by burst 48 and rate 8

``tb_record_commit_inject`` stays within the 250 us of Interface, but 0.26 us above the 249.0 us
that Specification, section Record update, derives for a commit behind a full queue with inject.
The derivation therefore misses a term when a query lies in the transmit FIFO as the drain starts.
The cause was not studied.

Utilization by unit
-------------------

From ``flow/units.py`` on the synthesized netlists of release 1.1 and of this run (LUTs count LUT4
once, carry twice and RAM LUTs four times)::

  Unit                                               75e4965                 5a88d76
                                                     LUTs    FFs    EBR      LUTs    FFs    EBR
  Gigabit MAC with FIFOs and counters                 6,698  5,176  16        6,862  5,257  16
  Ingress parser and key builder                      5,683  4,176   0        6,269  4,432   0
  Group lookup and SRAM controller                    2,641  3,243   4        2,613  3,243   4
  Leg evaluator lane with banked state               10,168  7,968  32       10,438  7,376  32
  Prefix-sum compaction and copy scheduler            9,150  5,649   8        9,242  5,721   8
  Cell buffer, SECDED and refcount manager            5,572  4,444  96        5,651  4,512  96
  Egress queue and rewrite                            8,609  9,648  25        9,509 10,272  25
  Host port, statistics, PHY management               6,984  4,181   9        7,687  4,550   9
  Punt hand-off, engine and store, inject engine          -      -   -        1,937    999   5
  I/O ring, clocks and glue                             208    321   0          209    321   0
  Whole design                                       55,713 44,806 190       60,417 46,683 195

The control-plane path adds about 4,400 LUTs (the punt and inject units 1,937, the parsers 586,
the readers 900, the host port 703, the MAC's registered FIFO level 164 and the buffer's slots 79)
against the plan's 2,000 to 3,000, and five EBRs as planned (195 of 208). The lanes grew by 270
LUTs and lost 592 flip-flops with the core clock changes. After packing 65,585 of 83,640 logic
cells are used (78 %, against 72 % at release 1.1).

Routing
-------

Fmax in MHz from ``flow/report.py`` of the seeds that finished (seed 3 from ``build/pnr-seeds`` of
the release, seeds 5 to 8 from ``flow/pnr_seeds.sh`` on the same netlist)::

  Clock           Target  Seed 3   Seed 5   Seed 6   Seed 7   Seed 8
  core_clock        90.0     87.7     85.3     81.1     87.9     86.9
  sram_clock       150.0    183.6    196.5    186.9    185.5    193.2
  tx_clock         125.0    130.9    136.8    135.6    134.6    131.9
  host_clk          50.0    139.5    141.0    172.6    146.6    135.3
  rgmii_rxc[*]     125.0    141.2    142.3    146.7    147.8    150.7   (slowest)
  hold                       pass     pass     pass     pass     pass   (worst slack 0.359 ns)
  crossings                  pass     pass     pass     pass     pass   (275 synchronizer inputs)

The worst core path of every finished seed, from ``flow/paths.py --sdf``::

  seed 3  11.64 ns  11 levels  core.port_path[0].parser.punt_valid -> core.handoff.taken_request
  seed 5  11.95 ns  10 levels  core.port_path[1].parser.punt_valid -> core.handoff.taken_request
  seed 6  12.57 ns  10 levels  core.port_path[1].parser.punt_valid -> core.handoff.taken_request
  seed 7  11.61 ns  11 levels  core.port_path[1].parser.punt_valid -> core.handoff.taken_request
  seed 8  11.74 ns  10 levels  core.port_path[1].parser.punt_valid -> core.handoff.taken_request

The hand-off grants among the parsers' ``punt_valid`` flags as they arrive, and the grant then
selects the 45-bit request into ``taken_request``. The parsers sit by the MAC regions at both edges
of the die and the hand-off near the bottom, so about 9 to 10 ns of the path is routing. Out of
context the hand-off reached 170.9 and 153.2 MHz, because there its inputs are pins beside it.
The fix is a register per parser at the hand-off that holds the offer, as the cell buffer holds
each parser's quarter, with the round-robin granting among the held offers. It was not made.

Worst path of each family (ns, from the routed SDF with ``flow/paths.py --sdf --match``). The
first column gives the range over the eight seeds of the second run on the RTL of
release 1.1 with the core clock changes (``runs/core-clock/record.rst``)::

  Family                           core-clock run 2  Seed 3   Seed 5   Seed 6   Seed 7   Seed 8
  record commit, drained flag      6.0-7.4            8.62     8.49     8.86     8.59     8.75
  sweep address                    3.7-4.0            4.33     4.08     4.44     4.07     4.12
  lane read enable                 7.2-9.2            8.22     7.91     8.12     8.21     7.86
  reader record index              8.2-9.0            8.86     9.50     9.34     9.00     9.45
  buffer read arbiter              <=10.1             9.76     8.74     9.23     9.33     9.22
  refcount request arbiter         <=10.2            10.07    10.20    10.87    10.12    10.47
  refcount link write              <=10.9             9.85     9.02     9.87     9.23     8.90
  host read value                  <=10.4            10.52    10.51    10.38    10.70    10.19
  parser offer into the hand-off   -                 11.64    11.95    12.57    11.61    11.74

The four families that limited release 1.1 stay at or below 9.5 ns. After the hand-off, the request
arbiter of the refcount manager (10.1 to 10.9 ns) and the host's ``read_value`` (10.2 to 10.7 ns)
come next, within 1.0 ns of the 11.1 ns period.

router1 stalled on seeds 1, 4, 5 and 7: from about 70,000 iterations on, 500 to 600 of each 1,000
arcs were ripped up and a batch took 30 to 300 s, for up to 80 minutes, before it went on at the
usual rate. Seed 3 took 5,218 s to route against 1,600 to 2,200 s at release 1.1. After packing
65,585 of 83,640 logic cells are used (78 %, against 72 %), routing has 288,000 arcs against
270,000, and the placed wire is 553,000 to 561,000 against 507,000 to 511,000. router2 was run on
the placement of seed 1 for nine iterations (27,968 wires still overused) to get its congestion
map. ``flow/heat_by_unit.py`` on it gives::

  core.dispatch      23.8 % of the heat   32817 cells
  core.buffer        20.9 % of the heat    7894 cells
  core.readers       19.7 % of the heat   19824 cells
  core.port_path[]   15.9 % of the heat   23301 cells
  core.host           3.6 % of the heat   12761 cells
  core.refcount       3.5 % of the heat    2407 cells
  core.lookup         3.3 % of the heat    6088 cells
  core.handoff        1.6 % of the heat    1365 cells
  core.engine         1.4 % of the heat    1010 cells
  core.injector       0.2 % of the heat     270 cells

The overuse lies in the middle of the die, columns 32 to 80 and rows 32 to 80, where the
fan-out, the cell buffer and the readers meet. The new units carry little of it, so the stalls
come from the denser design as a whole rather than from one new net. The cause of the stall
itself in router1 was not studied further.

Placement picture
-----------------

``placement.png`` shows the placement of seed 1 of the release netlist, one dot per tile, coloured
by the second level of the hierarchy. It was written by a placement-only run of nextpnr with the
release's settings (static placer, the floorplan script and the site table), because the routed
seed 1 of the release did not finish within this record.
