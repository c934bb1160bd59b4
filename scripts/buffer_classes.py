#!/usr/bin/env python3
"""Groups the repair buffers of a routed layout by the paths and nets they serve."""
import argparse
import collections
import csv
import os
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
MEMORY = re.compile(r"^fake")
PARTITION = "ibw_port"
CLOCK_PINS = ("CLK", "clk")

HOLD = re.compile(r"^hold\d+$")
ELECTRICAL = re.compile(r"^(load_slew|wire|max_length)\d+$")


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            shapes = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    shapes[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
                "shapes": shapes,
            }
    return masters


class Layout:
    def __init__(self, path, masters):
        self.masters = masters
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        self.scale = float(units.group(1))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            x, y, orient = (int(placed.group(1)) / self.scale, int(placed.group(2)) / self.scale,
                            placed.group(3)) if placed else (0.0, 0.0, "N")
            self.components[unescape(match.group(1))] = (match.group(2), x, y, orient)
        self.ports = {}
        for entry in self.section(text, "PINS"):
            name = unescape(entry.split()[1])
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.ports[name] = (direction.group(1) if direction else "INOUT",
                                int(placed.group(1)) / self.scale if placed else None,
                                int(placed.group(2)) / self.scale if placed else None)

        # connections only; the wiring after the first '+' is skipped
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for entry in self.section(text, "NETS"):
            name = unescape(entry.split()[1])
            head = entry.split("+", 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                inst, pin = unescape(inst), unescape(pin)
                self.net_of[(inst, pin)] = name
                if self.is_output(inst, pin):
                    self.driver[name] = (inst, pin)
                else:
                    self.loads[name].append((inst, pin))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            raise LayoutError(f"DEF has no {name} section")
        return [entry.strip() for entry in match.group(1).split(";\n") if entry.strip().startswith("-")]

    def master(self, inst):
        return self.components[inst][0] if inst in self.components else None

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin, ("INOUT",))[0] == "INPUT"
        master = self.masters.get(self.master(inst))
        if master is None:
            raise LayoutError(f"no LEF for {inst} ({self.master(inst)})")
        return master["pins"].get(pin) == "OUTPUT"

    def is_buffer(self, inst):
        return inst != "PIN" and BUFFER.match(self.master(inst) or "") is not None

    def area(self, inst):
        master = self.masters[self.master(inst)]
        return master["width"] * master["height"]

    def place(self, inst, pin=None):
        if inst == "PIN":
            _, x, y = self.ports[pin]
            return x, y
        master, x, y, orient = self.components[inst]
        lef = self.masters[master]
        if pin is None or pin not in lef["shapes"]:
            return x + lef["width"] / 2, y + lef["height"] / 2
        px, py = lef["shapes"][pin]
        if orient in ("FS", "S"):
            py = lef["height"] - py
        if orient in ("FN", "S"):
            px = lef["width"] - px
        return x + px, y + py

    def source(self, inst, pin="A"):
        """The first driver behind a cell input that is not a buffer, and the buffers passed."""
        passed = []
        net = self.net_of.get((inst, pin))
        while net is not None:
            driver = self.driver.get(net)
            if driver is None:
                return None, passed
            if not self.is_buffer(driver[0]):
                return driver, passed
            passed.append(driver[0])
            net = self.net_of.get((driver[0], "A"))
        return None, passed

    def sinks(self, inst, pin="Y"):
        """The loads past every buffer after a cell output, and the buffers passed."""
        found, passed = [], []
        pending = [self.net_of.get((inst, pin))]
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for load in self.loads.get(net, []):
                if self.is_buffer(load[0]):
                    passed.append(load[0])
                    pending.append(self.net_of.get((load[0], "Y")))
                else:
                    found.append(load)
        return found, passed

    def clock_branch(self, inst):
        """The clock gate and the leaf buffer that clock a register, or None for a free branch."""
        for pin in CLOCK_PINS:
            net = self.net_of.get((inst, pin))
            if net is not None:
                break
        else:
            return None, None
        leaf = None
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return None, leaf
            master = self.master(driver[0])
            if GATE.match(master):
                return driver[0], leaf
            if leaf is None:
                leaf = driver[0]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return None, leaf
            net = self.net_of.get((driver[0], "A"))
        return None, leaf


def split_pin(name):
    if "/" not in name:
        return "PIN", name
    inst, pin = name.rsplit("/", 1)
    return inst, pin


