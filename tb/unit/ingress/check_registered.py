#!/usr/bin/env python3
# Parser outputs to far registers in a synthesized netlist
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))
from netlist_flops import check_own_flops, drivers_and_readers  # noqa: E402

# Outputs that leave straight from flip-flops, each with flip-flops of its own
REGISTERED = ["word_ready", "abort_cells", "allocated_none", "punt_valid"]

# Outputs that leave straight from flip-flops, which they may share with other outputs
FROM_FLOPS = ["punt_request"]

# Outputs whose logic must feed nothing else in the parser. nextpnr packs such logic beside the
# far register that takes it, and any parser path through it would cross the die twice.
PRIVATE = ["alloc_first"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--top", default="ingress_parser", help="module that holds the parsers")
    parser.add_argument("--prefix", action="append",
                        help="hierarchical name of a parser, such as core.port_path[5].parser. (repeatable)")
    arguments = parser.parse_args()
    prefixes = arguments.prefix or [""]

    with open(arguments.netlist) as file:
        module = json.load(file)["modules"][arguments.top]

    drivers, readers = drivers_and_readers(module)
    cells = module["cells"]

    failures = 0
    for prefix in prefixes:
        failures += check_own_flops(module, drivers, [prefix + register for register in REGISTERED],
                                    "check_registered")

        for output in FROM_FLOPS:
            name = prefix + output
            net = module["netnames"].get(name)
            if net is None:
                print(f"check_registered: FAIL {name} is not in the netlist")
                failures += 1
                continue
            kinds = sorted({drivers[bit][1] if bit in drivers else "none" for bit in net["bits"]})
            if kinds != ["TRELLIS_FF"]:
                print(f"check_registered: FAIL {name} is not driven by flip-flops only ({', '.join(kinds)})")
                failures += 1
                continue
            print(f"check_registered: {name}, {len(net['bits'])} bits from flip-flops")

        for output in PRIVATE:
            name = prefix + output
            net = module["netnames"].get(name)
            if net is None:
                print(f"check_registered: FAIL {name} is not in the netlist")
                failures += 1
                continue

            # collect the LUTs between the output and the flip-flops that feed it
            cone, pending = set(), [drivers.get(bit) for bit in net["bits"]]
            while pending:
                source = pending.pop()
                if source is None or source[1] != "LUT4" or source[0] in cone:
                    continue
                cone.add(source[0])
                for port, bits in cells[source[0]]["connections"].items():
                    if cells[source[0]]["port_directions"].get(port) == "input":
                        pending.extend(drivers.get(bit) for bit in bits)

            # every reader of a LUT in the cone is in the cone or outside the parser
            leaks = set()
            for lut in cone:
                for port, bits in cells[lut]["connections"].items():
                    if cells[lut]["port_directions"].get(port) != "output":
                        continue
                    for bit in bits:
                        for reader in readers.get(bit, ()):
                            if reader not in cone and reader.startswith(prefix):
                                leaks.add(reader)
            if leaks:
                print(f"check_registered: FAIL the logic of {name} also feeds {len(leaks)} parser cells, "
                      f"such as {sorted(leaks)[0]}")
                failures += 1
                continue
            print(f"check_registered: {name}, {len(cone)} LUTs that feed nothing else in the parser")

    if failures:
        print(f"check_registered: FAIL, {failures} outputs merged, missing, not registered or shared")
        sys.exit(1)
    print(f"check_registered: pass, {len(REGISTERED) + len(FROM_FLOPS) + len(PRIVATE)} outputs in each of {len(prefixes)} parsers")


if __name__ == "__main__":
    main()
