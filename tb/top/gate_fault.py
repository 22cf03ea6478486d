#!/usr/bin/env python3
# Netlist LUT fault
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Invert the LUT4 that drives one net of a yosys Verilog netlist.")
parser.add_argument("netlist")
parser.add_argument("output")
target = parser.add_mutually_exclusive_group(required=True)
target.add_argument("--net", help="net driven by the LUT, as written in the netlist")
target.add_argument("--flop-q", help="output net of a TRELLIS_FF whose DI the LUT drives, as written in the netlist")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Take the net from the register's data input, because the register keeps its RTL name while the
# names of the nets in front of it change with every synthesis.
if args.flop_q:
    flops = re.findall(r"  TRELLIS_FF #\((?:\n    [^\n]*)*\n  \) \S+  \((?:\n    \.[A-Z]+\([^\n]*\),)*?\n    \.DI\(([^\n]*)\),"
                       r"(?:\n    \.[A-Z]+\([^\n]*\),)*\n    \.Q\(" + re.escape(args.flop_q) + r"\)\n  \);\n", text)
    if len(flops) != 1:
        sys.exit(f"gate_fault: {len(flops)} TRELLIS_FF cells drive {args.flop_q}, expected exactly one")
    args.net = flops[0]
    print(f"gate_fault: {args.flop_q} is loaded from {args.net}")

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
