#!/usr/bin/env python3
# Kept host registers in a synthesized netlist
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))
from netlist_flops import check_own_flops, drivers_and_readers  # noqa: E402

# registers that must keep flip-flops of their own, relative to host_port
KEPT = [
    "registers.address",
    "registers.read_index",
    "registers.stage_address",
    "registers.stage_read_address",
    "registers.read_ports.select_copy",
    "registers.read_ports.several.index_copy",
    "registers.read_egress.select_copy",
    "registers.read_egress.several.index_copy",
    "registers.read_fanout.select_copy",
    "registers.read_fanout.several.index_copy",
    "registers.read_epoch.select_copy",
    "registers.read_buffer.select_copy",
    "registers.read_lookup.select_copy",
    "registers.counters.banks[0].bank_clearing",
    "registers.counters.banks[1].bank_clearing",
    "registers.counters.banks[2].bank_clearing",
    "registers.counters.banks[3].bank_clearing",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--top", default="host_port", help="module that holds the host port")
    parser.add_argument("--prefix", default="", help="hierarchical name of the host port, such as core.host.")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        module = json.load(file)["modules"][arguments.top]

    drivers, _ = drivers_and_readers(module)
    failures = check_own_flops(module, drivers, [arguments.prefix + register for register in KEPT], "check_kept")

    if failures:
        print(f"check_kept: FAIL, {failures} of {len(KEPT)} registers merged or missing")
        sys.exit(1)
    print(f"check_kept: pass, {len(KEPT)} registers kept apart")


if __name__ == "__main__":
    main()
