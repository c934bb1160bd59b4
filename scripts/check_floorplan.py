#!/usr/bin/env python3
"""Holds a placed ibw_port or ibw_top DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

PAGE_MACRO = "fakeram_256x64"
CHAIN_MACRO = "fakeregfile_128x64"
LOG_MACRO = "fakeregfile_64x64"
SOUTH_PORTS = re.compile(r"^(seg|drain)_")
CHAINS = 4
UTILIZATION_TARGET = 0.54
# repair, port buffers and the scan enable tree may add this much by placement
UTILIZATION_GROWTH = 0.06
TOP_LAYER = "M5"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_ENABLE_FANOUT = 32
# spare cells for metal-only changes; their flops are scan flops on the
# chains like any other, with no exemption by name
SPARE_PREFIX = "spare_"

# top level: two rows of four partitions around the spine strip, routed to M7
PARTITIONS = 8
TOP_FIRST_CHAIN = 32
TOP_ROUTING_LAYER = "M7"
OUTLINE_RATIO = 2.2
OUTLINE_TOLERANCE = 0.05
MAX_CHANNEL = 12.0
GRID_X = 0.432
GRID_Y = 0.54
PARTITION_PIN_LAYER = "M5"
SIDE_PIN_LAYER = "M4"
ROW_HEIGHT = 0.27
MARGIN_FILL = ("TAPCELL", "FILLER", "DECAP")
PORT_PATH_CELLS = ("BUF", "HB")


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
            shapes = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
                    shapes[pin.group(1)] = (rect.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
                "shapes": shapes,
                "layers": set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)),
            }
    if not masters:
        raise CheckError("no cells in the LEF files")
    return masters


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    components = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if not placed:
            raise CheckError(f"component {match.group(1)} is not placed")
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "x": int(placed.group(2)) / scale,
            "y": int(placed.group(3)) / scale,
            "orient": placed.group(4),
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS"):
        name = unescape(entry.split()[1])
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        pins[name] = {
            "direction": direction.group(1) if direction else "INOUT",
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for entry in section(text, "NETS"):
        name = unescape(entry.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    design["nets"] = nets

    design["rows"] = [int(y) / scale for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s", text, re.M)]

    special_layers = set()
    for entry in section(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", entry))
    design["special_layers"] = special_layers
    return design


def indexes(name):
    return [int(number) for number in re.findall(r"\d+", name)]


class Checker:
    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.failures = []
        self.passes = []
        self.chains = list(range(CHAINS))
        self.top_layer = TOP_LAYER

    def expect(self, condition, message):
        (self.passes if condition else self.failures).append(message)

    def number(self, key):
        if key not in self.settings:
            raise CheckError(f"setting {key} is missing")
        try:
            return [float(value) for value in self.settings[key].split()]
        except ValueError:
            raise CheckError(f"setting {key} = {self.settings[key]} is not numeric")

    def box(self, name):
        component = self.design["components"][name]
        master = self.masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def macros(self, master):
        return sorted(name for name, component in self.design["components"].items() if component["master"] == master)

    def check_outline(self):
        die = self.number("DIE_AREA")
        core = self.number("CORE_AREA")
        self.expect(all(abs(a - b) < 0.002 for a, b in zip(die, self.design["die"])),
                    f"die {self.design['die']} is the settings' {die}")
        self.core = core
        target = self.number("FLOORPLAN_UTILIZATION")[0]
        self.expect(abs(target - UTILIZATION_TARGET) < 1e-6, f"floorplan utilization target {target} is {UTILIZATION_TARGET}")

        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"])
            if master is None:
                raise CheckError(f"no LEF for {component['master']}")
            if master["class"] in ("CORE", "BLOCK") and not component["master"].startswith(("FILLER", "DECAP")):
                used += master["width"] * master["height"]
        utilization = used / core_area
        self.expect(utilization <= UTILIZATION_TARGET + UTILIZATION_GROWTH,
                    f"placed utilization {100 * utilization:.1f}% at most {100 * (UTILIZATION_TARGET + UTILIZATION_GROWTH):.0f}%")

    def check_macros(self):
        pages = self.macros(PAGE_MACRO)
        chains = self.macros(CHAIN_MACRO)
        logs = self.macros(LOG_MACRO)
        self.expect(len(pages) == 8 and len(chains) == 1 and len(logs) == 1,
                    f"{len(pages)} page macros, {len(chains)} chain and {len(logs)} log register files")
        if len(pages) != 8 or not chains or not logs:
            return
        core = self.core

        numbers = [indexes(name) for name in pages]
        positions = range(len(numbers[0]))
        bank_position = next((p for p in positions if len({n[p] for n in numbers}) == 2), None)
        slice_position = next((p for p in positions if len({n[p] for n in numbers}) == 4), None)
        if bank_position is None or slice_position is None:
            raise CheckError(f"no bank and slice index in the page macro names, such as {pages[0]}")
        first_bank = min(n[bank_position] for n in numbers)

        channel = self.number("PAGE_CHANNEL_WIDTH")[0]
        boxes = {}
        for name, number in zip(pages, numbers):
            orient = self.design["components"][name]["orient"]
            bank = number[bank_position] - first_bank
            wanted = "FN" if bank == 0 else "N"
            self.expect(orient == wanted, f"{name}: bank {bank} macro is {orient}, wanted {wanted}")
            boxes[(bank, number[slice_position])] = (*self.box(name), name)
        for slice_index in sorted({key[1] for key in boxes}):
            west, east = boxes[(0, slice_index)], boxes[(1, slice_index)]
            gap = east[0] - west[2]
            self.expect(abs(gap - channel) < 0.05 and abs(west[1] - east[1]) < 0.001,
                        f"slice {slice_index}: pins face across a {gap:.2f} um channel, wanted {channel}")
        rows = sorted({round(box[1], 3) for box in boxes.values()})
        self.expect(len(rows) == 2, f"page macros stand in {len(rows)} rows, wanted 2")
        lowest = min(box[1] for box in boxes.values())
        self.expect(lowest - core[1] >= 14.0, f"datapath band of {lowest - core[1]:.1f} um along the port edge")
        for box in boxes.values():
            edge_gap = min(abs(box[0] - core[0]), abs(core[2] - box[2]))
            self.expect(edge_gap < 0.01 or edge_gap >= 14.0, f"{box[4]} is flush with the core's side or 14 um off it")

        for name, wanted in ((chains[0], "FN"), (logs[0], "N")):
            orient = self.design["components"][name]["orient"]
            box = self.box(name)
            self.expect(orient == wanted, f"{name} is {orient}, wanted {wanted}")
            self.expect(core[3] - box[3] < 0.05, f"{name} stands against the spine edge ({core[3] - box[3]:.3f} um off)")

        # keep-outs: no cell inside a macro's halo
        halo = self.number("MACRO_ROWS_HALO_X")[0]
        macro_boxes = [self.box(name) for name in pages + chains + logs]
        intruders = []
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if master["class"] != "CORE":
                continue
            x0, y0, x1, y1 = self.box(name)
            for mx0, my0, mx1, my1 in macro_boxes:
                if x0 < mx1 + halo - 0.001 and x1 > mx0 - halo + 0.001 and y0 < my1 + halo - 0.001 and y1 > my0 - halo + 0.001:
                    intruders.append(name)
                    break
        self.expect(not intruders, f"no cell within {halo} um of a macro ({len(intruders)} found, first {intruders[:3]})")

    def check_pins(self):
        die = self.design["die"]
        centre = (die[0] + die[2]) / 2
        wrong = []
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                self.expect(pin["layer"] == TOP_LAYER, f"supply pin {name} on {pin['layer']}, wanted {TOP_LAYER}")
                continue
            if pin["x"] is None or pin["layer"] is None:
                wrong.append(f"{name} unplaced")
                continue
            if pin["layer"] != TOP_LAYER:
                wrong.append(f"{name} on {pin['layer']}")
            south = SOUTH_PORTS.match(name) is not None
            edge_y = die[1] if south else die[3]
            if abs(pin["y"] - edge_y) > 1.0:
                wrong.append(f"{name} off the {'port' if south else 'spine'} edge")
        self.expect(not wrong, f"every signal pin on its edge and on {TOP_LAYER} ({len(wrong)} wrong, first {wrong[:3]})")
        clock = self.design["pins"].get("clk")
        self.expect(clock is not None and clock["x"] is not None and abs(clock["x"] - centre) <= 1.0,
                    f"clk at the middle of the spine edge (x {clock and clock['x']}, middle {centre:.2f})")

    def check_layers(self):
        top = self.settings.get("MAX_ROUTING_LAYER")
        self.expect(top == self.top_layer, f"MAX_ROUTING_LAYER {top}, wanted {self.top_layer}")
        above = {layer for layer in self.design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(self.top_layer)}
        self.expect(not above, f"no supply wire above {self.top_layer} ({sorted(above)})")
        self.expect(self.top_layer in self.design["special_layers"], f"supply straps on {self.top_layer}")

    def driver_and_loads(self, net):
        driver = None
        loads = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                port = self.design["pins"].get(pin)
                if port is not None and port["direction"] == "INPUT":
                    driver = (inst, pin)
                else:
                    loads.append((inst, pin))
                continue
            master = self.masters.get(self.design["components"].get(inst, {}).get("master"))
            if master is None:
                raise CheckError(f"net {net}: no cell {inst}")
            if master["pins"].get(pin) == "OUTPUT":
                driver = (inst, pin)
            else:
                loads.append((inst, pin))
        return driver, loads

    def net_of(self):
        if not hasattr(self, "_net_of"):
            self._net_of = {}
            for net, connections in self.design["nets"].items():
                for connection in connections:
                    self._net_of[connection] = net
        return self._net_of

    def through_buffers(self, net):
        # the nets reached from one net through buffers, with their loads
        reached = []
        pending = [net]
        while pending:
            current = pending.pop()
            _, loads = self.driver_and_loads(current)
            for inst, pin in loads:
                master = self.design["components"].get(inst, {}).get("master", "")
                if master.startswith("BUF") and pin == "A":
                    output = self.net_of().get((inst, "Y"))
                    if output:
                        pending.append(output)
                else:
                    reached.append((inst, pin))
        return reached

    def clock_port(self, inst):
        net = self.net_of().get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in self.design["nets"][net] if owner == "PIN"]
            if ports:
                return ports[0]
            driver, _ = self.driver_and_loads(net)
            if driver is None:
                return None
            owner = driver[0]
            net = self.net_of().get((owner, "CLK")) or self.net_of().get((owner, "A"))
        return None

    def check_scan(self):
        flops = {name for name, component in self.design["components"].items() if component["master"].startswith("SDFH")}
        plain = [name for name, component in self.design["components"].items()
                 if re.match(r"^(DFF|DHL|DLL)", component["master"])]
        self.expect(not plain, f"every flop is a scan flop ({len(plain)} plain, first {plain[:3]})")
        seen = set()
        chains = []
        for index in self.chains:
            start = f"scan_in[{index}]"
            if start not in self.design["pins"] or f"scan_out[{index}]" not in self.design["pins"]:
                self.failures.append(f"chain {index}: no scan_in or scan_out port")
                continue
            chain = []
            net = self.design["pins"][start]["net"]
            ended = False
            while net is not None and len(chain) <= len(flops):
                loads = self.through_buffers(net)
                scan_loads = [inst for inst, pin in loads if pin == "SI"]
                if any(inst == "PIN" and pin == f"scan_out[{index}]" for inst, pin in loads):
                    ended = True
                    break
                if len(scan_loads) != 1:
                    break
                chain.append(scan_loads[0])
                net = self.net_of().get((scan_loads[0], "QN"))
            self.expect(ended, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({len(chain)} flops)")
            chains.append(chain)
            seen.update(chain)
        unchained = sorted(flops - seen)
        self.expect(seen == flops and sum(len(chain) for chain in chains) == len(flops),
                    f"every scan flop on exactly one chain ({len(seen)} of {len(flops)}, off the chains "
                    f"{unchained[:3]})")
        spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
        self.expect(spares <= seen, f"every spare flop on a chain, as any other flop ({len(spares & seen)} of {len(spares)})")
        for index, chain in enumerate(chains):
            if not chain:
                continue
            domains = {self.clock_port(inst) for inst in chain}
            self.expect(len(domains) == 1 and None not in domains, f"chain {index} in one clock domain ({sorted(map(str, domains))})")
            last = chain[-1]
            self.expect(not re.search(r"sync.*first", last), f"chain {index} does not end on a synchronizer's first stage ({last})")
            for position, inst in enumerate(chain):
                if re.search(r"sync.*first", inst):
                    following = chain[position + 1] if position + 1 < len(chain) else None
                    self.expect(following == inst.replace("first", "second"),
                                f"{inst} is followed by its second stage on chain {index}")

        widest = 0
        for net, connections in self.design["nets"].items():
            if any(pin == "SE" for _, pin in connections):
                widest = max(widest, sum(1 for _, pin in connections if pin == "SE"))
        self.expect(0 < widest <= SCAN_ENABLE_FANOUT, f"scan enable through a buffer tree (widest leaf {widest} flops)")


class TopChecker(Checker):
    """Holds a placed ibw_top to its outline, partition grid, pin sides and layers."""

    def __init__(self, design, masters, settings):
        super().__init__(design, masters, settings)
        self.chains = list(range(TOP_FIRST_CHAIN, TOP_FIRST_CHAIN + CHAINS))
        self.top_layer = TOP_ROUTING_LAYER

    def check_outline(self):
        die = self.number("DIE_AREA")
        self.expect(all(abs(a - b) < 0.002 for a, b in zip(die, self.design["die"])),
                    f"die {self.design['die']} is the settings' {die}")
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        self.expect(abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE,
                    f"outline {width:.3f} x {height:.3f} um, ratio {ratio:.3f} within {OUTLINE_TOLERANCE} of {OUTLINE_RATIO}")

        # core a whole number of rows inside the die on every side, short of
        # the partitions, with rows in the south and north margins
        core = self.number("CORE_AREA")
        insets = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
        rows = insets[0] / ROW_HEIGHT
        origin_y = self.number("PARTITION_ORIGIN")[1]
        self.expect(max(insets) - min(insets) < 0.001 and rows > 0.5 and abs(rows - round(rows)) < 1e-3 and insets[0] < origin_y,
                    f"core {[round(inset, 3) for inset in insets]} um inside the die, whole rows of {ROW_HEIGHT} short of the partitions")
        south = sum(1 for y in self.design["rows"] if y + ROW_HEIGHT <= die[1] + origin_y + 0.001)
        north = sum(1 for y in self.design["rows"] if y >= die[3] - origin_y - 0.001)
        self.expect(south > 0 and north > 0, f"rows in the south ({south}) and north ({north}) margins")

    def port_path(self, net):
        # the buffers and delay cells between a port and its partition pin,
        # and the partition pins reached through them
        cells = set()
        targets = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, terminal in self.design["nets"].get(current, []):
                if re.match(r"^u_port\d+$", inst):
                    targets.append((inst, terminal))
                if inst == "PIN" or not self.design["components"].get(inst, {}).get("master", "").startswith(PORT_PATH_CELLS):
                    continue
                cells.add(inst)
                for other in ("A", "Y"):
                    if other != terminal and (inst, other) in self.net_of():
                        pending.append(self.net_of()[(inst, other)])
        return cells, targets

    def port_path_cells(self):
        found = {}
        for name, pin in self.design["pins"].items():
            port = re.match(r"^(?:seg|drain)(\d+)_", name)
            if port and pin["net"] is not None:
                side = "north" if int(port.group(1)) >= PARTITIONS // 2 else "south"
                found.update((inst, side) for inst in self.port_path(pin["net"])[0])
        return found

    def partitions(self):
        found = {}
        for name, component in self.design["components"].items():
            match = re.match(r"^u_port(\d+)$", name)
            if match and self.masters.get(component["master"], {}).get("class") == "BLOCK":
                found[int(match.group(1))] = name
        if sorted(found) != list(range(PARTITIONS)):
            raise CheckError(f"partitions {sorted(found)}, wanted u_port0 to u_port{PARTITIONS - 1}")
        return found

    def check_partitions(self):
        die = self.design["die"]
        origin_x, origin_y = self.number("PARTITION_ORIGIN")
        strip = self.number("SPINE_STRIP")
        boxes = {}
        for port, name in self.partitions().items():
            component = self.design["components"][name]
            north = port >= PARTITIONS // 2
            wanted = "FS" if north else "N"
            self.expect(component["orient"] == wanted, f"{name} is {component['orient']}, wanted {wanted} (MX in the north row)")
            boxes[port] = self.box(name)
            x0, y0, x1, y1 = boxes[port]
            on_grid = abs(x0 / GRID_X - round(x0 / GRID_X)) < 1e-3 and abs(y0 / GRID_Y - round(y0 / GRID_Y)) < 1e-3
            self.expect(on_grid, f"{name} at ({x0:.3f}, {y0:.3f}) on the {GRID_X} x {GRID_Y} um grid")
            edge_gap = die[3] - y1 if north else y0 - die[1]
            self.expect(abs(edge_gap - origin_y) < 0.001, f"{name} {edge_gap:.3f} um from its die edge, wanted {origin_y}")

        columns = PARTITIONS // 2
        for row in (range(columns), range(columns, PARTITIONS)):
            ports = list(row)
            lefts = [boxes[port][0] for port in ports]
            self.expect(lefts == sorted(lefts), f"ports {ports[0]} to {ports[-1]} west to east")
            self.expect(abs(lefts[0] - die[0] - origin_x) < 0.001 and abs(die[2] - boxes[ports[-1]][2] - origin_x) < 0.001,
                        f"row of ports {ports[0]} to {ports[-1]} {origin_x} um from the west and east edges")
            for west, east in zip(ports, ports[1:]):
                gap = boxes[east][0] - boxes[west][2]
                self.expect(0 < gap <= MAX_CHANNEL, f"channel of {gap:.3f} um between ports {west} and {east}, at most {MAX_CHANNEL}")
        for south in range(columns):
            north = south + columns
            self.expect(abs(boxes[south][0] - boxes[north][0]) < 0.001, f"ports {south} and {north} in one column")
            self.expect(abs(boxes[south][3] - strip[0]) < 0.001 and abs(boxes[north][1] - strip[1]) < 0.001,
                        f"spine strip {strip[0]} to {strip[1]} um between ports {south} and {north}")

        # spine cells in the strip, clear of the partitions; the margin rows
        # hold only the port buffers, their hold cells, taps and fill
        halo = self.number("MACRO_ROWS_HALO_Y")[0]
        south_edge = die[1] + origin_y - halo
        north_edge = die[3] - origin_y + halo
        port_cells = self.port_path_cells()
        outside = []
        stray = []
        spares = []
        margin_cells = 0
        for name, component in self.design["components"].items():
            if self.masters[component["master"]]["class"] != "CORE":
                continue
            x0, y0, x1, y1 = self.box(name)
            if y0 >= strip[0] + halo - 0.001 and y1 <= strip[1] - halo + 0.001:
                continue
            side = "south" if y1 <= south_edge + 0.001 else "north" if y0 >= north_edge - 0.001 else None
            if side is None:
                outside.append(name)
            elif component["master"].startswith(MARGIN_FILL) or port_cells.get(name) == side:
                margin_cells += 1
            else:
                stray.append(name)
                if name.startswith(SPARE_PREFIX):
                    spares.append(name)
        self.expect(not outside, f"every cell in the spine strip or a margin, {halo} um clear of the partitions "
                                 f"({len(outside)} out, first {outside[:3]})")
        self.expect(not stray, f"margin rows hold only port buffers, hold cells, taps and fill ({margin_cells} there, "
                               f"{len(stray)} others, first {stray[:3]})")
        self.expect(not spares, f"no spare cell in the margin rows ({len(spares)} there, first {spares[:3]})")

    def check_pins(self):
        die = self.design["die"]
        strip = self.number("SPINE_STRIP")
        origin_x, origin_y = self.number("PARTITION_ORIGIN")
        wrong = []
        counts = {"partition": 0, "east": 0, "west": 0}
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layer"] != self.top_layer:
                    wrong.append(f"supply {name} on {pin['layer']}")
                continue
            if pin["x"] is None or pin["layer"] is None:
                wrong.append(f"{name} unplaced")
                continue
            port = re.match(r"^(?:seg|drain)(\d+)_", name)
            if port:
                counts["partition"] += 1
                number = int(port.group(1))
                edge_y = die[3] if number >= PARTITIONS // 2 else die[1]
                if abs(pin["y"] - edge_y) > 1.0 or pin["layer"] != PARTITION_PIN_LAYER:
                    wrong.append(f"{name} off its edge or not on {PARTITION_PIN_LAYER}")
                    continue
                targets = self.port_path(pin["net"])[1] if pin["net"] else []
                target = targets[0] if len(targets) == 1 else None
                if target is None or target[0] != f"u_port{number}":
                    wrong.append(f"{name} does not reach u_port{number}")
                    continue
                component = self.design["components"][target[0]]
                shape = self.masters[component["master"]]["shapes"].get(target[1])
                if shape is None or abs(component["x"] + shape[1] - pin["x"]) > 0.001:
                    wrong.append(f"{name} not over {target[0]}/{target[1]}")
                continue
            if name == "clk":
                if not (pin["x"] <= die[0] + origin_x and pin["y"] <= die[1] + origin_y):
                    wrong.append(f"clk at ({pin['x']}, {pin['y']}) outside the southwest corner")
                continue
            side = "east" if re.match(r"^(verdict|desc)_", name) else "west"
            edge_x = die[2] if side == "east" else die[0]
            counts[side] += 1
            if abs(pin["x"] - edge_x) > 1.0 or not strip[0] <= pin["y"] <= strip[1] or pin["layer"] != SIDE_PIN_LAYER:
                wrong.append(f"{name} off the {side} edge beside the spine strip or not on {SIDE_PIN_LAYER}")
        self.expect(not wrong, f"every pin on its side and layer ({counts}, {len(wrong)} wrong, first {wrong[:3]})")

    def check_layers(self):
        super().check_layers()
        for master in {component["master"] for component in self.design["components"].values()}:
            if self.masters[master]["class"] != "BLOCK":
                continue
            used = {layer for layer in self.masters[master]["layers"] if layer in LAYERS}
            above = sorted(layer for layer in used if LAYERS.index(layer) > LAYERS.index(TOP_LAYER))
            self.expect(not above, f"{master} uses no layer above {TOP_LAYER} ({above})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--level", choices=["partition", "top"], default="partition")
    args = parser.parse_args()

    try:
        settings = read_settings([args.config, args.floorplan])
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        if args.level == "top":
            checker = TopChecker(design, masters, settings)
            checker.check_outline()
            checker.check_partitions()
        else:
            checker = Checker(design, masters, settings)
            checker.check_outline()
            checker.check_macros()
        checker.check_pins()
        checker.check_layers()
        checker.check_scan()
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    if args.verbose:
        for message in checker.passes:
            print(f"ok   {message}")
    for message in checker.failures:
        print(f"FAIL {message}")
    print(f"{len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
