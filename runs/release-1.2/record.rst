Release 1.2 of the whole design, with the control-plane path
=============================================================

``make release`` was run in a clean clone of commit ``2ed85f2`` and passed. Seeds 5 to 8 were placed
and routed beside it with ``flow/pnr_seeds.sh`` on a netlist of the same RTL synthesized in another
folder (MD5 ``1c558afe3d2610e862e1f5d25e352ac8``, the same as the release's). The RTL differs from
``00ca045`` (next section) in the punt hand-off alone: its arbiter decides each grant one cycle
ahead, from the offers as they enter the held registers, and the grant is registered, so the
request multiplexer starts from a register. The grant of each cycle is the one an arbiter of the
held offers gives, so every answer comes in the same cycle as before (Punt path, section Hand-off).
The layout adds one placement region, ``sram_check`` (columns 60 to 96, rows 1 to 10), which holds
the SRAM engine's ``read_word`` and syndrome registers by the check and decode (Floorplan). The LPF
and every other region are those of ``a9cc9a1``. Synthesis gives 60,498 LUTs against 60,491,
47,056 flops against 47,055 and the same 195 EBRs::

  Unit                                                          LUTs    plan     FFs  EBR plan
  Gigabit MAC with FIFOs and counters                           6862   16000    5256   16   16
  Ingress parser and key builder                                6037    7200    4432    0    0
  Group lookup and SRAM controller                              2669    3500    3243    4    4
  Leg evaluator lane with banked state                         10460    8800    7376   32   32
  Prefix-sum compaction and copy scheduler                      9268    2500    5721    8    0
  Cell buffer, 256-bit with SECDED, and refcount manager        5678    3000    4512   96   84
  Egress queue and rewrite                                      9539    8800   10272   25    8
  Host port, per-leg statistics, PHY management                 7635    2200    4551    9    4
  Punt hand-off, engine and store, inject engine                2134    3000    1352    5    5
  I/O ring, clocks and glue                                      216       -     341    0    -
  Total                                                        60498   55000   47056  195  153

The committed seed 1 meets every clock (core 92.4 MHz), and so do seeds 2 and 4 of the release and
seed 7 of the same netlist. Seeds 3, 5 and 8 miss the core clock (86.9, 88.6 and 87.8 MHz), and
seed 6 was stopped by the 14,400 s limit of ``flow/pnr.sh`` in router1.

Release summary
---------------

From ``build/release/summary.txt``::

  release: commit 2ed85f2
  lint             pass     18 s
  synth-test       pass   1437 s
  pack             pass     17 s
  model            pass    532 s
  coverage         pass    956 s
  test-top-full    pass   2767 s
  test-top-xinit   pass    689 s
  mutants          pass    221 s
  skeleton         pass     27 s
  coverage-full    pass   2975 s
  gate-smoke       pass   2483 s
  pnr-seeds        pass  12819 s
  release: done in 14823 s
  release: pass

``make test`` passed all 92 short top-level tests with no known miss, among them
``tb_host_reset_first_access`` (411 checks), every unit test and the checks of the project's checks
(47 bad inputs rejected). ``test-top-full`` passed all 92 tests at full length
(``tb_host_reset_first_access`` 2,485 checks) and ``test-top-xinit`` its 64 runs (sixteen tests on
four seeds). ``make model`` ran the cell lifetime model (1,492,078 states in 115 s) and the
refcount pipeline model (1,042,174 states in 107 s) and saw its wrong variants fail. ``coverage``
and ``coverage-full`` gave 98.37 % of the RTL's lines against 90 %. ``gate-smoke`` passed
``tb_smoke`` (8,318 checks) and ``tb_mixed_traffic`` (3,503) on the netlist, and ``tb_smoke``
failed 168 checks with the planted fault. ``mutants`` caught all ten faults.

Before the release, the hand-off was checked against the one of ``00ca045`` in a side-by-side
simulation that is not part of the project (800,000 cycles with random offers, policer settings,
frees and core resets, on three seeds, with about 7,400 frames taken and 140,000 answers): no
cycle differed in the answers, outcomes, frames or store level, and two planted variants (the
enable without the taken cycle, and offers not masked in their answer cycle) failed it. The
hand-off's unit bench passes unchanged on seeds 1 to 3. Out of context the hand-off reaches 169.0
and 166.3 MHz on seeds 1 and 2 (``make -f tb/unit/punt/ooc.mk ooc-punt``), limited by the decision
from ``taken_words`` into ``answer_outcome``.

Routing
-------

Fmax in MHz from ``flow/report.py`` (seeds 1 to 4 from ``build/pnr-seeds`` of the release, seeds
5 to 8 from ``flow/pnr_seeds.sh`` on the same netlist)::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6   Seed 7   Seed 8
  core_clock        90.0     92.4     96.8     86.9     90.8     88.6        -     92.8     87.8
  sram_clock       150.0    198.8    183.8    189.8    192.9    192.2        -    185.1    189.2
  tx_clock         125.0    150.1    160.1    164.4    159.8    161.6        -    161.7    156.2
  host_clk          50.0    136.3    142.4    133.5    140.3    143.2        -    145.6    147.4
  rgmii_rxc[*]     125.0    142.2    139.4    144.0    153.1    143.9        -    153.5    139.4   (slowest)
  hold                       pass     pass     pass     pass     pass        -     pass     pass   (worst slack 0.317 ns)
  crossings                  pass     pass     pass     pass     pass        -     pass     pass   (275 synchronizer inputs)
  handshake buses            pass     pass     pass     pass     pass        -     pass     pass

The table of ``flow/seeds.py`` in the release ends::

  pnr-seeds: seeds passing: 1 2 4
  pnr-seeds: pass

router1 took 10,674, 10,508, 11,184 and 11,649 s on seeds 1 to 4, and 11,905, 13,180 and 13,053 s
on seeds 5, 7 and 8, with eight runs on the machine, the release's test streams beside them for
their first two hours, and seeds 5 to 8 at the lowest priority. Seed 6 still had 28,703 arcs to
route when ``flow/pnr.sh``'s limit of 14,400 s stopped it. The shells of ``flow/pnr_seeds.sh`` for
seeds 5 to 8 were lost when an earlier start of the release was stopped (its check of the checks
failed, fixed in ``2ed85f2``), while their nextpnr runs went on, so the checks that
``flow/pnr_seeds.sh`` runs after nextpnr (``report.py``, ``hold.py``, ``crossings.py``,
``paths.py``) were run by hand with the same arguments on seeds 5, 7 and 8. No bitstream was
packed for them.

The handshake buses, worst delay against the bound (ns); every bit of each bus is reached on every
seed in the table::

  Bus              Bits   Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 7   Seed 8   Bound
  host request       33     0.81     0.99     1.09     1.10     1.23     1.21     0.78    10.1
  host read data     16     2.22     2.00     2.01     2.08     2.00     2.01     2.17    10.1
  entry staging      64     2.79     2.50     2.54     2.82     2.72     2.64     2.55     5.6
  entry read-back   389     1.69     1.84     1.75     1.76     1.69     1.80     1.86     5.6

Both PLL tiles of seed 1 carry ``LPF_RESISTOR`` 0001000, ``ICP_CURRENT`` 01100, ``MFG_GMCREF_SEL``
10 and ``MFG_ENABLE_FILTEROPAMP`` 1, and ``flow/report.py`` counts 218 IOLOGIC and 0 I/O flops
left in slices on every finished seed. On seed 1 the SRAM engine's ``read_word`` stands in columns
64 to 96 and its syndrome registers in columns 64 to 80 (rows 2 to 7), and 12 of the hand-off's
1,953 cells stand one or two tiles outside its region (ten held request flops on rows 40, 41 and
67 and column 60, one carry LUT of the policers at column 91 and one LUT of the grant on row 41).

What limits the core clock
--------------------------

Worst path of each family (ns, from the routed SDF with ``flow/paths.py --sdf --match``; the
hand-off's family now includes its grant register)::

  Family                             Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 7   Seed 8
  punt hand-off                        9.79     9.99     9.70     9.61     9.43     9.84    10.08
  reader inject path                  10.94    10.14    10.83    10.66    10.81    10.83    11.48
  buffer read arbiter                 10.86    10.02    11.66     9.43    10.22    10.30    10.36
  reader record index                  9.98     9.53    10.24     9.64    10.44    10.37    10.59
  refcount request arbiter             9.79     9.58    10.73    11.12    10.73     9.96    10.68
  reader link ready, link write        9.79    10.57    10.93    10.21    10.57    10.31    10.84
  host read value                     10.91    10.51    10.84    10.99    11.52    10.79    11.18
  parser output and hand-over         10.75     9.95    10.51    10.12    10.66    10.91    11.43
  record commit, drained flag          6.71     6.52     6.71     6.61     6.37     6.08     6.64
  sweep address                        5.70     5.66     5.23     5.99     5.66     5.94     5.51

The hand-off no longer limits any seed: its worst path, 9.43 to 10.08 ns against 10.31 to 12.07 on
``00ca045``, now runs from a parser's ``punt_valid`` or the engine's reset across the die into the
arbiter's priority register (9 levels). The committed seed is limited by port 1's reader inject
path: the transmit FIFO's ``room_for_two`` at (9, 28) through 7 levels into the reader's
``read_last`` at (48, 71), 10.82 ns with 9.16 ns of routing. The failing seeds miss on three other
families, each a path that no change of this run touched:

- seed 3: the cell buffer's read arbiter, ``request_held`` at (45, 74) through 10 levels into
  ``read_arbiter.above_last`` at (47, 83), 11.51 ns;
- seed 5: the host read value, ``read_index`` at (95, 49) through 11 levels into ``read_value`` at
  (97, 87), 11.29 ns;
- seed 8: the inject grant, port 3's reader ``inject_grant`` at (74, 71) through 4 levels into
  port 0's at (39, 49), 11.40 ns with 9.99 ns of routing.

Eight families exceed 10.0 ns on at least one seed, so whichever of them the placer stretches
limits the seed. Steps that would act on them, none of them run: a region per reader beside its MAC
side or a registered room flag at the reader (one more word of transmit FIFO room), a registered
inject grant (one more cycle before an inject starts), and a shallower form of the cell buffer's
read arbiter and the refcount manager's request arbiter (one form proved equal took a level off but
slowed both units out of context, README, Known issues).

Against the figures of ``a9cc9a1``
----------------------------------

The run on ``a9cc9a1`` gave the committed seed 89.3 MHz for the core clock, and on seeds 1 to 8
the SRAM clock 182.2 to 197.9 MHz, the transmit clock 151.6 to 164.4, the host clock 135.1 to
148.1 and the slowest receive clock 138.9 to 152.0. On the seven finished seeds of this run the
committed seed gives 92.4 MHz for the core clock, the SRAM clock 183.8 to 198.8, the slowest
receive clock 139.4 to 153.5, and four seeds meet every clock against three of eight. Two figures
are lower, both passing by far:

- the transmit clock of seed 1, 150.1 MHz against 151.6 at worst (target 125): port 4's transmit
  FIFO, ``fetch`` at (107, 24) through 8 levels into ``move`` at (109, 24), 6.66 ns within the
  right MAC region;
- the host clock of seed 3, 133.5 MHz against 135.1 at worst (target 50): the AD capture register
  at (103, 95) through 7 levels into the WAIT_N output register at (119, 95), 7.49 ns.

Both paths lie within one region or beside their pins and were not changed; they move with the
placement of the whole design.

Earlier run on 00ca045
----------------------

``make release`` was run in a clean clone of commit ``00ca045``. Seeds 5 to 8 were placed and
routed beside it with ``flow/pnr_seeds.sh`` on a copy of the release's netlist (MD5
``2eaee47f8057b39ea5c0a988a54a95a2``). The layout is that of ``a9cc9a1`` (next section), with the
same placement regions and LPF. The RTL differs from it in one change: the level synchronizer of
both PLL locks and of the SRAM domain's reset in ``host_bus`` no longer takes the host reset, so
``STATUS`` bits 3:1 are live in the first access after a host reset (Interface, section Host
reset). Synthesis gives 60,491 LUTs against 60,456, with the same 47,055 flops and 195 EBRs. The
units move by 41 fewer LUTs (host port) to 35 more (lookup unit), although only three flops of the
host port changed::

  Unit                                                          LUTs    plan     FFs  EBR plan
  Gigabit MAC with FIFOs and counters                           6864   16000    5256   16   16
  Ingress parser and key builder                                6016    7200    4432    0    0
  Group lookup and SRAM controller                              2656    3500    3243    4    4
  Leg evaluator lane with banked state                         10481    8800    7376   32   32
  Prefix-sum compaction and copy scheduler                      9238    2500    5721    8    0
  Cell buffer, 256-bit with SECDED, and refcount manager        5657    3000    4512   96   84
  Egress queue and rewrite                                      9503    8800   10272   25    8
  Host port, per-leg statistics, PHY management                 7654    2200    4551    9    4
  Punt hand-off, engine and store, inject engine                2198    3000    1351    5    5
  I/O ring, clocks and glue                                      224       -     341    0    -
  Total                                                        60491   55000   47055  195  153

