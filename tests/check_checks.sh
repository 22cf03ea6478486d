#!/usr/bin/env bash
# Each project check must fail on a bad input
set -uo pipefail
scratch=${BUILD:-build}/check_checks
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

expect_failure() {
  local name=$1
  shift
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "check_checks: FAIL $name was accepted"
    failed=$((failed + 1))
  else
    echo "check_checks: ok   $name rejected"
    passed=$((passed + 1))
  fi
}

# pin plan: a receive clock off its PCLKT pin, a 3.3 V standard in a 2.5 V bank, a pin used twice
sed 's/^rgmii_rxc\[3\],R7,/rgmii_rxc[3],T6,/' constraints/pins.csv > "$scratch/pins_clock.csv"
expect_failure pinplan_clock_pin python3 scripts/pinplan.py --check --pins "$scratch/pins_clock.csv"
sed 's/^rgmii_txd\[0\],\(.*\),LVCMOS25,/rgmii_txd[0],\1,LVCMOS33,/' constraints/pins.csv > "$scratch/pins_standard.csv"
expect_failure pinplan_bank_voltage python3 scripts/pinplan.py --check --pins "$scratch/pins_standard.csv"
sed 's/^sram_addr\[0\],[A-Z0-9]*,/sram_addr[0],A2,/' constraints/pins.csv > "$scratch/pins_twice.csv"
expect_failure pinplan_pin_twice python3 scripts/pinplan.py --check --pins "$scratch/pins_twice.csv"

# pin plan: a hand edit of the generated constraints
sed 's/SITE "N6"/SITE "N7"/' constraints/router.lpf > "$scratch/router.lpf"
expect_failure pinplan_stale_lpf python3 scripts/pinplan.py --check --lpf "$scratch/router.lpf"

# LPF settings: a host output at fast slew, a port that no settings row covers, an unknown attribute,
# a line that is not understood, each against the LPF with its host outputs at the settings
sed -E '/^IOBUF PORT "host_(ad\[[0-9]+\]|wait_n|irq_n)"/ s/DRIVE=[0-9]+ SLEWRATE=[A-Z]+/DRIVE=8 SLEWRATE=SLOW/' \
  constraints/router.lpf > "$scratch/lpf_good.lpf"
if ! python3 flow/lpf_check.py "$scratch/lpf_good.lpf" > "$scratch/lpf_good.log" 2>&1; then
  echo "check_checks: FAIL lpf_check rejects a good LPF"
  failed=$((failed + 1))
fi
sed 's/^\(IOBUF PORT "host_wait_n" .*\)SLEWRATE=SLOW/\1SLEWRATE=FAST/' "$scratch/lpf_good.lpf" > "$scratch/lpf_slew.lpf"
expect_failure lpf_host_slew python3 flow/lpf_check.py "$scratch/lpf_slew.lpf"
if ! grep -q 'host_wait_n: SLEWRATE=FAST in the LPF, HOST_SLEWRATE = SLOW' "$scratch/lpf_host_slew.log"; then
  echo "check_checks: FAIL lpf_check does not name the host output's slew"
  failed=$((failed + 1))
fi
sed 's/"sram_oe_n"/"sram_zz"/g' "$scratch/lpf_good.lpf" > "$scratch/lpf_uncovered.lpf"
expect_failure lpf_uncovered_port python3 flow/lpf_check.py "$scratch/lpf_uncovered.lpf"
sed 's/^\(IOBUF PORT "mdc\[0\]" .*\);$/\1 OPENDRAIN=ON;/' "$scratch/lpf_good.lpf" > "$scratch/lpf_attribute.lpf"
expect_failure lpf_unknown_attribute python3 flow/lpf_check.py "$scratch/lpf_attribute.lpf"
sed 's/^IOBUF PORT "sram_clk" IO_TYPE=/IOBUF PORT "sram_clk" IO_TYPE /' "$scratch/lpf_good.lpf" > "$scratch/lpf_unparsed.lpf"
expect_failure lpf_unparsed_line python3 flow/lpf_check.py "$scratch/lpf_unparsed.lpf"

