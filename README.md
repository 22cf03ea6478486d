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
| `make ebr-sites` | remake `constraints/ebr_sites.csv` from a placement with free block RAMs (or from `EBR_PLACEMENT`) |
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
| `make mutants` | the planted faults of `tests/mutations/table.csv`, each in a copy of the tree, where the make target named in its row must fail with that check's own failure report |
| `make release` | every result above from a clean checkout |

`.ci/run` installs the distribution packages that it uses, runs `make lint`, and then runs
`make synth pack`, `make skeleton`, `make test` and `make mutants` side by side in one `make -j4`.

## Status

Figures below come from commit `e36a5e0` (RTL, tests and place-and-route runs of
`runs/full-seventh/record.rst`), unless a line names another commit or run. The commits after it
change documents only. `.ci/run` passed on `9bf7551` in a clean clone with an empty HOME in 328 s.

Met:
- Pin, bank and clock plan frozen in `constraints/pins.csv` (232 pins), checked against the Trellis
  database by `scripts/pinplan.py --check`; both PLLs, twelve primary clocks, the I/O cell settings of
  `doc/io_settings.txt` checked in the netlist by `flow/io_check.py`.
- Every clock reaches the global network: only the core and transmit clocks clock block RAM, and the
  other ten are buffered by DCCAs in the netlist (Clocks and resets). `flow/report.py` fails a run in
  which any clock is missing from nextpnr's global routing lines.
- The whole design places, routes and packs on the frozen pinout with every clock constrained
  (`runs/full-seventh/record.rst`, router1 and the static placer, seeds 1 to 4). The SRAM clock
  reaches 186.2 to 197.0 MHz against 150 and the transmit clock 143.4 to 150.8 MHz against 125, and
  the host clock and the eight receive clocks meet their targets on every seed. Hold passes (worst
  slack 0.317 ns) and every clock-domain crossing is within its bound on every seed.
- The skeleton image (real I/O ring, both PLLs, every clock, one registered loop per interface) routes
  and packs on the frozen LPF with every clock constrained and passing, hold passing (0.359 ns worst)
  and every crossing within its bound (`runs/skeleton/record.rst` for four seeds).
- Every unit of the main path is in the top level at full size: eight MACs with 512 x 36 FIFOs,
  eight parsers, the lookup unit with its 150 MHz SRAM controller and 4K displacement table, sixteen
  leg lanes, the 32-input compaction and dispatch with eight drop banks, the eleven-bank cell buffer
  with SECDED and the refcount manager, eight egress queues and readers with rewrite, and the host port.
- `make test` passes: all 55 short top-level tests against the bit-exact reference model (forwarding,
  32-leg fan-out on one port, on all ports and all pruned, lookup collisions, a key pair that shares
  h2 and h1_0, an h2 group moved under line-rate traffic, latency to an idle port, bad frames, header
  checks, thresholds, tag rewrite, RPF, SECDED errors in SRAM words and in cell rows, drain, every
  domain reset alone, both PLLs losing lock, a host-domain reset, receive clock loss, link loss during
  dispatch, record epochs, an SRAM reset inside a commit, a core reset with lookups in flight, a
  transmit reset in mid-copy, two-cell copies, the reserve, runts on three ports and on all eight, a
  100 us jabber, reclaim under a flush, MDIO reads and writes, the entry read command, the lowest
  free level that full queues allow, and the sixteen cell lifetime cases, checked through probes in
  the refcount manager and egress), `bench_check` and `tb_models`, with no known miss, every unit
  test, 123 reference-model cases, the skeleton in Verilator and four-state Icarus, the four-state
  run of the router image in Icarus, and the checks of the project's checks.
- `make test-top-full` passes all 55 tests at full length, with `bench_check` and `tb_models`, in
  11 min with five jobs beside other runs.
- `make coverage` passes: the short top-level tests cover 98.38 % of the RTL's lines (2,725 of
  2,770) against 90 % (Test plan, section Coverage). The lowest file is the SRAM engine at
  90.3 %. `make coverage-full` passed on `b9f29a1` at 98.32 %, in 24 min with three jobs, and was
  not run on `e36a5e0`.
- `make test-top-icarus` passes: the four-state run of the router image in Icarus, with traffic
  through every port, an MDIO read and resets of every domain, shows no unknown control output after
  reset (48 checks).
- `make gate-smoke` passes on `b9f29a1`, before the changes of the seventh record, and was not run
  on `e36a5e0`: `tb_smoke` and `tb_mixed_traffic` pass on the synthesized netlist with the same
  checks as on the RTL (8,214 and 3,388), and `tb_smoke` fails 168 checks on a copy with one checksum
  LUT inverted, in 22 min with three jobs (`runs/gate-smoke/record.rst` has the first run, on
  `1afd61e`).
