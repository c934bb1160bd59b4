#!/usr/bin/env python3
"""Port delays that the partition really sees in the flat tile.

At a partition pin the flat tile and the partition timed alone time the same
inner paths, so the gap between their slacks is the gap between the budget
and the real delay outside: for setup the real delay is the budget plus the
partition's slack minus the flat slack, for hold the budget plus the flat
slack minus the partition's slack. The worst pin of every group decides.
"""
import argparse
import math
import re
import sys

# the partition's functional budgets in ps, as constraints/ibw_port.sdc sets them
GROUPS = [
    ("seg_* inputs", r"seg_(valid|start|end|channel|bytes|data)", "in"),
    ("drain_ready", r"drain_ready", "in"),
    ("seg_ready and drain_* outputs", r"seg_ready|drain_(valid|data|tag|channel|page|beat|last|bytes|abort)", "out"),
    ("verdict_*, desc_credit, quota", r"verdict_(valid|tag|drop|payload)|desc_credit|quota", "in"),
    ("desc_*, drop_*, pages", r"desc_(valid|data)|drop_(quota|nobuf|stray)|pages", "out"),
    ("scan_in", r"scan_in", "in"),
    ("scan_out", r"scan_out", "out"),
]


def read_table(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            # a pin without any path, such as an unread input bit, has no slack
            if fields[1] == "" and fields[2] == "":
                table[fields[0]] = (math.inf, math.inf)
                continue
            try:
                table[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return table


def sdc_budgets(path):
    """-max and -min delay of each budget variable's ports, from the SDC text."""
    text = open(path).read()
    ports = {}
    for name, body in re.findall(r"set (\w+) \[get_ports \{([^}]*)\}\]", text):
        ports[name] = body.split()
    budgets = {}
    for kind, side, value, target in re.findall(
            r"set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) (\$\w+|\[get_ports [^\]]+\])", text):
        names = ports[target[1:]] if target.startswith("$") else target[len("[get_ports "):-1].strip("{}").split()
        for port in names:
            budgets[(port, "in" if kind == "input" else "out", side)] = float(value)
    return budgets


def budget_of(budgets, port, direction, side):
    base = re.sub(r"\[\d+\]$", "", port)
    key = (base, direction, side)
    if key not in budgets:
        sys.exit(f"no {side} {direction}put budget for {port} in the constraints")
    return budgets[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port-setup", required=True, help="pin slacks of the partition alone at SS")
    parser.add_argument("--flat-setup", required=True, help="pin slacks of the flat tile at SS")
    parser.add_argument("--port-hold", required=True, help="pin slacks of the partition alone at FF")
    parser.add_argument("--flat-hold", required=True, help="pin slacks of the flat tile at FF")
    parser.add_argument("--allowance", type=float, default=20.0, help="tap spread and margin, ps")
    args = parser.parse_args()

    budgets = sdc_budgets(args.sdc)
    port_setup = read_table(args.port_setup)
    flat_setup = read_table(args.flat_setup)
    port_hold = read_table(args.port_hold)
    flat_hold = read_table(args.flat_hold)

    print(f"{'ports':32} {'check':6} {'budget':>8} {'measured':>9} {'proposed':>9}  worst pin")
    for label, pattern, direction in GROUPS:
        worst = {"max": None, "min": None}
        for pin, (flat_max, _) in flat_setup.items():
            match = re.match(r"(u_port\d+)/(.*)$", pin)
            if not match or not re.fullmatch(rf"({pattern})(\[\d+\])?", match.group(2)):
                continue
            port = match.group(2)
            if port not in port_setup or pin not in flat_hold or port not in port_hold:
                sys.exit(f"{pin} is missing from a table")
            for side, alone, flat in (("max", port_setup[port][0], flat_max),
                                      ("min", port_hold[port][1], flat_hold[pin][1])):
                if not (abs(alone) < 1e5 and abs(flat) < 1e5):
                    continue
                budget = budget_of(budgets, port, direction, side)
                real = budget + alone - flat if side == "max" else budget + flat - alone
                if worst[side] is None or (real > worst[side][0] if side == "max" else real < worst[side][0]):
                    worst[side] = (real, budget, pin)
        for side in ("max", "min"):
            if worst[side] is None:
                sys.exit(f"no timed pin in group {label} for {side}")
            real, budget, pin = worst[side]
            if side == "max":
                proposed = 5 * math.ceil((real + args.allowance) / 5)
            else:
                proposed = 5 * math.floor((real - args.allowance) / 5)
            check = "SS max" if side == "max" else "FF min"
            print(f"{label:32} {check:6} {budget:8.0f} {real:9.1f} {proposed:9.0f}  {pin}")


if __name__ == "__main__":
    main()