# PLL settings: a loop-filter attribute missing, one at another value, one that cannot be read
python3 - "$scratch" <<'PY'
import copy, json, re, sys
scratch = sys.argv[1]
settings = {}
for line in open("doc/io_settings.txt"):
    line = line.split("#", 1)[0].strip()
    if "=" in line:
        key, value = (part.strip() for part in line.split("=", 1))
        settings[key] = value

def as_json(value):
    # numbers as 32 bits, strings that look like bits with a trailing space, as Yosys writes them
    if re.fullmatch(r"\d+", value):
        return format(int(value), "032b")
    return value + " " if re.fullmatch(r"[01xz]+", value) else value

cells = {}
for prefix, count, key in (("rgmii", 40, "RGMII_RX_DEL_VALUE"), ("host_pins", 20, "HOST_IN_DEL_VALUE")):
    for index in range(count):
        cells[f"{prefix}.delay_{index}"] = {"type": "DELAYG", "parameters": {
            "DEL_MODE": "USER_DEFINED", "DEL_VALUE": format(int(settings[key]), "032b")}}
cells["sram_pins.clock_out"] = {"type": "ODDRX1F", "connections": {
    "D0": [settings["SRAM_CLK_ODDR_D0"]], "D1": [settings["SRAM_CLK_ODDR_D1"]]}}
for port in range(8):
    cells[f"rgmii[{port}].tx_pins.clock_out"] = {"type": "ODDRX1F", "connections": {
        "D0": [settings["RGMII_TXC_ODDR_D0"]], "D1": [settings["RGMII_TXC_ODDR_D1"]]}}
    for index in range(5):
        cells[f"rgmii[{port}].tx_pins.data_{index}"] = {"type": "ODDRX1F", "connections": {}}
    for index in range(5):
        cells[f"rgmii[{port}].rx_pins.data_{index}"] = {"type": "IDDRX1F", "connections": {}}
for name, prefix in (("clocks.core_pll", "PLL_LEFT_"), ("clocks.tx_pll", "PLL_RIGHT_")):
    cell = {"type": "EHXPLLL", "parameters": {}, "attributes": {}}
    for key, value in settings.items():
        if key.startswith(prefix + "ATTR_"):
            cell["attributes"][key[len(prefix) + 5:]] = value + " " if value in ("0", "1") else value
        elif key.startswith(prefix):
            cell["parameters"][key[len(prefix):]] = as_json(value)
    cells[name] = cell

def write(name, changed):
    json.dump({"modules": {"router_top": {"cells": changed}}}, open(f"{scratch}/{name}.json", "w"))

write("pll_good", cells)
numeric = copy.deepcopy(cells)
numeric["clocks.tx_pll"]["attributes"]["ICP_CURRENT"] = format(12, "032b")
write("pll_good_numeric", numeric)
missing = copy.deepcopy(cells)
del missing["clocks.core_pll"]["attributes"]["ICP_CURRENT"]
write("pll_missing", missing)
wrong = copy.deepcopy(cells)
wrong["clocks.tx_pll"]["attributes"]["LPF_RESISTOR"] = format(9, "032b")
write("pll_wrong", wrong)
unread = copy.deepcopy(cells)
unread["clocks.core_pll"]["attributes"]["MFG_GMCREF_SEL"] = "0000000000000000000000000000001x"
write("pll_unread", unread)
PY
for netlist in pll_good pll_good_numeric; do
  if ! python3 flow/io_check.py "$scratch/$netlist.json" > "$scratch/$netlist.log" 2>&1; then
    echo "check_checks: FAIL io_check rejects $netlist"
    failed=$((failed + 1))
  fi
done
expect_failure pll_attribute_missing python3 flow/io_check.py "$scratch/pll_missing.json"
if ! grep -q 'clocks.core_pll: attribute ICP_CURRENT missing' "$scratch/pll_attribute_missing.log"; then
  echo "check_checks: FAIL io_check does not name the missing attribute"
  failed=$((failed + 1))
fi
expect_failure pll_attribute_wrong python3 flow/io_check.py "$scratch/pll_wrong.json"
expect_failure pll_attribute_unread python3 flow/io_check.py "$scratch/pll_unread.json"

