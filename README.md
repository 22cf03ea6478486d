# soltaro-mcast router image

FPGA image of an eight-port gigabit multicast edge router on the Lattice LFE5U-85F (speed grade 8,
CABGA756). Each port runs IPv4 and 802.1Q over RGMII to a copper PHY. A multicast frame that passes
its checks is looked up by (source, group) in an external 512K x 72 pipelined SRAM, fanned out to up
to 32 legs drawn from 256 logical interfaces, pruned per leg, compacted into dense copy slots and sent
as descriptors onto one refcounted cell chain in a 160 KB on-chip buffer, with the VLAN tag, TTL and
header checksum rewritten on the way out. Control frames (IGMP, PIM and link-local groups) can be
policed per port and copied into a punt store that the management processor reads, and the
processor can inject a frame of its own on any set of ports. The source is SystemVerilog.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | packages (`pkg/`), shared primitives (`common/`), I/O ring (`io/`), top level (`top/`), core (`core/`), units (`mac/`, `ingress/`, `lookup/`, `fanout/`, `buffer/`, `punt/`, `egress/`, `host/`), skeleton core (`skeleton/`) |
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
| `make test` | the test command: checks of the generated files and of the LPF's I/O settings, checks of the project's checks, the skeleton testbench in Verilator and in Icarus (four-state), the four-state run of the router image in Icarus, the reference model's cases, every unit test and the short top-level suite |
| `make lint` | Verilator `-Wall` and slang on the whole design |
| `make synth` | `synth_ecp5` of the whole design, its I/O and PLL settings (parameters and loop-filter attributes) against the clock plan, and utilization by unit |
| `make pack` | nextpnr packing of the synthesized design on the frozen pinout |
| `make pnr` | place (static placer, `flow/floorplan.py` regions and fixed block RAM sites), route (router1) and bitstream of the whole design, with the placement picture, worst paths, hold check and clock report; `TIMING_ALLOW_FAIL=1` keeps a run that fails timing |
| `make pnr-seeds` | the sign-off place and route: seeds 1 to 4 side by side from one synthesis (`PNR_SEEDS`), each with its clock report, hold check, crossing check (synchronizer nets and the four handshake buses) and worst paths, and a table that passes only if the committed seed and at least one other pass every check |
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
| `make mutants` | the planted faults of `tests/mutations/table.csv` (ten, seven of them drawn from the main-path units by `scripts/draw_mutations.py`: the fourth from the lines of the outer-tag push, the fifth from the reader's outer word and the sixth and seventh from the punt store and the inject engine), each in a copy of the tree, where the make target named in its row must fail with that check's own failure report; an eleventh, shown equivalent to the design, is listed with its reason and not run |
| `make event-bound-full` | the full sweep of the cycle model of the host's receive event queues (Specification, section Event rates), outside CI; `make test` runs its replay and quick sweep |
| `make release` | from a clean checkout: lint, synthesis and `make test`, packing, `make model`, then `pnr-seeds`, `test-top-full`, `test-top-xinit`, `mutants`, `skeleton`, `coverage`, `coverage-full` and `gate-smoke` in three streams, with a summary in `build/release/summary.txt` |

`.ci/run` installs the distribution packages that it uses, runs `make lint`, and then runs
`make synth pack`, `make skeleton`, `make test` and `make mutants` side by side in one `make -j4`.

## Status

`make release` was last run in a clean clone of commit `2ed85f2` (`runs/release-1.2/record.rst`),
with seeds 5 to 8 of the same netlist placed and routed beside it, and passed, `pnr-seeds`
included: the committed seed 1 meets every clock (core 92.4 MHz), and so do seeds 2 and 4 and seed
7 of the same netlist. Seeds 3, 5 and 8 miss the core clock and seed 6 did not finish, so the
release's added bar of the core clock met on six of eight seeds is not met, and release 1.2 is
therefore not made (see Open). The control-plane path adds to release 1.1 (`75e4965`,
`runs/release-1.1/record.rst`) the classes of control frames in the parser (`PUNT_CONTROL`), a token
bucket per port in cells (`PUNT_RATE`, `PUNT_BURST`), the punt hand-off with its store room and
24-cell punt charge, the punt engine on fixed slots of the cell buffer's read port, the link table
and the refcount manager's request stage, the punt store that the host reads (`PUNT_STATUS`,
`PUNT_DATA`, `PUNT_COMMAND`, interrupt bit 15), the inject buffer and engine and the readers' inject
path (`INJECT_LENGTH`, `INJECT_DATA`, `INJECT_PORTS`, `INJECT_COMMAND`, `INJECT_STATUS`,
`STATUS.inject_aborted`) and counter kinds 32 to 36 (Specification, section Control-plane path;
Interface, sections Control frames, Inject and Control-plane procedures; `VERSION` 0x0102). It also
has the core clock changes of `runs/core-clock/record.rst` (the record commit's registered drained
flag, a sweep address for every lane and drop bank, the lanes' registered prune tests and a
placement region for the reader of port 0) and the punt hand-off's registered offers. Against the
earlier run on `5a88d76` the I/O ring takes the host-domain reset into the host bus pin registers,
both PLLs carry their loop-filter attributes, the 18 host outputs are driven at 8 mA with slow slew,
and the routed crossing check measures the four handshake buses. `a9cc9a1` adds placement regions to
the layout of `4771963`: one for the punt hand-off, and the reset synchronizer of each receive and
transmit domain in its port's MAC region and the SRAM clock's in the SRAM engine's (Floorplan).
`00ca045` keeps the host bus's synchronizer of both PLL locks and of the SRAM domain's reset out of
the host reset, so `STATUS` bits 3:1 are live in the first access after a host reset (Interface,
section Host reset), and keeps the layout of `a9cc9a1`. `196a217` registers the punt hand-off's
grant, decided one cycle ahead from the offers as they are held, with every answer in the same
cycle as before (Punt path, section Hand-off), and adds a placement region that holds the SRAM
engine's read word and syndrome registers by the check (Floorplan).

