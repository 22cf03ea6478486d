#!/usr/bin/env python3
# I/O cell and PLL settings of the netlist against the clock plan
import argparse
import json
import re
import sys


def load_settings(path):
    settings = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if "=" in line:
            key, value = (part.strip() for part in line.split("=", 1))
            settings[key] = value
    return settings


def as_int(value):
    value = str(value).strip()
    return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized JSON netlist")
    parser.add_argument("--settings", default="doc/io_settings.txt")
    args = parser.parse_args()

    settings = load_settings(args.settings)
    cells = next(iter(json.load(open(args.netlist))["modules"][m] for m in ["router_top"]))["cells"]
    failures = []

    def setting(key):
        if key not in settings:
            failures.append(f"{key} missing from {args.settings}")
            return None
        return settings[key]

    def expect(what, actual, wanted):
        if wanted is not None and str(actual) != str(wanted):
            failures.append(f"{what}: netlist has {actual}, the clock plan sets {wanted}")

    # input delays
    groups = {"rgmii": ("RGMII_RX_DEL_VALUE", 40), "host_pins": ("HOST_IN_DEL_VALUE", 20)}
    for prefix, (key, count) in groups.items():
        delays = [c for n, c in cells.items() if c["type"] == "DELAYG" and n.startswith(prefix)]
        expect(f"{prefix} DELAYG count", len(delays), count)
        wanted = setting(key)
        for cell in delays:
            expect(f"{prefix} DELAYG mode", cell["parameters"].get("DEL_MODE"), "USER_DEFINED")
            expect(f"{prefix} DELAYG value", as_int(cell["parameters"].get("DEL_VALUE", 0)), wanted)

    # forwarded clocks
    for name, prefix in (("sram_pins.clock_out", "SRAM_CLK_ODDR"),) + tuple(
            (f"rgmii[{port}].tx_pins.clock_out", "RGMII_TXC_ODDR") for port in range(8)):
        cell = cells.get(name)
        if cell is None:
            failures.append(f"{name} not in the netlist")
            continue
        for pin in ("D0", "D1"):
            expect(f"{name} {pin}", cell["connections"][pin][0], setting(f"{prefix}_{pin}"))

    # PLL dividers and phases
    for name, prefix in (("clocks.core_pll", "PLL_LEFT"), ("clocks.tx_pll", "PLL_RIGHT")):
        cell = cells.get(name)
        if cell is None:
            failures.append(f"{name} not in the netlist")
            continue
        for key, value in settings.items():
            if not key.startswith(prefix + "_") or "_ATTR_" in key:
                continue
            parameter = key[len(prefix) + 1:]
            actual = cell["parameters"].get(parameter)
            if actual is None:
                failures.append(f"{name}: {parameter} not set")
            elif re.fullmatch(r"-?\d+", value):
                expect(f"{name} {parameter}", as_int(actual), int(value))
            else:
                expect(f"{name} {parameter}", str(actual).strip(), value)

    # receive capture and transmit cells
    expect("IDDRX1F count", sum(1 for c in cells.values() if c["type"] == "IDDRX1F"), 40)
    tx_oddr = sum(1 for n, c in cells.items() if c["type"] == "ODDRX1F" and ".tx_pins." in n)
    expect("RGMII transmit ODDRX1F count", tx_oddr, 48)

    for failure in failures:
        print(f"io_check: error: {failure}")
    if failures:
        sys.exit(1)
    print(f"io_check: {len(cells)} cells, I/O and PLL settings match {args.settings}")
    print("io_check: pass")


if __name__ == "__main__":
    main()
