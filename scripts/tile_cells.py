#!/usr/bin/env python3
"""Counts the tile's cells in the routed DEFs of the partition and the top."""
import argparse
import re
import sys

import check_spares
import netlist

CLASSES = (
    ("tap", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("memory", re.compile(r"^fake")),
    ("partition", re.compile(r"^ibw_port$")),
)

GATES_AND_TIES = ("ICG", "TIEHI", "TIELO")

# spare cells for metal-only changes, which the spare cell script names
# spare_g<group>_<cell>_<n>, of any function
SPARE = re.compile(r"spare_g\d+_\w+")

# delay cells count as buffers and the clock inverters as inverters, so that
# a swap between them is a resize
FUNCTION_ALIASES = {"HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF", "CKINVDC": "INV"}


def function(master):
    match = re.match(r"(.+?)x[p\d]", master)
    base = match.group(1) if match else master
    return FUNCTION_ALIASES.get(base, base)


def combinational(master):
    return not re.match(r"(DFF|SDF|DHL|DLL|ICG|TIE)", master)


# a cell new to the layout, named as the flow or a hook names it
def added(pattern, *functions):
    def test(name, master, before):
        return (before is None and re.fullmatch(pattern, name) is not None
                and (not functions or function(master) in functions))
    return test


# every placed logic cell must pass exactly one test. before is the cell's
# master in the synthesized netlist, or None for a name new to the layout
RULES = (
    ("kept", lambda name, master, before: before == master and function(master) not in GATES_AND_TIES),
    ("resized", lambda name, master, before: before not in (None, master)
     and function(before) == function(master) and function(master) not in GATES_AND_TIES),
    ("scan", lambda name, master, before: before is not None
     and function(before) == "DFFHQN" and function(master) == "SDFH"),
    ("gate", lambda name, master, before: before is not None
     and function(before) == "ICG" and function(master) == "ICG"),
    ("tie", lambda name, master, before: before == master and function(master) in ("TIEHI", "TIELO")),
    ("tie", added(r"(?!spare_).+_\d+", "TIEHI", "TIELO")),
    ("port", added(r"(input|output)\d+|port_buffer_\d+", "BUF")),
    ("electrical", added(r"(load_slew|wire|max_length)\d+", "BUF")),
    ("timing", added(r"rebuffer\d+", "BUF", "INV")),
    ("rebuilt", lambda name, master, before: added(r"remap\d+")(name, master, before) and combinational(master)),
    ("hold", added(r"hold\d+", "BUF")),
    ("tree", added(r"clkbuf_\S+", "BUF", "INV")),
    ("htree", added(r"htree_(centre|trunk_\d+|half_(west|east)|column_\d+|spine_(west|east))", "BUF")),
    ("htree", added(r"spine_delay_(west|east)_\d+", "BUF")),
    ("memory_clock", added(r"memory_clock_buffer_\d+", "BUF")),
    ("scan_enable", added(r"scan_en_buffer_\d+_\d+", "BUF")),
    ("drain_ready", added(r"drain_ready_delay_\d+", "BUF")),
    ("spare", lambda name, master, before: before is None and SPARE.fullmatch(name) is not None),
)

KINDS = (
    ("kept", "synthesized logic kept as it was"),
    ("resized", "synthesized logic resized or swapped in VT"),
    ("scan", "flops swapped for scan flops"),
    ("gate", "clock gates"),
    ("tie", "tie cells"),
    ("port", "port buffers"),
    ("electrical", "slew, load and wire repair buffers"),
    ("timing", "timing repair buffers and inverters"),
    ("rebuilt", "logic rebuilt by timing repair"),
    ("hold", "hold buffers"),
    ("tree", "clock tree buffers and inverters"),
    ("htree", "H-tree and spine tap delay buffers"),
    ("memory_clock", "memory clock buffers"),
    ("scan_enable", "scan enable tree buffers"),
    ("drain_ready", "drain_ready delay buffers"),
    ("spare", "spare cells for metal-only changes"),
)

# with the top's used list, its used spares take a row of their own
USED_KINDS = KINDS[:-1] + (
    ("spare", "spare cells left free"),
    ("spare_used", "spare cells in use"),
)


def fail(message):
    sys.exit(f"tile_cells.py: {message}")


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(error)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not design or not section:
        fail(f"{path}: no DESIGN line or COMPONENTS section")

    components = []
    for number, line in enumerate(section.group(2).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "+":
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(f"{path}: cannot read component line {number}: {line.strip()}")
        components.append((fields[1].replace("\\", ""), fields[2]))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read, {section.group(1)} declared")
    names = {name for name, _ in components}
    if len(names) != len(components):
        fail(f"{path}: a component name appears twice")
    return design.group(1), components


def cell_class(master):
    for name, pattern in CLASSES:
        if pattern.match(master):
            return name
    return "logic"


def count(components):
    counts = {"logic": 0, "tap": 0, "fill": 0, "memory": 0, "partition": 0}
    for _, master in components:
        counts[cell_class(master)] += 1
    return counts


def read_netlist(path, design):
    try:
        modules = netlist.read([path])
    except (OSError, netlist.NetlistError) as error:
        fail(error)
    if design not in modules:
        fail(f"{path}: no module {design}")
    module = modules[design]
    for instance in module.instances:
        if instance.master in modules:
            fail(f"{path}: {design} is not flat, {instance.name.strip()} is a {instance.master}")
    masters = {}
    for instance in module.instances:
        name = instance.name.strip()
        masters[name[1:] if name.startswith("\\") else name] = instance.master
    return masters


def kinds(path, components, synthesized, used=frozenset()):
    counts = {key: 0 for key, _ in USED_KINDS}
    for name, master in components:
        if cell_class(master) != "logic":
            continue
        before = synthesized.get(name)
        matches = [key for key, test in RULES if test(name, master, before)]
        if len(matches) != 1:
            origin = f"synthesized as {before}" if before else "not in the synthesized netlist"
            verdict = "matches no kind" if not matches else f"matches {len(matches)} rules ({', '.join(matches)})"
            fail(f"{path}: cell {name} ({master}, {origin}) {verdict}")
        counts["spare_used" if matches == ["spare"] and name in used else matches[0]] += 1

    placed = {name for name, _ in components}
    logic = [name for name, master in synthesized.items() if cell_class(master) == "logic"]
    counts["synthesized"] = len(logic)
    counts["removed"] = sum(1 for name in logic if name not in placed)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True, help="routed partition DEF")
    parser.add_argument("--top", required=True, help="routed top DEF")
    parser.add_argument("--port-netlist", help="synthesized partition netlist, for the cells by kind")
    parser.add_argument("--top-netlist", help="synthesized top netlist, for the cells by kind")
    parser.add_argument("--top-used", help="the top's spares that a metal-only change uses, one name a line")
    args = parser.parse_args()
    if (args.port_netlist is None) != (args.top_netlist is None):
        parser.error("--port-netlist and --top-netlist go together")
    if args.top_used and args.top_netlist is None:
        parser.error("--top-used needs the netlists, for the cells by kind")

    port_design, port_components = read_def(args.port)
    top_design, top_components = read_def(args.top)
    port = count(port_components)
    top = count(top_components)
    copies = top["partition"]
    if copies != 8:
        sys.exit(f"{args.top}: {copies} partitions, expected 8")
    tile = {key: copies * port[key] + top[key] for key in port if key != "partition"}

    # logic cells by kind, against the synthesized netlists
    if args.port_netlist is not None:
        used = set()
        if args.top_used:
            try:
                used = set(check_spares.read_used(args.top_used))
            except check_spares.CheckError as error:
                fail(error)
            unknown = sorted(used - {name for name, _ in top_components if SPARE.fullmatch(name)})
            if unknown:
                fail(f"{args.top_used}: {len(unknown)} names not spare cells of {args.top}, first {unknown[:3]}")
        port_kinds = kinds(args.port, port_components, read_netlist(args.port_netlist, port_design))
        top_kinds = kinds(args.top, top_components, read_netlist(args.top_netlist, top_design), used)
        tile_kinds = {key: copies * port_kinds[key] + top_kinds[key] for key in port_kinds}
        for level, path, total in ((port_kinds, args.port, port["logic"]), (top_kinds, args.top, top["logic"])):
            placed = sum(level[key] for key, _ in USED_KINDS)
            if placed != total:
                fail(f"{path}: {placed} cells by kind against {total} logic cells")

    print(f"{'':24}{'partition':>10}{'top':>10}{'tile':>10}")
    for key, label in (("logic", "logic cells"), ("tap", "tap cells"), ("fill", "fill and decap cells"), ("memory", "memories")):
        print(f"{label:24}{port[key]:>10}{top[key]:>10}{tile[key]:>10}")
    print(f"{'cells without fill':24}{port['logic'] + port['tap']:>10}{top['logic'] + top['tap']:>10}{tile['logic'] + tile['tap']:>10}")
    if args.port_netlist is None:
        return

    shown = USED_KINDS if args.top_used else KINDS
    width = max(len(label) for _, label in shown) + 2
    rows = [(label, key) for key, label in shown]
    rows += [("total", None), (None, None), ("synthesized cells", "synthesized"), ("of which not placed", "removed")]
    print()
    print(f"{'logic cells by kind':{width}}{'partition':>10}{'top':>10}{'tile':>10}")
    for label, key in rows:
        if label is None:
            print()
        elif key is None:
            print(f"{label:{width}}{port['logic']:>10}{top['logic']:>10}{tile['logic']:>10}")
        else:
            print(f"{label:{width}}{port_kinds[key]:>10}{top_kinds[key]:>10}{tile_kinds[key]:>10}")


if __name__ == "__main__":
    main()