The figures below come from the run on `2ed85f2` unless a line names another commit or run. Release
1.1 stays commit `75e4965`. The RTL and the flow of every later commit are those of `2ed85f2`. The
commits after it change the run record, this file, the test plan and the placement picture. `.ci/run`
passed in a clean clone with an empty HOME on `2ed85f2` in 1,363 s, beside the release run.

Met:
- Pin, bank and clock plan frozen in `constraints/pins.csv` (232 pins), checked against the Trellis
  database by `scripts/pinplan.py --check`; both PLLs, twelve primary clocks, the I/O cell settings
  of `doc/io_settings.txt`, among them both PLLs' loop-filter and `FREQUENCY_PIN_*` attributes,
  checked in the netlist by `flow/io_check.py`, and the IO_TYPE, DRIVE, SLEWRATE and PULLMODE of
  every LPF row checked against them by `flow/lpf_check.py` in `make test`. No pin moved:
  `git diff 51c8c80 -- constraints/pins.csv constraints/router.lpf` shows only the drive and slew
  of the 18 host outputs (AD[15:0], WAIT_N and IRQ_N), which are set to 8 mA and slow slew, the host
  setting of the I/O settings.
- Every clock reaches the global network: only the core and transmit clocks clock block RAM, and the
  other ten are buffered by DCCAs in the netlist (Clocks and resets). `flow/report.py` fails a run
  in which any clock is missing from nextpnr's global routing lines.
- `make pnr-seeds` passes in the release: on the committed seed 1, on seeds 2 and 4 of the release
  and on seed 7 of the same netlist every clock passes (core 92.4, 96.8, 90.8 and 92.8 MHz). On the
  seven seeds that finished (1 to 5, 7 and 8) the SRAM clock reaches 183.8 to 198.8 MHz, the
  transmit clock 150.1 to 164.4, the host clock 133.5 to 147.4 and the slowest receive clock 139.4
  to 153.5. On all seven, hold passes (worst slack 0.317 ns), every synchronizer net is within its
  bound (275 synchronizer inputs) and every bit of the four handshake buses is reached within its
  bound: host request and read data at 2.22 ns at worst against 10.1 ns, entry staging and
  read-back at 2.82 ns against 5.6 ns (`runs/release-1.2/record.rst`).
- A host reset sets the host bus pins with `host_clk` stopped or running: `tb_host_reset_stopped`
  and `tb_host_reset_running` hold RESET_N low for 2 us between accesses and in the wait of a
  `COUNTER_LOW` read, and see WAIT_N and IRQ_N high and AD released at the pins from 1 ps after the
  fall. The routed PLL tiles of the committed seed carry the loop filter (`LPF_RESISTOR` 0001000,
  `ICP_CURRENT` 01100, `MFG_GMCREF_SEL` 10, `MFG_ENABLE_FILTEROPAMP` 1).