# hash tables: a hand edit of the generated package
mkdir -p "$scratch/hash/rtl/pkg" "$scratch/hash/refmodel/include"
sed '0,/64.h/s/64.h\(.\)/64'"'"'h0/' rtl/pkg/router_hash_pkg.sv > "$scratch/hash/rtl/pkg/router_hash_pkg.sv"
cp refmodel/include/hash_masks.h "$scratch/hash/refmodel/include/"
expect_failure hash_stale python3 scripts/gen_hash.py --check --root "$scratch/hash"

# place-and-route report: a failed clock, a missing clock, a clock off the global networks, an
# unfinished run
log="$scratch/pnr.log"
network=0
for entry in core_clock:90 sram_clock:150 tx_clock:125 host_clock:50 \
             'rx_clock[0]:125' 'rx_clock[1]:125' 'rx_clock[2]:125' 'rx_clock[3]:125' \
             'rx_clock[4]:125' 'rx_clock[5]:125' 'rx_clock[6]:125' 'rx_clock[7]:125'; do
  echo "Info:     routing clock net ${entry%:*} using global $network" >> "$log"
  network=$((network + 1))
done
for entry in core_clock:90 sram_clock:150 tx_clock:125 host_clock:50 \
             'rx_clock[0]:125' 'rx_clock[1]:125' 'rx_clock[2]:125' 'rx_clock[3]:125' \
             'rx_clock[4]:125' 'rx_clock[5]:125' 'rx_clock[6]:125' 'rx_clock[7]:125'; do
  echo "Info: Max frequency for clock '${entry%:*}': 200.00 MHz (PASS at ${entry##*:}.00 MHz)" >> "$log"
done
echo "Info: Program finished normally." >> "$log"
if ! python3 flow/report.py "$log" > "$scratch/report_good.log"; then
  echo "check_checks: FAIL report rejects a good log"
  failed=$((failed + 1))
fi
sed "s/'core_clock': 200.00 MHz (PASS/'core_clock': 80.00 MHz (FAIL/" "$log" > "$scratch/pnr_fail.log"
expect_failure report_failed_clock python3 flow/report.py "$scratch/pnr_fail.log"
grep -v 'rx_clock\[5\]' "$log" > "$scratch/pnr_missing.log"
expect_failure report_missing_clock python3 flow/report.py "$scratch/pnr_missing.log"
grep -v 'routing clock net core_clock' "$log" > "$scratch/pnr_no_global.log"
expect_failure report_clock_off_global python3 flow/report.py "$scratch/pnr_no_global.log"
grep -v 'finished normally' "$log" > "$scratch/pnr_unfinished.log"
sed "s/(PASS at 125.00 MHz)/(PASS at 100.00 MHz)/" "$log" > "$scratch/pnr_target.log"
expect_failure report_wrong_target python3 flow/report.py "$scratch/pnr_target.log"
expect_failure report_unfinished python3 flow/report.py "$scratch/pnr_unfinished.log"

# seed sign-off: the committed seed failing hold, no other seed passing, a check that did not run
make_seeds() {
  local folder=$1
  rm -rf "$folder"
  for seed in 1 2 3 4; do
    mkdir -p "$folder/seed-$seed"
    cp "$log" "$folder/seed-$seed/pnr.log"
    for check in pnr report hold crossings; do echo 0 > "$folder/seed-$seed/$check.status"; done
  done
}
make_seeds "$scratch/seeds_good"
if ! python3 flow/seeds.py "$scratch/seeds_good" --committed 1 --seeds 1 2 3 4 > "$scratch/seeds_good.log"; then
  echo "check_checks: FAIL seeds rejects four passing seeds"
  failed=$((failed + 1))
fi
make_seeds "$scratch/seeds_committed"
echo 1 > "$scratch/seeds_committed/seed-1/hold.status"
expect_failure seeds_committed_fails python3 flow/seeds.py "$scratch/seeds_committed" --committed 1 --seeds 1 2 3 4
make_seeds "$scratch/seeds_alone"
for seed in 2 3 4; do echo 1 > "$scratch/seeds_alone/seed-$seed/report.status"; done
expect_failure seeds_no_other python3 flow/seeds.py "$scratch/seeds_alone" --committed 1 --seeds 1 2 3 4
make_seeds "$scratch/seeds_missing"
rm "$scratch/seeds_missing/seed-1/crossings.status"
expect_failure seeds_check_missing python3 flow/seeds.py "$scratch/seeds_missing" --committed 1 --seeds 1 2 3 4

