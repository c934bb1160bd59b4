#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

# wells, fill and decap carry no logic and stay out of both counts, like the macros
NO_LOGIC = {"BLOCK", "CORE WELLTAP", "CORE SPACER"}


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.MULTILINE)
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
            if kind:
                classes[match.group(1)] = " ".join(kind.group(1).split())
    return sizes, classes


# every leaf instance of the top, with its master, through the hierarchy
def leaves(modules, name):
    for instance in modules[name].instances:
        if instance.master in modules:
            yield from leaves(modules, instance.master)
        else:
            yield instance.name.lstrip("\\"), instance.master


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise netlist.NetlistError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)
    if len(components) != int(section.group(1)):
        raise netlist.NetlistError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return [(name.replace("\\", ""), master) for name, master in components]


def main():
    parser = argparse.ArgumentParser(description="Threshold and hold buffer mix of a netlist.")
    parser.add_argument("--netlist", nargs="+", required=True, help="Verilog files, or one DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of cells")
    parser.add_argument("--hold-limit", type=float, default=10.0, help="percent of cell area")
    parser.add_argument("--hold-prefix", default="hold", help="instance name of a hold repair buffer")
    arguments = parser.parse_args()

    try:
        if arguments.netlist[0].endswith(".def"):
            instances = def_components(arguments.netlist[0])
            top = arguments.netlist[0]
        else:
            modules = netlist.read(arguments.netlist)
            top = netlist.top_module(modules)
            instances = list(leaves(modules, top))
    except (OSError, netlist.NetlistError) as error:
        sys.exit(f"error: {error}")
    sizes, classes = read_lef(arguments.lef)

    cells = 0
    slvt = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    missing = set()
    for name, master in instances:
        if master not in sizes or master not in classes:
            missing.add(master)
            continue
        if classes[master] in NO_LOGIC:
            continue
        cells += 1
        area += sizes[master]
        if master.endswith("_SL"):
            slvt += 1
        if name.startswith(arguments.hold_prefix):
            hold_cells += 1
            hold_area += sizes[master]
    if missing:
        sys.exit(f"error: no LEF size or class for {', '.join(sorted(missing))}")
    if cells == 0:
        sys.exit("error: no cells counted")

    slvt_percent = 100.0 * slvt / cells
    hold_percent = 100.0 * hold_area / area
    print(f"{top}: {cells} cells, {area:.1f} um2")
    print(f"SLVT cells     {slvt:>7} {slvt_percent:6.2f}% of cells, limit {arguments.slvt_limit:g}%")
    print(f"hold buffers   {hold_cells:>7} {hold_percent:6.2f}% of cell area ({hold_area:.1f} um2), "
          f"limit {arguments.hold_limit:g}%")

    failed = False
    if slvt_percent > arguments.slvt_limit:
        print(f"FAIL SLVT cells are {slvt_percent:.2f}% of cells, over {arguments.slvt_limit:g}%")
        failed = True
    if hold_percent >= arguments.hold_limit:
        print(f"FAIL hold buffers are {hold_percent:.2f}% of cell area, not under {arguments.hold_limit:g}%")
        failed = True
    if failed:
        sys.exit(1)
    print("cell mix pass")


if __name__ == "__main__":
    main()
