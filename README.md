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
| `rtl/` | packages (`pkg/`), shared primitives (`common/`), I/O ring (`io/`), top level (`top/`), skeleton core (`skeleton/`) |
| `constraints/` | frozen pin plan `pins.csv` and the generated `router.lpf` |
| `doc/` | specification, interface, pinout, clocking, interface budgets, design review |
| `flow/` | synthesis, place-and-route, report and placement picture scripts |
| `scripts/` | generators of the pin plan and of the hash and SECDED tables |
| `tb/` | testbenches and the simulation models of the ECP5 primitives |
| `tests/` | checks of the project's own checks, and test inputs in `tests/cases/` |
| `runs/` | records of place-and-route runs |

## Build and test

The tools are those of the machine: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 with the Trellis
database, ecppack, Verilator 5.046, Icarus Verilog 13 and g++. `build/` holds every output.

| Command | What it does |
|---|---|
| `make test` | the test command: checks of the generated files and of the project's checks, the skeleton testbench in Verilator and in Icarus (four-state), and every unit test |
| `make lint` | Verilator `-Wall` and slang on the whole design |
| `make synth` | `synth_ecp5` of the whole design |
| `make pack` | nextpnr packing of the synthesized design on the frozen pinout |
| `make pnr` | place, route and bitstream of the whole design, with the clock report |
| `make skeleton` | place, route and bitstream of the skeleton image, with the clock report, the routed delay of every clock-domain crossing against its bound, and the placement picture |
| `make release` | every result above from a clean checkout |

`.ci/run` installs the distribution packages that it uses and runs `make lint`, `make test`,
`make synth pack` and `make skeleton`.

## Status

Figures below come from commit `bf3976b` (run record `runs/skeleton/record.rst`).

Met:
- Pin, bank and clock plan frozen in `constraints/pins.csv` (232 pins), checked against the Trellis
  database by `scripts/pinplan.py --check`.
- The skeleton image (real I/O ring, both PLLs, every clock, one registered loop per interface) routes
  and packs on the frozen LPF with every clock constrained, on four seeds, every clock passing,
  hold passing and every crossing within its bound.

Open:
- The datapath (MACs, parsers, lookup, lanes, compaction, cell buffer, egress, host port) is not yet in
  the top level. The skeleton core stands in for it.
- Hold is checked by `flow/hold.py` on nextpnr's SDF, whose model gives the primary clock network
  zero delay. The skew that the design tolerates is the worst hold slack (0.359 ns on the skeleton).
- The crossing check (`flow/crossings.py`) runs on the skeleton only, whose crossings are those of
  its loop FIFOs and monitors.
- The planted-fault check of CI (three faults drawn from a fixed table) is not yet written.

## Known issues

- Drive strength cannot be set on the 2.5 V pins, because the Trellis database sets `DRIVE` on
  3.3 V pins only. Those pins keep the device default.