# crossing check: a synchronizer input beyond its bound, a report without net timings
python3 - "$scratch" <<'PY'
import json, sys
scratch = sys.argv[1]
net = {"net": "gray[0]", "event": "posedge $glbnet$tx_clock",
       "endpoints": [{"cell": "sync.first_meta_TRELLIS_FF_Q", "delay": [0.5, 0.8], "event": "posedge $glbnet$core_clock"}]}
json.dump({"detailed_net_timings": [net]}, open(f"{scratch}/crossing_good.json", "w"))
net["endpoints"][0]["delay"] = [0.5, 7.4]
json.dump({"detailed_net_timings": [net]}, open(f"{scratch}/crossing_late.json", "w"))
json.dump({"critical_paths": []}, open(f"{scratch}/crossing_none.json", "w"))
PY
if ! python3 flow/crossings.py "$scratch/crossing_good.json" > "$scratch/crossing_good.log"; then
  echo "check_checks: FAIL crossings rejects a good report"
  failed=$((failed + 1))
fi
expect_failure crossing_late python3 flow/crossings.py "$scratch/crossing_late.json"
expect_failure crossing_no_timings python3 flow/crossings.py "$scratch/crossing_none.json"

# handshake buses: a bus beyond its bound, a bus with no capturing register, a bus one bit short,
# buses asked for without the SDF
python3 - "$scratch" <<'PY'
import json, sys
scratch = sys.argv[1]
clocks = {"host_clk": "host_clock", "core_clock": "$glbnet$core_clock", "sram_clock": "sram_clock"}
buses = {
    "host_request": ("host_clk", [f"core.host.registers.sampled_{field}_TRELLIS_FF_Q_{bit}"
                                  for field, width in (("address", 16), ("data", 16), ("write", 1))
                                  for bit in range(width)], "M"),
    "host_read": ("core_clock", [f"host_pins.data_pins.pin_cell[{bit}].buffer$IOL" for bit in range(16)], "TXDATA0"),
    "sram_write": ("core_clock", [f"core.lookup.engine.write_stage_data_TRELLIS_FF_Q_{bit}" for bit in range(64)], "DI"),
    "sram_readback": ("sram_clock", [f"core.lookup.staging.{field}_TRELLIS_FF_Q_{bit}"
                                     for field, width in (("staged_parts", 384), ("uncorrectable", 1),
                                                          ("corrected", 1), ("corrected_words", 3))
                                     for bit in range(width)], "DI"),
}

capture_clocks = {"host_request": "core_clock", "host_read": "host_clk", "sram_write": "sram_clock",
                  "sram_readback": "core_clock"}

def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")

def write(name, skip=(), late=None):
    cells, wires, routed = [], [], {}
    for bus, (launch, captures, pin) in buses.items():
        for index, capture in enumerate(captures):
            if (bus, index) in skip or (bus, None) in skip:
                continue
            source, logic = f"launch_{bus}_{index}", f"mux_{bus}_{index}"
            routed[source] = clocks[launch]
            routed[capture] = clocks[capture_clocks[bus]]
            cells.append(f'(CELL (CELLTYPE "TRELLIS_FF") (INSTANCE {source}) (DELAY (ABSOLUTE (IOPATH CLK Q (300:350:400) (300:350:400)))) '
                         f'(TIMINGCHECK (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (0:0:0))))')
            cells.append(f'(CELL (CELLTYPE "TRELLIS_COMB") (INSTANCE {logic}) (DELAY (ABSOLUTE (IOPATH A F (150:180:210) (150:180:210)))))')
            delay = 6000 if late == (bus, index) else 900
            wires.append(f"(INTERCONNECT {source}/Q {logic}/A (500:700:{delay}) (500:700:{delay}))")
            wires.append(f"(INTERCONNECT {logic}/F {escape(capture)}/{pin} (400:600:800) (400:600:800))")
    top = '(CELL (CELLTYPE "top") (INSTANCE ) (DELAY (ABSOLUTE ' + " ".join(wires) + ")))"
    with open(f"{scratch}/{name}.sdf", "w") as handle:
        handle.write('(DELAYFILE (SDFVERSION "3.0") (DESIGN "top") (TIMESCALE 1ps)\n' + top + "\n" + "\n".join(cells) + ")\n")
    bits = {net: index + 2 for index, net in enumerate(clocks.values())}
    module = {"netnames": {net: {"bits": [bit]} for net, bit in bits.items()},
              "cells": {cell: {"connections": {"CLK": [bits[net]]}} for cell, net in routed.items()}}
    json.dump({"modules": {"top": module}}, open(f"{scratch}/{name}.routed.json", "w"))