Every step that ended passed. ``pnr-seeds`` had not ended when this record was written, because
seeds 3 and 4 were still in router1 after more than 13,000 s (both stalled for an hour or more at
50 to 540 s per batch of 1,000 arcs), so the summary has no ``pnr-seeds`` line and release 1.2 is
not made. Its verdict is known already: ``flow/seeds.py`` run by hand on the two finished seeds of
the release fails, because the committed seed 1 misses the core clock at 84.5 MHz, against 89.3
MHz on ``a9cc9a1``. Seed 2 of the release and seeds 6, 7 and 8 of the same netlist meet every
clock, and seed 5 misses the core clock (86.6 MHz).

Release summary, 00ca045
~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/release/summary.txt``::

  release: commit 00ca045
  lint             pass     11 s
  synth-test       pass   1323 s
  pack             pass     19 s
  model            pass    565 s
  coverage         pass    873 s
  test-top-full    pass   2633 s
  test-top-xinit   pass    547 s
  mutants          pass    261 s
  skeleton         pass     31 s
  coverage-full    pass   2864 s
  gate-smoke       pass   2078 s

``make test`` passed all 91 short top-level tests with no known miss, every unit test and the
checks of the project's checks (46 bad inputs rejected). ``test-top-full`` passed all 91 tests at
full length and ``test-top-xinit`` its 60 runs. ``make model`` ran the cell lifetime model
(1,492,078 states in 88 s) and the refcount pipeline model (1,042,174 states in 102 s) and saw its
wrong variants fail. ``coverage`` and ``coverage-full`` gave 98.37 % of the RTL's lines against 90
%. ``gate-smoke`` passed ``tb_smoke`` (8,318 checks) and ``tb_mixed_traffic`` (3,503) on the
netlist, and ``tb_smoke`` failed 168 checks with the planted fault. ``mutants`` caught all ten
faults.

