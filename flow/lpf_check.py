#!/usr/bin/env python3
# LPF pin settings against the I/O settings
import argparse
import re
import sys

ATTRIBUTES = ("IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE")

# Settings row of each attribute, by port name without its index. None marks an attribute for
# which the settings give no row, which the LPF may then set only for PULLMODE.
HOST_OUTPUT = {"IO_TYPE": "HOST_IO_TYPE", "DRIVE": "HOST_DRIVE", "SLEWRATE": "HOST_SLEWRATE", "PULLMODE": None}
HOST_INPUT = {"IO_TYPE": "HOST_IO_TYPE", "DRIVE": None, "SLEWRATE": None, "PULLMODE": None}
SRAM = {"IO_TYPE": "SRAM_IO_TYPE", "DRIVE": "SRAM_DRIVE", "SLEWRATE": "SRAM_SLEWRATE", "PULLMODE": None}
RGMII_RX = {"IO_TYPE": "RGMII_RX_IO_TYPE", "DRIVE": None, "SLEWRATE": None, "PULLMODE": "RGMII_RX_PULLMODE"}
RGMII_TX = {"IO_TYPE": "RGMII_TX_IO_TYPE", "DRIVE": "RGMII_TX_DRIVE", "SLEWRATE": "RGMII_TX_SLEWRATE",
            "PULLMODE": None}


def group(prefix, pull=None, drive=None, slew=None):
    return {"IO_TYPE": f"{prefix}_IO_TYPE", "DRIVE": drive, "SLEWRATE": slew, "PULLMODE": pull}


ROWS = {
    "ref_clk": group("REF_CLK"),
    "host_clk": group("HOST_CLK"),
    "rgmii_rxc": group("RGMII_RXC"),
    "rgmii_rx_ctl": RGMII_RX,
    "rgmii_rxd": RGMII_RX,
    "rgmii_txc": RGMII_TX,
    "rgmii_tx_ctl": RGMII_TX,
    "rgmii_txd": RGMII_TX,
    "mdc": group("MDC", drive="MDC_DRIVE", slew="MDC_SLEWRATE"),
    "mdio": group("MDIO", pull="MDIO_PULLMODE", drive="MDIO_DRIVE", slew="MDIO_SLEWRATE"),
    "phy_reset_n": group("PHY_RESET_N", drive="PHY_RESET_N_DRIVE", slew="PHY_RESET_N_SLEWRATE"),
    "phy_irq_n": group("PHY_INT_N", pull="PHY_INT_N_PULLMODE"),
    "sram_clk": SRAM,
    "sram_addr": SRAM,
    "sram_we_n": SRAM,
    "sram_adv_ld_n": SRAM,
    "sram_ce_n": SRAM,
    "sram_oe_n": SRAM,
    "sram_dq": dict(SRAM, PULLMODE="SRAM_DQ_PULLMODE"),
    "host_ad": HOST_OUTPUT,
    "host_wait_n": HOST_OUTPUT,
    "host_irq_n": HOST_OUTPUT,
    "host_ale": HOST_INPUT,
    "host_cs_n": HOST_INPUT,
    "host_wr_n": HOST_INPUT,
    "host_rd_n": HOST_INPUT,
    "host_reset_n": dict(HOST_INPUT, PULLMODE="HOST_RESET_N_PULLMODE"),
}

# Drive strength can be set on 3.3 V pins only (Pinout), so a 2.5 V row keeps the device default.
DRIVE_STANDARDS = ("LVCMOS33",)


def load_settings(path):
    settings = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if "=" in line:
            key, value = (part.strip() for part in line.split("=", 1))
            settings[key] = value
    return settings


def read_lpf(path, failures):
    rows, located = {}, set()
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path}:{number}"
        if re.fullmatch(r'FREQUENCY PORT "[\w\[\]]+" [\d.]+ MHz;', text):
            continue
        match = re.fullmatch(r'LOCATE COMP "([\w\[\]]+)" SITE "\w+";', text)
        if match:
            located.add(match.group(1))
            continue
        match = re.fullmatch(r'IOBUF PORT "([\w\[\]]+)"((?: \w+=\w+)+);', text)
        if not match:
            failures.append(f"{where}: line not understood: {text}")
            continue
        port, attributes = match.group(1), {}
        for pair in match.group(2).split():
            name, value = pair.split("=")
            if name not in ATTRIBUTES or name in attributes:
                failures.append(f"{where}: {port}: attribute {name} not understood")
            attributes[name] = value
        if port in rows:
            failures.append(f"{where}: {port} has a second IOBUF row")
        rows[port] = attributes
    for port in sorted(located - set(rows)):
        failures.append(f"{port}: located without an IOBUF row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf", nargs="?", default="constraints/router.lpf")
    parser.add_argument("--settings", default="doc/io_settings.txt")
    args = parser.parse_args()

    failures = []
    settings = load_settings(args.settings)
    rows = read_lpf(args.lpf, failures)
    if not rows:
        failures.append(f"{args.lpf}: no IOBUF row")

    # compare each row with the settings of its group
    compared = 0
    for port, attributes in rows.items():
        base = re.sub(r"\[\d+\]$", "", port)
        keys = ROWS.get(base)
        if keys is None:
            failures.append(f"{port}: no row of {args.settings} covers this port")
            continue
        for attribute in ATTRIBUTES:
            key = keys[attribute]
            actual = attributes.get(attribute)
            if key is None:
                if actual is not None and attribute != "PULLMODE":
                    failures.append(f"{port}: the LPF sets {attribute}={actual}, which no row of {args.settings} gives")
                continue
            if key not in settings:
                failures.append(f"{port}: {key} missing from {args.settings}")
                continue
            wanted = settings[key]
            if attribute == "DRIVE" and actual is None and attributes.get("IO_TYPE") not in DRIVE_STANDARDS:
                continue
            compared += 1
            if actual != wanted:
                failures.append(f"{port}: {attribute}={actual or 'unset'} in the LPF, {key} = {wanted}")

    print(f"lpf_check: {len(rows)} ports, {compared} settings compared with {args.settings}")
    for failure in failures:
        print(f"lpf_check: error: {failure}")
    if failures:
        sys.exit(1)
    print("lpf_check: pass")


if __name__ == "__main__":
    main()
