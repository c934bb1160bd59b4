#!/usr/bin/env python3
"""Sizes the ibw_port die from its netlist or takes its locked outline, and derives the ibw_top outline and partition grid from that die."""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

# targets
UTILIZATION = 0.54
OUTLINE_RATIO = 2.2

# top outline, microns
PARTITION_CHANNEL = 10.0
TOP_MARGIN = 6.0
SPINE_STRIP = 36.0
MAX_PARTITION_CHANNEL = 12.0

# the top's core stands this many rows inside the die on every side, so that
# the margins below and above the partitions hold rows for the port buffers
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
TOP_CORE_ROWS = 4

# partition layout, microns
CORE_MARGIN_X = 1.08
CORE_MARGIN_Y = 1.08
PAGE_CHANNEL = 20.0
MIN_ROW_PIECE = 14.0

# asap7 grid: 8 sites of 0.054 are 9 M5 tracks of 0.048, and two rows of
# 0.27 keep the rails in step under a mirrored copy
GRID_X = 0.432
GRID_Y = 0.54

# each plain flop becomes the scan flop of the same drive
SCAN_SWAP = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}

PAGE_MACRO = "fakeram_256x64"
CHAIN_MACRO = "fakeregfile_128x64"
LOG_MACRO = "fakeregfile_64x64"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.eE+-]+)", text, re.S):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_masters(path, top):
    text = read_text(path)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.S | re.M):
        counts = {}
        for inst in INSTANCE.finditer(match.group(2)):
            master = inst.group(1)
            if master in KEYWORDS:
                continue
            counts[master] = counts.get(master, 0) + 1
        modules[match.group(1)] = counts
    if top not in modules:
        sys.exit(f"floorplan: module {top} not found in {path}")

    def flatten(name, factor, total):
        for master, count in modules[name].items():
            if master in modules:
                flatten(master, factor * count, total)
            else:
                total[master] = total.get(master, 0) + factor * count
        return total

    return flatten(top, 1, {})


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def partition_size(core_area):
    # the top's 4 W + 3 c + 2 m = R (2 H + s + 2 m) ties the die width W to
    # its height H, and the core inside the die must hold the area
    slope = 2 * OUTLINE_RATIO / 4
    offset = (OUTLINE_RATIO * (SPINE_STRIP + 2 * TOP_MARGIN) - 3 * PARTITION_CHANNEL - 2 * TOP_MARGIN) / 4
    low, high = 2 * CORE_MARGIN_Y, 10000.0
    for _ in range(100):
        height = (low + high) / 2
        width = slope * height + offset
        if (width - 2 * CORE_MARGIN_X) * (height - 2 * CORE_MARGIN_Y) < core_area:
            low = height
        else:
            high = height
    return slope * high + offset, high


