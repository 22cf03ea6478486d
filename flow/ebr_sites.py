#!/usr/bin/env python3
# Block RAM site table from a placed netlist
import argparse
import collections
import importlib.util
import json
import pathlib
import re
import sys

ROWS = (22, 46, 70, 82)
SKIPPED_PORTS = {"CLKA", "CLKB"}
LARGEST_NET = 64


def load_floorplan():
    path = pathlib.Path(__file__).with_name("floorplan.py")
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


FLOORPLAN = load_floorplan()
GROUP_COLUMNS = [first for first, _ in FLOORPLAN.EBR_GROUPS]


def all_sites():
    sites = []
    for row in ROWS:
        for first in GROUP_COLUMNS:
            for index in range(4):
                sites.append((first + 2 * index, row, index))
    return sites


def site_name(site):
    column, row, index = site
    return f"X{column}/Y{row}/EBR{index}"


def inside(site, region):
    column, row, _ = site
    x0, x1, y0, y1 = region
    return x0 <= column <= x1 and y0 <= row <= y1


def main():
    parser = argparse.ArgumentParser(description="block RAM sites from a placed netlist")
    parser.add_argument("placed", help="netlist written by nextpnr after placement")
    parser.add_argument("--out", default="constraints/ebr_sites.csv")
    parser.add_argument("--keep", help="table whose sites are kept for the block RAMs that it names")
    args = parser.parse_args()

    print(f"ebr_sites: reading {args.placed}")
    module = json.load(open(args.placed))["modules"]["top"]
    cells = module["cells"]

    # cell locations
    location = {}
    for name, cell in cells.items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if bel is None:
            sys.exit(f"ebr_sites: {name} is not placed")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        location[name] = (int(match[1]), int(match[2]))

    # net membership
    members = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    members[bit].append((name, port))

    block_rams = sorted(name for name, cell in cells.items() if cell["type"] == "DP16KD")
    if not block_rams:
        sys.exit("ebr_sites: no block RAMs in the netlist")

    # the logic that each block RAM connects to, weighted by net size
    neighbours = {}
    for name in block_rams:
        points = []
        for port, bits in cells[name]["connections"].items():
            if port in SKIPPED_PORTS:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                others = [other for other, _ in members[bit] if other != name]
                if not others or len(others) > LARGEST_NET:
                    continue
                for other in others:
                    points.append((*location[other], 1.0 / len(others)))
        neighbours[name] = points

    # A MAC FIFO follows its port's pins instead, the receive pins for a receive FIFO and the
    # transmit pins for a transmit FIFO. Its own logic goes wherever the FIFO is put, so a site
    # chosen by that logic left the receive FIFOs of ports 2 and 3 on row 22, about 27 rows above
    # their pins, with the crossing FIFO pulled across the gap.
    for name in block_rams:
        match = re.match(r"core\.port_path\[(\d)\]\.(receive|transmit)\.", name)
        if not match:
            continue
        port, direction = int(match[1]), "rx" if match[2] == "receive" else "tx"
        pins = [f"rgmii_{direction}d[{4 * port + bit}]$tr_io" for bit in range(4)]
        pins.append(f"rgmii_{direction}_ctl[{port}]$tr_io")
        missing = [pin for pin in pins if pin not in location]
        if missing:
            sys.exit(f"ebr_sites: pins {missing} of {name} are not in the netlist")
        neighbours[name] = [(*location[pin], 1.0 / len(pins)) for pin in pins]

    def cost(name, site):
        column, row, _ = site
        return sum(weight * (abs(column - x) + abs(row - y)) for x, y, weight in neighbours[name])

    # the cell buffer by slice and bank
    assigned = {}
    for name in block_rams:
        match = re.match(r"core\.buffer\.banks\[(\d+)\]\.slices\[(\d)\]\.memory\.0\.0$", name)
        if not match:
            continue
        bank, slice_index = int(match[1]), int(match[2])
        x0, x1, row, _ = FLOORPLAN.REGIONS[f"buffer_slice_{slice_index}"]
        first = [column for column in GROUP_COLUMNS if x0 <= column <= x1][bank // 4]
        assigned[name] = (first + 2 * (bank % 4), row, bank % 4)

    # keep the sites of an earlier table, so that a new block RAM moves no other
    if args.keep:
        by_name = {}
        site_pattern = re.compile(r"X(\d+)/Y(\d+)/EBR(\d)$")
        for line in open(args.keep):
            if line.startswith("#") or line.startswith("cell,"):
                continue
            name, site = line.strip().split(",")
            match = site_pattern.match(site)
            if not match:
                sys.exit(f"ebr_sites: bad site {site} in {args.keep}")
            by_name[name] = (int(match[1]), int(match[2]), int(match[3]))
        kept = 0
        for name in block_rams:
            if name in assigned or name not in by_name:
                continue
            assigned[name] = by_name[name]
            kept += 1
        print(f"ebr_sites: kept {kept} sites of {args.keep}")

    # Put the others greedily, most constrained first, each on the free site nearest to the logic
    # that it connects to, and keep them within their floorplan regions.
    free = [site for site in all_sites() if site not in assigned.values()]
    rest = [name for name in block_rams if name not in assigned]
    allowed = {}
    for name in rest:
        region = FLOORPLAN.region_of(name)
        allowed[name] = [site for site in free if region is None or inside(site, FLOORPLAN.REGIONS[region])]
    for name in sorted(rest, key=lambda item: (len(allowed[item]), -len(neighbours[item]))):
        choices = [site for site in allowed[name] if site not in assigned.values()]
        if not choices:
            sys.exit(f"ebr_sites: no free site for {name}")
        assigned[name] = min(choices, key=lambda site: cost(name, site))

    # improve by pairwise exchange and by moves to free sites
    improved = True
    passes = 0
    while improved and passes < 20:
        improved = False
        passes += 1
        taken = set(assigned.values())
        for name in rest:
            for site in allowed[name]:
                if site in taken:
                    continue
                if cost(name, site) < cost(name, assigned[name]) - 1e-9:
                    taken.discard(assigned[name])
                    assigned[name] = site
                    taken.add(site)
                    improved = True
        for index, first in enumerate(rest):
            for second in rest[index + 1:]:
                a, b = assigned[first], assigned[second]
                if b not in allowed[first] or a not in allowed[second]:
                    continue
                if cost(first, b) + cost(second, a) < cost(first, a) + cost(second, b) - 1e-9:
                    assigned[first], assigned[second] = b, a
                    improved = True
    total = sum(cost(name, assigned[name]) for name in rest)
    before = sum(cost(name, (*location[name], 0)) for name in rest)
    print(f"ebr_sites: {len(rest)} block RAMs outside the cell buffer, weighted distance {before:.0f} "
          f"as placed, {total:.0f} in the table, {passes} passes")

    if len(set(assigned.values())) != len(assigned):
        sys.exit("ebr_sites: two block RAMs on one site")

    # write the table
    with open(args.out, "w") as table:
        table.write("# Generated by flow/ebr_sites.py from a placement of the whole design, do not edit\n")
        table.write("cell,site\n")
        for name in block_rams:
            table.write(f"{name},{site_name(assigned[name])}\n")
    print(f"ebr_sites: wrote {len(assigned)} sites to {args.out}")


if __name__ == "__main__":
    main()
