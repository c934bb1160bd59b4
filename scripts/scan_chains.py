#!/usr/bin/env python3
import argparse
import re
import sys

import liberty
import netlist

MINIMUM_COMPARE = 64


class ChainError(Exception):
    pass


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.aliases = {}
        self.uses = {}

    # every net bit of a module mapped to the pin that drives it
    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for instance in module.instances:
            if instance.master in self.modules:
                child = self.modules[instance.master]
                for pin, bits in instance.pins.items():
                    if child.directions.get(pin) != "output":
                        continue
                    for net, port in zip(bits, child.bits(pin)):
                        drivers[net] = (instance, port)
            elif instance.master in self.cells:
                for pin in self.cells[instance.master].outputs():
                    for net in instance.pins.get(pin, []):
                        drivers[net] = (instance, pin)
        self.drivers[name] = drivers
        self.aliases[name] = dict(module.assigns)
        return drivers

    # the parent's net on a child's input port bit
    def parent_net(self, parent, instance, port):
        child = self.modules[instance.master]
        for pin, bits in instance.pins.items():
            for net, child_port in zip(bits, child.bits(pin)):
                if child_port == port:
                    return net
        raise ChainError(f"{parent}: port {port} of {instance.name} is not connected")

    def stage(self, cell, pin):
        storage = cell.storage
        if not storage or storage["kind"] != "ff" or "SI" not in cell.pins or "SE" not in cell.pins:
            return None
        outputs = []
        for scan_in in (0, 1):
            values = {"SI": scan_in, "SE": 1}
            states = {liberty.evaluate(storage["next_state"], dict(values, D=data)) for data in (0, 1)}
            if len(states) != 1:
                raise ChainError(f"{cell.name}: next state depends on D with SE high")
            state = states.pop()
            outputs.append(liberty.evaluate(cell.functions[pin], {storage["state"]: state, storage["inverse"]: 1 - state}))
        if outputs == [0, 1]:
            return 0
        if outputs == [1, 0]:
            return 1
        raise ChainError(f"{cell.name}: {pin} does not follow SI")

    def gate(self, cell, pin):
        inputs = cell.inputs()
        if cell.storage or cell.clock_gate or len(inputs) != 1:
            return None
        values = [liberty.evaluate(cell.functions[pin], {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return inputs[0], 0
        if values == [1, 0]:
            return inputs[0], 1
        return None

    # walk back from an output port bit of the top to the input port bit it comes from.
    # visit is called at each flop, nearest the port first, with the output pin
    # on the chain and the inversions between that pin and the port
    def trace(self, top, port, visit=None):
        module = top
        stack = []
        net = port
        flops = {}
        inversions = 0
        seen = set()
        while True:
            key = (tuple(id(entry[1]) for entry in stack), net)
            if key in seen:
                raise ChainError(f"loop at {net}")
            seen.add(key)
            drivers = self.driver_map(module)
            aliases = self.aliases[module]
            if net.startswith("1'b"):
                raise ChainError(f"tied to {net} in {module}")
            if net in aliases:
                net = aliases[net]
                continue
            if net in drivers:
                instance, pin = drivers[net]
                if instance.master in self.modules:
                    stack.append((module, instance))
                    module = instance.master
                    net = pin
                    continue
                cell = self.cells[instance.master]
                where = "/".join(entry[1].name for entry in stack) or top
                inversion = self.stage(cell, pin)
                if inversion is not None:
                    if visit:
                        visit(list(stack), instance, pin, inversions % 2)
                    flops[where] = flops.get(where, 0) + 1
                    inversions += inversion
                    net = instance.pins["SI"][0]
                    continue
                gate = self.gate(cell, pin)
                if gate is None:
                    raise ChainError(f"passes through {instance.master} {instance.name} in {module}")
                net = instance.pins[gate[0]][0]
                inversions += gate[1]
                continue
            if self.modules[module].directions.get(net.split("[")[0]) == "input":
                if not stack:
                    return net, sum(flops.values()), inversions % 2, flops
                parent, instance = stack.pop()
                net = self.parent_net(parent, instance, net)
                module = parent
                continue
            raise ChainError(f"{net} in {module} has no driver")


def chain_index(bit):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


# first cycle of the output that carries the input, and its polarity
def measure(inputs, outputs, valid, cycles):
    found = []
    for lag in range(0, cycles - MINIMUM_COMPARE + 1):
        window = ((1 << cycles) - 1) ^ ((1 << lag) - 1)
        if valid & window != window:
            continue
        difference = (outputs ^ (inputs << lag)) & window
        if difference == 0:
            found.append((lag, 0))
        elif difference == window:
            found.append((lag, 1))
    return found


def read_dump(path, chains):
    inputs = [0] * chains
    outputs = [0] * chains
    valid = [0] * chains
    cycles = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
                raise ChainError(f"{path}:{number}: cannot read {line.strip()!r}")
            for chain in range(chains):
                given = fields[0][chains - 1 - chain]
                seen = fields[1][chains - 1 - chain]
                if given not in "01":
                    raise ChainError(f"{path}:{number}: scan_in[{chain}] is {given}")
                inputs[chain] |= int(given) << cycles
                if seen in "01":
                    outputs[chain] |= int(seen) << cycles
                    valid[chain] |= 1 << cycles
            cycles += 1
    return inputs, outputs, valid, cycles


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and compare a shift simulation.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--dump", help="scan_in and scan_out of each shift cycle, from the simulation")
    parser.add_argument("--report", help="table of the chains")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlist)
        top = netlist.top_module(modules)
    except netlist.NetlistError as error:
        sys.exit(f"error: {error}")
    masters = {instance.master for module in modules.values() for instance in module.instances}
    design = Design(modules, liberty.read(arguments.liberty, masters))

    ends = sorted((chain_index(bit), bit) for bit in modules[top].port_bits("output") if chain_index(bit) is not None)
    starts = sorted(chain_index(bit) for bit in modules[top].port_bits("input") if chain_index(bit) is not None)
    if not ends or [index for index, _ in ends] != starts or starts != list(range(len(starts))):
        sys.exit(f"error: {top} has scan_in bits {starts} and scan_out bits {[index for index, _ in ends]}")

    failures = []
    traced = {}
    for index, bit in ends:
        try:
            source, length, inversion, flops = design.trace(top, bit)
        except ChainError as error:
            failures.append(f"chain {index}: {error}")
            continue
        if chain_index(source) != index:
            failures.append(f"chain {index}: scan_out[{index}] comes from {source}")
            continue
        traced[index] = (length, inversion, flops)

    measured = {}
    if arguments.dump:
        try:
            inputs, outputs, valid, cycles = read_dump(arguments.dump, len(ends))
        except (OSError, ChainError) as error:
            sys.exit(f"error: {error}")
        longest = max((entry[0] for entry in traced.values()), default=0)
        if cycles < longest + MINIMUM_COMPARE:
            sys.exit(f"error: {cycles} shift cycles are too few for a chain of {longest} flops")
        for index, _ in ends:
            found = measure(inputs[index], outputs[index], valid[index], cycles)
            measured[index] = found
            if len(found) != 1:
                failures.append(f"chain {index}: the shifted pattern {'never' if not found else 'more than once'} "
                                f"comes out of scan_out[{index}]")
            elif index in traced and found[0] != traced[index][:2]:
                failures.append(f"chain {index}: simulated length {found[0][0]} and inversion {found[0][1]}, "
                                f"traced {traced[index][0]} and {traced[index][1]}")

    lines = [f"{'chain':>5} {'traced':>7} {'inverts':>7} {'simulated':>9}  flops by instance"]
    for index, _ in ends:
        length, inversion, flops = traced.get(index, ("-", "-", {}))
        found = measured.get(index)
        simulated = "-" if not found or len(found) != 1 else found[0][0]
        parts = ", ".join(f"{where} {count}" for where, count in flops.items())
        lines.append(f"{index:>5} {length:>7} {inversion:>7} {simulated:>9}  {parts}")
    table = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(table)
    print(table, end="")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"scan chains pass: {len(ends)} chains{', shifted in simulation' if arguments.dump else ', traced only'}")


if __name__ == "__main__":
    main()