- The first access after a host reset is served with live values: `tb_host_reset_first_access`
  raises RESET_N at phases across a `host_clk` cycle, with the clock running and stopped, at 50 and
  17 MHz, and makes an access whose address cycle ends at the first edge that the reset serves,
  which is also the edge that releases the host domain. `STATUS` reads 0x002E (both PLLs locked,
  the SRAM domain ready), `VERSION` and `ID` their values, and a `CONTROL` write takes effect, in
  all 96 resets of the short run (411 checks, in `make test`) and the 584 of the full run (2,485
  checks, in `make test-top-full`), both in the release. With the host bus of `787ff67` every first
  `STATUS` read gave 0x0020.
- The skeleton image (real I/O ring, both PLLs, every clock, one registered loop per interface)
  routes and packs on the frozen LPF with every clock passing, hold passing and every crossing
  within its bound (`make skeleton` in the release, and `runs/skeleton/record.rst` for four seeds).
- Every unit is in the top level at full size: eight MACs with 512 x 36 FIFOs, eight parsers with
  their classes, the lookup unit with its 150 MHz SRAM controller and 4K displacement table, sixteen
  leg lanes, the 32-input compaction and dispatch with eight drop banks, the eleven-bank cell buffer
  with SECDED and the refcount manager, the punt hand-off, engine and store, the inject engine,
  eight egress queues and readers with rewrite and inject path, and the host port.
- `make test` passes in the release: all 92 short top-level tests against the bit-exact reference
  model, with the RTL's assertions checked (`--assert`), `bench_check` and `tb_models`, with no
  known miss (each test is in Test plan); every unit test, among them the parser's control phases,
  the three punt benches (`unit-punt`), the egress bench's eight inject tests and the host bench's
  control-plane registers; the reference-model cases, 55 of them for the control-plane path; the
  skeleton in Verilator and four-state Icarus; the four-state run of the router image in Icarus;
  and the checks of the project's checks.
- The control-plane tests pass short and at full length (Test plan, section Control-plane path):
  IGMPv2 and IGMPv3 reports with Router Alert, PIM and a link-local group punted and read back byte
  for byte with their descriptors, each class disabled, a bad header checksum, short control frames
  on all eight ports at once, a flooding port beside seven policed ones with the punted cells within
  the bucket's bound, a store filled by a host that does not read, an uncorrectable row, injects of
  60 and 1,526 bytes to one port and to all eight between copies at line rate, drops for a link
  down and a flush, a transmit reset and a lost link in mid-inject, the timed record commit with
  queries injected, the latency to an idle port beside a busy punt engine, and each clock domain's
  reset alone in mid-punt and mid-inject with an access to each new register after it. The punt
  hand-off's unit bench checks every answer in its cycle against the held offers (exactly three
  cycles after an offer to an idle hand-off, at most 24 with eight offering), and passes on the
  registered grant on seeds 1 to 3.
- `make test-top-full` passes all 92 tests at full length in the release. `tb_line_rate_full`, with
  every leg pushing and control frames mixed into every port, offers 11.905 Mpps with no intake
  drop (105,000 lookups of the 105,000 frames that are not control frames), reads the SRAM 6.000
  times per packet, dispatches at 7.560 core cycles per frame against 7.6, and sends at line rate
  on every port while its queue is not empty: 1.4881 M copies/s of 64 bytes on ports 0 and 1,
  1.4205 M/s of 68 bytes on ports 2 to 5 and 1.3587 M/s of 72 bytes on ports 6 and 7.
  `tb_line_rate_spread`, the case of release 1.0 (32 legs four to a port, no push), gives 11.905
  Mpps, 6.000 reads per packet at 71.43 M reads/s against 105 M/s, 7.560 cycles per packet and
  1.4205 M copies/s of 68 bytes on every port.
- `make test-top-xinit` passes in the release: sixteen reset tests under random initial values of
  every register on four seeds (64 runs).
- `make coverage` and `make coverage-full` pass in the release: the top-level tests cover 98.37 %
  of the RTL's lines against 90 % (Test plan, section Coverage).
- `make gate-smoke` passes in the release: `tb_smoke` and `tb_mixed_traffic` pass on the synthesized
  netlist with the same checks as on the RTL (8,318 and 3,503), and `tb_smoke` fails 168 checks on
  a copy with one checksum LUT inverted.
