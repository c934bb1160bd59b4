#!/usr/bin/env python3
import argparse
import re
import sys

import liberty
import netlist
from scan_chains import ChainError, Design, chain_index, read_dump

SHOWN_FAILURES = 40


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def path_name(stack, instance):
    return ".".join([plain(entry[1].name) for entry in stack] + [plain(instance.name)])


# clock pins of each memory model, from its edges
def memory_clocks(paths):
    clocks = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            clocks[name] = sorted(set(re.findall(r"\b(?:pos|neg)edge\s+(\w+)", body)))
    return clocks


class Capture:
    def __init__(self, design, top, memories, clocks):
        self.design = design
        self.top = top
        self.memories = memories
        self.clocks = clocks
        self.flops = {}
        self.gates = {}
        self.groups = {}
        self.macros = {}
        self.failures = []

    # every leaf instance under the top, by its path as the simulator prints it
    def collect(self, module, stack):
        for instance in self.design.modules[module].instances:
            if instance.master in self.design.modules:
                self.collect(instance.master, stack + [(module, instance)])
                continue
            path = path_name(stack, instance)
            entry = (module, stack, instance)
            cell = self.design.cells.get(instance.master)
            if path in self.flops or path in self.gates or path in self.macros:
                self.failures.append(f"two instances print as {path}")
            if instance.master in self.memories:
                self.macros[path] = entry
            elif cell is None:
                if any(instance.pins.values()):
                    self.failures.append(f"{path} is a {instance.master}, which no Liberty file or model names")
            elif cell.clock_gate:
                if cell.clock_gate != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE"} <= set(cell.pins):
                    self.failures.append(f"{path}: {instance.master} is not a clock gate of the kind modelled")
                self.gates[path] = entry
                self.groups[path] = plain(stack[0][1].name) if stack else self.top
            elif cell.storage:
                if cell.storage["kind"] != "ff" or "SI" not in cell.pins or "SE" not in cell.pins:
                    self.failures.append(f"{path} is a {instance.master}, which is not a scan flop")
                self.flops[path] = entry

    # the clock gates between a clock pin and a clock port of the top, nearest first
    def clock_gates(self, module, stack, net):
        gates = []
        inversions = 0
        stack = list(stack)
        for _ in range(10000):
            drivers = self.design.driver_map(module)
            aliases = self.design.aliases[module]
            if net.startswith("1'b"):
                raise ChainError(f"clock tied to {net} in {module}")
            if net in aliases:
                net = aliases[net]
                continue
            if net in drivers:
                instance, pin = drivers[net]
                if instance.master in self.design.modules:
                    stack.append((module, instance))
                    module = instance.master
                    net = pin
                    continue
                cell = self.design.cells[instance.master]
                if cell.clock_gate:
                    gates.append(path_name(stack, instance))
                    net = instance.pins["CLK"][0]
                    continue
                gate = self.design.gate(cell, pin)
                if gate is None:
                    raise ChainError(f"clock passes through {instance.master} {instance.name} in {module}")
                net = instance.pins[gate[0]][0]
                inversions += gate[1]
                continue
            if self.design.modules[module].directions.get(net.split("[")[0]) == "input":
                if not stack:
                    if net not in self.clocks:
                        raise ChainError(f"clock comes from port {net}")
                    if inversions % 2:
                        raise ChainError(f"clock is {net} inverted")
                    return gates
                parent, instance = stack.pop()
                net = self.design.parent_net(parent, instance, net)
                module = parent
                continue
            raise ChainError(f"clock net {net} in {module} has no driver")
        raise ChainError(f"clock net {net} in {module} loops")

    # flops of each chain, nearest scan_out first, with the output pin and its inversions to scan_out
    def chains(self):
        chains = {}
        positions = {}
        module = self.design.modules[self.top]
        ends = sorted((chain_index(bit), bit) for bit in module.port_bits("output") if chain_index(bit) is not None)
        if not ends:
            self.failures.append(f"{self.top} has no scan_out bits")
        for index, bit in ends:
            order = []
            try:
                source, _, inversion, _ = self.design.trace(
                    self.top, bit,
                    lambda stack, instance, pin, parity: order.append((path_name(stack, instance), pin, parity)))
            except ChainError as error:
                self.failures.append(f"chain {index}: {error}")
                continue
            if chain_index(source) != index:
                self.failures.append(f"chain {index}: scan_out[{index}] comes from {source}")
                continue
            chains[index] = (order, inversion)
            for name, _, _ in order:
                if name in positions:
                    self.failures.append(f"{name} is on chains {positions[name]} and {index}")
                positions[name] = index
        for name in sorted(set(self.flops) - set(positions)):
            self.failures.append(f"{name} is on no chain")
        for name in sorted(set(positions) - set(self.flops)):
            self.failures.append(f"{name} is on a chain but is no scan flop of {self.top}")
        return len(ends), chains

    # the gates in front of each flop, and what each gate clocks
    def gating(self):
        gated = {}
        behind = {gate: {"flop": set(), "memory": set()} for gate in self.gates}
        pins = [("flop", name, "CLK", entry) for name, entry in self.flops.items()]
        for name, entry in self.macros.items():
            if not self.memories[entry[2].master]:
                self.failures.append(f"memory {name}: no clock in the model of {entry[2].master}")
            pins += [("memory", name, pin, entry) for pin in self.memories[entry[2].master]]
        for kind, name, pin, (module, stack, instance) in pins:
            if not instance.pins.get(pin):
                self.failures.append(f"{kind} {name} has no {pin} pin")
                continue
            try:
                gates = self.clock_gates(module, stack, instance.pins[pin][0])
            except ChainError as error:
                self.failures.append(f"{kind} {name} pin {pin}: {error}")
                continue
            for gate in gates:
                behind[gate][kind].add(name)
            if kind == "flop":
                gated[name] = gates
        return gated, behind