net = {"net": "gray[0]", "event": "posedge $glbnet$tx_clock",
       "endpoints": [{"cell": "sync.first_meta_TRELLIS_FF_Q", "delay": [0.5, 0.8], "event": "posedge $glbnet$core_clock"}]}
json.dump({"detailed_net_timings": [net]}, open(f"{scratch}/buses_report.json", "w"))
write("buses_good")
write("buses_late", late=("sram_write", 17))
write("buses_missing", skip={("sram_write", None)})
write("buses_short", skip={("sram_readback", 388)})
PY
bus_check() {
  python3 flow/crossings.py "$scratch/buses_report.json" --sdf "$scratch/$1.sdf" --routed "$scratch/$1.routed.json" \
    --buses host_request host_read sram_write sram_readback
}
if ! bus_check buses_good > "$scratch/buses_good.log" 2>&1; then
  echo "check_checks: FAIL crossings rejects four complete buses"
  failed=$((failed + 1))
fi
expect_failure buses_late bus_check buses_late
expect_failure buses_missing bus_check buses_missing
expect_failure buses_short bus_check buses_short
if ! grep -q 'sram_readback: 388 capturing registers reached from sram_clock, the bus has 389 bits' \
     "$scratch/buses_short.log"; then
  echo "check_checks: FAIL crossings does not count the bits of a short bus"
  failed=$((failed + 1))
fi
expect_failure buses_without_sdf python3 flow/crossings.py "$scratch/buses_report.json" --buses sram_write

# floorplan: a whole design without one transmit reset synchronizer, one without the hand-off and
# one without the SRAM read word registers, each run through flow/floorplan.py with a stand-in for nextpnr's context
cat > "$scratch/floorplan_fake.py" <<'PY'
import sys
drop = sys.argv[1]
names = [f"core.buffer.banks[{bank}].slices[{part}].memory.0.0" for bank in range(11) for part in range(8)]
names += [f"core.port_path[{port}].receive.mac" for port in range(8)]
names += ["core.lookup.engine.state", "core.lookup.engine.read_word_TRELLIS_FF_Q", "core.readers.ports[0].reader.state", "core.handoff.held_valid"]
names += [f"clocks.{kind}_domain[{port}].{kind}_reset_sync.chain" for kind in ("rx", "tx") for port in range(8)]
names += ["clocks.sram_reset_sync.chain_TRELLIS_FF_Q", "clocks.sram_reset_TRELLIS_FF_Q"]
names = [name for name in names if not name.startswith(drop)] if drop else names

class Cell:
    type = "TRELLIS_FF"
    def setAttr(self, key, value):
        pass

class Context:
    cells = [(name, Cell()) for name in names]
    def createRectangularRegion(self, *args):
        pass
    def constrainCellToRegion(self, *args):
        pass

exec(open("flow/floorplan.py").read(), {"ctx": Context(), "__name__": "floorplan"})
PY
if ! python3 "$scratch/floorplan_fake.py" "" > "$scratch/floorplan_good.log" 2>&1; then
  echo "check_checks: FAIL floorplan rejects a whole design with every region and synchronizer"
  failed=$((failed + 1))
fi
expect_failure floorplan_synchronizer python3 "$scratch/floorplan_fake.py" "clocks.tx_domain[5]"
expect_failure floorplan_handoff python3 "$scratch/floorplan_fake.py" "core.handoff."
expect_failure floorplan_sram_check python3 "$scratch/floorplan_fake.py" "core.lookup.engine.read_word"

