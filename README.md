# soltaro-mcast router image

FPGA image of an eight-port gigabit multicast edge router on the Lattice LFE5U-85F (speed grade 8,
CABGA756). Each port runs IPv4 and 802.1Q over RGMII to a copper PHY. A multicast frame that passes
its checks is looked up by (source, group) in an external 512K x 72 pipelined SRAM, fanned out to up
to 32 legs drawn from 256 logical interfaces, pruned per leg, compacted into dense copy slots and sent
as descriptors onto one refcounted cell chain in a 160 KB on-chip buffer, with the VLAN tag, TTL and
header checksum rewritten on the way out. The source is SystemVerilog.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | packages (`pkg/`), shared primitives (`common/`), I/O ring (`io/`), top level (`top/`), core (`core/`), units (`mac/`, `ingress/`, `lookup/`, `fanout/`, `buffer/`, `egress/`, `host/`), skeleton core (`skeleton/`) |
| `constraints/` | frozen pin plan `pins.csv`, the generated `router.lpf` and the generated block RAM site table `ebr_sites.csv` |
| `doc/` | specification, interface, pinout, clocking, interface budgets, floorplan, cell lifetime, design review, test plan, and a design note per unit in `doc/design/` |
| `model/` | Murphi models of the cell lifetime protocol and the refcount pipeline |
| `refmodel/` | bit-exact C++ reference model |
| `flow/` | synthesis, floorplan, block RAM site, place and route, report, worst-path, crossing, hold, I/O-setting, unit-utilization, wire-estimate, congestion-by-unit and placement-picture scripts |
| `scripts/` | generators of the pin plan and of the hash and SECDED tables, and the planted-fault scripts |
| `tb/` | top-level testbench (`top/`), unit testbenches (`unit/`), skeleton testbench and the ECP5 primitive models (`sim/`) |
| `tests/` | test inputs written by the project (`cases/`), the planted-fault table, the known-miss list and the checks of the project's own checks |
| `runs/` | records of place-and-route runs and of the gate-level smoke test |

## Build and test

The tools are those of the machine: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 with the Trellis
database, ecppack, Verilator 5.046, Icarus Verilog 13, g++ and, for `make model`, rumur from Debian.
`build/` holds every output.

| Command | What it does |
|---|---|
| `make test` | the test command: checks of the generated files and of the project's checks, the skeleton testbench in Verilator and in Icarus (four-state), the four-state run of the router image in Icarus, the reference model's cases, every unit test and the short top-level suite |
| `make lint` | Verilator `-Wall` and slang on the whole design |
| `make synth` | `synth_ecp5` of the whole design, its I/O and PLL settings against the clock plan, and utilization by unit |
| `make pack` | nextpnr packing of the synthesized design on the frozen pinout |
| `make pnr` | place (static placer, `flow/floorplan.py` regions and fixed block RAM sites), route (router1) and bitstream of the whole design, with the placement picture, worst paths, hold check and clock report; `TIMING_ALLOW_FAIL=1` keeps a run that fails timing |
| `make pnr-seeds` | the sign-off place and route: seeds 1 to 4 side by side from one synthesis (`PNR_SEEDS`), each with its clock report, hold and crossing checks and worst paths, and a table that passes only if the committed seed and at least one other pass every check |
| `make ebr-sites` | remake `constraints/ebr_sites.csv` from a placement with free block RAMs (or from `EBR_PLACEMENT`); `EBR_KEEP=constraints/ebr_sites.csv` keeps every site that the table already gives and places only new block RAMs |
| `make skeleton-synth` | synthesis of the skeleton image and its I/O and PLL settings against the clock plan |
| `make skeleton` | place, route and bitstream of the skeleton image, with the clock report, crossing and hold checks, and the placement picture |
| `make test-top-full` | the full-length top-level tests |
| `make test-top-xinit` | top-level tests under random initial values of every register, four seeds, outside CI |
| `make test-top-icarus` | the four-state run of the router image in Icarus (part of `make test`) |
| `make coverage` | line coverage of the RTL of `rtl/router.f` over the short top-level tests, per file, against 90 %, outside CI |
| `make coverage-full` | the same over the full-length tests |
| `make test-top-probes` | RTL faults planted one at a time, each of which a cell lifetime test must catch, outside CI |
| `make gate-smoke` | `tb_smoke` and `tb_mixed_traffic` on the synthesized netlist, and `tb_smoke` on a copy with one LUT inverted, which must fail, outside CI |
| `make model` | the Murphi models, outside CI (install rumur first with `apt-get install rumur`) |
| `make mutants` | the planted faults of `tests/mutations/table.csv` (seven, four of them drawn from the main-path units by `scripts/draw_mutations.py`, the fourth from the lines of the outer-tag push), each in a copy of the tree, where the make target named in its row must fail with that check's own failure report |
| `make event-bound-full` | the full sweep of the cycle model of the host's receive event queues (Specification, section Event rates), outside CI; `make test` runs its replay and quick sweep |
| `make release` | from a clean checkout: lint, synthesis and `make test`, packing, `make model`, then `pnr-seeds`, `test-top-full`, `test-top-xinit`, `mutants`, `skeleton`, `coverage`, `coverage-full` and `gate-smoke` in three streams, with a summary in `build/release/summary.txt` |