- `make model` runs both Murphi models without error in under five minutes each (731,726 states in
  32 s and 990,349 states in 87 s) and six wrong variants that must fail (rumur 2025.02.02 from
  Debian).
- Latency from the last bit in to the first preamble bit out to an idle port under load on the other
  seven: at most 1,624 ns in `tb_latency_idle_port`, short and full, against 2 us.
- Synthesis of the whole design: 57,949 LUTs (LUT4, carry and RAM LUTs counted as LUTs), 45,945 flops
  and 190 of 208 EBRs (`flow/units.py`).
- CI plants three faults from `tests/mutations/table.csv`, and the check named for each catches it
  with its own failure report. A fault that only breaks the build counts as not caught.

Open:
- Timing of the whole design is not closed: after routing the core clock reaches 81.8 to 86.6 MHz
  against 90 (static placer, seeds 1 to 4). See Known issues.

## Known issues

Each line gives the figure and, where it is known, the cause.

- The core clock fails after routing, 81.8 to 86.6 MHz against 90 (`runs/full-seventh/record.rst`).
  The worst endpoints are 10.8 to 12.5 ns, four fifths of it routing, in five families: the host
  register read into `read_value`, whose address bits 1 and 2 yosys merged with the staging
  address that also drives the lookup unit across the die; the receive clock monitor's `lost` flag
  into the receive FIFO's read side and the parser; the refcount manager's registered ALLOC requests
  into the free list's read; the lookup result into the context RAM's read; and the admission's
  registered port members into a port's fit.
- The receive clocks of ports 2 and 3 have the least margin of the receive clocks (130.8 MHz at
  worst against 125). Their crossing FIFOs' write side is pulled from the pins at rows 47 to 53
  toward the block RAM FIFOs, which all stand on row 22 in `constraints/ebr_sites.csv`. On the
  sixth record's netlist port 2 failed on seed 4 (121.8 MHz).
- `tb_burst_storm` and `tb_lifetime_case_02` depend on clock phase. Register reads in two core
  cycles (commit `3ca8e6a`, taken back in `b9f29a1`) start the traffic 176 ns later against the
  core, host and SRAM clocks, and both then fail, while their full-length runs pass. The design as
  it stands fails them too with the host clock at 49 MHz (`tb_burst_storm`) or at 45 and 48 MHz
  (`tb_lifetime_case_02`). In `tb_burst_storm` the round-robin lookup grant can put a port's second
  frame seventh, which leaves one 56-cycle gap, and the line-rate check over 40 frames allows only
  about 27 ns of lateness in all. In `tb_lifetime_case_02` the 4 ns sweep steps fall on a few core
  cycles, because port 7 runs at 0 ppm, and the pending window covers only the last 11 steps of
  the short sweep. The study of both found no fault of the design, and neither check has been made
  robust.
- router2 does not converge on the whole design: its lowest overuse on the RTL of `451d04e` was
  6,011 to 7,937 wires on seeds 1 to 3, against 9,458 on `595bcec`, with the heat along block RAM
  rows 46 and 70 and at the top edge. router1 routes it, so `make pnr` uses router1.
- `make pnr` fails, because nextpnr stops on the failing core clock without
  `--timing-allow-fail`. `make pnr TIMING_ALLOW_FAIL=1` writes the route and bitstream, as in the
  record, but such a run cannot sign off. `make release`, which calls `make pnr`, fails the same way.
- The design fills 75 % of the logic cells against the static placer's fixed 70 % target, so no
  spacers are inserted.
- Host port, out of context: 110.7, 116.8, 114.7 and 116.2 MHz on the core clock on seeds 1 to 4
  against the 120 MHz goal, limited by the receive counter queue heads and their arbiter, and about
  6,800 LUTs (LUT4 plus two per CCU2C) and 9 EBRs against the unit table's estimates of 2,200 and 4.
- Lookup unit, out of context: the SRAM clock reaches 204.8 to 208.3 MHz on seeds 1, 2 and 4 and
  194.1 MHz on seed 3, against the 200 MHz goal (Group lookup and SRAM controller, the design note).
- Prefix-sum compaction and dispatch take 12,379 LUTs against the unit table's 2,500, mostly packing
  each port's legs in slot order for the bundle format and the admission's 16 precomputed charge
  bounds per port, which cut its charge loop (about 2,500 LUTs). The cell buffer and
  refcount manager take 96 EBRs against 84 (88 data, 8 tables).
