#!/usr/bin/env python3
# Routed delay of every clock-domain crossing against its bound
import argparse
import json
import re
import sys

from hold import edge_pin, parse, triple, unescape
from report import clock_name

# bounds in ns from the crossing table of the clock plan, by the pair of clocks
BOUNDS = [
    (("rgmii_rxc", "core_clock"), 6.9),
    (("core_clock", "rgmii_rxc"), 6.9),
    (("core_clock", "tx_clock"), 6.9),
    (("tx_clock", "core_clock"), 6.9),
    (("rgmii_rxc", "tx_clock"), 6.9),
    (("tx_clock", "rgmii_rxc"), 6.9),
    (("core_clock", "sram_clock"), 5.6),
    (("sram_clock", "core_clock"), 5.6),
    (("host_clk", "core_clock"), 10.1),
    (("core_clock", "host_clk"), 10.1),
    (("async", "host_clk"), 19.0),
    (("sram_clock", "host_clk"), 19.0),
    (("async", "core_clock"), 10.1),
]


# Handshake buses, captured by registers that load only after the handshake has settled. Each is
# found by its capturing cells and measured from the launching register's output to the
# capturing pin. Bits are the RTL widths of the capturing registers.
HOST_REQUEST_BITS = 16 + 16 + 1         # sampled_address, sampled_data, sampled_write
HOST_READ_BITS = 16                     # AD output register of each pin
SRAM_WRITE_BITS = 64                    # write_stage_data
SRAM_READBACK_BITS = 6 * 64 + 1 + 1 + 3  # staged_parts, uncorrectable, corrected, corrected_words

BUSES = {
    "host_request": ("host_clk", "core_clock", r"(^|\.)registers\.sampled_(address|data|write)_", HOST_REQUEST_BITS),
    "host_read": ("core_clock", "host_clk", r"(^|\.)host_pins\.data_pins\.pin_cell\[\d+\]\.buffer\$IOL$", HOST_READ_BITS),
    "sram_write": ("core_clock", "sram_clock", r"(^|\.)engine\.write_stage_data_", SRAM_WRITE_BITS),
    "sram_readback": ("sram_clock", "core_clock",
                      r"(^|\.)staging\.(staged_parts|uncorrectable|corrected|corrected_words)_", SRAM_READBACK_BITS),
}
CAPTURE_PINS = ("DI", "M", "TXDATA0", "TXDATA1")


def read_sdf(path):
    """Arcs into every pin, with their largest delay in ps, and the clock-to-output pins of registers."""
    tree = parse(open(path).read())
    if not tree or tree[0] != "DELAYFILE":
        raise ValueError(f"{path} is not an SDF file")
    arcs, launches = {}, set()
    for cell in (item for item in tree if isinstance(item, list) and item and item[0] == "CELL"):
        instance, delays, clocks = "", [], set()
        for field in cell[1:]:
            if field[0] == "INSTANCE":
                instance = unescape(field[1]) if len(field) > 1 else ""
            elif field[0] == "DELAY":
                for block in field[1:]:
                    delays.extend(block[1:])
            elif field[0] == "TIMINGCHECK":
                clocks.update(edge_pin(check[2]) for check in field[1:] if check[0] == "SETUPHOLD")
        for delay in delays:
            value = triple(delay[3])
            if value is None:
                raise ValueError(f"{instance}: delay {delay} not understood")
            if delay[0] == "INTERCONNECT":
                source = tuple(unescape(delay[1]).rsplit("/", 1))
                sink = tuple(unescape(delay[2]).rsplit("/", 1))
                arcs.setdefault(sink, []).append((source, value[1]))
            elif delay[0] == "IOPATH" and edge_pin(delay[1]) in clocks:
                launches.add((instance, delay[2]))
            elif delay[0] == "IOPATH":
                arcs.setdefault((instance, delay[2]), []).append(((instance, edge_pin(delay[1])), value[1]))
    return arcs, launches


def latest_launch(pin, arcs, launches, launching, memo, active=()):
    """Largest delay in ps from the output of a register of the launching set to a pin, or None."""
    if pin in memo:
        return memo[pin]
    if pin in launches:
        memo[pin] = 0.0 if pin[0] in launching else None
        return memo[pin]
    if pin in active:
        raise ValueError(f"combinational loop through {pin[0]}/{pin[1]}")
    best = None
    for source, delay in arcs.get(pin, ()):
        arrival = latest_launch(source, arcs, launches, launching, memo, active + (pin,))
        if arrival is not None and (best is None or arrival + delay > best):
            best = arrival + delay
    memo[pin] = best
    return best


