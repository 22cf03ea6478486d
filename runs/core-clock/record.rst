Core clock across eight seeds
=============================

On the netlist of release 1.1 (``75e4965``) the core clock met on five of eight seeds, at 88.7 to
95.4 MHz. The limit was about a dozen families of paths between 10.5 and 11.4 ns, and which of
them led depended on the seed. This record finds the cause of each family in the release reports,
fixes the ones in the fan-out unit, the record commit and the floorplan, and places and routes the
result on eight seeds twice. With the reader of port 0 in a region of its own, the core clock
meets on all eight seeds, at 93.4 to 101.2 MHz, and the committed seed reaches 101.2 MHz.

The flow is that of the release: ``make synth`` (``flow/synth.sh``, yosys 0.69, ``synth_ecp5
-nowidelut``), then ``flow/pnr_seeds.sh build/synth/router.json build/pnr-seeds 1 1 2 3 4 5 6 7 8``
with nextpnr-ecp5 0.11.1, the static placer, router1 and no allow-fail option, all eight seeds
side by side from one synthesis. Both runs used the same netlist. The RTL of ``be77e75`` gives it
byte for byte (the commit after ``3fb617e`` adds only an assertion). The second run added the
region of ``6ddba5f``. The work tree was used, not a clean clone, and no ``make release`` was
run.

The figures before the change are those of the release record for seeds 1 to 8 of ``75e4965``,
and of its section "Run on 2ead322" for the sweep address. The family figures come from each
seed's routed SDF with the method of ``flow/paths.py --sdf`` (the worst path into the family's
endpoint, setup included), so they run a little above the critical path of nextpnr's report.

Causes and fixes
----------------

**Record commit (distance).** The commit's state read ``epoch_drained[!active_epoch]`` in the
cycle in which it acted, and ``active_epoch`` and the drained flags come from the fan-out unit in
the middle of the die. Seed 8 of the release::

  routing 3.67  (95, 57) -> (51, 92)  core.active_epoch
  routing 4.14  (48, 91) -> (95, 47)  core.host.registers.records.drain_settled_LUT4_B_D[2]

The flag is now registered in the commit (``drain_seen``) a cycle after the drain has settled, as
``2ead322`` did, and an assertion checks that the flag is still set when the commit acts. The
commit leaves its drain one cycle later. The path is now 6.0 to 7.4 ns into ``drain_seen``, 3
logic levels.

**Sweep address (distance).** Every lane and drop bank ended its sweep on ``sweep_address ==
511`` from the one shared counter, and synthesis shared the compare's LUTs between all of them,
so the chain ran along the die. It did not limit a seed of ``75e4965`` (6.7 to 7.5 ns), but it
was the worst path of seeds 1 and 5 of ``2ead322``::

  routing 3.71  (101, 26) -> (20, 26)  core.dispatch.sweep_address[4]
  routing 1.46  (20, 26) -> (49, 26)   core.dispatch.sweeping_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[2]
  routing 1.19  (49, 26) -> (68, 26)   ...
  routing 3.25  (68, 26) -> (89, 72)   core.dispatch.sweeping_TRELLIS_FF_Q_DI_LUT4_Z_D[1]
  11.33 ns, 4 logic levels, 10.10 ns of routing, into core.dispatch.drop_banks[2].sweep

Each lane and bank now counts its own copy of the address beside its copy of the sweep flag, reset
by its own reset copy, and asserts that it equals the shared one while it sweeps. The worst sweep
path is 3.7 to 4.0 ns.

**Lane read enable (depth).** The lane tested the prune rules on the registered record, so the
15-bit compare of the arrival port and VLAN, the rule's priority, ``rule != PRUNE_NONE`` and the
phase selection all stood between the record and ``ram_read_enable``. Seed 2 of the release, lane
12::

  11.35 ns, 10 logic levels, routing 8.92 ns
  from core.dispatch.lanes[12].evaluator.arrival_vlan at (98, 19)
  to   core.dispatch.lanes[12].evaluator.ram_read_enable at (66, 21)
  longest hop 2.88 ns, (117, 9) to (66, 20)