# pins of every probed cell at each capture, by pattern
def read_probes(path, scope):
    patterns = []
    prefix = scope + "."
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "pattern":
                if len(fields) != 2 or fields[1] != str(len(patterns)):
                    raise ChainError(f"{path}:{number}: pattern out of order: {line.strip()!r}")
                patterns.append({})
            elif fields[0] == "probe":
                if not patterns:
                    raise ChainError(f"{path}:{number}: probe before the first pattern")
                if len(fields) < 3 or not fields[1].startswith(prefix):
                    raise ChainError(f"{path}:{number}: cannot read {line.strip()!r}")
                name = fields[1][len(prefix):]
                pins = {}
                for field in fields[2:]:
                    pin, _, value = field.partition("=")
                    if value not in ("0", "1"):
                        raise ChainError(f"{path}:{number}: {name} pin {pin} is {value!r}")
                    pins[pin] = int(value)
                if name in patterns[-1]:
                    raise ChainError(f"{path}:{number}: {name} printed twice in pattern {len(patterns) - 1}")
                patterns[-1][name] = pins
    return patterns


# state before the edge, next state, and the chain pin's value at the next state
def flop_values(cell, pin, values):
    storage = cell.storage
    states = set()
    for output in cell.outputs():
        if output not in values:
            raise ChainError(f"output {output} was not printed")
        states.update(state for state in (0, 1) if liberty.evaluate(
            cell.functions[output], {storage["state"]: state, storage["inverse"]: 1 - state}) == values[output])
    if len(states) != 1:
        raise ChainError("the outputs disagree on the state")
    following = liberty.evaluate(storage["next_state"], values)
    output = liberty.evaluate(cell.functions[pin], {storage["state"]: following, storage["inverse"]: 1 - following})
    return states.pop(), following, output


def show(failures):
    for failure in failures[:SHOWN_FAILURES]:
        print(f"FAIL {failure}")
    if len(failures) > SHOWN_FAILURES:
        print(f"FAIL {len(failures)} such failures, {SHOWN_FAILURES} shown")