`.ci/run` installs the distribution packages that it uses, runs `make lint`, and then runs
`make synth pack`, `make skeleton`, `make test` and `make mutants` side by side in one `make -j4`.

## Status

Release 1.1 is commit `75e4965` (`runs/release-1.1/record.rst`): `make release` passed in a clean
clone of it in 3,496 s, with no allow-fail option. It adds the outer-tag push of VLAN translation to
release 1.0 (`51c8c80`, `runs/release-1.0/record.rst`): the outer part of each interface record
(`RECORD_OUTER`), the outer TPID per epoch (`OUTER_TPID`), the egress record store of 29 bits, the
reader's outer word and the host's read-back of the outer part (Specification, sections Interface
records and Egress and rewrite). It also counts every frame that a full receive FIFO drops in
`RX_OVERFLOW`, cuts the parser and lookup paths of `runs/core-paths/record.rst`, keeps the
parser's compare of its two cell counts in a register (`cells_met`, design note Ingress parser) and
gives each read ready of the cell buffer a reset copy of its own (design note Cell buffer and
refcount manager). Earlier `make release` runs passed on `f3bf518` and `99a3bc8`, each with one seed
missing the core clock, and a first one on `127a8dd` failed `coverage`, `coverage-full` and
`gate-smoke`. A later one on `2ead322`, which registered the record commit's drained flag, failed
because the committed seed missed the core clock, and that change was taken back. The record gives
all of them.

The figures below come from the release run on `75e4965` unless a line names another commit or run.
The commits after it add the change of `2ead322` and take it back, the run record, this file, a
blank line in the release script, wording of the test plan and the ingress design note, and a reset
helper in the cell buffer bench, so the RTL of every later commit is that of `75e4965`. `.ci/run` passed on `6c011b0` in a clean
clone with an empty HOME in 280 s.

Met:
- Pin, bank and clock plan frozen in `constraints/pins.csv` (232 pins), checked against the Trellis
  database by `scripts/pinplan.py --check`; both PLLs, twelve primary clocks, the I/O cell settings
  of `doc/io_settings.txt` checked in the netlist by `flow/io_check.py`.
  `git diff 51c8c80 -- constraints/pins.csv constraints/router.lpf` is empty: no pin moved.
- Every clock reaches the global network: only the core and transmit clocks clock block RAM, and the
  other ten are buffered by DCCAs in the netlist (Clocks and resets). `flow/report.py` fails a run
  in which any clock is missing from nextpnr's global routing lines.
- Timing, from the `pnr-seeds` step of the release (router1 and the static placer, no allow-fail
  option): seed 1, the committed seed, and seeds 3 and 4 meet every clock, hold and crossing bound.
  The core clock reaches 95.4, 93.7 and 93.7 MHz on them against 90, the SRAM clock 187.5 to
  193.8 MHz against 150, the transmit clock 137.5 to 148.8 MHz against 125, the host clock 136.2 to
  161.2 MHz against 50 and the receive clocks 130.0 to 190.4 MHz against 125. Seed 2 misses the core
  clock (see Known issues). Hold passes on all four seeds with a worst slack of 0.317 ns on
  nextpnr's SDF, and every crossing is within its bound (`flow/crossings.py`, 274 synchronizer
  inputs).
- The skeleton image (real I/O ring, both PLLs, every clock, one registered loop per interface)
  routes and packs on the frozen LPF with every clock passing, hold passing and every crossing
  within its bound (`make skeleton` in the release, and `runs/skeleton/record.rst` for four seeds).
