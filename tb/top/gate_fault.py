#!/usr/bin/env python3
# Netlist LUT fault
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Invert the LUT4 that drives one net of a yosys Verilog netlist.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--net", required=True, help="net driven by the LUT, as written in the netlist")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# find the LUT4 instances whose Z output is the net
pattern = re.compile(r"  LUT4 #\(\n    \.INIT\(16'h([0-9a-f]{4})\)\n  \) (\S+)  \((?:\n    \.[A-D]\([^\n]*\),)*\n    \.Z\(" +
                     re.escape(args.net) + r"\)\n  \);\n")
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"gate_fault: {len(matches)} LUT4 cells drive {args.net}, expected exactly one")

# invert every bit of its truth table
match = matches[0]
old = int(match.group(1), 16)
new = old ^ 0xFFFF
start, end = match.span(1)
with open(args.output, "w") as target:
    target.write(text[:start] + f"{new:04x}" + text[end:])
print(f"gate_fault: {match.group(2)} drives {args.net}, INIT 16'h{old:04x} inverted to 16'h{new:04x}")