def family(port):
    """A port's group: the bus without its bit and the partition or port number."""
    base = re.sub(r"\[\d+\]$", "", port)
    base = re.sub(r"^(seg|drain)\d+_", r"\1_", base)
    for pattern, label in ((r"^seg_", "seg_*"), (r"^drain_ready$", "drain_ready"), (r"^drain_", "drain_*"),
                           (r"^verdict_", "verdict_*"), (r"^desc_credit$", "desc_credit"),
                           (r"^desc_", "desc_*"), (r"^quota$", "quota"), (r"^(rst_n|presetn)$", "reset"),
                           (r"^scan_(in|out)$", "scan_in/scan_out"), (r"^scan_(en|mode)$", "scan_en/scan_mode"),
                           (r"^apb_", "apb_*"), (r"^drop_", "drop_*")):
        if re.search(pattern, base):
            return label
    return base


class Classifier:
    def __init__(self, layout):
        self.layout = layout

    def kind(self, inst):
        master = self.layout.master(inst) or ""
        if inst == "PIN":
            return "port"
        if master == PARTITION:
            return "partition"
        if MEMORY.match(master):
            return "memory"
        if FLOP.match(master):
            return "flop"
        if GATE.match(master):
            return "gate"
        return "logic"

    def branch_split(self, launch, capture):
        launch_gate, launch_leaf = self.layout.clock_branch(launch)
        capture_gate, capture_leaf = self.layout.clock_branch(capture)
        if launch_leaf == capture_leaf and launch_leaf is not None:
            return "same leaf buffer"
        if launch_gate is not None and launch_gate == capture_gate:
            return "same clock gate, other leaf"
        if launch_gate is not None and capture_gate is not None:
            return "different clock gates"
        if launch_gate is None and capture_gate is None:
            return "free branch, other leaf"
        return "one gated, one free"

    def path(self, start, end):
        """The path group of a hold path from its startpoint and endpoint names."""
        start_inst, start_pin = split_pin(start)
        end_inst, end_pin = split_pin(end)
        start_kind, end_kind = self.kind(start_inst), self.kind(end_inst)
        if start_kind == "port":
            return f"input {family(start_pin)}", ""
        if end_kind == "port":
            return f"output {family(end_pin)}", ""
        if end_kind == "flop" and end_pin == "SI" and start_kind == "flop":
            return "scan SI", self.branch_split(start_inst, end_inst)
        if end_kind == "memory":
            return "SRAM inputs", ""
        if start_kind == "partition":
            return f"from partition {family(start_pin)}", ""
        if end_kind == "partition":
            return f"into partition {family(end_pin)}", ""
        if start_kind == "memory":
            return "SRAM outputs", ""
        if end_kind == "gate":
            return "clock gate enables", ""
        if start_kind == "flop" and end_kind == "flop":
            return "register to register", self.branch_split(start_inst, end_inst)
        return f"{start_kind} to {end_kind}", ""


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def value(text):
    return None if text in (None, "", "NA") else float(text)


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return None
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def fmt(number, digits=1):
    return "-" if number is None else f"{number:.{digits}f}"


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# hold buffers by the path of their worst hold path
def hold_classes(layout, classifier, through, write):
    paths = collections.defaultdict(list)
    for row in through:
        paths[row["buffer"]].append(row)
    groups = collections.defaultdict(lambda: [0, 0.0])
    records = []
    for inst, (master, *_) in sorted(layout.components.items()):
        if not HOLD.match(inst):
            continue
        rows = [row for row in paths.get(inst, []) if row["hold_ps"] not in ("NA", None)]
        if rows:
            worst = min(rows, key=lambda row: float(row["hold_ps"]))
            group, split = classifier.path(worst["start"], worst["end"])
            start, end, slack, ends = worst["start"], worst["end"], worst["hold_ps"], len(rows)
        else:
            # no timed path: follow the buffers to the pins
            driver, _ = layout.source(inst)
            loads, _ = layout.sinks(inst)
            end = "/".join(loads[0]) if loads else "none"
            start = "/".join(driver) if driver else "none"
            group, split = ("untimed", "")
            slack, ends = "NA", len(loads)
        key = (group, split)
        groups[key][0] += 1
        groups[key][1] += layout.area(inst)
        records.append([inst, master, f"{layout.area(inst):.4f}", group, split, start, end, slack, ends])
    write("hold_buffers.tsv", ["buffer", "master", "area_um2", "group", "clock_branch", "start", "end",
                               "hold_ps", "endpoints"], records)
    return groups