``tb_host_reset_first_access``, the top-level test of the change, was added after ``00ca045`` and
is not in the release's runs. It passes 411 checks in ``make test-top`` (92 tests, in ``.ci/run``
on ``6ebaa78``) and 2,485 in its full run (by hand on ``3cbb52a``). With ``host_bus.sv`` of
``787ff67`` every first ``STATUS`` read returns 0x0020, and 24 of 411 checks fail (Test plan).

Routing, 00ca045
~~~~~~~~~~~~~~~~

Fmax in MHz from ``flow/report.py`` (seeds 1 to 4 from ``build/pnr-seeds`` of the release, seeds
5 to 8 from ``flow/pnr_seeds.sh`` on the same netlist)::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6   Seed 7   Seed 8
  core_clock        90.0     84.5     92.0        -        -     86.6     92.2     91.1     91.1
  sram_clock       150.0    180.4    188.2        -        -    185.4    198.5    182.7    192.3
  tx_clock         125.0    169.1    166.8        -        -    153.1    153.8    167.8    169.9
  host_clk          50.0    142.4    147.3        -        -    144.1    149.9    150.2    152.7
  rgmii_rxc[*]     125.0    149.1    142.6        -        -    139.3    141.5    149.9    148.2   (slowest)
  hold                       pass     pass        -        -     pass     pass     pass     pass   (worst slack 0.317 ns)
  crossings                  pass     pass        -        -     pass     pass     pass     pass   (275 synchronizer inputs)
  handshake buses            pass     pass        -        -     pass     pass     pass     pass