The five tests are now made on the RAM's output as the record is registered, and each result is
registered with it (``hit_disabled`` to ``hit_mtu``). The read enable and the survivors take the
OR of the five flags, and the counter field their priority. An assertion compares the flags with
the tests on the registered record in phases 3 and 4, and stops ``unit-fanout`` when the TTL test
is planted as ``<=``. The deepest logic into ``ram_read_enable`` falls from 10 to 4 LUT levels in
the whole design's netlist, and the worst path is now 7.2 to 9.2 ns. It starts at the fan-out's
shared ``phase`` or ``fold_pending`` through the fold request, with a hop of up to 4.7 ns.

**Reader of port 0 (distance and depth).** With the three changes above the worst path of every
failing seed of the first run was in the egress reader of port 0, from ``copies`` or ``copy``
through ``copy != copies - 1`` and ``start_copy`` into the enable of ``record_index`` and the
``at_*`` flags. Seed 5::

  11.81 ns, 9 logic levels, routing 9.68 ns
  routing 2.19  (35, 56) -> (32, 86)  ...reader.flush_rest_LUT4_A_Z_LUT4_Z_2_D_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z[1]
  routing 1.49  (32, 86) -> (10, 85)  ...reader.at_insert_TRELLIS_FF_Q_DI_LUT4_Z_C[2]
  routing 1.51  (10, 85) -> (21, 73)  ...reader.at_outer_TRELLIS_FF_Q_LSR_LUT4_D_Z[1]
  routing 2.09  (21, 73) -> (35, 48)  ...reader.at_outer_TRELLIS_FF_Q_LSR_LUT4_D_Z_LUT4_D_Z

The queue of port 0 is stored in block RAMs on rows 22, 46 and 82, and the reader's 1,822 cells
split into a cluster on rows 48 to 63 and another on rows 80 to 95. The same path was 5 to 7
levels in the netlist of ``75e4965`` and 9 in those of ``2ead322`` and of this change, whose egress
RTL is the same, so its depth moves with synthesis elsewhere in the design. The distance is
treated by a region for the reader (``port_0_reader``, columns 21 to 44, rows 46 to 66,
Floorplan), and in the second run the path is 8.19 to 9.02 ns. The depth needs a change in
``rtl/egress/egress_reader.sv``, which this work does not own, and is given under Open.

**Read and request arbiters (depth).** Alone (``ooc-buffer``) the read arbiter's priority
register is 5 LUT levels deep, and in the whole design 10 or 11. The whole-design trace of seed 1
of the release shows why: from ``request_held`` eight LUTs named ``read_grant`` and three named
``read_accept_valid`` lead into the enable of ``above_last``. The enable, ``enable && request !=
'0``, equals the cell buffer's ``read_grant != '0``, and synthesis builds both from the grant's
ripple chain. The request arbiter of the refcount manager ends the same way, through
``grant_valid``, behind a chain of its kept prefixes. ABC maps every path for the depth of the
deepest one in the design, which is 11 to 13 levels in the refcount manager and the cell buffer,
and lengthens shorter paths up to it where that saves area.

A form of ``buffer_arbiter`` that writes the hold as gates, so that yosys makes no enable of it,
was proved equal to the present one with ``equiv_induct`` (8, 11 and 17 requesters, both
``KEEP_PREFIXES`` values) and synthesized with the whole design. It took one level off each
arbiter's priority register (10 to 9 and 11 to 10) but out of context the cell buffer fell from
167.3 and 156.8 to 141.9 and 143.2 MHz and the refcount manager from 130.5 and 126.6 to 124.3
and 125.8 MHz, its link arbiter now at the head of the list. It was not kept, and the arbiter is
unchanged. Both arbiters stayed at or below 10.6 ns on every seed of the first run and 10.2 ns
on every seed of the second.

Timing after routing
--------------------

Fmax of the core clock (MHz, target 90), from ``flow/seeds.py``:

=====================  ======  ======  ======  ======  ======  ======  ======  ======  =======
Netlist                Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6  Seed 7  Seed 8  Passing
=====================  ======  ======  ======  ======  ======  ======  ======  ======  =======
``75e4965``            95.4    89.9    93.7    93.7    90.6    89.5    90.9    88.7    5
``2ead322``            89.8    95.3    95.2    96.3    89.2    91.5    87.0    93.0    5
First run              86.4    89.2    94.0    98.1    85.5    87.9    91.0    90.1    4
Second run             101.2   93.4    98.7    98.0    96.9    97.1    100.7   98.0    8
=====================  ======  ======  ======  ======  ======  ======  ======  ======  =======