# scan hops: each SI pin back through its buffers to the flop before it
def scan_hops(layout, classifier, write):
    hops = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    records = []
    for inst, (master, *_) in layout.components.items():
        if not FLOP.match(master) or (inst, "SI") not in layout.net_of:
            continue
        driver, passed = layout.source(inst, "SI")
        holds = [name for name in passed if HOLD.match(name)]
        if driver is None or classifier.kind(driver[0]) != "flop":
            split = "from a port"
        else:
            split = classifier.branch_split(driver[0], inst)
        start = layout.place(*driver) if driver else layout.place(inst)
        end = layout.place(inst, "SI")
        distance = abs(start[0] - end[0]) + abs(start[1] - end[1])
        entry = hops[split]
        entry[0] += 1
        entry[1] += len(holds)
        entry[2] += sum(layout.area(name) for name in holds)
        entry[3] += distance
        gate, leaf = layout.clock_branch(inst)
        records.append([inst, "/".join(driver) if driver else "none", split, len(holds), f"{distance:.1f}",
                        gate or "free", leaf or "none"])
    write("scan_hops.tsv", ["flop", "driver", "clock_branch", "hold_buffers", "distance_um", "gate", "leaf"],
          records)
    return hops, records


# a chain ordered by clock branch crosses a leaf once for each leaf it holds
def branch_order_estimate(records):
    leaves = {record[6] for record in records}
    gates = {record[5] for record in records}
    return len(leaves), len(gates)


# electrical repair buffers by the net they sit on
def electrical_classes(layout, classifier, write):
    groups = collections.defaultdict(lambda: [0, 0.0, 0])
    pins = collections.defaultdict(lambda: [0, 0.0, set(), []])
    records = []
    for inst, (master, *_) in sorted(layout.components.items()):
        if not ELECTRICAL.match(inst):
            continue
        driver, _ = layout.source(inst)
        loads, _ = layout.sinks(*driver) if driver else layout.sinks(inst)
        group = electrical_group(layout, classifier, driver, loads)
        partition_pins = [load for load in loads if classifier.kind(load[0]) == "partition"]
        if driver and classifier.kind(driver[0]) == "partition":
            partition_pins.append(driver)
        reach = bool(partition_pins)
        groups[group][0] += 1
        groups[group][1] += layout.area(inst)
        groups[group][2] += reach
        origin = layout.place(*driver) if driver else layout.place(inst)
        span = max((abs(origin[0] - layout.place(*load)[0]) + abs(origin[1] - layout.place(*load)[1])
                    for load in loads), default=0.0)
        if reach:
            label = ", ".join(sorted({family(pin) for _, pin in partition_pins}))
            entry = pins[label]
            entry[0] += 1
            entry[1] += layout.area(inst)
            entry[2].update(inst_name for inst_name, _ in partition_pins)
            entry[3].append(span)
        records.append([inst, master, f"{layout.area(inst):.4f}", group, int(reach),
                        "/".join(driver) if driver else "none", len(loads), f"{span:.1f}",
                        f"{layout.place(inst)[0]:.1f}", f"{layout.place(inst)[1]:.1f}"])
    write("electrical_buffers.tsv", ["buffer", "master", "area_um2", "group", "partition_pin", "source",
                                     "loads", "span_um", "x_um", "y_um"], records)
    return groups, pins


def electrical_group(layout, classifier, driver, loads):
    names = []
    if driver:
        names.append(driver[1] if classifier.kind(driver[0]) in ("port", "partition") else "")
    load_pins = {(classifier.kind(inst), pin) for inst, pin in loads}
    load_names = {pin for kind, pin in load_pins if kind in ("port", "partition")}
    families = {family(name) for name in names + sorted(load_names) if name}
    source = driver[0] if driver else ""
    if families & {"scan_in/scan_out"} or ("flop", "SI") in load_pins:
        return "scan chains"
    if families & {"scan_en/scan_mode"} or ("flop", "SE") in load_pins or ("gate", "SE") in load_pins:
        return "scan_en and scan_mode trees"
    if families & {"reset"} or re.search(r"reset|rst", source):
        return "reset"
    if families & {"verdict_*"}:
        return "verdict fan-out to the partitions"
    if families & {"desc_*", "desc_credit"}:
        return "descriptor merge"
    if families & {"apb_*"} or "u_apb" in source:
        return "APB"
    if any(classifier.kind(inst) == "partition" for inst, _ in loads) or \
            (driver and classifier.kind(driver[0]) == "partition"):
        return "other nets into or out of the partitions"
    if ("gate", "ENA") in load_pins:
        return "clock gate enables"
    return "other"


