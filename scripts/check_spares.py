#!/usr/bin/env python3
"""Holds a placed or routed DEF of ibw_port or ibw_top to its spare cells for metal-only changes."""

import argparse
import math
import re
import sys
from pathlib import Path

PREFIX = "spare_"
GROUP = re.compile(rf"^{PREFIX}g(\d+)_")
# every logic cell within this distance of a group's centre (um)
RADIUS = 30.0
# spare area as a share of the standard cell area of the level (percent)
SHARE = (1.0, 2.0)
# the kinds that every group holds, by master
KINDS = (
    ("inverter", re.compile(r"^(INV|CKINV)")),
    ("buffer", re.compile(r"^BUF")),
    ("nand", re.compile(r"^NAND")),
    ("nor", re.compile(r"^NOR")),
    ("aoi, oai or mux", re.compile(r"^(AOI|OAI|AO\d|OA\d|MUX)")),
    ("flop", re.compile(r"^(SDF|DFF)")),
    ("tie", re.compile(r"^TIE(LO|HI)")),
)
# rows filled by cells without function
NO_FUNCTION = ("TAPCELL", "FILLER", "DECAP")
# cells that pass a signal on unchanged or inverted, as the clock, scan enable
# and chain nets reach a spare flop through them
PASSING = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_PORT = "clk"
ENABLE_PORT = "scan_en"


class CheckError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in read(path).splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
    if not masters:
        raise CheckError("no cells in the LEF files")
    return masters


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip().startswith("-")]
    return int(match.group(1)), entries


def read_used(path):
    """Names of the spares that a metal-only change uses, the first field of each line."""
    names = []
    for line in read(path).splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            names.append(unescape(fields[0]))
    if not names:
        raise CheckError(f"{path}: no spare names")
    return names


def read_def(path):
    """Components with their master, status and place, ports, and each net's connections."""
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))
    design = {"components": {}, "pins": {}, "nets": {}, "net_of": {}}

    declared, entries = section(text, "COMPONENTS")
    for entry in entries:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    if len(design["components"]) != declared:
        raise CheckError(f"{path}: {len(design['components'])} components read, {declared} declared")

    _, entries = section(text, "PINS")
    for entry in entries:
        name = unescape(entry.split()[1])
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        design["pins"][name] = direction.group(1) if direction else "INOUT"

    # connections only; the wiring after the first '+' is left
    _, entries = section(text, "NETS")
    for entry in entries:
        name = unescape(entry.split()[1])
        head = entry.split("+", 1)[0]
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name] = connections
        for connection in connections:
            design["net_of"][connection] = name
    return design