The second run met every clock on every seed, with no allow-fail option (SRAM 175.7 to 195.0
MHz, transmit 135.7 to 147.3, host 136.7 to 161.1, slowest receive 138.8 to 154.6), and hold and
the crossing check passed on all eight. The worst core path of each seed is now outside this
work's files::

  seed 1   9.88  7 levels  core.lookup.issue.slot_context -> ...displacement_table.checked.memory.0.2
  seed 2  10.93 11 levels  core.refcount.alloc_asking -> core.refcount.link_write_address
  seed 3  10.37  9 levels  core.host.registers.side -> core.host.registers.read_value
  seed 4  10.43 11 levels  core.refcount.alloc_asking -> core.refcount.link_write_address
  seed 5  10.32  8 levels  core.lookup.issue.slot_context -> ...displacement_table.checked.memory.0.2
  seed 6  10.53 10 levels  core.buffer.held_quarter -> core.buffer.quarter_held
  seed 7  10.16  9 levels  core.host.registers.disp_low -> core.host.registers.read_value
  seed 8  10.44 11 levels  core.refcount.alloc_asking -> core.refcount.link_write_address

From ``flow/seeds.py``::

  pnr                        pass     pass     pass     pass     pass     pass     pass     pass
  hold                       pass     pass     pass     pass     pass     pass     pass     pass
  crossings                  pass     pass     pass     pass     pass     pass     pass     pass
  pnr-seeds: seeds passing: 1 2 3 4 5 6 7 8
  pnr-seeds: pass

The first run met every other clock on every seed (SRAM 176.4 to 195.1 MHz, transmit 130.6 to
148.9, host 128.1 to 154.9, slowest receive 137.2 to 154.7), and hold and the crossing check
(274 synchronizer inputs) passed on all eight. It failed seeds 1, 2, 5 and 6 on the reader of
port 0 (11.33 to 11.81 ns), and the committed seed with them.

Worst path of each family
-------------------------

Worst path into each family's endpoint (ns), before on ``75e4965`` and after in each run. The
sweep row times the paths from the sweep address registers, and the record commit row those from
``active_epoch`` into the commit.

==================================  =====  =====  =====  =====  =====  =====  =====  =====
Family, netlist                     1      2      3      4      5      6      7      8
==================================  =====  =====  =====  =====  =====  =====  =====  =====
record commit, ``75e4965``          10.60  11.14  10.79  10.46  11.15  11.28  11.11  11.39
record commit, first run             6.87   6.19   7.39   6.30   6.05   6.70   6.52   7.10
record commit, second run            6.26   5.51   5.54   5.20   6.13   5.75   6.32   5.20
sweep address, ``75e4965``           6.89   7.25   7.31   7.34   6.74   7.46   7.11   6.76
sweep address, ``2ead322``              -      -      -      -  11.33  10.48  11.33   9.62
sweep address, first run             4.04   3.74   3.81   3.79   3.81   3.91   3.99   3.66
sweep address, second run            3.71   4.08   3.58   3.68   3.61   3.88   3.76   3.82
lane ``ram_read_enable``, before     9.82  11.35  10.60  10.91  10.37  10.60  10.25  10.94
lane ``ram_read_enable``, first      8.66   8.66   9.17   8.45   8.87   8.55   8.28   8.75
lane ``ram_read_enable``, second     8.11   7.23   7.79   8.27   7.96   8.01   7.98   8.04
read arbiter, ``75e4965``            9.59   9.95   9.52   9.00   9.26   9.22   8.51   8.75
read arbiter, first run              8.99   8.29   8.48   9.49   9.31   8.63   9.82   8.96
read arbiter, second run             8.71   9.34   8.40   9.10   9.49  10.11   9.11   9.34
request arbiter, ``75e4965``         9.09   9.06   8.87   9.38   9.40   8.66   8.18   8.66
request arbiter, first run          10.54   9.66  10.60  10.23  10.01   9.78   9.56  10.13
request arbiter, second run          9.50   9.71   9.70  10.16   9.51   9.62   9.80   9.72
reader ``record_index``, before      8.98   9.32   9.13   8.91   9.07   9.02   9.79   9.41
reader ``record_index``, first      11.69  11.33  10.65  10.31  11.81  11.49  11.10  11.22
reader ``record_index``, second      8.48   8.19   8.54   8.75   9.02   8.70   8.67   8.39
host ``read_value``, ``75e4965``    10.23  10.34  10.31  10.89  10.32  10.20  10.50  10.11
host ``read_value``, first run      10.72  10.37  10.00   9.75   9.93   9.97   9.72   9.84
host ``read_value``, second run      9.87  10.31  10.37   9.90  10.06  10.04  10.16   9.86
==================================  =====  =====  =====  =====  =====  =====  =====  =====