# endpoint hold slack per group, the flow's view against the routed and the flat one
def margin_groups(layout, classifier, level, starts, grt, final, flat, boundary, near, write):
    slack = {}
    for name, rows in (("grt", grt), ("final", final)):
        for row in rows:
            slack.setdefault(row["pin"], {})[name] = value(row["hold_ps"])
    for row in boundary:
        match = re.match(r"u_port\d+/(.*)", row["pin"])
        hold = value(row["hold_ps"])
        if match and hold is not None and level == "partition":
            entry = slack.setdefault(match.group(1), {})
            entry["flat"] = min(entry.get("flat", hold), hold)
    for row in flat:
        match = re.match(r"u_port\d+/(.*)", row["pin"])
        name = match.group(1) if match else row["pin"]
        if bool(match) == (level == "partition"):
            entry = slack.setdefault(name, {})
            hold = value(row["hold_ps"])
            if hold is not None:
                entry["flat"] = min(entry.get("flat", hold), hold)
    groups = collections.defaultdict(list)
    records = []
    for row in starts:
        end = row["end"]
        group, split = classifier.path(row["start"], end)
        if group == "register to register":
            group = "register to register, same branch" if split.startswith("same") else \
                "register to register, other branch"
        entry = slack.get(end, {})
        if entry.get("grt") is None or entry.get("final") is None:
            continue
        records.append([end, row["start"], group, fmt(entry.get("grt"), 2), fmt(entry.get("final"), 2),
                        fmt(entry.get("flat"), 2)])
        if entry["grt"] < near:
            groups[group].append(entry)
    write("endpoints.tsv", ["end", "start", "group", "grt_ps", "final_ps", "flat_ps"], records)
    return groups


