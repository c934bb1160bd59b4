import argparse
import collections
import re
import sys

import netlist


# bits joined by an assign are one net, which the parasitics may name either way
def wired_nets(module):
    alias = {}

    def root(bit):
        while alias.get(bit, bit) != bit:
            bit = alias[bit]
        return bit

    for left, right in module.assigns:
        alias[root(left)] = root(right)

    connections = collections.Counter()
    names = collections.defaultdict(set)
    bits = module.port_bits("input") + module.port_bits("output") + module.port_bits("inout")
    bits += [bit for instance in module.instances for pins in instance.pins.values() for bit in pins]
    for bit in bits:
        connections[root(bit)] += 1
    for bit in set(bits) | set(alias):
        names[root(bit)].add(plain(bit))
    return [names[net] for net, count in connections.items() if count >= 2 and not net.startswith("1'b")]


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def spef_nets(path):
    names = {}
    design = None
    nets = set()
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
                continue
            match = re.match(r"\*(\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)
                continue
            if line.startswith("*D_NET "):
                name = line.split()[1]
                if name.startswith("*"):
                    name = names.get(name[1:], name)
                nets.add(plain(name))
    return design, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--spef", required=True)
    args = parser.parse_args()

    modules = netlist.read([args.netlist])
    if args.module not in modules:
        sys.exit(f"{args.netlist} has no module {args.module}")
    wired = wired_nets(modules[args.module])
    design, extracted = spef_nets(args.spef)
    if design != args.module:
        sys.exit(f"{args.spef} describes {design}, not {args.module}")

    missing = sorted(min(net) for net in wired if not net & extracted)
    print(f"{args.module}: {len(wired)} wired nets, {len(extracted)} in {args.spef}, {len(missing)} missing")
    if missing:
        sys.exit(f"{len(missing)} wired nets of {args.module} have no parasitics: {', '.join(missing[:10])}")


if __name__ == "__main__":
    main()