# hold check: a register feeding a register whose hold exceeds the clock-to-output time
write_sdf() {
  cat > "$1" <<SDF
(DELAYFILE (SDFVERSION "3.0") (DESIGN "top") (TIMESCALE 1ps)
  (CELL (CELLTYPE "top") (INSTANCE )
    (DELAY (ABSOLUTE (INTERCONNECT first/Q second/M (20:30:40) (20:30:40)))))
  (CELL (CELLTYPE "TRELLIS_FF") (INSTANCE first)
    (DELAY (ABSOLUTE (IOPATH CLK Q (329:362:395) (329:362:395))))
    (TIMINGCHECK (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:$2))))
  (CELL (CELLTYPE "TRELLIS_FF") (INSTANCE second)
    (DELAY (ABSOLUTE (IOPATH CLK Q (329:362:395) (329:362:395))))
    (TIMINGCHECK (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:$2)))))
SDF
}
write_sdf "$scratch/hold_good.sdf" 231
write_sdf "$scratch/hold_bad.sdf" 400
if ! python3 flow/hold.py "$scratch/hold_good.sdf" > "$scratch/hold_good.log"; then
  echo "check_checks: FAIL hold rejects a good netlist"
  failed=$((failed + 1))
fi
expect_failure hold_violation python3 flow/hold.py "$scratch/hold_bad.sdf"
echo "(DELAYFILE)" > "$scratch/hold_empty.sdf"
expect_failure hold_no_paths python3 flow/hold.py "$scratch/hold_empty.sdf"

# known misses: an unlisted failure, and a listed test that passes
printf 'tb_a: reason\n' > "$scratch/misses.txt"
if ! python3 tests/known_misses.py "$scratch/misses.txt" tb_a tb_b --failed tb_a > "$scratch/misses_good.log"; then
  echo "check_checks: FAIL known_misses rejects a listed failure"
  failed=$((failed + 1))
fi
expect_failure misses_unlisted python3 tests/known_misses.py "$scratch/misses.txt" tb_a tb_b --failed tb_a tb_b
expect_failure misses_stale python3 tests/known_misses.py "$scratch/misses.txt" tb_a tb_b --failed

# unit table: a receive FIFO that takes two EBRs
python3 - "$scratch" <<'PY'
import json, sys
cells = {f"core.port_path[{port}].receive.receive_fifo.ram": {"type": "DP16KD"} for port in range(8)}
json.dump({"modules": {"router_top": {"cells": cells}}}, open(f"{sys.argv[1]}/units_good.json", "w"))
cells["core.port_path[3].receive.receive_fifo.ram_high"] = {"type": "DP16KD"}
json.dump({"modules": {"router_top": {"cells": cells}}}, open(f"{sys.argv[1]}/units_bad.json", "w"))
PY
if ! python3 flow/units.py "$scratch/units_good.json" --check-rx-fifo > "$scratch/units_good.log"; then
  echo "check_checks: FAIL units rejects one EBR per receive FIFO"
  failed=$((failed + 1))
fi
expect_failure units_rx_fifo python3 flow/units.py "$scratch/units_bad.json" --check-rx-fifo

# parser outputs: word_ready from a LUT, and the alloc_first compare shared with the frame end
python3 - "$scratch" <<'PY'
import json, sys
def netlist(path, ready_type="TRELLIS_FF", shared=False, punt_type="TRELLIS_FF"):
    cells, names = {}, {}
    def flop(name, bit, kind="TRELLIS_FF"):
        cells[name] = {"type": kind, "port_directions": {"A": "input", "Q": "output"},
                       "connections": {"A": [1], "Q": [bit]}}
    flop("word_ready_reg", 10, ready_type)
    names["word_ready"] = {"bits": [10]}
    for index in range(5):
        flop(f"allocated_reg_{index}", 11 + index)
    names["abort_cells"] = {"bits": list(range(11, 16))}
    flop("allocated_none_reg", 16)
    names["allocated_none"] = {"bits": [16]}
    cells["alloc_first_lut"] = {"type": "LUT4", "port_directions": {"A": "input", "B": "input", "Z": "output"},
                                "connections": {"A": [11], "B": [12], "Z": [20]}}
    names["alloc_first"] = {"bits": [20]}
    flop("punt_valid_reg", 30, punt_type)
    names["punt_valid"] = {"bits": [30]}
    flop("punt_class_reg", 31)
    names["punt_request"] = {"bits": list(range(11, 16)) + [31]}
    if shared:
        cells["finish_lut"] = {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                               "connections": {"A": [20], "Z": [21]}}
    json.dump({"modules": {"ingress_parser": {"cells": cells, "netnames": names}}}, open(path, "w"))
