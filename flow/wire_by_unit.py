#!/usr/bin/env python3
# Estimated wire of a placed netlist by unit or by signal
import argparse
import collections
import json
import re


def main():
    parser = argparse.ArgumentParser(description="estimated wire of a placed nextpnr netlist")
    parser.add_argument("placed", help="netlist written by nextpnr after placement")
    parser.add_argument("--prefix", default="core.", help="count the nets driven by cells under this name")
    parser.add_argument("--depth", type=int, default=1, help="name levels below the prefix that form a group")
    parser.add_argument("--top", type=int, default=20, help="groups to print")
    args = parser.parse_args()

    cells = json.load(open(args.placed))["modules"]["top"]["cells"]

    # tile of every placed cell
    location = {}
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
        if match:
            location[name] = (int(match[1]), int(match[2]))
    if not location:
        raise SystemExit("wire_by_unit: no placed cells in the netlist")

    # driver and sinks of every net
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        if name not in location or cell["type"] == "DCCA":
            continue
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    if cell["port_directions"].get(port) == "output":
                        drivers[bit] = name
                    else:
                        sinks[bit].append(name)

    # Estimate each net as the sum of driver-to-sink distances, capped for large nets at the
    # half perimeter times one plus the square root of the sink count.
    wire = collections.Counter()
    nets = collections.Counter()
    for bit, driver in drivers.items():
        if not driver.startswith(args.prefix) or not sinks[bit]:
            continue
        x, y = location[driver]
        points = [location[sink] for sink in sinks[bit]]
        star = sum(abs(px - x) + abs(py - y) for px, py in points)
        xs = [x] + [px for px, _ in points]
        ys = [y] + [py for _, py in points]
        perimeter = max(xs) - min(xs) + max(ys) - min(ys)
        estimate = star if len(points) == 1 else min(star, perimeter * (1 + len(points) ** 0.5))
        parts = re.sub(r"\[\d+\]", "[]", driver[len(args.prefix):]).split(".")
        group = ".".join(parts[:args.depth])
        group = re.sub(r"_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|DP16KD|TRELLIS_RAMW).*|\$.*", "", group)
        wire[group] += estimate
        nets[group] += 1

    total = sum(wire.values())
    print(f"wire_by_unit: {total:.0f} tile lengths in {sum(nets.values())} nets under {args.prefix}")
    for group, amount in wire.most_common(args.top):
        print(f"  {group:60s} {amount:9.0f} {100 * amount / total:5.1f} % {nets[group]:7d} nets")


if __name__ == "__main__":
    main()