- `make model` runs both Murphi models without error (the cell lifetime model with the punt engine
  in 1,492,078 states in 115 s, and the refcount pipeline model in 1,042,174 states in 107 s) and
  eight wrong variants that must fail, two of them for the punt engine (rumur 2025.02.02 from
  Debian). The engine's release enters the refcount pipeline as a parser's abort does, so the
  pipeline model is unchanged.
- Latency from the last bit in to the first preamble bit out to an idle port under load on the
  other seven: at most 1,632 ns in `tb_latency_idle_port` and `tb_latency_idle_push` at full
  length, and 1,496 ns in `tb_latency_idle_punt` with the punt engine copying, against 2 us and the
  specification's bound of 1,926.3 ns with the engine's slots (Specification, section Latency).
- A record commit behind a full queue clears `busy` 247.94 to 248.16 us after its command write in
  `tb_record_commit_wait`, and 249.26 us in `tb_record_commit_inject` with queries injected on its
  port before and during the drain, against the 250 us of Interface, section Interface records.
- The host's receive event queues are 8 entries deep against a derived worst case of 6
  (Specification, section Event rates, from the cycle model of `make event-bound-full`).
- CI plants ten faults from `tests/mutations/table.csv`, seven of them in main-path units (fan-out,
  parser, transmit MAC, the egress's per-epoch outer TPID and the reader's outer word, the punt
  store and the inject engine), and the check named for each catches it with its own failure report
  (`make mutants` passed in the release in 221 s). An eleventh, drawn from the inject engine, is
  equivalent to the design and is listed with its reason.
- Synthesis of the whole design in the release: 60,498 LUTs (LUT4, carry and RAM LUTs counted as
  LUTs), 47,056 flops and 195 of 208 EBRs (`flow/units.py`, table by unit against `75e4965` in
  the run record). Each new block RAM has its site from `flow/ebr_sites.py`.
- Out of context (nextpnr `--out-of-context`, static placer, against 120 MHz for a 90 MHz unit): the
  parser reaches 184.7 and 180.8 MHz on seeds 1 and 2 (`make ooc-ingress`), the punt hand-off with
  its registered grant 169.0 and 166.3 MHz (on `196a217`), the punt engine 198.9 and 193.0 MHz and the
  punt store 166.6 and 152.2 MHz (`make -f tb/unit/punt/ooc.mk ooc-punt`), the egress unit with the
  inject path 125.0 and 139.5 MHz (`make ooc-egress`), the host port 136.3, 131.5, 136.6 and 139.1
  MHz (`make ooc-host`), the cell buffer 153.4 and 152.9 MHz and the refcount manager 127.6 and
  129.4 MHz with the punt slots (`make ooc-buffer`), and the fan-out 122.9 MHz (`make ooc-fanout`).
  Those figures come from the work of each unit before integration (design notes and
  `runs/core-clock/record.rst`).
- The parser's ready into its receive FIFO, its hand-off offer and its hand-off request come from
  registers in all eight parsers (`check_registered.py` in `make synth`).

Open:
- Release 1.2 is not made. `make release` on `2ed85f2` passes, but the release's added bar, the core
  clock met on six of eight seeds, is not: seeds 1, 2, 4 and 7 meet it (92.4, 96.8, 90.8 and 92.8
  MHz), seeds 3, 5 and 8 miss it (86.9, 88.6 and 87.8 MHz) and seed 6 was stopped by `flow/pnr.sh`'s
  limit of 14,400 s with 28,703 arcs left. The punt hand-off, which limited seeds 1 and 5 on
  `00ca045` at 11.55 to 11.84 ns, now reaches 9.43 to 10.08 ns and limits no seed. The failing seeds
  miss on three other families, each on one seed: the cell buffer's read arbiter (seed 3, 10 levels,
  11.51 ns), the host read value (seed 5, 11 levels, 11.29 ns) and the readers' inject grant
  (seed 8, 4 levels with 9.99 ns of routing, 11.40 ns). Eight families exceed 10.0 ns on at least
  one seed (run record, section What limits the core clock). Next steps named there and not run: a
  region per reader beside its MAC side or a registered room flag at the reader, a registered
  inject grant, and a shallower form of the read and request arbiters.
