#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths and polarity from a netlist
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.buses = {}
        self.drivers = {}
        self.instances = {}


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        return net.split()[0]
    return net.replace(" ", "")


# Bits of the ports of one declaration, from the left index to the right
def expand_ports(declaration, buses):
    match = re.match(r"(?:output|input)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.+)", declaration, re.S)
    names = [name.strip() for name in match.group(4).split(",")]
    if not match.group(1):
        return names
    left, right = int(match.group(2)), int(match.group(3))
    step = -1 if left > right else 1
    bits = []
    for name in names:
        buses[name] = [f"{name}[{bit}]" for bit in range(left, right + step, step)]
        bits += buses[name]
    return bits


# A block pin may be joined to a concatenation, most significant bit first.
def bit_connections(connections, buses):
    found = {}
    for pin, net in connections.items():
        if net.startswith("{") and pin in buses:
            nets = [normal(part) for part in net.strip("{}").split(",")]
            found.update(zip(buses[pin], nets))
        else:
            found[pin] = net
    return found


# Modules of a gate-level netlist, with the driver of every net
def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for body in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            name = re.match(r"module\s+(\S+)", body).group(1)
            module = modules.setdefault(name, Module(name))
            for statement in body.split(";")[1:]:
                statement = statement.strip()
                if statement.startswith("output"):
                    module.outputs.update(expand_ports(statement, module.buses))
                    continue
                if statement.startswith("input"):
                    expand_ports(statement, module.buses)
                    continue
                if statement.startswith(("wire", "endmodule", "assign")) or not statement:
                    continue
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    continue
                cell, instance, pins = match.group(1), match.group(2), match.group(3)
                connections = {pin: normal(net) for pin, net in CONNECTION.findall(pins)}
                module.instances[instance] = (cell, connections)
    for module in modules.values():
        for instance, (cell, connections) in module.instances.items():
            if cell in modules:
                connections = bit_connections(connections, modules[cell].buses)
                module.instances[instance] = (cell, connections)
            outputs = modules[cell].outputs if cell in modules else OUTPUT_PINS
            for pin, net in connections.items():
                if pin in outputs:
                    module.drivers[net] = (instance, cell, pin)
    return modules


# Walks one chain back from its output port to its input port
def trace(modules, module_name, chain):
    module = modules[module_name]
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    steps = 0
    while net != start:
        steps += 1
        if steps > 1_000_000:
            raise ValueError(f"chain {chain} of {module_name} does not end")
        if net not in module.drivers:
            raise ValueError(f"chain {chain} of {module_name}: net {net} has no driver")
        instance, cell, pin = module.drivers[net]
        connections = module.instances[instance][1]
        if cell in modules:
            inner = int(re.match(r"scan_out\[(\d+)\]", pin).group(1))
            inner_length, inner_inversions = trace(modules, cell, inner)
            length += inner_length
            inversions += inner_inversions
            net = connections[f"scan_in[{inner}]"]
        elif SCAN_FLOP.match(cell) and pin == "QN":
            length += 1
            inversions += 1
            net = connections["SI"]
        elif PASS_CELL.match(cell):
            net = connections["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = connections["A"]
        else:
            raise ValueError(f"chain {chain} of {module_name}: {instance} ({cell}) drives {net}")
    return length, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlists)
    if arguments.top not in modules:
        print(f"FAIL  chains/{arguments.top:27}  {'no module':28}  in {' '.join(arguments.netlists)}")
        return 1
    plusargs = []
    passed = True
    for chain in range(arguments.chains):
        try:
            length, inversions = trace(modules, arguments.top, chain)
        except (ValueError, KeyError, AttributeError) as error:
            print(f"FAIL  chain/{arguments.top}/{chain:<13}  {'not traced':28}  {error}")
            passed = False
            continue
        polarity = "inverting" if inversions % 2 else "true"
        print(f"      chain {chain:2d}: {length:6d} flops, {polarity}")
        passed &= length > 0
        plusargs += [f"+length_{chain}={length}", f"+invert_{chain}={inversions % 2}"]
    with open(arguments.plusargs, "w") as stream:
        stream.write("\n".join(plusargs) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
