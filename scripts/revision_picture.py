#!/usr/bin/env python3
"""Draw the spine strip of the ECO'd top as SVG: cells, the spares that
release 3.1 uses and those left free, and the wires of the changed nets."""
import argparse
import re

COLOURS = {"cell": "#c8c8c8", "free": "#7fb3e6", "used": "#d62728", "wire": "#ff9f1c"}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True, help="list of used spares")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
    changed = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}
    x1, y1, x2, y2 = args.area
    scale = args.scale
    units = 1000
    rects, wires = [], []
    section, current = None, None
    for line in open(args.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "C"
        elif line.startswith("NETS "):
            section = "N"
        elif line.startswith("END "):
            section = None
        elif section == "C":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match or match.group(2) not in sizes:
                continue
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            if x + width < x1 or x > x2 or y + height < y1 or y > y2 or match.group(2).startswith(("TAP", "FILL", "DECAP")):
                continue
            name = match.group(1)
            kind = "cell"
            if name.startswith("spare_g") and "TIELO" not in match.group(2):
                kind = "used" if name in used else "free"
            rects.append((kind, x, y, width, height))
        elif section == "N":
            if line.startswith("    - "):
                current = line.split()[1]
            if current in changed:
                for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", line):
                    coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
                    last = None
                    for cx, cy in coords:
                        point = (last[0] if cx == "*" else int(cx) / units, last[1] if cy == "*" else int(cy) / units)
                        if last is not None:
                            wires.append((last, point))
                        last = point
            if line.rstrip().endswith(";"):
                current = None

    width, height = (x2 - x1) * scale, (y2 - y1) * scale

    def px(x, y):
        return (x - x1) * scale, (y2 - y) * scale

    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">' % (width, height),
           '<rect width="100%" height="100%" fill="white"/>']
    for order in ("cell", "free", "used"):
        for kind, x, y, w, h in rects:
            if kind == order:
                left, top = px(x, y + h)
                out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>' % (
                    left, top, w * scale, h * scale, COLOURS[kind]))
    for a, b in wires:
        (ax, ay), (bx, by) = px(*a), px(*b)
        out.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" style="stroke:%s;stroke-width:1.5"/>' % (
            ax, ay, bx, by, COLOURS["wire"]))
    out.append("</svg>")
    open(args.out, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