Seeds 3 and 4 were still routing (a dash). router1 took 10,578 and 10,079 s on seeds 1 and 2 and
11,883 to 13,232 s on seeds 5 to 8, with eight runs on the machine and, for the first two hours,
the release's test streams beside them. The table of ``flow/seeds.py`` on seeds 1 and 2 ends::

  pnr-seeds: seeds passing: 2
  pnr-seeds: error: committed seed 1 fails

The handshake buses, worst delay against the bound (ns); every bit of each bus is reached on every
seed in the table::

  Bus              Bits   Seed 1   Seed 2   Seed 5   Seed 6   Seed 7   Seed 8   Bound
  host request       33     1.16     1.29     0.97     1.01     1.18     1.23    10.1
  host read data     16     2.29     2.41     2.05     2.25     2.12     2.05    10.1
  entry staging      64     2.65     2.58     2.81     2.68     2.72     2.77     5.6
  entry read-back   389     1.87     1.79     1.77     1.81     1.78     1.71     5.6

Both PLL tiles of seed 1 carry ``LPF_RESISTOR`` 0001000, ``ICP_CURRENT`` 01100, ``MFG_GMCREF_SEL``
10 and ``MFG_ENABLE_FILTEROPAMP`` 1, and ``flow/report.py`` counts 218 IOLOGIC and 0 I/O flops
left in slices on seed 1.

What limits the core clock, 00ca045
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst path of each family (ns, from the routed SDF with ``flow/paths.py --sdf --match``)::

  Family                             Seed 1   Seed 2   Seed 5   Seed 6   Seed 7   Seed 8
  punt hand-off                       12.07    10.32    11.78    10.96    10.31    11.06
  reader inject path                  11.04    10.83    10.52    10.76    10.98    10.88
  buffer read arbiter                 10.05     9.13    10.23     9.42     9.37    10.18
  reader record index                  9.88     9.94     9.87     9.44     9.15     9.51
  refcount request arbiter            10.47    10.62    10.89    10.52    10.99    10.80
  reader link ready, link write       10.31    10.66    10.86    10.23     9.79    11.21
  host read value                     10.93    11.10    10.36    10.75    10.90    10.85
  parser output and hand-over          9.91    10.66     9.99     9.90     9.67    10.09
  record commit, drained flag          7.89     6.96     6.99     7.04     6.85     7.15
  sweep address                        5.76     5.46     5.54     5.70     5.70     5.24

The committed seed misses on the punt hand-off: from ``held_valid`` at (70, 43) through 10 logic
levels into ``taken_request`` at (62, 65), 11.84 ns in nextpnr's report (12.07 ns in the routed
SDF) with 9.65 ns of routing and a hop of 2.57 ns on ``taken_request`` itself. Both ends lie inside
the hand-off's region (columns 62 to 90, rows 42 to 66), near opposite corners of it. The
hand-off's 1,972 cells fill columns 61 to 91 and rows 41 to 66, and the 301 cells of
``taken_request`` alone spread over rows 42 to 65, so the region holds the unit together but is
loose enough for this path to cross it. Seed 5 misses on the same path (11.55 ns,
``taken_request`` at (62, 60)). On ``a9cc9a1`` this family was 10.35 to 11.48 ns and limited only
seed 3, while port 5's reader inject path limited the committed seed; here that path is 10.52 to
11.04 ns. The RTL differs only in three synchronizer flops of the host bus, so the new limiter is
the placement of a slightly different netlist, not a new path. Two steps would act on it: the
hand-off's grant registered before its request multiplexer, named for ``a9cc9a1``, which cuts the
10 levels but adds a cycle to the answer, and a tighter region for the hand-off. Neither is part of
this change, and neither was run.

Against the figures of ``a9cc9a1``, 00ca045
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run on ``a9cc9a1`` gave the committed seed 89.3 MHz for the core clock, and on seeds 1 to 8
the SRAM clock 182.2 to 197.9 MHz, the transmit clock 151.6 to 164.4, the host clock 135.1 to
148.1 and the slowest receive clock 138.9 to 152.0. Two figures of this run are lower:

- the core clock of the committed seed, 84.5 MHz against 89.3 (the hand-off, above);
- the SRAM clock of seed 1, 180.4 MHz against 182.2 at worst, still passing at 150 MHz. Its path
  runs from the engine's ``read_word`` at (21, 2) through 4 levels into ``syndrome_lower`` at (81,
  3), 5.54 ns with a hop of 2.83 ns along the bottom row.

The transmit clock (153.1 to 169.9 MHz), the host clock (142.4 to 152.7) and the slowest receive
clock (139.3 to 149.9) are not lower than on ``a9cc9a1``, and of the six finished seeds four meet
every clock, against three of eight there.

Earlier run on a9cc9a1
----------------------