netlist(f"{sys.argv[1]}/parser_good.json")
netlist(f"{sys.argv[1]}/parser_ready_lut.json", ready_type="LUT4")
netlist(f"{sys.argv[1]}/parser_shared.json", shared=True)
netlist(f"{sys.argv[1]}/parser_punt_lut.json", punt_type="LUT4")
PY
if ! python3 tb/unit/ingress/check_registered.py "$scratch/parser_good.json" > "$scratch/parser_good.log"; then
  echo "check_checks: FAIL check_registered rejects registered parser outputs"
  failed=$((failed + 1))
fi
expect_failure parser_ready_lut python3 tb/unit/ingress/check_registered.py "$scratch/parser_ready_lut.json"
expect_failure parser_compare_shared python3 tb/unit/ingress/check_registered.py "$scratch/parser_shared.json"
expect_failure parser_punt_lut python3 tb/unit/ingress/check_registered.py "$scratch/parser_punt_lut.json"

# planted faults: a fault that stops the check's own tool, and a check that is not a make target
python3 - "$scratch" <<'PY'
import csv, sys
verdict = "^pinplan: error: "
rows = [
    ("constraints/router.lpf", 'LOCATE COMP "rgmii_rxc[0]" SITE "N6";', 'LOCATE COMP "rgmii_rxc[0]" SITE "N7";'),
    ("scripts/pinplan.py", '    print("pinplan: pass")', '    print("pinplan: pass"'),
    ("constraints/pins.csv", "rgmii_rxc[3],R7,in,RGMII 3,LVCMOS25,,,NONE", "rgmii_rxc[3],T6,in,RGMII 3,LVCMOS25,,,NONE"),
]
fields = ["id", "file", "original", "operator", "mutated", "check", "report"]
for name, check in (("faults", "make check-generated"), ("faults_no_target", "make check-generated-missing")):
    with open(f"{sys.argv[1]}/{name}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(fields)
        for number, (path, original, mutated) in enumerate(rows, 1):
            writer.writerow([number, path, original, "planted", mutated, check, verdict])
PY
expect_failure mutations_tool_failure python3 scripts/run_mutations.py --table "$scratch/faults.csv" \
  --work "$scratch/faults"
if ! grep -q '^run_mutations: fault 2 not caught' "$scratch/mutations_tool_failure.log" \
   || ! grep -q '^run_mutations: fault 1 caught' "$scratch/mutations_tool_failure.log" \
   || ! grep -q '^run_mutations: fault 3 caught' "$scratch/mutations_tool_failure.log" \
   || ! grep -q '^2 passed, 1 failed$' "$scratch/mutations_tool_failure.log"; then
  echo "check_checks: FAIL run_mutations counts a fault that breaks its tool as caught, or misses a real catch"
  failed=$((failed + 1))
fi
expect_failure mutations_no_target python3 scripts/run_mutations.py --table "$scratch/faults_no_target.csv" \
  --work "$scratch/faults_no_target"
if ! grep -q 'make has no target check-generated-missing' "$scratch/mutations_no_target.log"; then
  echo "check_checks: FAIL run_mutations does not name the missing make target"
  failed=$((failed + 1))
fi

# four-state run: an unknown control output
iverilog -g2012 -DPLANT_UNKNOWN_OUTPUT -o "$scratch/planted.vvp" tb/sim/ecp5_models.sv $(grep -v '^#' rtl/skeleton.f) \
  tb/skeleton/skeleton_tb.sv -s skeleton_tb
expect_failure four_state_unknown vvp -n "$scratch/planted.vvp"

# four-state run of the router image: a transmit MAC whose state register has lost its reset
mkdir -p "$scratch/four_state"
sed '0,/^      state <= IDLE;$/{//d}' rtl/mac/mac_tx.sv > "$scratch/four_state/mac_tx.sv"
if cmp -s rtl/mac/mac_tx.sv "$scratch/four_state/mac_tx.sv"; then
  echo "check_checks: FAIL the reset of the transmit MAC state was not found to remove"
  failed=$((failed + 1))
fi
iverilog -g2012 -o "$scratch/four_state/planted.vvp" -s tb_four_state tb/sim/ecp5_models.sv \
  $(grep -v '^#' rtl/router.f | sed "s|^rtl/mac/mac_tx.sv\$|$scratch/four_state/mac_tx.sv|") \
  tb/top/rgmii_phy_model.sv tb/top/host_bus_model.sv tb/top/sram_nbt_model.sv tb/top/tb_four_state.sv \
  > "$scratch/four_state/build.log" 2>&1
expect_failure four_state_router_unknown vvp -n "$scratch/four_state/planted.vvp"
if ! grep -q 'FAIL: unknown output port 0 txc 1 tx_ctl x' "$scratch/four_state_router_unknown.log"; then
  echo "check_checks: FAIL the router four-state run did not name the unknown TX_CTL"
  failed=$((failed + 1))
fi

# line coverage: a test without data, a failing test, a low figure, an unparsed line, no record,
# and a file with procedural code but no line points
mkdir -p "$scratch/coverage"
echo "rtl/common/reset_sync.sv" > "$scratch/coverage/one.f"
printf 'rtl/common/reset_sync.sv\nrtl/common/bit_sync.sv\n' > "$scratch/coverage/two.f"
{
  echo "# SystemC::Coverage-3"
  for entry in 10:line:block 14:line:block 15:branch:if 16:branch:else; do
    IFS=: read -r line kind name <<< "$entry"
    printf "C '\001f\002rtl/common/reset_sync.sv\001l\002%s\001n\0025\001t\002%s\001page\002v_%s/reset_sync\001o\002%s\001S\002%s\001h\002tb_top.dut.sync' 3\n" \
      "$line" "$kind" "$kind" "$name" "$line"
  done
} > "$scratch/coverage/fake.dat"
cat > "$scratch/coverage/fake_tb" <<'FAKE'
#!/usr/bin/env bash
for argument in "$@"; do
  case $argument in
    +test=*) name=${argument#+test=} ;;
    +verilator+coverage+file+*) data=${argument#+verilator+coverage+file+} ;;
  esac
done
case $name in
  tb_bad) echo "0 passed, 1 failed"; exit 1 ;;
  tb_silent) echo "1 passed, 0 failed" ;;
  *) cp "$(dirname "$0")/fake.dat" "$data"; echo "1 passed, 0 failed" ;;
