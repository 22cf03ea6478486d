#!/usr/bin/env python3
# Worst path of each clock pair from a nextpnr JSON report, summarized for a run record
import argparse
import json
import re
import sys

from report import clock_name


def short(cell, width):
    # drop the suffixes that yosys and nextpnr add to the names of mapped cells
    cell = re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|_DP16KD|_TRELLIS_COMB|_TRELLIS_RAMW|_DPR16X4)\S*$", "", cell)
    return cell if len(cell) <= width else "..." + cell[-(width - 3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--width", type=int, default=70, help="characters kept of each cell name")
    args = parser.parse_args()

    report = json.load(open(args.report))
    paths = report.get("critical_paths")
    if not paths:
        print("paths: error: the report holds no critical paths")
        sys.exit(1)

    rows = []
    for path in paths:
        steps = path.get("path", [])
        if not steps:
            print(f"paths: error: an empty path from {path.get('from')} to {path.get('to')}")
            sys.exit(1)
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        logic_levels = sum(1 for step in steps if step["type"] == "logic")
        longest = max((step for step in steps if step["type"] == "routing"), key=lambda step: step["delay"], default=None)
        rows.append((total, path, steps, routing, logic_levels, longest))

    print(f"{len(rows)} worst paths, one per clock pair, longest first (delays in ns)")
    for total, path, steps, routing, logic_levels, longest in sorted(rows, key=lambda row: -row[0]):
        source, sink = clock_name(path["from"].split()[-1]), clock_name(path["to"].split()[-1])
        print()
        print(f"{source} -> {sink}: {total:.2f} ns, routing {routing:.2f} ns, {logic_levels} logic levels")
        print(f"  from {short(steps[0]['from']['cell'], args.width)} at {tuple(steps[0]['from']['loc'])}")
        print(f"  to   {short(steps[-1]['to']['cell'], args.width)} at {tuple(steps[-1]['to']['loc'])}")
        if longest is not None:
            print(f"  longest hop {longest['delay']:.2f} ns, {tuple(longest['from']['loc'])} to {tuple(longest['to']['loc'])}, "
                  f"net {short(longest.get('net', '?'), args.width)}")


if __name__ == "__main__":
    main()