``make release`` was run in a clean clone of commit ``a9cc9a1``. Seeds 5 to 8 were placed and
routed beside it with ``flow/pnr_seeds.sh`` on a copy of the release's netlist. The RTL is that of
``4771963`` (next section), and synthesis gave the same netlist (MD5
``c22e60d35211141e98bb44c6eddfafdc``). The layout differs by three kinds of placement region
(Floorplan):

- the punt hand-off in a region of its own, columns 62 to 90 and rows 42 to 66;
- the reset synchronizer of each receive and transmit domain in its port's MAC region;
- the SRAM clock's reset synchronizer in ``sram_engine``.

Every step passed but ``pnr-seeds``, which fails because the committed seed 1 misses the core
clock by 0.20 ns (89.3 MHz). Seeds 2 and 4 of the release and seed 8 meet every clock, three of
eight.

Release summary, a9cc9a1
~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/release/summary.txt``::

  release: commit a9cc9a1
  lint             pass     17 s
  synth-test       pass   1453 s
  pack             pass     17 s
  model            pass    569 s
  coverage         pass    767 s
  test-top-full    pass   2172 s
  test-top-xinit   pass    572 s
  mutants          pass    250 s
  skeleton         pass     28 s
  coverage-full    pass   2490 s
  gate-smoke       pass   2177 s
  pnr-seeds        FAIL  11050 s
  release: done in 13106 s

``make test`` passed all 91 short top-level tests with no known miss, every unit test and the
checks of the project's checks (46 bad inputs rejected, two of them for the floorplan).
``test-top-full`` passed all 91 tests at full length and ``test-top-xinit`` its 60 runs. ``make
model`` ran the cell lifetime model (1,492,078 states in 99 s) and the refcount pipeline model
(1,042,174 states in 102 s) and saw its wrong variants fail. ``coverage`` and ``coverage-full``
gave 98.37 % of the RTL's lines against 90 %. ``gate-smoke`` passed ``tb_smoke`` (8,318 checks)
and ``tb_mixed_traffic`` (3,503) on the netlist, and ``tb_smoke`` failed 168 checks with the
planted fault. ``mutants`` caught all ten faults, the punt store fault with "0 passed, 6 failed".
``make skeleton`` passed with the synchronizers in their regions.

Routing, a9cc9a1
~~~~~~~~~~~~~~~~

Fmax in MHz from ``flow/report.py`` (seeds 1 to 4 from ``build/pnr-seeds`` of the release, seeds
5 to 8 from ``flow/pnr_seeds.sh`` on the same netlist)::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6   Seed 7   Seed 8
  core_clock        90.0     89.3     95.2     88.9     92.2     84.3     89.8     85.3     91.0
  sram_clock       150.0    193.8    187.6    197.9    192.0    182.2    191.2    192.7    196.0
  tx_clock         125.0    151.6    163.0    162.8    158.0    160.9    161.5    164.4    164.2
  host_clk          50.0    143.6    135.8    139.4    143.7    143.3    142.0    135.1    148.1
  rgmii_rxc[*]     125.0    138.9    147.9    144.6    144.9    140.1    141.6    147.4    152.0   (slowest)
  hold                       pass     pass     pass     pass     pass     pass     pass     pass   (worst slack 0.317 ns)
  crossings                  pass     pass     pass     pass     pass     pass     pass     pass   (275 synchronizer inputs)
  handshake buses            pass     pass     pass     pass     pass     pass     pass     pass

router1 took 8,835 to 10,204 s on seeds 1 to 4 with eight runs on the machine, and 1,063,512 to
1,115,916 iterations, and 8,973 to 11,605 s on seeds 5 to 8. The release's table ends::

  pnr-seeds: seeds passing: 2 4
  pnr-seeds: error: committed seed 1 fails

The handshake buses, worst delay against the bound (ns); every bit of each bus is reached on every
seed::

  Bus              Bits   Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6   Seed 7   Seed 8   Bound
  host request       33     1.30     1.23     0.98     1.07     1.17     1.08     0.97     1.21    10.1
  host read data     16     2.01     2.21     2.00     2.08     2.16     2.26     2.02     2.16    10.1
  entry staging      64     2.78     2.84     2.47     2.54     2.59     2.70     2.43     2.63     5.6
  entry read-back   389     1.91     2.00     1.89     1.83     1.79     2.01     1.89     2.06     5.6

Both PLL tiles of seed 1 (``PLL0_UR`` and ``PLL0_UL``) carry ``LPF_RESISTOR`` 0001000,
``ICP_CURRENT`` 01100, ``MFG_GMCREF_SEL`` 10 and ``MFG_ENABLE_FILTEROPAMP`` 1. ``flow/report.py``
counts 218 IOLOGIC and 0 I/O flops left in slices on every seed in the table, so the 18 host outputs
stay in their I/O cells.

What the regions changed, a9cc9a1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit clock is now limited inside each port's transmit MAC and FIFO (6.08 to 6.59 ns, 7 to
10 levels, for example ``byte_index`` into ``stage_lasts`` of port 3 on seed 4) and reaches 151.6 to
164.4 MHz, against 123.7 to 148.5 MHz on ``4771963``, where port 1's reset synchronizer at column
100 to 107 limited every seed. The synchronizers of ports 0 to 3 now stand at columns 4 to 22
(seed 1).