- Every unit of the main path is in the top level at full size: eight MACs with 512 x 36 FIFOs,
  eight parsers, the lookup unit with its 150 MHz SRAM controller and 4K displacement table, sixteen
  leg lanes, the 32-input compaction and dispatch with eight drop banks, the eleven-bank cell buffer
  with SECDED and the refcount manager, eight egress queues and readers with rewrite, and the host
  port.
- `make test` passes in the release: all 73 short top-level tests against the bit-exact reference
  model, with the RTL's assertions checked (`--assert`), `bench_check` and `tb_models`, with no
  known miss (each test is in Test plan); every unit test, among them the receive event burst bench
  and the replay and quick sweep of the event queue model; the reference-model cases, 26 of them for
  the push; the skeleton in Verilator and four-state Icarus; the four-state run of the router image
  in Icarus; and the checks of the project's checks.
- The push's top-level tests pass short and at full length: the eight combinations of arrival tag,
  `tag_out` and push at 64 and 1,522 bytes (the 1,530-byte copy among them), the MTU threshold of a
  pushing interface, 32 pushing legs at minimum size on every port, commits that turn the push on
  and off and change `OUTER_TPID` with copies queued, a read, one-field change and commit after
  another interface's push, an uncorrectable row, and a transmit reset and a lost link in mid-copy
  (Test plan, section Outer-tag push).
- `make test-top-full` passes all 73 tests at full length in the release. `tb_line_rate_full`, with
  every leg pushing, offers 11.905 Mpps on eight ports with no intake drop (120,000 lookups of
  120,000 frames), reads the SRAM 6.000 times per packet at 71.43 M reads/s against 105 M/s,
  dispatches at 7.560 core cycles per packet against 7.6, and sends at line rate on every port while
  its queue is not empty: 1.4881 M copies/s of 64 bytes on ports 0 and 1, 1.4205 M/s of 68 bytes on
  ports 2 to 5 and 1.3587 M/s of 72 bytes on ports 6 and 7.
- `make test-top-xinit` passes in the release: ten reset tests under random initial values of every
  register on four seeds (40 runs).
- `make coverage` and `make coverage-full` pass in the release: the short top-level tests cover
  98.16 % of the RTL's lines against 90 % (Test plan, section Coverage).
- `make gate-smoke` passes in the release: `tb_smoke` and `tb_mixed_traffic` pass on the synthesized
  netlist with the same checks as on the RTL (8,214 and 3,399), and `tb_smoke` fails 168 checks on
  a copy with one checksum LUT inverted.
- `make model` runs both Murphi models without error (731,726 states in 24 s and 1,042,174 states in
  60 s in the release) and six wrong variants that must fail (rumur 2025.02.02 from Debian). The
  pipeline model grants a free cell three cycles after its push, as the RTL does.
- Latency from the last bit in to the first preamble bit out to an idle port under load on the other
  seven: at most 1,632 ns in `tb_latency_idle_port` at full length, against 2 us and the
  specification's bound of 1,915.2 ns (Specification, section Latency). `tb_latency_idle_push`
  measures the same 1,632.0 ns with the idle port's copy pushed and tagged, short and at full length.
- A record commit behind a full queue and a transmit FIFO of strips clears `busy` 247.94 to
  248.16 us after its command write in `tb_record_commit_wait` in the release (short and full runs),
  against the 250 us of Interface, section Interface records, and the 249.0 us derived.
- The host's receive event queues are 8 entries deep against a derived worst case of 6
  (Specification, section Event rates, from the cycle model of `make event-bound-full`).
- CI plants seven faults from `tests/mutations/table.csv`, four of them in main-path units (fan-out,
  parser, transmit MAC, and the per-epoch outer TPID of the egress), and the check named for each
  catches it with its own failure report (`make mutants` passes in the release).
- Synthesis of the whole design in the release: 55,713 LUTs (LUT4, carry and RAM LUTs counted as
  LUTs), 44,806 flops and 190 of 208 EBRs (`flow/units.py`). The push keeps both of its units within
  a tenth of release 1.0: the leg lanes take 10,168 LUTs and 32 EBRs against a limit of 11,181 and
  35, and the egress queues and rewrite 8,609 LUTs and 25 EBRs against 9,249 and 27
  (`runs/release-1.1/record.rst`).