- Against the figures of the run on `a9cc9a1` (committed core 89.3 MHz, SRAM 182.2 to 197.9 MHz,
  transmit 151.6 to 164.4, host 135.1 to 148.1, slowest receive 138.9 to 152.0), two figures are
  lower, both passing by far: seed 1's transmit clock gives 150.1 MHz (port 4's transmit FIFO,
  `fetch` through 8 levels into `move` within the right MAC region, 6.66 ns against 8 ns), and seed
  3's host clock 133.5 MHz (the AD capture register through 7 levels into the WAIT_N output
  register, 7.49 ns against 20 ns). The committed core clock (92.4 MHz), the SRAM clock (183.8 to
  198.8) and the slowest receive clock (139.4 to 153.5) are not lower.

## Known issues

Each line gives the figure and, where it is known, the cause.

- The design takes 60,498 LUTs in the release run (55,713 at release 1.1, 54,412 at release 1.0)
  against the product's estimate of about 52,000 and the plan's 2,000 to 3,000 more for the
  control-plane path, which added about 4,400 (the punt and inject units 1,937, the parsers 586, the
  readers 900, the host port 703, the MAC's FIFO level 164, the buffer's slots 79, counted on
  `5a88d76`). The compaction and dispatch take 9,256 LUTs against the unit table's 2,500, mostly
  packing each port's legs in slot order for the bundle format, and the host port 7,695 LUTs and 9
  EBRs against 2,200 and 4. The cell buffer and refcount manager take 96 EBRs against 84 (88 data, 8
  tables). After packing 78 % of the logic cells are used (65,624 of 83,640), against 72 % at
  release 1.1 and the static placer's fixed 70 % target.
- router2 does not converge on the whole design (lowest overuse 6,011 to 7,937 wires on seeds 1 to 3
  on the RTL of `451d04e`), so `make pnr` and `make pnr-seeds` use router1. router1 took 1,686 to
  2,173 s per seed in the release run of release 1.1 and `make release` 58 minutes, against 3,109 to
  6,622 s and 154 minutes for the run on `99a3bc8`, which ran on another machine; the cause of the
  spread was not studied.
- router1 stalled on four of eight seeds of the control-plane netlist (seeds 1, 4, 5 and 7 of
  `5a88d76`), with 500 to 600 of each 1,000 arcs ripped up and tens of seconds per batch for up to
  80 minutes, and took 5,200 s or more per seed against 1,600 to 2,200 s at release 1.1. The
  netlist fills 78 % of the logic cells against 72 %, and has 7 % more arcs and 9 % more placed wire.
  router2's congestion map of seed 1's placement (nine iterations) puts 24 % of the overuse in the
  fan-out, 21 % in the cell buffer, 20 % in the readers and 16 % in the port paths, in the middle
  of the die, and 3 % in the punt and inject units (`runs/release-1.2/record.rst`). In the release
  run on `4771963` router1 took 7,900 to 10,000 s per seed with the test streams beside it, and
  stalled on seed 7 for about an hour at 100 to 250 s per batch of 1,000 arcs. In the run on
  `a9cc9a1` it took 8,835 to 10,204 s on seeds 1 to 4 and 8,973 to 11,605 s on seeds 5 to 8
  with eight place-and-route runs on the machine, and `make release` 13,106 s. In the run on
  `00ca045` it took 10,079 and 10,578 s on seeds 1 and 2 and 11,883 to 13,232 s on seeds 5 to 8,
  and seeds 3 and 4 stalled for an hour or more each, at 50 to 540 s per batch of 1,000 arcs, and
  had not finished after 13,000 s. In the run on `2ed85f2` it took 10,508 to 11,649 s on seeds 1
  to 4 and 11,905 to 13,180 s on seeds 5, 7 and 8, and seed 6 was stopped at the 14,400 s limit
  with 28,703 arcs left.
- The reset copies set without a clock edge, the cell buffer's read ready copies and the management
  and transmit pin registers cleared from their domain resets were not timed out of context; the
  whole design meets with them.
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
- `tb_record_commit_inject` measures 249.26 us from the commit to `busy` clearing, within the 250 us
  of Interface but 0.26 us above the 249.0 us that Specification, section Record update, derives
  with inject. The derivation misses a term when a query lies in the transmit FIFO as the drain
  starts. The cause was not studied.
- The record commit's bound needs inject frames of at least 53 bytes (Interface, section Inject).
  The inject engine accepts 1 to 1,526 bytes, so a host that sends many shorter frames back to back
  can fill a transmit FIFO with one-word frames and stretch a commit's wait past 250 us.