class Checker:
    def __init__(self, design, masters, band=None, used=None):
        self.design = design
        self.masters = masters
        self.band = band
        self.used = used
        self.failures = []
        self.passes = []
        self.figures = {}
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise CheckError(f"no LEF for {component['master']} ({name})")

    def expect(self, condition, message):
        (self.passes if condition else self.failures).append(message)

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def box(self, inst):
        component = self.design["components"][inst]
        master = self.masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def centre(self, inst):
        x0, y0, x1, y1 = self.box(inst)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def area(self, inst):
        master = self.master(inst)
        return master["width"] * master["height"]

    def is_logic(self, inst):
        component = self.design["components"][inst]
        return (self.masters[component["master"]]["class"] == "CORE"
                and not component["master"].startswith(NO_FUNCTION) and component["x"] is not None)

    def in_band(self, inst):
        if self.band is None:
            return True
        _, y0, _, y1 = self.box(inst)
        return y0 >= self.band[0] - 0.001 and y1 <= self.band[1] + 0.001

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.design["pins"].get(pin) == "INPUT"
        return self.master(inst)["pins"].get(pin) == "OUTPUT"

    def driver(self, net):
        drivers = [connection for connection in self.design["nets"].get(net, []) if self.is_output(*connection)]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [connection for connection in self.design["nets"].get(net, []) if not self.is_output(*connection)]

    def source(self, inst, pin):
        """The first driver behind an input that does not pass its signal on, and the cells passed."""
        net = self.design["net_of"].get((inst, pin))
        passed = []
        for _ in range(64):
            if net is None:
                return None, passed
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, passed
            master = self.design["components"][driver[0]]["master"]
            if not PASSING.match(master):
                return driver, passed
            passed.append(driver[0])
            inputs = [name for name, direction in self.masters[master]["pins"].items() if direction == "INPUT"]
            net = self.design["net_of"].get((driver[0], inputs[0])) if len(inputs) == 1 else None
        return None, passed

    def sinks(self, net):
        """The loads past every buffer and inverter after a net."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                master = "" if inst == "PIN" else self.design["components"][inst]["master"]
                if PASSING.match(master):
                    pending += [self.design["net_of"][(inst, name)] for name, direction in self.masters[master]["pins"].items()
                                if direction == "OUTPUT" and (inst, name) in self.design["net_of"]]
                else:
                    found.append((inst, pin))
        return found

    def kind(self, master):
        return next((name for name, pattern in KINDS if pattern.match(master)), None)

    def check(self):
        components = self.design["components"]
        spares = sorted(name for name in components if name.startswith(PREFIX))
        self.expect(bool(spares), f"spare cells present ({len(spares)} found, prefix {PREFIX})")
        if not spares:
            return
        unnamed = [name for name in spares if not GROUP.match(name)]
        self.expect(not unnamed, f"every spare cell named {PREFIX}g<group>_ ({len(unnamed)} not, first {unnamed[:3]})")
        groups = {}
        for name in spares:
            match = GROUP.match(name)
            if match:
                groups.setdefault(int(match.group(1)), []).append(name)

        # the mix, in every group
        counts = {name: 0 for name, _ in KINDS}
        other = []
        incomplete = []
        for group, members in sorted(groups.items()):
            kinds = set()
            for inst in members:
                kind = self.kind(components[inst]["master"])
                if kind is None:
                    other.append(inst)
                    continue
                counts[kind] += 1
                kinds.add(kind)
            missing = [name for name, _ in KINDS if name not in kinds]
            if missing:
                incomplete.append(f"g{group} lacks {', '.join(missing)}")
        self.figures["groups"] = len(groups)
        self.figures["counts"] = counts
        self.expect(not other, f"every spare cell of a listed kind ({len(other)} others, first {other[:3]})")
        self.expect(not incomplete, f"every group holds {', '.join(name for name, _ in KINDS)} "
                                    f"({len(incomplete)} groups short, first {incomplete[:3]})")

        # placement: fixed, and inside the band at the top
        loose = [name for name in spares if components[name]["status"] != "FIXED"]
        self.expect(not loose, f"every spare cell placed and fixed ({len(loose)} not, first {loose[:3]})")
        placed = [name for name in spares if components[name]["x"] is not None]
        if self.band is not None:
            outside = [name for name in placed if not self.in_band(name)]
            self.expect(not outside, f"every spare cell in the spine strip {self.band[0]} to {self.band[1]} um, "
                                     f"none in the margin rows ({len(outside)} out, first {outside[:3]})")

        # area share of the level's standard cells (the strip's at the top)
        logic = [name for name in components if self.is_logic(name) and self.in_band(name)]
        logic_area = sum(self.area(name) for name in logic)
        spare_area = sum(self.area(name) for name in spares)
        share = 100.0 * spare_area / logic_area if logic_area else 0.0
        self.figures.update(spare_cells=len(spares), spare_area=spare_area, logic_area=logic_area, share=share)
        self.expect(SHARE[0] <= share <= SHARE[1],
                    f"spare area {spare_area:.2f} um2 is {share:.2f}% of {logic_area:.1f} um2 of standard cells, "
                    f"within {SHARE[0]:g}% to {SHARE[1]:g}%")

        # every logic cell near a group: its distance to the centre of the group's cells
        centres = []
        for group, members in sorted(groups.items()):
            points = [self.centre(name) for name in members if components[name]["x"] is not None]
            if points:
                centres.append((group, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
        farthest, far_cell, far_group = self.farthest(logic, centres)
        self.figures["farthest"] = (farthest, far_cell, far_group)
        where = "every strip cell" if self.band is not None else "every standard cell"
        self.expect(farthest <= RADIUS, f"{where} within {RADIUS:g} um of a spare group's centre "
                                        f"(farthest {farthest:.1f} um, {far_cell} from g{far_group})")

        if self.used is None:
            self.check_connections(spares)
            return

        unknown = sorted(set(self.used) - set(spares))
        self.expect(not unknown, f"every name on the used list a spare cell of the layout "
                                 f"({len(unknown)} not, first {unknown[:3]})")
        self.check_use(spares, groups)

        # what is left for later changes
        free = [name for name in spares if name not in self.used]
        free_counts = {name: 0 for name, _ in KINDS}
        for name in free:
            kind = self.kind(components[name]["master"])
            if kind is not None:
                free_counts[kind] += 1
        used_groups = {}
        for name in sorted(set(self.used) & set(spares)):
            kind = self.kind(components[name]["master"]) or "other"
            kinds = used_groups.setdefault(int(GROUP.match(name).group(1)), {})
            kinds[kind] = kinds.get(kind, 0) + 1
        free_groups = {int(GROUP.match(name).group(1)) for name in free
                       if GROUP.match(name) and self.kind(components[name]["master"]) != "tie"}
        self.figures["free"] = free_counts
        self.figures["used"] = used_groups
        self.figures["free_farthest"] = self.farthest(logic, [centre for centre in centres if centre[0] in free_groups])

    def farthest(self, logic, centres):
        """The logic cell farthest from the nearest of the centres, with its distance and group."""
        if not centres:
            return math.inf, None, None
        farthest, far_cell, far_group = 0.0, None, None
        for name in logic:
            if name.startswith(PREFIX):
                continue
            x, y = self.centre(name)
            distance, group = min((math.hypot(x - gx, y - gy), group) for group, gx, gy in centres)
            if distance > farthest:
                farthest, far_cell, far_group = distance, name, group
        return farthest, far_cell, far_group

    def check_flop_pins(self, inst, pin, unclocked, chained):
        """The clock and scan pins of a spare flop, used or free. True for such a pin."""
        if pin == "CLK":
            driver, _ = self.source(inst, pin)
            if driver != ("PIN", CLOCK_PORT):
                unclocked.append(f"{inst} from {driver and '/'.join(driver)}")
            return True
        if pin == "SE":
            driver, _ = self.source(inst, pin)
            if driver != ("PIN", ENABLE_PORT):
                chained.append(f"{inst}/SE from {driver and '/'.join(driver)}")
            return True
        if pin == "SI":
            driver, _ = self.source(inst, pin)
            if driver is None or not (driver[0] == "PIN" and driver[1].startswith("scan_in")
                                      or driver[0] != "PIN" and driver[1] == "QN"):
                chained.append(f"{inst}/SI from {driver and '/'.join(driver)}")
            return True
        return False

    def flop_readers(self, net):
        return [load for load in self.sinks(net) if not (load[1] == "SI" or load[0] == "PIN"
                                                         and load[1].startswith("scan_out"))] if net else []

    def check_connections(self, spares):
        components = self.design["components"]
        # inputs tied, outputs open; a flop is clocked from clk, takes the scan
        # enable and sits on a chain, and only the chain reads its output
        untied, unclocked, chained, connected, wide_ties = [], [], [], [], []
        for inst in spares:
            master = components[inst]["master"]
            kind = self.kind(master)
            for pin, direction in self.master(inst)["pins"].items():
                net = self.design["net_of"].get((inst, pin))
                if direction == "OUTPUT":
                    if kind == "tie":
                        strangers = [load for load in self.loads(net) if not load[0].startswith(PREFIX)] if net else []
                        if strangers:
                            wide_ties.append(f"{inst} drives {strangers[0][0]}/{strangers[0][1]}")
                    elif kind == "flop":
                        readers = self.flop_readers(net)
                        if readers:
                            connected.append(f"{inst}/{pin} drives {readers[0][0]}/{readers[0][1]}")
                    elif net is not None and len(self.design["nets"][net]) > 1:
                        other_end = next(connection for connection in self.design["nets"][net] if connection != (inst, pin))
                        connected.append(f"{inst}/{pin} on {net} with {other_end[0]}/{other_end[1]}")
                    continue
                if kind == "flop" and self.check_flop_pins(inst, pin, unclocked, chained):
                    continue
                driver = self.driver(net) if net else None
                tie = driver is not None and driver[0] != "PIN" and \
                    self.kind(components[driver[0]]["master"]) == "tie"
                if not tie:
                    untied.append(f"{inst}/{pin} {'from ' + '/'.join(driver) if driver else 'open' if net is None else 'undriven'}")
        self.expect(not untied, f"every spare input tied to a tie cell ({len(untied)} not, first {untied[:3]})")
        self.expect(not connected, f"every spare output open, flops read by the scan chain alone "
                                   f"({len(connected)} connected, first {connected[:3]})")
        self.expect(not wide_ties, f"spare tie cells drive spare inputs alone ({len(wide_ties)} others, first {wide_ties[:3]})")
        self.expect(not unclocked, f"every spare flop clocked from the {CLOCK_PORT} port through its tree, no gate "
                                   f"({len(unclocked)} not, first {unclocked[:3]})")
        self.expect(not chained, f"every spare flop on the scan enable and on a chain ({len(chained)} not, first {chained[:3]})")

    def check_use(self, spares, groups):
        # a spare is in use when an input other than a flop's clock and scan
        # pins leaves its group's tie net, or when its output alone drives a
        # load. An output on a net that another cell drives is a short, which
        # on an unlisted spare with tied inputs is the fault of a free spare
        components = self.design["components"]
        tie_nets = {}
        for group, members in groups.items():
            for inst in members:
                if self.kind(components[inst]["master"]) == "tie":
                    tie_nets.setdefault(group, set()).update(
                        self.design["net_of"][(inst, pin)] for pin, direction in self.master(inst)["pins"].items()
                        if direction == "OUTPUT" and (inst, pin) in self.design["net_of"])
        used = set(self.used)
        untied, unclocked, chained, connected, wide_ties, unlisted, idle = [], [], [], [], [], [], []
        for inst in spares:
            kind = self.kind(components[inst]["master"])
            match = GROUP.match(inst)
            own_ties = tie_nets.get(int(match.group(1)), set()) if match else set()
            signals, shorts, taking = [], [], False
            for pin, direction in self.master(inst)["pins"].items():
                net = self.design["net_of"].get((inst, pin))
                if direction == "OUTPUT":
                    if net is None:
                        continue
                    if kind == "tie":
                        strangers = [load for load in self.loads(net) if not load[0].startswith(PREFIX)]
                        if strangers:
                            (signals if inst in used else wide_ties).append(
                                f"{inst} drives {strangers[0][0]}/{strangers[0][1]}")
                        continue
                    others = [connection for connection in self.design["nets"][net] if connection != (inst, pin)]
                    drivers = [connection for connection in others if self.is_output(*connection)]
                    readers = self.flop_readers(net) if kind == "flop" else others
                    if drivers:
                        shorts.append(f"{inst}/{pin} on {net} with {drivers[0][0]}/{drivers[0][1]}")
                    elif readers:
                        signals.append(f"{inst}/{pin} drives {readers[0][0]}/{readers[0][1]}")
                    continue
                if kind == "flop" and self.check_flop_pins(inst, pin, unclocked, chained):
                    continue
                driver = self.driver(net) if net else None
                if driver is None:
                    untied.append(f"{inst}/{pin} {'open' if net is None else 'undriven'}")
                elif net not in own_ties:
                    signals.append(f"{inst}/{pin} from {'/'.join(driver)}")
                    taking = True
            if inst in used:
                connected += shorts
                if not signals or kind == "flop" and not taking:
                    idle.append(inst)
            elif signals:
                unlisted.append(signals[0])
            else:
                connected += shorts
        self.expect(not unlisted, f"every spare in use on the used list ({len(unlisted)} not listed, first {unlisted[:3]})")
        self.expect(not idle, f"every listed spare in use, a flop's D off the tie net ({len(idle)} idle, first {idle[:3]})")
        self.expect(not untied, f"every spare input driven ({len(untied)} open or undriven, first {untied[:3]})")
        self.expect(not connected, f"every free spare output open, flops read by the scan chain alone, and no used "
                                   f"spare output on a driven net ({len(connected)} connected, first {connected[:3]})")
        self.expect(not wide_ties, f"free spare tie cells drive spare inputs alone ({len(wide_ties)} others, first {wide_ties[:3]})")
        self.expect(not unclocked, f"every spare flop clocked from the {CLOCK_PORT} port through its tree, no gate "
                                   f"({len(unclocked)} not, first {unclocked[:3]})")
        self.expect(not chained, f"every spare flop on the scan enable and on a chain ({len(chained)} not, first {chained[:3]})")


def spare_list(design):
    """Name, master, place (um) and orientation of every spare cell."""
    rows = []
    for name, component in sorted(design["components"].items()):
        match = GROUP.match(name)
        if match:
            rows.append((name, component["master"], component["x"], component["y"], component["orient"], int(match.group(1))))
    return rows


def write_spare_list(handle, rows, used=None):
    """The spare cells one a line; with a used list, a last column tells used from free."""
    handle.write("# name\tcell\tx_um\ty_um\torient\tgroup" + ("\tuse" if used is not None else "") + "\n")
    for name, master, x, y, orient, group in rows:
        use = "" if used is None else "\tused" if name in used else "\tfree"
        handle.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{group}{use}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=["partition", "top"], default="partition")
    parser.add_argument("--settings", nargs="*", default=[], help="the top's flow settings, for SPINE_STRIP")
    parser.add_argument("--list", help="write the spare cells, with their places, to this file")
    parser.add_argument("--used", help="the spares that a metal-only change uses, one name a line")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        band = None
        if args.level == "top":
            settings = read_settings(args.settings)
            if "SPINE_STRIP" not in settings:
                raise CheckError("setting SPINE_STRIP is missing")
            band = [float(value) for value in settings["SPINE_STRIP"].split()]
        used = read_used(args.used) if args.used else None
        checker = Checker(design, masters, band, used)
        checker.check()
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    figures = checker.figures
    if "counts" in figures:
        print(f"spare cells: {figures['spare_cells']} in {figures['groups']} groups, "
              + ", ".join(f"{kind} {count}" for kind, count in figures["counts"].items()))
    if "share" in figures:
        farthest = figures["farthest"]
        print(f"spare area {figures['spare_area']:.2f} um2, {figures['share']:.2f}% of {figures['logic_area']:.1f} um2; "
              f"farthest cell {farthest[0]:.1f} um from a group ({farthest[1]})")
    if "free" in figures:
        farthest, far_cell, far_group = figures["free_farthest"]
        where = (f"farthest cell {farthest:.1f} um from a group with free spares ({far_cell}, g{far_group})"
                 if far_cell else "no group with free spares")
        print(f"free spare cells: {sum(figures['free'].values())}, "
              + ", ".join(f"{kind} {count}" for kind, count in figures["free"].items()) + f"; {where}")
        print(f"used spare cells: {sum(sum(kinds.values()) for kinds in figures['used'].values())} "
              f"in {len(figures['used'])} group{'' if len(figures['used']) == 1 else 's'}" + "".join(
                  f"; g{group} " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
                  for group, kinds in sorted(figures["used"].items())))
    if args.list:
        with open(args.list, "w") as handle:
            write_spare_list(handle, spare_list(design), used)
    if args.verbose:
        for message in checker.passes:
            print(f"ok   {message}")
    for message in checker.failures:
        print(f"FAIL {message}")
    print(f"{len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