- Out of context with the push (`make ooc-egress`, `make ooc-host`, RTL of `99a3bc8`): the egress
  unit reaches 135.39 and 144.30 MHz on seeds 1 and 2, and the host port 140.0, 131.0, 144.6 and
  140.9 MHz on seeds 1 to 4, against the 120 MHz of those targets. The parser reached 181.6 and
  183.7 MHz after the core-path cut (`runs/core-paths/record.rst`), and 169.6 and 159.3 MHz with
  `cells_met` (`make ooc-ingress`, RTL of `7b677d2`).
- The parser's ready into its receive FIFO comes from a register of its own in all eight parsers
  (`check_registered.py` in `make synth`). Every path from a parser into its receive FIFO starts at
  that register, at most 5.04 to 5.43 ns on seeds 1 to 4 of the release, against 8.66 ns through
  the take in release 1.0.

Open:
- The core clock misses on seed 2 of the release (89.9 MHz against 90), and on three of eight
  seeds of the release netlist (see Known issues).

## Known issues

Each line gives the figure and, where it is known, the cause.

- The design takes 55,713 LUTs in the release (54,412 at release 1.0) against the product's
  estimate of about 52,000. The compaction and dispatch take 9,150 LUTs against the unit table's
  2,500, mostly packing each port's legs in slot order for the bundle format, and the host port
  6,984 LUTs and 9 EBRs against 2,200 and 4. The cell buffer and refcount manager take 96 EBRs
  against 84 (88 data, 8 tables).
- router2 does not converge on the whole design (lowest overuse 6,011 to 7,937 wires on seeds 1 to 3
  on the RTL of `451d04e`), so `make pnr` and `make pnr-seeds` use router1. router1 took 1,686 to
  2,173 s per seed in the release and `make release` 58 minutes, against 3,109 to 6,622 s and 154
  minutes for the run on `99a3bc8`, which ran on another machine; the cause of the spread was not
  studied.
- The core clock has 0.63 ns of slack on seed 1, the committed seed (95.4 MHz), and reaches 93.7
  MHz on seeds 3 and 4, but seed 2 misses by 0.01 ns (89.9 MHz). Seeds 5 to 8 of the same netlist,
  run after the release, give 90.6, 89.5, 90.9 and 88.7 MHz, so five of eight seeds meet the core
  clock. The worst core path on five of the eight runs from the fan-out's `active_epoch` through
  the inactive epoch's drained flag into the state of the host's record commit (10.60 to 11.39 ns,
  6 logic levels, a hop of 3.7 to 4.1 ns across the die), and on seeds 2 and 4 from a leg lane's
  arrival port or VLAN into its RAM read enable (10.91 and 11.35 ns, 10 levels). Three changes
  after `99a3bc8` each took their path out of the worst endpoints of every seed (the parser's
  `allocated` into `state`, the cell buffer's reset into the readers' ready, and the drained flag),
  and each time the next family took its place at a similar delay. The third, on `2ead322`, gave
  89.8, 95.3, 95.2 and 96.3 MHz on seeds 1 to 4 and 89.2, 91.5, 87.0 and 93.0 MHz on seeds 5 to
  8, limited by the dispatch's sweep address into its drop banks (11.25 to 11.33 ns), and failed
  the release on the committed seed, so it was taken back. About a dozen families of paths lie
  between 10.5 and 11.4 ns, and which one limits a seed depends on where it draws a long hop
  (`runs/release-1.1/record.rst`, section Core clock by run).
- The reset copies set without a clock edge, the cell buffer's read ready copies and the management
  and transmit pin registers cleared from their domain resets were not timed out of context; the
  whole design meets with them.
- The logic cells are 72.0 % (60,233 of 83,640) full against the static placer's fixed 70 % target,
  so few or no spacers are inserted.
- Lookup unit, out of context: after the result register change the SRAM clock reaches 194.8 and
  198.6 MHz on seeds 1 and 2 and 200.2 and 203.8 MHz on seeds 3 and 4 against the 200 MHz goal of
  `make ooc-lookup`, so that target fails its own rule on seed 1 as it did at release 1.0 (192.3 MHz).
  On the RTL of `f3bf518` it gives 194.8 and 198.6 MHz on seeds 1 and 2 again. Both worst paths run
  from the registered syndrome through the six LUT levels of the single-bit decode into the
  corrected word (5.13 ns on seed 1, 3.66 ns of it routing). Splitting that decode at a register
  would add an SRAM clock cycle to every read, and it was not tried. In the whole design the SRAM
  clock passes on every seed.