- A burst of control frames on several ports at once is dropped at the punt charge (24 cells) or the
  store and counted in `PUNT_DROPS` whatever its tokens, because the punt engine takes 48 core cycles
  for a one-cell frame on its slot of one cycle in 16 (Specification, section Bursts on several
  ports). With eight ports at once about 24 + D / 533 ns frames of a burst of length D are taken.
- The egress reader of port 0 is 9 logic levels from `copies` to `record_index`, 5 to 7 at release
  1.1, and is held in a placement region against its distance (Floorplan). A registered last-copy
  flag and a registered next leg would take off the depth; they were not made.
- The read arbiter of the cell buffer and the request arbiter of the refcount manager are 10 to 11
  LUT levels in the whole design (5 alone); the punt hand-off's grant is 9 levels from a parser's
  offer or the punt engine's reset across the die into the arbiter's priority register (9.43 to
  10.08 ns). The refcount
  manager's `alloc_asking` into `link_write_address` reaches 10.9 ns on some seeds
  (`runs/core-clock/record.rst`). An arbiter form proved equal with `equiv_induct` took one level
  off but slowed both units out of context, so it was not kept.
- The unit benches of the control-plane path use models where the top level uses the real blocks:
  the egress bench's transmit FIFOs and per-port transmit resets, the host bench's punt store and
  inject engine. The punt engine bench ties ADMIT off, so ADMIT's priority over the engine's release
  slot is checked only at top level, and it reads the refcount slot from internal signals. Three
  planted faults of the host bench (a discard on any `PUNT_COMMAND` write, the `INJECT_PORTS`
  strobe on a command write, `refused` not passed through) were not run.
- The event queue model assumes that a frame's three receive events come in consecutive cycles. A
  control frame's third event waits for the hand-off's answer, up to 24 cycles with eight parsers
  offering, which spreads the events out; that shape is not in the model's sweep.
- Fault 11 of `tests/mutations/table.csv` is equivalent to the design (its wider cast differs only
  for a length that the inject engine refuses anyway) and is listed, not run.
- The host bus pin registers take `host_pin_reset`, which is released one `host_clk` edge before
  `host_reset` so that the AD capture flops, cleared by the same reset line of the I/O cell, can
  take an address cycle that ends at the edge that releases the host domain. The host unit bench
  feeds `host_io` the domain's own reset and does not model that earlier release. Only the top
  level makes an access at that edge (`tb_host_reset_first_access`).
- After a host reset an enabled interrupt that is pending shows on IRQ_N only from the cycle after
  E6, the sixth rising edge of `host_clk` after RESET_N rises, two cycles after the first cycle in
  which the host bus could drive it low (after E4). The host bus gates the interrupt with the core's
  ready flag and a two-cycle settle count, both cleared by the host reset. This was measured in all
  96 resets of the short run of `tb_host_reset_first_access` on a copy of the testbench that holds a
  PHY interrupt enabled and pending. That copy is not in the tree, and no test checks IRQ_N in those
  cycles.
- `tb_host_reset_stopped` sees AD still driven against the board's 0x0000 and 0x5AA5, but not
  against 0xFFFF, because Verilator resolves two drivers on a pin as the OR of their values. The
  four-state Icarus run of the router image does not stop `host_clk` and does not see that fault.
- The I/O settings give no pull setting for `host_cs_n`, `host_wr_n`, `host_rd_n` (pulled up in the
  pin plan) or the clock inputs, so `flow/lpf_check.py` compares PULLMODE only where a settings row
  gives one. It does not compare the drive of the 2.5 V pins, which the LPF cannot set.
- The receive port's bound after a lost clock returns, 156.4 ns from the first RXC edge back
  (Interface, section Receive), is derived from the RTL and the routed bounds of its crossings. The
  simulation snaps to the 8 ns RXC grid and receives every frame from 136 ns on. Receive overflow
  above the product's rate (Specification, section Frame acceptance) and a snapshot of 0 for
  counter kinds 37 to 63 are documented without a test.
- With eight parsers offering, the punt hand-off's unit bench sees answers exactly at the 24-cycle
  bound of Specification, section Control-plane path, with no cycle to spare.
- Hold is checked on nextpnr's SDF, whose model gives the primary clock network zero delay; the skew
  that the design tolerates is its worst hold slack.
- Drive strength cannot be set on the 2.5 V pins, because the Trellis database sets `DRIVE` on 3.3 V
  pins only. Those pins keep the device default.
