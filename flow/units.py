#!/usr/bin/env python3
# Utilization of the synthesized netlist by unit against the product's unit table
import argparse
import collections
import json
import re
import sys

# unit, estimated LUTs and EBRs of the product requirements (of the plan for the control-plane
# engines), and the cell-name patterns of the unit
UNITS = [
    ("Gigabit MAC with FIFOs and counters", 16000, 16, [r"core\.port_path\[\d\]\.(receive|transmit|monitor)\."]),
    ("Ingress parser and key builder", 7200, 0, [r"core\.port_path\[\d\]\.parser\."]),
    ("Group lookup and SRAM controller", 3500, 4, [r"core\.lookup\."]),
    ("Leg evaluator lane with banked state", 8800, 32, [r"core\.dispatch\.lanes\["]),
    ("Prefix-sum compaction and copy scheduler", 2500, 0, [r"core\.dispatch\."]),
    ("Cell buffer, 256-bit with SECDED, and refcount manager", 3000, 84, [r"core\.(buffer|refcount)\."]),
    ("Egress queue and rewrite", 8800, 8, [r"core\.readers\."]),
    ("Host port, per-leg statistics, PHY management", 2200, 4, [r"core\.host\."]),
    ("Punt hand-off, engine and store, inject engine", 3000, 5, [r"core\.(handoff|engine|store|injector)\."]),
]
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


def unit_of(name):
    for unit, _, _, patterns in UNITS:
        if any(re.match(pattern, name) for pattern in patterns):
            return unit
    return "I/O ring, clocks and glue"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--check-rx-fifo", action="store_true", help="fail unless each receive FIFO takes one EBR")
    args = parser.parse_args()

    cells = json.load(open(args.netlist))["modules"]["router_top"]["cells"]
    luts = collections.Counter()
    flops = collections.Counter()
    ebrs = collections.Counter()
    receive_fifo = collections.Counter()
    for name, cell in cells.items():
        unit = unit_of(name)
        kind = cell["type"]
        luts[unit] += LUT_WEIGHT.get(kind, 0)
        flops[unit] += kind == "TRELLIS_FF"
        ebrs[unit] += kind == "DP16KD"
        match = re.match(r"core\.port_path\[(\d)\]\.receive\.", name)
        if match and kind == "DP16KD":
            receive_fifo[int(match[1])] += 1

    print(f"{'Unit':<58} {'LUTs':>7} {'plan':>7} {'FFs':>7} {'EBR':>4} {'plan':>4}")
    rows = [(unit, lut, ebr) for unit, lut, ebr, _ in UNITS] + [("I/O ring, clocks and glue", 0, 0)]
    for unit, planned_luts, planned_ebrs in rows:
        print(f"{unit:<58} {luts[unit]:>7} {planned_luts or '-':>7} {flops[unit]:>7} {ebrs[unit]:>4} "
              f"{planned_ebrs if planned_luts else '-':>4}")
    total = sum(luts.values())
    print(f"{'Total':<58} {total:>7} {sum(u[1] for u in UNITS):>7} {sum(flops.values()):>7} "
          f"{sum(ebrs.values()):>4} {sum(u[2] for u in UNITS):>4}")
    print("LUTs count LUT4 once, CCU2C twice and TRELLIS_DPR16X4 four times.")

    if args.check_rx_fifo:
        wrong = {port: receive_fifo[port] for port in range(8) if receive_fifo[port] != 1}
        if wrong:
            print(f"units: error: receive FIFOs with other than one EBR: {wrong}")
            sys.exit(1)
        print("units: each of the eight receive FIFOs takes one EBR")
    print("units: pass")


if __name__ == "__main__":
    main()