- The receive FIFOs of ports 0, 1 and 5 keep their block RAM sites on row 22, about 20 rows from
  their pins (Floorplan). Their receive clocks pass on every seed.
- The refcount pipeline model is close to its 300 s limit whenever the machine is shared. Two
  `make model` runs at a load of about 30 stopped it at the limit, and it took 246 to 291 s at loads
  of 22 to 40, against 309 to 327 s for the model before the grant timing at the same loads.
- The refcount pipeline model has the RTL's free-list grant timing, but it keeps the protocol's GRANT,
  MOD and WR stages, ALLOC answered in its own cycle and the link written in the grant cycle, where
  the RTL adds a READ stage, registers the ALLOC request and answer, and writes the link a cycle
  later (Cell lifetime, section Verification).
- A refcount requester's ready rises two cycles after its grant, so one requester hands over at most
  one request every three cycles. A reader that flushes words of one copy each slows from two to
  three cycles per word.
- Several ports flushing at once hold their flushes back through the host's counter queues, so the
  flush then takes longer than one copy per cycle.
- A frame whose status word finds its receive FIFO full reaches `RX_OVERFLOW` later, through the
  receive MAC's 32-bit count of owed frames (Specification, section Receive FIFO words). The count
  wraps modulo 2^32 like the counter, after 68.7 s of an SRAM hold under the shortest bursts, and a
  reset of the receive FIFO clears it, so those frames are then lost uncounted with the stored ones.
  The wrap is not simulated, and `unit-mac` shows with an 8-bit count in a copy of the RTL that the
  words then follow the count modulo its width.
- An `RX_ABORTED` of a ninth frame of one port cut during the counter clearing after a core reset
  would find its queue full and be lost (Specification, section Event rates). It needs frames at the
  pins of a PHY that is held in reset.
- The event queue model sweeps host reads with cut frames only for an `RX_ABORTED` in cycle 58. The
  full sweep runs outside CI. The quick sweep of `make test` reaches the deepest lookup queue of the
  split flush with cut frames only through the case that it runs besides its grid, and fails when it
  no longer reaches a depth of the derivation.
- The PLL model stops its outputs while LOCK is low, but an unstable output before LOCK falls is not
  modelled. The depth of the device's ODDRX1F pipeline after a TXC stop is not known from the model.
- No top-level test makes a frame meet an empty free list, so the `RX_NO_BUFFER` drop is not
  reached. The buffer reserve leaves no legal traffic that empties the free list, and `tb_no_buffer`
  shows the lowest level that full queues allow (64 free cells).
- The drain check reads `FREE_CELLS` and `PORT_CHARGE` only, and the epoch counts have no register.
  Only the cell lifetime tests also keep a record of every cell and read the refcount table, through
  the testbench's probes.
- The shortest burst of the specification's receive event rate (an SFD alone, 16 ns, 500 M runts/s
  on eight ports) is not sent at top level, because a frame of length 0 ends a port's traffic in the
  bench. `tb_burst_storm` sends 1-byte runts every 24 ns on every port (333 M/s), and `unit-ingress`
  and `unit-host` cover one such event per core cycle and port.
- `tb_flush_reclaim_reserve` cannot see the walker's order from outside and checks only its
  consequence on `PORT_CHARGE`.
- The Murphi models are kept at the smallest size at which requests collide; `doc/cell_lifetime.rst`
  says what they leave out.
- Icarus cannot build the top-level testbench (DPI-C). The four-state run of the router image is a
  bench of its own with one group, two frames per port and no scoreboard.
- The cell lifetime cases cannot run on the synthesized netlist, because their probes are bound into
  RTL modules, and `tb_ecc_errors` fails there, because it flips bits in the RTL memory arrays of
  the cell buffer. `tb_pll_unlock` uses host steps that exist only in the RTL build. `make
  gate-smoke` runs `tb_smoke` and `tb_mixed_traffic`; `runs/gate-smoke/record.rst` has the other
  short tests on an earlier netlist. No gate-level simulation of the routed netlist is run.
- One run of `make test-checks`, on the tree just before `6c011b0`, failed, and its log was not
  kept. Nine later runs passed all 32 checks, two of them at once in one build folder, so the cause
  is not known.
- Hold is checked on nextpnr's SDF, whose model gives the primary clock network zero delay; the skew
  that the design tolerates is its worst hold slack.
- Drive strength cannot be set on the 2.5 V pins, because the Trellis database sets `DRIVE` on 3.3 V
  pins only. Those pins keep the device default.
