# Registers with flip-flops of their own in a synthesized netlist


def drivers_and_readers(module):
    """Map every bit of a yosys JSON module to its driving cell and to the cells that read it."""
    drivers, readers = {}, {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"].get(port) == "output":
                    drivers[bit] = (name, cell["type"])
                else:
                    readers.setdefault(bit, set()).add(name)
    return drivers, readers


def check_own_flops(module, drivers, names, tool):
    """Report each named net that is missing, not driven by flip-flops only, or sharing a flip-flop
    with a net named before it, and return how many failed."""
    failures = 0
    owner = {}
    for name in names:
        net = module["netnames"].get(name)
        if net is None:
            print(f"{tool}: FAIL {name} is not in the netlist")
            failures += 1
            continue
        sources = [drivers.get(bit) for bit in net["bits"]]
        if any(source is None or source[1] != "TRELLIS_FF" for source in sources):
            kinds = sorted({source[1] if source else "none" for source in sources})
            print(f"{tool}: FAIL {name} is not driven by flip-flops only ({', '.join(kinds)})")
            failures += 1
            continue
        shared = sorted({owner[source[0]] for source in sources if source[0] in owner})
        if shared:
            print(f"{tool}: FAIL {name} shares flip-flops with {', '.join(shared)}")
            failures += 1
        else:
            print(f"{tool}: {name}, {len(sources)} flip-flops of its own")
        for source in sources:
            owner.setdefault(source[0], name)
    return failures