esac
FAKE
chmod +x "$scratch/coverage/fake_tb"
if ! tb/top/coverage.sh "$scratch/coverage/fake_tb" "$scratch/coverage/good" 60 "" tb_one tb_two \
     > "$scratch/coverage_good.log" 2>&1 \
   || ! python3 tb/top/coverage.py "$scratch/coverage/good/merged.info" --files "$scratch/coverage/one.f" \
     --minimum 90 >> "$scratch/coverage_good.log" 2>&1; then
  echo "check_checks: FAIL coverage rejects good runs"
  failed=$((failed + 1))
fi
expect_failure coverage_no_data tb/top/coverage.sh "$scratch/coverage/fake_tb" "$scratch/coverage/silent" 60 "" \
  tb_one tb_silent
expect_failure coverage_failed_test tb/top/coverage.sh "$scratch/coverage/fake_tb" "$scratch/coverage/bad" 60 "" \
  tb_one tb_bad
printf 'TN:verilator_coverage\nSF:rtl/common/reset_sync.sv\nDA:10,1\nDA:14,0\nDA:15,0\nDA:16,0\nend_of_record\n' \
  > "$scratch/coverage/low.info"
expect_failure coverage_low python3 tb/top/coverage.py "$scratch/coverage/low.info" --files "$scratch/coverage/one.f" \
  --minimum 90
sed 's/^DA:14,/DX:14,/' "$scratch/coverage/good/merged.info" > "$scratch/coverage/unparsed.info"
expect_failure coverage_unparsed python3 tb/top/coverage.py "$scratch/coverage/unparsed.info" \
  --files "$scratch/coverage/one.f" --minimum 90
expect_failure coverage_no_record python3 tb/top/coverage.py "$scratch/coverage/missing.info" \
  --files "$scratch/coverage/one.f" --minimum 90
expect_failure coverage_file_without_points python3 tb/top/coverage.py "$scratch/coverage/good/merged.info" \
  --files "$scratch/coverage/two.f" --minimum 90

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
