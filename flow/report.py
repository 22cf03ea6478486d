#!/usr/bin/env python3
# Place-and-route report summary and clock check
import argparse
import re
import sys

CLOCKS = {
    "core_clock": 90.0,
    "sram_clock": 150.0,
    "tx_clock": 125.0,
    "host_clk": 50.0,
    **{f"rgmii_rxc[{port}]": 125.0 for port in range(8)},
}

# The receive and host clocks pass through global buffers in the netlist, whose output nets
# carry the names below; the report speaks of them by the pins that they come from.
BUFFERED = {"host_clock": "host_clk", **{f"rx_clock[{port}]": f"rgmii_rxc[{port}]" for port in range(8)}}

FMAX = re.compile(r"Max frequency for clock\s+'(?P<net>[^']+)':\s+(?P<mhz>[\d.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)")
DELAY = re.compile(r"Max delay (?P<from>.+?)\s+->\s+(?P<to>.+?)\s*:\s+(?P<ns>[\d.]+) ns")
GLOBAL = re.compile(r"routing clock net (?P<net>\S+) using global (?P<network>\d+)")
USE = re.compile(r"Info:\s+(?P<cell>\w+):\s+(?P<used>\d+)/\s*(?P<total>\d+)\s+(?P<percent>\d+)%")


def clock_name(net):
    net = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").strip()
    return BUFFERED.get(net, net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--clocks", default=",".join(CLOCKS), help="clocks that must be reported")
    parser.add_argument("--routed", help="routed netlist, to check that every I/O register sits in an I/O cell")
    args = parser.parse_args()

    text = open(args.log).read()
    if "Program finished normally" not in text:
        print("report: error: nextpnr did not finish normally")
        sys.exit(1)

    # take the last report of each clock, which follows routing
    fmax = {}
    for match in FMAX.finditer(text):
        fmax[clock_name(match["net"])] = (float(match["mhz"]), float(match["target"]), match["verdict"])
    delays = {}
    for match in DELAY.finditer(text):
        delays[(match["from"].replace("posedge ", "").strip(), match["to"].replace("posedge ", "").strip())] = float(match["ns"])
    usage = {}
    for match in USE.finditer(text):
        usage[match["cell"]] = (int(match["used"]), int(match["total"]))

    # nextpnr leaves a clock that it cannot put on a global network to the general router
    # without a warning, so every clock must be named in a global routing line
    networks = {}
    for match in GLOBAL.finditer(text):
        networks[clock_name(match["net"])] = int(match["network"])

    failures = []
    print("Clock                 Fmax (MHz)  Target (MHz)  Result")
    for clock in args.clocks.split(","):
        if clock not in fmax:
            failures.append(f"{clock}: no Fmax line in the report")
            print(f"{clock:<20}  {'missing':>10}")
            continue
        mhz, target, verdict = fmax[clock]
        print(f"{clock:<20}  {mhz:>10.2f}  {target:>12.2f}  {verdict}")
        if verdict != "PASS":
            failures.append(f"{clock}: {mhz:.2f} MHz against {target:.2f} MHz")
        if clock in CLOCKS and abs(target - CLOCKS[clock]) > 0.005 * CLOCKS[clock]:
            failures.append(f"{clock}: constrained at {target:.2f} MHz, the clock plan says {CLOCKS[clock]:.2f} MHz")
    for clock in args.clocks.split(","):
        if clock not in networks:
            failures.append(f"{clock}: not routed on a global network")
    print()
    print("Global networks: " + ", ".join(f"{clock} {network}" for clock, network in sorted(networks.items(), key=lambda item: item[1])))
    for clock in sorted(set(fmax) - set(args.clocks.split(","))):
        mhz, target, verdict = fmax[clock]
        print(f"{clock:<20}  {mhz:>10.2f}  {target:>12.2f}  {verdict} (not in the clock plan)")
        failures.append(f"{clock}: clock not in the clock plan")

    print()
    print("Utilization")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "DCCA", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "MULT18X18D"):
        if cell in usage:
            used, total = usage[cell]
            print(f"  {cell:<14} {used:>6} / {total}")

    print()
    print("Cross-clock maximum delays (ns)")
    for (source, sink), ns in sorted(delays.items()):
        print(f"  {clock_name(source):<20} -> {clock_name(sink):<20} {ns:6.2f}")

    # flops marked for the I/O cells must not be left in slices
    if args.routed:
        import json
        modules = json.load(open(args.routed))["modules"]
        cells = next(iter(modules.values()))["cells"]
        stray = [name for name, cell in cells.items()
                 if cell["type"] == "TRELLIS_FF" and cell.get("attributes", {}).get("syn_useioff")]
        kinds = {}
        for cell in cells.values():
            kinds[cell["type"]] = kinds.get(cell["type"], 0) + 1
        print()
        print(f"I/O cells: {kinds.get('IOLOGIC', 0) + kinds.get('SIOLOGIC', 0)} IOLOGIC, "
              f"{kinds.get('TRELLIS_IO', 0)} PIO, {len(stray)} I/O flops left in slices")
        for name in stray:
            failures.append(f"I/O flop {name} placed in a slice")

    for failure in failures:
        print(f"report: error: {failure}")
    if failures:
        sys.exit(1)
    print("report: pass")


if __name__ == "__main__":
    main()
