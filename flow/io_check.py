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


def decode(value):
    """Value of a parameter or attribute as Yosys writes it in a JSON netlist.

    A number is a string of bits, most significant first, or a JSON integer from write_json
    -compat-int. A string that could be read as bits carries one trailing space, and any other
    string is written as it is. Bits with x or z, and any other type, raise ValueError.
    """
    if isinstance(value, bool):
        raise ValueError(f"unexpected value {value!r}")
    if isinstance(value, int):
        return value
    if not isinstance(value, str):
        raise ValueError(f"unexpected value {value!r}")
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    if re.fullmatch(r"[01xz]+", value):
        raise ValueError(f"bits {value!r} are not all 0 or 1")
    if re.fullmatch(r"[01xz]+ ", value):
        return value[:-1]
    return value


def matches(actual, wanted):
    """True when a decoded netlist value is the setting as the settings file writes it."""
    if isinstance(actual, int):
        return re.fullmatch(r"-?\d+", wanted) is not None and actual == int(wanted)
    return actual == wanted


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

    # PLL parameters, and the attributes that nextpnr reads for the loop filter and pin frequencies
    for name, prefix in (("clocks.core_pll", "PLL_LEFT"), ("clocks.tx_pll", "PLL_RIGHT")):
        cell = cells.get(name)
        if cell is None:
            failures.append(f"{name} not in the netlist")
            continue
        attributes_checked = 0
        for key, value in settings.items():
            if not key.startswith(prefix + "_"):
                continue
            if key.startswith(prefix + "_ATTR_"):
                kind, field, values = "attribute", key[len(prefix) + 6:], cell.get("attributes", {})
                attributes_checked += 1
            else:
                kind, field, values = "parameter", key[len(prefix) + 1:], cell["parameters"]
            if field not in values:
                failures.append(f"{name}: {kind} {field} missing, {key} = {value}")
                continue
            try:
                actual = decode(values[field])
            except ValueError as error:
                failures.append(f"{name}: {kind} {field} cannot be read: {error}")
                continue
            if not matches(actual, value):
                failures.append(f"{name}: {kind} {field} is {actual!r} in the netlist, {key} = {value}")
        if attributes_checked == 0:
            failures.append(f"{name}: no {prefix}_ATTR_ row in {args.settings}")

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
