#!/usr/bin/env python3
# Routed delay of every clock-domain crossing against its bound
import argparse
import json
import re
import sys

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
    args = parser.parse_args()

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
    for failure in failures:
        print(f"crossings: error: {failure}")
    if failures:
        sys.exit(1)
    print("crossings: pass")


if __name__ == "__main__":
    main()