- Latency to an idle port: the RTL is slower than the cycle counts of the specification's latency
  table (fan-out 89 to 133 ns, a cell buffer read of nine cycles from the request against the
  table's five, egress 67 ns more). `tb_latency_idle_port` measures at most 1,624 ns to the idle
  port under load on the other seven, against 2,000 ns and against the table's 1,378 ns.
- Every packet takes four group cycles in the dispatch; empty groups write nothing, so the rate is
  not affected (5.0 cycles per packet), but the specification says fewer groups are used.
- A receive reset released during a preamble drops that frame; the specification counts a frame from
  its SFD. The test plan's case of an SFD just after the release is not exercised.
- Several ports flushing at once hold their flushes back through the host's counter queues (a
  back-pressure added at integration); the flush then takes longer than one copy per cycle.
- `make test-top-xinit` fails on every run. At the first `tx_clk` edge the ODDRs sample `rise` and
  `fall` of `mac_tx`, which have no start value, so random pin activity shows at 144 ns. The device
  starts them at 0, so this is a power-up effect of simulation only (Test plan, section Random
  initial values).
- No top-level test makes a frame meet an empty free list, so the `RX_NO_BUFFER` drop is not
  reached. The buffer reserve leaves no legal traffic that empties the free list, and
  `tb_no_buffer` shows the lowest level that full queues allow (64 free cells).
- The drain check reads `FREE_CELLS` and `PORT_CHARGE` only, and the epoch counts have no register.
  Only the cell lifetime tests also keep a record of every cell and read the refcount table, through
  the testbench's probes.
- The shortest burst of the specification's receive event rate (an SFD alone, 16 ns, 500 M runts/s
  on eight ports) is not sent at top level, because a frame of length 0 ends a port's traffic in the
  bench. `tb_burst_storm` sends 1-byte runts every 24 ns on every port (333 M/s), and `unit-ingress`
  and `unit-host` cover one such event per core cycle and port.
- The receive event queues of the host port hold four events each. Their depth rests on the average
  of at most 0.67 events per cycle into a receive bank (Specification, section Event rates) and on
  the deepest queue seen (3 of 4 in `unit-host`), not on a worst-case bound.
- The PLL model keeps its outputs running while its LOCK is low, so `tb_pll_unlock` shows the
  resets that a lost lock causes but not the design on a stopped or unstable clock.
- The scoreboard credits identical copies on one port to the legs in slot order. That is right only
  while the copies sent on a port are a leading run of its slots. A packet whose earlier group loses
  its tail at a full charge while a later group is admitted after a charge return, which the
  interface allows, would show as false per-leg miscounts. No test makes that case.
- `scripts/draw_mutations.py` draws lines only from the I/O ring, the common primitives and the
  I/O settings, so CI plants no fault in a main-path unit. The unit benches' own planted faults (ten
  in the cell buffer, `doc/design/buffer.rst`) run outside CI.
- The egress unit bench catches a reader that takes its link state a cycle late from the queue's
  register only on some seeds (3 and 6 of 1 to 7), because it sees the fault only when a drop
  lands on the start of a copy, and CI runs seed 1.
- The host unit bench never writes `COUNTER_LOW`, so a planted fault in which such a write starts
  a snapshot is not caught.
- `tb_fanout_32_one_port` cannot expose an admission fit that is not shifted by the admitted count,
  because the charge limit of 320 is a multiple of 8. Only the random cases of `unit-fanout` catch
  it.
- A refcount requester's ready rises two cycles after its grant, so one requester hands over at most
  one request every three cycles. A reader that flushes words of one copy each slows from two to
  three cycles per word.
- `tb_flush_reclaim_reserve` cannot see the walker's order from outside and checks only its
  consequence on `PORT_CHARGE`.
- The short `tb_flush_reclaim_reserve` takes 52 s alone and about 70 s beside other tests, mostly
  reading the counters of 226 interfaces.
- The Murphi models are kept at the smallest size at which requests collide; `doc/cell_lifetime.rst`
  says what they leave out.
- Icarus cannot build the top-level testbench (DPI-C). The four-state run of the router image is a
  bench of its own with one group, two frames per port and no scoreboard.
- The cell lifetime cases cannot run on the synthesized netlist, because their probes are bound
  into RTL modules, and `tb_ecc_errors` fails there, because it flips bits in the RTL memory arrays
  of the cell buffer. The other short tests pass on the netlist (`runs/gate-smoke/record.rst`).
- Hold is checked on nextpnr's SDF, whose model gives the primary clock network zero delay; the skew
  that the design tolerates is its worst hold slack (0.359 ns on the skeleton).
- Drive strength cannot be set on the 2.5 V pins, because the Trellis database sets `DRIVE` on 3.3 V
  pins only. Those pins keep the device default.