The SRAM clock is limited on seeds 1, 3, 5 and 8 by the single-bit decode of the SECDED check
(``syndrome_lower`` into ``decoded_data`` or ``decoded_terms``, 5.05 to 5.49 ns, 5 or 6 levels), on
seeds 2 and 7 by the engine's ``level`` into ``room`` (5.33 and 5.19 ns, 7 levels) and on seed 4 by
the write staging (5.21 ns) and on seed 6 by the read word into the syndrome (5.23 ns, 3 levels), no
longer by the SRAM reset, whose synchronizer stands at row 15 beside the lookup unit. Seed 5's 182.2
MHz (5.49 ns) is the decode's, the known path of the lookup unit out of context.

The hand-off stays within columns 58 to 91 and rows 41 to 66 (seed 1). Its worst path, from a held
offer through the arbiter into ``taken_request``, is 10.35 to 11.48 ns on the eight seeds, against
10.53 to 12.08 ns on ``4771963``: the region shortened its hops, but it still has 10 or 11 logic
levels and 8 to 9 ns of routing inside the region, and it limits seed 3 (11.48 ns).

Worst path of each family (ns, from the routed SDF with ``flow/paths.py --sdf --match``)::

  Family                             Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6   Seed 7   Seed 8
  punt hand-off                       10.57    10.35    11.48    10.77    10.95    11.02    10.76    10.96
  reader inject path                  11.31    10.50    11.13    10.84    11.86    11.14    11.84    11.10
  buffer read arbiter                 10.94    10.38    10.17    10.80    10.71    10.52     9.44    10.51
  reader record index                  9.67     9.87     9.70     9.61     9.88     9.42    10.51    10.01
  refcount request arbiter            10.44    10.17    10.08    10.62    10.56    10.18    11.07    10.94
  reader link ready, link write       10.29     9.74    10.65    10.67    11.61    10.66    10.10    10.76
  host read value                     10.29    10.72    10.76    10.44    10.86    10.62    10.87    10.81
  parser output and hand-over         10.55    10.45    10.73     9.86    10.19    10.21    10.97    10.16
  record commit, drained flag          7.28     7.21     7.17     7.25     6.87     6.76     7.27     7.49
  sweep address                        4.47     5.26     5.45     5.40     5.24     6.17     5.40     6.37

The committed seed misses on the reader inject path of port 5: from ``room_for_two`` of port 5's
transmit FIFO at (112, 27), in the right MAC region, through 7 logic levels into the reader's
``read_last`` and ``inject_address`` at (71, 71), 11.31 ns with 9.54 ns of routing and a hop of 2.78
ns. Port 5's reader is spread over columns 44 to 110 and rows 30 to 92. Seeds 5, 6 and 7 miss on the
same family (``out_count`` into ``inject_address`` of port 5, 11.86 ns, and ``room_for_two`` into
``inject_address`` and ``read_last`` of port 5, 11.14 and 11.84 ns), seed 5 also on the refcount
manager's link write (11.61 ns). It is the worst family on five of the eight seeds. Seed 4 passes
with 0.04 ns to spare, on the refcount manager's ``selected`` into ``use_read`` (11.07 ns, 10
levels), and seed 8 with 0.01 ns, on port 5's reader (11.10 ns). Nine families lie between 10.0 and
11.9 ns, so a seed that clears one can still meet another at the period (11.11 ns).

Next steps, not run: a region for each reader beside its MAC side, as port 0's reader has, or a
register on the transmit FIFO's room flag at the reader, which delays the flag by a cycle, so that
the FIFO's room rule must keep one more word free; and for the hand-off, a grant registered before
the request multiplexer, which adds a cycle to the answer, so that the 24-cycle bound and the
reserve's margin (Specification, section Buffer reserve) must be derived again. Each is a change to
the RTL or to the layout that needs a run of its own.

Earlier run on 4771963
----------------------

``make release`` was run in a clean clone of commit ``4771963``. Seeds 5 to 8 were placed and
routed beside it with ``flow/pnr_seeds.sh`` on a copy of the release's netlist (same MD5,
``c22e60d35211141e98bb44c6eddfafdc``). The commit has the control-plane path of the earlier run on
``5a88d76`` (last section) and these changes:

- The punt hand-off holds every parser's offer in a register and grants among the held offers, so
  the grant no longer sees the parsers' wires across the die. The answer comes one cycle later,
  at most 24 cycles after the first offer cycle (Punt path, section Hand-off).
- WAIT_N and IRQ_N leave from output flops of their I/O cells preset by ``host_pin_reset``, and AD
  from output flops cleared by it beside its preset enable flops, so a host reset sets the pins
  with ``host_clk`` stopped (Clocks and resets, section Pins during a reset).
- ``core_pll`` and ``tx_pll`` carry the loop-filter and ``FREQUENCY_PIN_*`` attributes, which
  ``flow/io_check.py`` now compares with the I/O settings.
- The 18 host outputs are driven at 8 mA with slow slew in the pin plan and the LPF, and
  ``flow/lpf_check.py`` compares every LPF row with the I/O settings.
- ``flow/crossings.py`` measures every bit of the host request, host read data, entry staging and
  entry read-back buses in the routed SDF against its bound.

Every step passed but ``mutants`` and ``pnr-seeds``. Release 1.2 is therefore not made.