def main():
    parser = argparse.ArgumentParser(description="Check a scan capture simulation through the clock gates.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports of the top")
    parser.add_argument("--dump", required=True, help="scan_in and scan_out of each shift cycle")
    parser.add_argument("--probes", required=True, help="simulation log with the pin probes")
    parser.add_argument("--scope", default="ibw_capture_tb.dut")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--shift", type=int, required=True, help="shift cycles of each load")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlist)
        top = netlist.top_module(modules)
    except netlist.NetlistError as error:
        sys.exit(f"error: {error}")
    masters = {instance.master for module in modules.values() for instance in module.instances}
    design = Design(modules, liberty.read(arguments.liberty, masters))

    capture = Capture(design, top, memory_clocks(arguments.models), set(arguments.clocks))
    capture.collect(top, [])
    if not capture.flops:
        capture.failures.append(f"{top} has no scan flops")
    width, chains = capture.chains()
    gated, behind = capture.gating()
    failures = capture.failures

    try:
        probes = read_probes(arguments.probes, arguments.scope)
        inputs, outputs, valid, cycles = read_dump(arguments.dump, width)
    except (OSError, ChainError) as error:
        sys.exit(f"error: {error}")
    patterns = len(probes)
    longest = max((len(order) for order, _ in chains.values()), default=0)
    if patterns != arguments.patterns:
        failures.append(f"{patterns} captures in the simulation, expected {arguments.patterns}")
    if arguments.shift < longest:
        failures.append(f"{arguments.shift} shift cycles do not fill a chain of {longest} flops")
    if cycles != (patterns + 1) * arguments.shift:
        failures.append(f"{cycles} shift cycles recorded, expected {patterns + 1} loads of {arguments.shift}")
    for pattern, pins in enumerate(probes):
        for name in sorted((set(capture.flops) | set(capture.gates)) - set(pins)):
            failures.append(f"pattern {pattern}: {name} was not probed")
        for name in sorted(set(pins) - set(capture.flops) - set(capture.gates)):
            failures.append(f"pattern {pattern}: probe of unknown cell {name}")
        for gate in capture.gates:
            if gate in pins and not {"ENA", "SE"} <= set(pins[gate]):
                failures.append(f"pattern {pattern}: gate {gate} printed {pins[gate]}")
    if failures:
        show(failures)
        sys.exit(1)

    # each flop's captured output against its next state, or its loaded one behind a closed gate
    low = dict.fromkeys(capture.gates, 0)
    test_enabled = dict.fromkeys(capture.gates, 0)
    observed = dict.fromkeys(capture.gates, 0)
    opened_for = dict.fromkeys(capture.gates, 0)
    known = {}
    loaded = []
    held = {}
    compared = 0
    for pattern, pins in enumerate(probes):
        for gate in capture.gates:
            low[gate] += pins[gate]["ENA"] == 0
            test_enabled[gate] += pins[gate]["SE"]
        load = pattern * arguments.shift
        unload = (pattern + 1) * arguments.shift
        for index, (order, inversion) in chains.items():
            for position, (name, pin, parity) in enumerate(order):
                master = capture.flops[name][2].master
                values = pins[name]
                key = (master, pin, tuple(sorted(values.items())))
                if key not in known:
                    try:
                        known[key] = flop_values(design.cells[master], pin, values)
                    except (ChainError, NameError) as error:
                        sys.exit(f"error: pattern {pattern} flop {name} printed {values}: {error}")
                state, following, output = known[key]

                cycle = load + arguments.shift - len(order) + position
                given = ((inputs[index] >> cycle) & 1) ^ inversion ^ parity
                if values[pin] != given:
                    loaded.append(f"pattern {pattern} flop {name}: {pin} loaded {values[pin]}, "
                                  f"chain {index} shifted in {given}")

                closed = [gate for gate in gated[name] if pins[gate]["ENA"] == 0]
                expected = values[pin] if closed else output
                cycle = unload + position
                if not (valid[index] >> cycle) & 1:
                    failures.append(f"pattern {pattern} flop {name}: scan_out[{index}] unknown at unload")
                    continue
                captured = ((outputs[index] >> cycle) & 1) ^ parity
                compared += 1
                if captured != expected:
                    reason = f"held by {closed[0]} with its enable low" if closed else "its next state"
                    held.setdefault(closed[0] if closed else None, []).append(
                        f"pattern {pattern} flop {name}: {pin} shifted out {captured} after capture, "
                        f"expected {expected}, {reason}")
                if following != state and len(closed) == 1:
                    observed[closed[0]] += 1

                # a gate whose enable was high while a flop behind it changed
                # shows that it opens, which a gate stuck shut would not
                if following != state and gated[name] and not closed:
                    for gate in gated[name]:
                        opened_for[gate] += 1

    # the first miss behind each gate is shown first
    missed = [lines[0] for lines in held.values()] + [line for lines in held.values() for line in lines[1:]]
    opened = [f"gate {gate}: test enable high in {count} of {patterns} captures"
              for gate, count in sorted(test_enabled.items()) if count]
    if not any(observed.values()):
        failures.append("no gate observed")

    # unobserved gates and why
    unobserved = []
    for gate in sorted(capture.gates):
        flops = behind[gate]["flop"]
        memories = behind[gate]["memory"]
        if observed[gate]:
            continue
        if not flops:
            clocked = f"clocks only {', '.join(sorted(memories))}" if memories else "clocks nothing"
            unobserved.append((gate, "no scan flop behind it", clocked))
        elif not low[gate]:
            unobserved.append((gate, "enable never low", f"{len(flops)} flops"))
        else:
            unobserved.append((gate, "enable low with no flop changing",
                               f"low in {low[gate]} of {patterns} patterns, {len(flops)} flops"))

    groups = {}
    for gate, group in capture.groups.items():
        groups.setdefault(group, []).append(gate)
    summary = [(group, sum(1 for gate in groups[group] if observed[gate]), len(groups[group]))
               for group in sorted(groups, key=lambda name: (name != top, name))]
    opening = {group: sum(1 for gate in groups[group] if opened_for[gate]) for group in groups}
    ungated = sum(1 for gates in gated.values() if not gates)
    lines = [
        f"scan capture of {top}",
        f"patterns {patterns}, shift cycles {arguments.shift}, longest chain {longest}",
        f"flops checked {len(capture.flops)} in each pattern ({len(capture.flops) - ungated} behind a gate, "
        f"{ungated} ungated), captured values compared {compared}",
        "",
        f"{'gates of':<12} {'total':>6} {'observed':>8} {'opened':>8}",
    ]
    lines += [f"{group:<12} {total:>6} {count:>8} {opening[group]:>8}" for group, count, total in summary]
    lines += ["", f"observed gates {sum(1 for count in observed.values() if count)}, "
              "with the flop changes each held over all patterns"]
    lines += [f"  {gate}: {count}" for gate, count in sorted(observed.items()) if count]
    lines += ["", f"gates seen to open for a changing flop {sum(1 for count in opened_for.values() if count)}"]
    lines += [f"  {gate}: {count}" for gate, count in sorted(opened_for.items()) if count]
    lines += [f"  {gate}: never" for gate, count in sorted(opened_for.items()) if not count]
    lines += ["", f"unobserved gates {len(unobserved)}"]
    lines += [f"  {gate}: {reason}, {detail}" for gate, reason, detail in unobserved]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"capture: {patterns} patterns of {arguments.shift} shift cycles, {len(capture.flops)} flops, "
          f"{compared} captured values compared")
    for group, count, total in summary:
        print(f"capture: gates of {group} observed {count} of {total}, "
              f"seen to open for a changing flop {opening[group]} of {total}")
    partitions = [entry for entry in summary if entry[0] != top]
    if partitions:
        print(f"capture: gates of the partitions observed {sum(entry[1] for entry in partitions)} "
              f"of {sum(entry[2] for entry in partitions)}")
    reasons = {}
    for _, reason, _ in unobserved:
        reasons[reason] = reasons.get(reason, 0) + 1
    print(f"capture: {len(unobserved)} gates unobserved ("
          + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items()))
          + f"), listed in {arguments.report}")

    if failures or missed or loaded or opened:
        for count, kind in ((len(missed), "captured values differ"), (len(loaded), "loaded values differ from the shift"),
                            (len(opened), "gates with the test enable high in capture")):
            if count:
                print(f"FAIL {count} {kind}")
        for kind in (failures, missed, loaded, opened):
            show(kind)
        sys.exit(1)
    print(f"scan capture pass: {top}")


if __name__ == "__main__":
    main()
