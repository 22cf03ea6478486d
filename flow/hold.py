#!/usr/bin/env python3
# Hold check of register-to-register paths from the routed SDF
import argparse
import heapq
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
VALUE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def parse(text):
    # build a nested list from the S-expression
    stack, current = [], []
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append(current)
            current = []
        elif token == ")":
            finished, current = current, stack.pop()
            current.append(finished)
        else:
            current.append(token)
    return current[0]


def unescape(name):
    return name.replace("\\", "")


def triple(item):
    # an SDF value list such as ['329:362:395'] becomes (min, max) in ps
    text = item[0] if isinstance(item, list) and item else ""
    parts = text.split(":")
    if len(parts) != 3 or not parts[0]:
        return None
    return float(parts[0]), float(parts[2])


def edge_pin(item):
    return item[1] if isinstance(item, list) else item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--skew", type=float, default=0.0, help="clock skew margin in ns taken off every slack")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    tree = parse(open(args.sdf).read())
    if not tree or tree[0] != "DELAYFILE":
        print("hold: error: not an SDF file")
        sys.exit(1)

    edges = defaultdict(list)
    launches = []
    checks = []
    for cell in (item for item in tree if isinstance(item, list) and item and item[0] == "CELL"):
        instance = ""
        delays, timing = [], []
        for field in cell[1:]:
            if field[0] == "INSTANCE":
                instance = unescape(field[1]) if len(field) > 1 else ""
            elif field[0] == "DELAY":
                for block in field[1:]:
                    delays.extend(block[1:])
            elif field[0] == "TIMINGCHECK":
                timing.extend(field[1:])

        clocks = set()
        for check in timing:
            if check[0] == "SETUPHOLD":
                data, clock = edge_pin(check[1]), edge_pin(check[2])
                clocks.add(clock)
                hold = triple(check[4])
                if hold is not None:
                    checks.append(((instance, data), hold[1], (instance, clock)))

        for delay in delays:
            if delay[0] == "INTERCONNECT":
                source, sink = unescape(delay[1]), unescape(delay[2])
                low = triple(delay[3])
                source_node = tuple(source.rsplit("/", 1))
                sink_node = tuple(sink.rsplit("/", 1))
                edges[source_node].append((sink_node, low[0] if low else 0.0))
            elif delay[0] == "IOPATH":
                source, sink = edge_pin(delay[1]), delay[2]
                low = triple(delay[3])
                value = low[0] if low else 0.0
                if source in clocks:
                    launches.append(((instance, sink), value))
                else:
                    edges[(instance, source)].append(((instance, sink), value))

    # take the earliest arrival at every pin from any register launch
    arrival = {}
    queue = [(delay, node) for node, delay in launches]
    heapq.heapify(queue)
    while queue:
        time, node = heapq.heappop(queue)
        if node in arrival:
            continue
        arrival[node] = time
        for sink, delay in edges.get(node, ()):
            if sink not in arrival:
                heapq.heappush(queue, (time + delay, sink))

    results = []
    for data, hold, clock in checks:
        if data in arrival:
            results.append(((arrival[data] - hold) / 1000.0 - args.skew, data, hold))
    if not results:
        print("hold: error: no register-to-register path found")
        sys.exit(1)

    results.sort()
    violations = [r for r in results if r[0] < 0]
    print(f"hold: {len(launches)} launch arcs, {len(results)} checked data pins, skew margin {args.skew:.2f} ns")
    print(f"hold: worst slack {results[0][0]:.3f} ns")
    for slack, (instance, pin), hold in results[:args.worst]:
        print(f"  {slack:7.3f} ns  {instance}/{pin} (hold {hold / 1000.0:.3f} ns)")
    if violations:
        print(f"hold: error: {len(violations)} pins violate hold")
        sys.exit(1)
    print("hold: pass")


if __name__ == "__main__":
    main()