def read_clocks(path):
    """Clock of every cell with a CLK pin, by the name of the net on that pin."""
    module = next(iter(json.load(open(path))["modules"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    clocks = {}
    for name, cell in module["cells"].items():
        clock = cell.get("connections", {}).get("CLK")
        if clock:
            clocks[name] = re.sub(r"\[\d+\]$", "", clock_name(names.get(clock[0], str(clock[0]))))
    if not clocks:
        raise ValueError("no cell with a clock")
    return clocks


def check_buses(names, sdf, register_clocks, renames, failures):
    """Measure every handshake bus of NAMES in the routed SDF against its bound."""
    try:
        arcs, launches = read_sdf(sdf)
    except (OSError, ValueError) as error:
        failures.append(f"bus check: {error}")
        return
    sys.setrecursionlimit(100000)
    for name in names:
        launch, capture, pattern, bits = BUSES[name]
        bound = bound_for(launch, capture)
        clocks = {cell: renames.get(clock, clock) for cell, clock in register_clocks.items()}
        launching = {cell for cell, clock in clocks.items() if clock == launch}
        cells = sorted({cell for cell, pin in arcs
                        if pin in CAPTURE_PINS and re.search(pattern, cell) and clocks.get(cell) == capture})
        memo, measured, worst = {}, 0, (0.0, "")
        for cell in cells:
            delays = [latest_launch((cell, pin), arcs, launches, launching, memo) for pin in CAPTURE_PINS
                      if (cell, pin) in arcs]
            delays = [delay for delay in delays if delay is not None]
            if not delays:
                continue
            measured += 1
            delay = max(delays) / 1000.0
            worst = max(worst, (delay, cell))
            if delay > bound:
                failures.append(f"{name}: {cell} {delay:.2f} ns from {launch} against {bound:.1f} ns")
        print(f"  {name:<14} {launch} -> {capture}, {len(cells)} capturing registers, {measured} of {bits} bits "
              f"reached, worst {worst[0]:5.2f} ns ({worst[1] or '-'}), bound {bound} ns")
        if measured < bits:
            failures.append(f"{name}: {measured} capturing registers reached from {launch}, the bus has {bits} bits")


def clock_of(event):
    if not event or "async" in event:
        return "async"
    return re.sub(r"\[\d+\]$", "", clock_name(event.split()[-1]))


def bound_for(launch, capture):
    for (source, sink), bound in BOUNDS:
        if launch == source and capture == sink:
            return bound
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("--minimum", type=int, default=1, help="crossing nets that must be found")
    parser.add_argument("--sdf", help="routed SDF, for the handshake buses")
    parser.add_argument("--routed", help="routed netlist, for the clock of every register of the buses")
    parser.add_argument("--buses", nargs="*", default=[], choices=sorted(BUSES), help="handshake buses to measure")
    parser.add_argument("--rename", nargs="*", default=[], metavar="NET=CLOCK",
                        help="clock names of an out-of-context run, such as clock=core_clock")
    args = parser.parse_args()
    if args.buses and not (args.sdf and args.routed):
        parser.error("--buses needs --sdf and --routed")
    renames = dict(item.split("=", 1) for item in args.rename)

    nets = json.load(open(args.report)).get("detailed_net_timings")
    if nets is None:
        print("crossings: error: no detailed net timings in the report")
        sys.exit(1)

    # find every net that ends on the first stage of a synchronizer
    found, failures, worst = 0, [], {}
    for net in nets:
        for endpoint in net.get("endpoints", []):
            if "_meta" not in endpoint["cell"]:
                continue
            launch, capture = clock_of(net.get("event")), clock_of(endpoint.get("event"))
            launch, capture = renames.get(launch, launch), renames.get(capture, capture)
            if launch == capture:
                continue
            found += 1
            delay = max(endpoint["delay"])
            bound = bound_for(launch, capture)
            key = (launch, capture)
            worst[key] = max(worst.get(key, 0.0), delay)
            if bound is None:
                failures.append(f"{net['net']}: {launch} to {capture} has no bound in the clock plan")
            elif delay > bound:
                failures.append(f"{net['net']}: {delay:.2f} ns against {bound:.1f} ns")

    print(f"crossings: {found} synchronizer inputs")
    for (launch, capture), delay in sorted(worst.items()):
        bound = bound_for(launch, capture)
        print(f"  {launch:<12} -> {capture:<12} worst {delay:5.2f} ns, bound {bound if bound else '-'} ns")
    if found < args.minimum:
        failures.append(f"only {found} crossing nets found, expected at least {args.minimum}")

    if args.buses:
        print(f"crossings: handshake buses from {args.sdf}")
        try:
            register_clocks = read_clocks(args.routed)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            failures.append(f"bus check: {args.routed}: {error!r}")
        else:
            check_buses(args.buses, args.sdf, register_clocks, renames, failures)
    for failure in failures:
        print(f"crossings: error: {failure}")
    if failures:
        sys.exit(1)
    print("crossings: pass")


if __name__ == "__main__":
    main()