# buffers that a smaller repair margin would leave out, by group: along each
# worst endpoint, the smallest delays go first while the endpoint's slack
# after global routing stays above the new margin
def margin_savings(layout, classifier, through, delays, margins):
    delay = {row["buffer"]: value(row.get("delay_ps")) for row in delays}
    worst = {}
    for row in through:
        hold = value(row["hold_ps"])
        if hold is not None and (row["buffer"] not in worst or hold < worst[row["buffer"]][0]):
            worst[row["buffer"]] = (hold, row["start"], row["end"])
    chains = collections.defaultdict(list)
    for buffer, (hold, start, end) in worst.items():
        group, split = classifier.path(start, end)
        if split:
            group = f"{group}, {'same branch' if split.startswith('same') else 'other branch'}"
        chains[(group, end)].append((delay.get(buffer) or 0.0, hold, layout.area(buffer)))
    saved = collections.defaultdict(lambda: [[0, 0.0] for _ in margins])
    for (group, _), buffers in chains.items():
        slack = min(hold for _, hold, _ in buffers)
        for index, margin in enumerate(margins):
            spent = 0.0
            for cell_delay, _, area in sorted(buffers):
                if slack - spent - cell_delay < margin:
                    break
                spent += cell_delay
                saved[group][index][0] += 1
                saved[group][index][1] += area
    return saved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--through", help="hold paths through each buffer, from the timer")
    parser.add_argument("--starts", help="worst hold path of each endpoint, routed")
    parser.add_argument("--grt-endpoints")
    parser.add_argument("--final-endpoints")
    parser.add_argument("--flat-endpoints")
    parser.add_argument("--flat-boundary", help="hold slack out through each partition output, flat")
    parser.add_argument("--near", type=float, default=40.0,
                        help="endpoints whose hold slack after global routing is under this many ps")
    parser.add_argument("--delays", help="hold buffer delays, if the through file lacks them")
    parser.add_argument("--margins", nargs="*", type=float, default=[20, 15, 12, 10, 8, 5],
                        help="smaller hold margins to price, in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    layout = Layout(args.def_file, read_lefs(args.lef))
    classifier = Classifier(layout)
    report = []

    def write(name, header, rows):
        with open(os.path.join(args.out, name), "w", newline="") as handle:
            out = csv.writer(handle, delimiter="\t", lineterminator="\n")
            out.writerow(header)
            out.writerows(rows)

    # hold buffers
    if args.through:
        groups = hold_classes(layout, classifier, read_tsv(args.through), write)
        rows = [[group, split or "-", count, f"{area:.2f}"] for (group, split), (count, area)
                in sorted(groups.items(), key=lambda item: -item[1][0])]
        rows.append(["total", "", sum(c for c, _ in groups.values()), f"{sum(a for _, a in groups.values()):.2f}"])
        report += ["Hold buffers by path", "", table(rows, ["group", "clock branch", "cells", "area_um2"]), ""]
        through = read_tsv(args.through)
        saved = margin_savings(layout, classifier, through, read_tsv(args.delays) if args.delays else through,
                               args.margins)
        rows = [[group] + [f"{count} ({area:.1f})" for count, area in entries]
                for group, entries in sorted(saved.items(), key=lambda item: -item[1][-1][0])]
        report += ["Hold buffers left out at a smaller margin, cells (um2)", "",
                   table(rows, ["group"] + [f"{margin:g} ps" for margin in args.margins]), ""]

    # scan chain hops
    hops, records = scan_hops(layout, classifier, write)
    if records:
        rows = [[split, count, holds, f"{area:.2f}", fmt(holds / count if count else 0, 2),
                 fmt(distance / count if count else 0)]
                for split, (count, holds, area, distance) in sorted(hops.items(), key=lambda item: -item[1][0])]
        report += ["Scan hops by clock branch", "",
                   table(rows, ["hop", "hops", "hold buffers", "area_um2", "buffers a hop", "mean um"]), ""]
        leaves, gates = branch_order_estimate(records)
        report += [f"scan flops sit on {leaves} leaf buffers under {gates} clock gates or the free tree", ""]

    # electrical repair buffers
    if args.level == "top":
        groups, pins = electrical_classes(layout, classifier, write)
        rows = [[group, count, f"{area:.2f}", reach] for group, (count, area, reach)
                in sorted(groups.items(), key=lambda item: -item[1][0])]
        rows.append(["total", sum(v[0] for v in groups.values()), f"{sum(v[1] for v in groups.values()):.2f}",
                     sum(v[2] for v in groups.values())])
        report += ["Slew, load and wire repair buffers by net", "",
                   table(rows, ["group", "cells", "area_um2", "on nets at a partition pin"]), ""]
        rows = [[label, count, f"{area:.2f}", len(parts), fmt(percentile(spans, 0.5)), fmt(max(spans))]
                for label, (count, area, parts, spans) in sorted(pins.items(), key=lambda item: -item[1][0])]
        report += ["Repair buffers on nets at a partition pin, by pin", "",
                   table(rows, ["partition pins", "cells", "area_um2", "partitions", "median span um",
                                "longest span um"]), ""]

    # hold slack, the flow's estimate against the routed layout and the tile
    if args.starts and args.grt_endpoints and args.final_endpoints:
        flat = read_tsv(args.flat_endpoints) if args.flat_endpoints else []
        boundary = read_tsv(args.flat_boundary) if args.flat_boundary else []
        groups = margin_groups(layout, classifier, args.level, read_tsv(args.starts), read_tsv(args.grt_endpoints),
                               read_tsv(args.final_endpoints), flat, boundary, args.near, write)
        rows = []
        for group, entries in sorted(groups.items(), key=lambda item: -len(item[1])):
            routed = [entry["final"] - entry["grt"] for entry in entries]
            tile = [entry["flat"] - entry["final"] for entry in entries if entry.get("flat") is not None]
            both = [entry["flat"] - entry["grt"] for entry in entries if entry.get("flat") is not None]
            rows.append([group, len(entries), fmt(min(e["grt"] for e in entries)),
                         fmt(min(e["final"] for e in entries)),
                         fmt(min((e["flat"] for e in entries if e.get("flat") is not None), default=None)),
                         fmt(min(routed)), fmt(percentile(routed, 0.01)), fmt(percentile(routed, 0.5)),
                         fmt(min(tile, default=None)), fmt(percentile(tile, 0.01)), fmt(percentile(tile, 0.5)),
                         fmt(min(both, default=None)), fmt(percentile(both, 0.01))])
        report += [f"Hold slack at FF by path group, endpoints under {args.near:g} ps after global routing", "",
                   table(rows, ["group", "ends", "grt", "routed", "flat",
                                "routed-grt worst", "p1", "p50", "flat-alone worst", "p1", "p50",
                                "flat-grt worst", "p1"]), ""]

    text = "\n".join(report)
    with open(os.path.join(args.out, "buffer_classes.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    try:
        main()
    except (LayoutError, OSError) as error:
        sys.exit(f"buffer_classes: {error}")
