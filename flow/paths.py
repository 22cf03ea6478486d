#!/usr/bin/env python3
# Worst path of each clock pair from a nextpnr JSON report, summarized for a run record
import argparse
import json
import re
import sys
from collections import defaultdict

from report import clock_name


def short(cell, width):
    # drop the suffixes that yosys and nextpnr add to the names of mapped cells
    cell = re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|_DP16KD|_TRELLIS_COMB|_TRELLIS_RAMW|_DPR16X4)\S*$", "", cell)
    return cell if len(cell) <= width else "..." + cell[-(width - 3):]


SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*)\)")
SDF_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([-\d.]*):([-\d.]*):([-\d.]*)\)")
SDF_IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \(([-\d.]*):([-\d.]*):([-\d.]*)\)")
SDF_SETUP = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                       r"\(([-\d.]*):([-\d.]*):([-\d.]*)\) \(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def pin(text):
    # an SDF pin such as cell\[2\].name/Q becomes (cell, pin)
    return tuple(text.replace("\\", "").rsplit("/", 1))


def read_sdf(path):
    # Collect the routing and cell arcs with their slowest delay in ns, the launch arcs of every
    # clocked cell, the setup checks and the clock buffer that drives every clock pin.
    edges = defaultdict(list)
    launches, checks, clock_source = [], [], {}
    instance, paths, setups = "", [], []

    def close_cell():
        clocks = {clock for _, clock, _ in setups}
        for source, sink, delay in paths:
            if source in clocks:
                launches.append(((instance, sink), (instance, source), delay))
            else:
                edges[(instance, source)].append(((instance, sink), delay, "logic"))
        for data, clock, setup in setups:
            checks.append(((instance, data), (instance, clock), setup))

    for line in open(path):
        if "(CELL" in line:
            close_cell()
            instance, paths, setups = "", [], []
        elif match := SDF_INSTANCE.match(line):
            instance = match[1].replace("\\", "")
        elif match := SDF_INTERCONNECT.match(line):
            source, sink = pin(match[1]), pin(match[2])
            delay = float(match[5] or 0) / 1000.0
            if source[1] == "CLKO":
                clock_source[sink] = source[0].replace("$gbuf$", "")
            else:
                edges[source].append((sink, delay, "routing"))
        elif match := SDF_IOPATH.match(line):
            paths.append((match[1], match[2], float(match[5] or 0) / 1000.0))
        elif match := SDF_SETUP.match(line):
            # take the larger of the two check values, whichever way round they were written
            setups.append((match[1], match[2], max(float(match[5] or 0), float(match[8] or 0)) / 1000.0))
    close_cell()
    return edges, launches, checks, clock_source


def topological(edges, starts):
    # order every node reachable from the launches, sources first
    order, state = [], {}
    for start in starts:
        if start in state:
            continue
        stack = [(start, iter(edges.get(start, ())))]
        state[start] = 1
        while stack:
            node, children = stack[-1]
            for child, _, _ in children:
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(edges.get(child, ()))))
                    break
            else:
                stack.pop()
                order.append(node)
    order.reverse()
    return order


def worst_endpoints(sdf, count, width, match=None, start=None):
    edges, launches, checks, clock_source = read_sdf(sdf)
    if not launches or not checks:
        print("paths: error: the SDF holds no register launches or setup checks")
        sys.exit(1)
    order = topological(edges, [node for node, _, _ in launches])
    matched_any = False

    checks_by_clock = defaultdict(list)
    for data, clock, setup in checks:
        if clock in clock_source:
            checks_by_clock[clock_source[clock]].append((data, setup))

    for clock in sorted(checks_by_clock):
        # longest arrival at every pin from the launches of this clock alone
        arrival, previous = {}, {}
        for node, clock_pin, delay in launches:
            if start and not re.search(start, short(node[0], 10**6)):
                continue
            if clock_source.get(clock_pin) == clock and delay > arrival.get(node, -1.0):
                arrival[node] = delay
                previous[node] = None
        for node in order:
            if node not in arrival:
                continue
            for sink, delay, kind in edges.get(node, ()):
                if arrival[node] + delay > arrival.get(sink, -1.0):
                    arrival[sink] = arrival[node] + delay
                    previous[sink] = (node, delay, kind)

        # keep the worst bit of every register, named without its mapping suffix
        worst = {}
        for data, setup in checks_by_clock[clock]:
            if data in arrival:
                name = re.sub(r"\$DPRAM_COMB\d+$", "", short(data[0], 10**6))
                if match and not re.search(match, name):
                    continue
                total = arrival[data] + setup
                if name not in worst or total > worst[name][0]:
                    worst[name] = (total, data)
        if not worst:
            continue
        matched_any = True

        print()
        print(f"{clock}: {min(count, len(worst))} worst of {len(worst)} endpoints, one per register (delays in ns)")
        for name, (total, data) in sorted(worst.items(), key=lambda item: -item[1][0])[:count]:
            routing, logic_levels, longest, node = 0.0, 0, None, data
            while previous[node] is not None:
                node, delay, kind = previous[node]
                if kind == "routing":
                    routing += delay
                    if longest is None or delay > longest[0]:
                        longest = (delay, node)
                else:
                    logic_levels += 1
            hop = f"  longest hop {longest[0]:.2f}" if longest else ""
            print(f"  {total:6.2f}  routing {routing:5.2f}  {logic_levels:2d} levels  "
                  f"{short(node[0], width)} -> {short(name, width)}{hop}")

    if (match or start) and not matched_any:
        print(f"paths: error: no path from {start or 'any register'} to {match or 'any register'}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--width", type=int, default=70, help="characters kept of each cell name")
    parser.add_argument("--sdf", help="routed SDF, to list the worst distinct endpoints of every clock")
    parser.add_argument("--endpoints", type=int, default=10, help="endpoints listed per clock with --sdf")
    parser.add_argument("--match", help="list only the endpoints whose name matches this regular expression")
    parser.add_argument("--start", help="time only the paths from registers whose name matches this regular expression")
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

    if args.sdf:
        worst_endpoints(args.sdf, args.endpoints, args.width, args.match, args.start)


if __name__ == "__main__":
    main()