Outside this work's files the longest families are now the refcount manager's ALLOC arbiter into
``link_write_address`` (up to 10.93 ns, 11 levels) and the host's read multiplexer (``read_index``,
``side`` or ``disp_low`` into ``read_value``, up to 10.37 ns, 9 levels with hops of 2.4 to 3.0 ns).

Units out of context
--------------------

Each changed unit alone at 120 MHz, a third above the core clock (MHz on ``clock``):

===============================  =====  ==============  ==============
Target                           Seeds  ``160cebd``     This change
===============================  =====  ==============  ==============
``make ooc-fanout``              1      131.5           122.9
``ooc-host`` (``HOST_SEEDS``)    1, 2   140.0, 131.0    139.9, 143.2
===============================  =====  ==============  ==============

The fan-out unit's worst path is now from a lane's RAM output through the MTU compare into
``hit_mtu`` (8.13 ns, 4.26 ns of it the block RAM's clock to output), where it was the
compaction's rank from a survivor flag (7.60 ns). In the whole design that path stays below the
lane family's figures above. ``ooc-buffer`` gave 167.3 and 156.8 MHz (cell buffer) and 130.5 and
126.6 MHz (refcount manager) on the unchanged arbiter.

Tests
-----

``unit-fanout`` passes (12 checks and the four-state run), as do ``unit-host`` and
``unit-buffer`` (12, 15 and 1 checks). These short top-level tests pass on the RTL of ``3fb617e``,
with the release's check counts where the release record gives them: ``tb_smoke`` (8,214),
``tb_mixed_traffic`` (3,399),
``tb_fanout_32_all_ports`` (7,461), ``tb_fanout_32_one_port`` (1,701), ``tb_fanout_32_all_pruned``
(1,102), ``tb_record_commit_wait`` (5,210), ``tb_record_update_queued`` (1,467),
``tb_record_two_updates`` (1,437), ``tb_reset_core`` (894), ``tb_sram_reset_commit`` (3,003) and
``tb_line_rate_full`` (13,432). All but ``tb_fanout_32_one_port``, ``tb_record_two_updates`` and
``tb_sram_reset_commit`` were run again on ``be77e75`` with the lanes' new assertion, with the same
counts.

Open
----

The reader's copy sequencing should decide from registers. In ``rtl/egress/egress_reader.sv``, keep
a flag ``last_copy`` equal to ``copy == copies - 4'd1``: load it with ``word.copies == 4'd1`` where
the word is taken in ``IDLE``, and with ``copy + 4'd2 == copies`` wherever ``copy`` advances
(``FINISH`` and ``FLUSH``), assert it equal to the compare outside ``IDLE``, and use it in
``start_copy`` and both state tests. Register ``legs[copy + 4'd1]`` in every cycle as
``following_leg`` and load ``record_index`` with ``state == LOAD ? legs[0] : following_leg``. The
copy index only changes in the cycle that leaves ``FINISH``, so the registered leg is that of the
next copy whenever ``start_copy`` is set in ``FINISH``.

The design note of the host (``doc/design/host.rst``) should describe ``drain_seen`` as it did in
``2ead322``.

Not run or not checked
----------------------

No ``make release``, full-length, random-initial-value, coverage, gate-level or planted-fault run
of ``make mutants`` was made, and the unit tests of the other units and the other short top-level
tests were not run. Hold was checked on nextpnr's SDF only. ``ooc-buffer`` and the whole-design
synthesis of the arbiter form were run, but that form was not placed and routed in the whole
design. The reader change under Open was not made or tested.

Placement picture
-----------------

``placement.png`` shows seed 1 of the second run after routing, one dot per tile, coloured by the
second level of the hierarchy.