def write_top(die_width, die_height, path):
    top_width = snap(4 * die_width + 3 * PARTITION_CHANNEL + 2 * TOP_MARGIN, GRID_X)
    top_height = snap(2 * die_height + SPINE_STRIP + 2 * TOP_MARGIN, GRID_Y)

    # channels, margins and the spine strip in whole grid steps, so that every
    # copy sits on the top's sites, rows and M5 tracks
    spare_x = round((top_width - 4 * die_width) / GRID_X)
    even = [steps for steps in range(1, spare_x // 3) if (spare_x - 3 * steps) % 2 == 0]
    channel_steps = min(even, key=lambda steps: abs(steps * GRID_X - PARTITION_CHANNEL))
    margin_x = (spare_x - 3 * channel_steps) // 2 * GRID_X
    channel = channel_steps * GRID_X
    spare_y = round((top_height - 2 * die_height) / GRID_Y)
    margin_steps = round(TOP_MARGIN / GRID_Y)
    margin_y = margin_steps * GRID_Y
    strip = (spare_y - 2 * margin_steps) * GRID_Y
    spine = (margin_y + die_height, margin_y + die_height + strip)
    if channel > MAX_PARTITION_CHANNEL or margin_x <= 0 or strip <= 0:
        sys.exit(f"floorplan: channel {channel:.3f} um, margin {margin_x:.3f} um, spine strip {strip:.3f} um")

    inset = round(TOP_CORE_ROWS * ROW_HEIGHT, 4)
    if abs(inset / SITE_WIDTH - round(inset / SITE_WIDTH)) > 1e-6 or inset >= min(margin_x, margin_y):
        sys.exit(f"floorplan: core inset {inset:.3f} um is not whole sites or reaches a partition")
    core = (inset, inset, top_width - inset, top_height - inset)

    lines = [
        "# generated by flow/floorplan.py from the partition size; do not edit",
        f"# outline ratio {top_width / top_height:.3f}, spine strip {strip:.3f} um, core {TOP_CORE_ROWS} rows inside the die",
        f"export DIE_AREA = 0 0 {top_width:.3f} {top_height:.3f}",
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}",
        f"export PARTITION_WIDTH = {die_width:.3f}",
        f"export PARTITION_HEIGHT = {die_height:.3f}",
        f"export PARTITION_CHANNEL = {channel:.3f}",
        f"export PARTITION_ORIGIN = {margin_x:.3f} {margin_y:.3f}",
        f"export SPINE_STRIP = {spine[0]:.3f} {spine[1]:.3f}",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    print(f"top {top_width:.3f} x {top_height:.3f} um, channels {channel:.3f} um, margins {margin_x:.3f} and {margin_y:.3f} um")


def settings_value(path, key):
    match = re.search(rf"^\s*(?:export\s+)?{key}\s*\??=\s*(.*?)\s*$", read_text(path), re.M)
    if not match:
        sys.exit(f"floorplan: no {key} in {path}")
    return [float(value) for value in match.group(1).split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="ibw_port")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--port-out", help="partition settings to write")
    parser.add_argument("--top-out", help="top outline settings to write")
    parser.add_argument("--partition", help="partition settings to take the die from, in place of a netlist")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="locked partition die in um, in place of the size from the netlist")
    args = parser.parse_args()

    if args.partition:
        if not args.top_out:
            parser.error("--partition needs --top-out")
        die = settings_value(args.partition, "DIE_AREA")
        write_top(die[2] - die[0], die[3] - die[1], args.top_out)
        return
    if not (args.netlist and args.liberty and args.lef and args.port_out):
        parser.error("--netlist, --liberty, --lef and --port-out are needed to size the partition")

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist, args.top)

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    macros = {}
    flops = 0
    missing = []
    for master, count in masters.items():
        if master in sizes:
            width, height = sizes[master]
            macro_area += count * width * height
            macros[master] = count
            continue
        if master not in areas:
            missing.append(master)
            continue
        cell_area += count * areas[master]
        stem = master.split("_ASAP7")[0]
        if stem in SCAN_SWAP:
            scan_master = master.replace(stem, SCAN_SWAP[stem])
            if scan_master not in areas:
                missing.append(scan_master)
                continue
            scan_area += count * (areas[scan_master] - areas[master])
            flops += count
    if missing:
        sys.exit("floorplan: no area for " + " ".join(sorted(missing)))
    for master, expected in ((PAGE_MACRO, 8), (CHAIN_MACRO, 1), (LOG_MACRO, 1)):
        if macros.get(master, 0) != expected:
            sys.exit(f"floorplan: {macros.get(master, 0)} instances of {master}, expected {expected}")

    needed = (cell_area + scan_area + macro_area) / UTILIZATION
    width, height = partition_size(needed)
    sized = (snap(width, GRID_X), snap(height, GRID_Y))
    die_width, die_height = sized

    # a locked outline keeps the die when the netlist moves, and the netlist
    # still gives the areas and the utilization
    if args.outline:
        die_width, die_height = args.outline
        if (snap(die_width, GRID_X), snap(die_height, GRID_Y)) != (round(die_width, 4), round(die_height, 4)):
            sys.exit(f"floorplan: outline {die_width:.3f} x {die_height:.3f} um is off the {GRID_X} x {GRID_Y} um grid")
        if (die_width, die_height) != sized:
            print(f"floorplan: the netlist alone gives {sized[0]:.3f} x {sized[1]:.3f} um")
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, round(die_width - CORE_MARGIN_X, 4), round(die_height - CORE_MARGIN_Y, 4))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # two facing pairs a row, with the register files beside the inner pair
    page_width, page_height = sizes[PAGE_MACRO]
    chain_width = sizes[CHAIN_MACRO][0]
    log_width = sizes[LOG_MACRO][0]
    middle = core_width - 4 * page_width - 2 * PAGE_CHANNEL - chain_width - log_width
    band = core_height - 2 * page_height
    if middle < MIN_ROW_PIECE or band < MIN_ROW_PIECE:
        sys.exit(f"floorplan: middle column {middle:.2f} um or datapath band {band:.2f} um under {MIN_ROW_PIECE} um")

    utilization = (cell_area + scan_area + macro_area) / (core_width * core_height)
    lines = [
        "# generated by flow/floorplan.py from the synthesized netlist; do not edit",
        f"# cells {cell_area:.1f} um2, scan swap +{scan_area:.1f} um2 on {flops} flops, macros {macro_area:.1f} um2",
        f"# utilization {100 * utilization:.1f}% of the core, middle column {middle:.2f} um, datapath band {band:.2f} um",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}",
        f"export PAGE_CHANNEL_WIDTH = {PAGE_CHANNEL:.1f}",
        f"export FLOORPLAN_UTILIZATION = {UTILIZATION:.2f}",
        "",
    ]
    Path(args.port_out).write_text("\n".join(lines))
    print(f"partition {die_width:.3f} x {die_height:.3f} um, utilization {100 * utilization:.1f}%")

    if args.top_out:
        write_top(die_width, die_height, args.top_out)


if __name__ == "__main__":
    main()
