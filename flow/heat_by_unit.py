#!/usr/bin/env python3
# Router congestion by unit
import argparse
import collections
import csv
import json
import re


def main():
    parser = argparse.ArgumentParser(description="share of router2's congestion heat map taken by each unit")
    parser.add_argument("placed", help="netlist written by nextpnr after placement")
    parser.add_argument("heat", help="router2 congestion-by-coordinate CSV (--router2-heatmap)")
    parser.add_argument("--depth", type=int, default=3, help="name levels that form a unit")
    parser.add_argument("--top", type=int, default=15, help="units to print")
    args = parser.parse_args()

    # heat[x][y] is the overuse of the wires at tile (x, y)
    heat = [[int(value) for value in row if value != ""] for row in csv.reader(open(args.heat))]
    total = sum(map(sum, heat))
    if total == 0:
        raise SystemExit(f"heat_by_unit: no overuse in {args.heat}")

    # cells of each unit in every tile
    cells = json.load(open(args.placed))["modules"]["top"]["cells"]
    tiles = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
        if not match:
            continue
        parts = re.sub(r"\[\d+\]", "[]", name).split(".")
        unit = ".".join(parts[:args.depth]) if parts[0] == "core" else parts[0]
        unit = re.sub(r"_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|DP16KD|TRELLIS_RAMW|DCCA).*|\$.*", "", unit) or "(other)"
        tiles[(int(match[1]), int(match[2]))][unit] += 1
    if not tiles:
        raise SystemExit(f"heat_by_unit: no placed cells in {args.placed}")

    # share each tile's heat among its cells
    share = collections.Counter()
    population = collections.Counter()
    for (x, y), units in tiles.items():
        tile_heat = heat[x][y] if x < len(heat) and y < len(heat[x]) else 0
        count = sum(units.values())
        for unit, number in units.items():
            share[unit] += tile_heat * number / count
            population[unit] += number

    print(f"heat_by_unit: {total} overused wire uses, {len(tiles)} tiles with cells")
    for unit, amount in share.most_common(args.top):
        print(f"  {unit:48s} {100 * amount / total:5.1f} % of the heat  {population[unit]:6d} cells"
              f"  {amount / population[unit]:5.2f} per cell")


if __name__ == "__main__":
    main()