- ``pnr-seeds`` fails: the committed seed 1 misses the core clock (88.6 MHz). Of the six seeds
  that finished, 4, 6 and 8 meet every clock (core 91.2, 92.5 and 90.6 MHz) and 1, 2 and 5 miss the
  core clock (88.6, 87.4 and 83.6 MHz). Seed 2 also misses the transmit clock (123.7 MHz). Seeds 3
  and 7 were still routing when this record was written, so the summary has no ``pnr-seeds`` line.
- ``mutants`` ran past its limit on one fault (below). Run again alone in the same clone it caught
  all ten.

Release summary, 4771963
~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/release/summary.txt``::

  release: commit 4771963
  lint             pass     18 s
  synth-test       pass   1564 s
  pack             pass     19 s
  model            pass    573 s
  coverage         pass    822 s
  test-top-full    pass   2489 s
  test-top-xinit   pass    684 s
  coverage-full    pass   2929 s
  mutants          FAIL   1234 s
  skeleton         pass     29 s
  gate-smoke       pass   2313 s

``make test`` passed all 91 short top-level tests, among them ``tb_host_reset_stopped`` and
``tb_host_reset_running``, with no known miss, and every unit test. ``make model`` ran the cell
lifetime model (1,492,078 states in 120 s) and the refcount pipeline model (1,042,174 states in
137 s) and saw its eight wrong variants fail. ``test-top-full`` passed all 91 tests at full length
and ``test-top-xinit`` its 60 runs. ``coverage`` and ``coverage-full`` gave 98.37 % of the RTL's
lines against 90 %. ``gate-smoke`` passed ``tb_smoke`` (8,318 checks) and ``tb_mixed_traffic``
(3,503) on the netlist, and ``tb_smoke`` failed 168 checks with the planted fault. ``make skeleton``
passed with the new host pin registers and PLL attributes.

``mutants`` caught nine faults and stopped the tenth at its 1,200 s limit::

  run_mutations: fault 10 not caught: its check ran past 1200 s, see build/mutants/fault10.log

The log ends in the punt engine bench, which prints nothing until it exits. Eight place-and-route
runs and two test streams shared the machine. With the punt store fault every engine case ran its
drains to their 400,000-cycle limit, 37 of them in the first case alone. ``make mutants`` run again
in the same clone after the test streams had ended caught all ten, fault 10 with "0 passed, 6
failed". From ``37b1b5c`` an engine case stops at its first frame that does not drain, and the
random case fails when it cannot start its frames within 2,000 cycles each. ``unit-punt`` with the
fault then fails the six engine cases in 2 min 52 s with the build, and with a hand-off that never
answers the random case reports "only 8 of 300 frames started in 600000 cycles".

The full-length figures are those of the earlier run: ``tb_line_rate_full`` 11.9049 Mpps with
105,000 lookups of 105,000 frames, 6.000 reads per packet and 7.560 cycles per packet, and every
port at the line rate of its copy length (1.4881, 1.4205 and 1.3587 M copies/s), latency 1,632 ns
in ``tb_latency_idle_port`` and 1,496 ns in ``tb_latency_idle_punt``, and the commit waits
247.94 to 248.16 us and 249.26 us.

Utilization, 4771963
~~~~~~~~~~~~~~~~~~~~

``flow/units.py`` on the release netlist::

  Unit                                                          LUTs    plan     FFs  EBR plan
  Gigabit MAC with FIFOs and counters                           6852   16000    5257   16   16
  Ingress parser and key builder                                6007    7200    4432    0    0
  Group lookup and SRAM controller                              2621    3500    3243    4    4
  Leg evaluator lane with banked state                         10478    8800    7376   32   32
  Prefix-sum compaction and copy scheduler                      9256    2500    5721    8    0
  Cell buffer, 256-bit with SECDED, and refcount manager        5671    3000    4512   96   84
  Egress queue and rewrite                                      9486    8800   10272   25    8
  Host port, per-leg statistics, PHY management                 7695    2200    4550    9    4
  Punt hand-off, engine and store, inject engine                2177    3000    1351    5    5
  I/O ring, clocks and glue                                      213       -     341    0    -
  Total                                                        60456   55000   47055  195  153

Against ``5a88d76`` (60,417 LUTs, 46,683 flops) the held offers add 352 flip-flops to the
hand-off, and synthesis moved about 260 LUTs from the parsers into the punt units. After packing
65,624 of 83,640 logic cells are used (seed 6).

Routing, 4771963
~~~~~~~~~~~~~~~~

Fmax in MHz from ``flow/report.py`` (seeds 1, 2 and 4 from ``build/pnr-seeds`` of the release,
seeds 5, 6 and 8 from ``flow/pnr_seeds.sh`` on the same netlist)::

  Clock           Target  Seed 1   Seed 2   Seed 4   Seed 5   Seed 6   Seed 8
  core_clock        90.0     88.6     87.4     91.2     83.6     92.5     90.6
  sram_clock       150.0    188.3    184.6    181.8    185.1    181.2    172.3
  tx_clock         125.0    135.7    123.7    135.3    139.0    148.5    131.4
  host_clk          50.0    144.3    140.6    157.7    145.5    147.3    152.9
  rgmii_rxc[*]     125.0    155.6    136.1    149.1    143.7    149.7    144.1   (slowest)
  hold                       pass     pass     pass     pass     pass     pass   (worst slack 0.359 ns)
  crossings                  pass     pass     pass     pass     pass     pass   (275 synchronizer inputs)
  handshake buses            pass     pass     pass     pass     pass     pass

Seeds 3 and 7 were still routing at this record (router1 stalled on seed 7 for about an hour with
500 of each 1,000 arcs ripped up and 100 to 250 s per batch). Seeds 2, 6 and 4 took 7,939, 8,918
and 8,378 s in the router under the load of the release, against 1,600 to 5,200 s before.

The handshake buses on every finished seed, worst delay against the bound (ns)::

  Bus              Bits   Seed 1   Seed 2   Seed 4   Seed 5   Seed 6   Seed 8   Bound
  host request       33     0.98     1.39     1.03     1.06     1.24     1.17    10.1
  host read data     16     1.90     2.11     2.23     2.42     2.08     1.91    10.1
  entry staging      64     2.71     2.63     2.88     2.84     2.50     2.69     5.6
  entry read-back   389     2.11     1.99     2.51     2.15     2.25     2.05     5.6

Each bus reaches all its bits from its launching clock on every seed.

The worst core path of each failing seed runs into the hand-off again::

  seed 1  11.28 ns  10 levels  core.handoff.held_valid (81, 39) -> core.handoff.taken_request (53, 71)
  seed 2  11.44 ns  11 levels  core.handoff.held_valid (83, 38) -> core.handoff.taken_request (53, 69)
  seed 5  11.96 ns  10 levels  core.handoff.held_valid (82, 38) -> core.handoff.arbiter.above_last (90, 35)

The held offers did take the parsers' wires out of the path, but the hand-off itself is spread
over the die. The held registers and the arbiter lie near column 82, row 38, and ``taken_request``
near column 53, row 70, beside the queue and the punt engine that read it, so ``taken_words`` and
the request multiplexer cross about 30 columns and 30 rows. The arbiter's own loop is 10 LUT levels
in the whole design (``above_last`` to ``above_last`` is 11.08 ns on seed 4, 8.77 ns of it
routing), as the cell buffer's and the refcount manager's arbiters are. Out of context the hand-off
reached 155.7 and 147.5 MHz. Two fixes are left for the next layout: a placement region that keeps
the hand-off's decision registers together, and a grant registered one cycle before the request
multiplexer, which adds a cycle to the answer and needs the 24-cycle bound and the reserve's
margin (Specification, section Buffer reserve) derived again.

Seed 2's transmit clock misses on ``clocks.tx_domain[1].tx_reset_sync.reset`` into port 1's
transmit FIFO (8.08 ns, 7.22 ns routing, a 5.99 ns hop from column 102 to column 2). The
synchronizer of port 1 was placed on the far side of the die from its MAC. A region per transmit
reset synchronizer would hold it beside its MAC.

Worst path of each family (ns, from the routed SDF with ``flow/paths.py --sdf --match``)::

  Family                           Seed 1   Seed 2   Seed 4   Seed 5   Seed 6   Seed 8
  punt hand-off                     11.51    11.67    11.08    12.08    10.53    11.27
  reader inject path                10.63    10.60    10.16    10.70    10.83    10.79
  reader record index                9.74     8.61     9.38     9.21    10.45     9.93
  refcount request arbiter          10.37    10.06    10.59    10.33    10.34    10.93
  reader link ready, link write     10.67    10.40     9.96    10.49    10.31    10.30
  host read value                   10.71    10.37    10.08    10.48    10.21    10.02
  parser output and hand-over       10.82     9.78     9.83    10.84    10.47    11.09
  record commit, drained flag        7.08     6.57     7.38     6.63     6.80     6.95
  sweep address                      5.70     5.28     5.91     5.39     5.57     5.32

Seven families lie between 10.0 and 11.1 ns on every seed, so a seed that clears the hand-off can
still meet another of them at the period.

PLL and host pins, 4771963
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both PLL tiles of seed 6's ``router.config`` carry the loop filter::

  .tile_group MIB_R4C126:PLL0_UR MIB_R5C126:PLL1_UR
  word: LPF_RESISTOR 0001000
  word: ICP_CURRENT 01100
  word: MFG_GMCREF_SEL 10
  word: MFG_ENABLE_FILTEROPAMP 1

and the same four words under ``PLL0_UL``, as in both PLL tiles of seed 1. ``flow/report.py`` counts 0 I/O flops left in slices on
every seed, so the 18 host outputs stay in their I/O cells (218 IOLOGIC on seed 2).
``git diff 51c8c80 -- constraints/pins.csv constraints/router.lpf`` shows the drive and slew of the
18 host outputs and nothing else.

Earlier run on 5a88d76
----------------------

``make release`` was run in a clean clone of ``5a88d76``, the control-plane path before the held
offers and the I/O changes. Every step passed but ``pnr-seeds``. Seed 3 of the release and seeds
5 to 8 of the same netlist finished with the core clock at 87.7, 85.3, 81.1, 87.9 and 86.9 MHz, each
limited by a parser's ``punt_valid`` through the hand-off's round-robin into ``taken_request``
(11.6 to 12.6 ns, 10 to 11 levels). Seeds 1, 2 and 4 were still routing when that run was recorded.

Utilization by unit, 5a88d76
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Routing, 5a88d76
~~~~~~~~~~~~~~~~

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
each parser's quarter, with the round-robin granting among the held offers. That is the change of
``4771963`` above.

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

``placement.png`` shows the placement of the routed seed 1 of the release on ``00ca045``, one dot
per tile, coloured by the second level of the hierarchy (``flow/placement_png.py``).
