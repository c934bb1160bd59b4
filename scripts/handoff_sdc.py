#!/usr/bin/env python3
"""Writes a stand-alone SDC of one level, mode and corner for chip integration.

The project's constraints source the sign-off helper for at_mean_arrival and
one another by relative path. Here every relative source is inlined, the
helper is dropped, and each at_mean_arrival call is replaced by the clock and
reference pin that the signed-off timing session chose at this corner, as
written in its effective SDC. Comments, and with them the reason for every
exception, are kept.

With --arrivals, the port delays are then resolved against the clock: each
-max delay moves by the reference pin's late clock arrival and each -min delay
by its early one, as the timer of the sign-off session applies a reference pin.
The result names no reference pin, so that every timer reads it alike.
"""
import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::")
PORT_DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.+)$")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def reference_pins(effective):
    """Clock name to the one reference pin that the session used for it."""
    if not os.path.isfile(effective):
        fail(f"cannot read {effective}")
    pins = {}
    with open(effective) as handle:
        for line in handle:
            if "-reference_pin" not in line:
                continue
            found = REFERENCE.search(line)
            if not found:
                fail(f"{effective}: unparsed reference: {line.strip()}")
            pins.setdefault(found.group(1), set()).add(found.group(2))
    for clock, names in pins.items():
        if len(names) != 1:
            fail(f"{effective}: clock {clock} has {len(names)} reference pins: {sorted(names)}")
    return {clock: names.pop() for clock, names in pins.items()}


def read_arrivals(path):
    """Clock name to its reference pin's early and late arrival in ps."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("\t")
            if line.startswith("#") or not line.strip():
                continue
            if len(fields) != 4:
                fail(f"{path}: unparsed line: {line.strip()}")
            clock, pin, early, late = fields
            arrivals[clock] = (pin, float(early), float(late))
    return arrivals


def resolve_delays(lines, references, arrivals):
    """Rewrites the port delays that count from a reference pin as delays against the clock."""
    resolved = []
    for line in lines:
        found = PORT_DELAY.match(line)
        if not found:
            if any(f"${name}" in line for name in references):
                fail(f"reference variable in a line that is not a port delay: {line}")
            resolved.append(line)
            continue
        direction, name, side, value, targets = found.groups()
        if name not in references:
            fail(f"port delay from an unknown variable: {line}")
        clock = references[name]
        pin, early, late = arrivals[clock]
        arrival = late if side == "max" else early
        moved = float(value) + arrival if direction == "input" else float(value) - arrival
        resolved.append(f"set_{direction}_delay -clock {clock} -{side} {moved:.3f} {targets}")
    return resolved


def expand(path, root, pins, used, depth=0):
    if depth > 4:
        fail(f"sources nest too deep at {path}")
    full = os.path.join(root, path)
    if not os.path.isfile(full):
        fail(f"cannot read {full}")
    lines = [f"# from {path}"]
    with open(full) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            sourced = SOURCE.match(line)
            if sourced:
                target = sourced.group(1)
                if os.path.isabs(target):
                    with open(target) as helper:
                        if "proc at_mean_arrival" not in helper.read():
                            fail(f"{path}:{number}: sources {target}, which is not the clock arrival helper")
                    continue
                lines.extend(expand(target, root, pins, used, depth + 1))
                lines.append(f"# back in {path}")
                continue

            def resolve(match):
                clock = match.group(1)
                if clock not in pins:
                    fail(f"{path}:{number}: no reference pin for clock {clock} in the effective SDC")
                used.add(clock)
                return f"[list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"

            line = ARRIVAL.sub(resolve, line)
            if any(word in line for word in HELPER_WORDS):
                fail(f"{path}:{number}: helper call left unresolved: {line.strip()}")
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the mode's constraints, relative to --root")
    parser.add_argument("--root", default=".")
    parser.add_argument("--effective", required=True, help="effective SDC of the signed-off session")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--arrivals", help="clock, reference pin, early and late arrival in ps, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = reference_pins(args.effective)
    used = set()
    body = expand(args.sdc, args.root, pins, used)
    if used != set(pins):
        fail(f"clocks referenced in the session but not in {args.sdc}: {sorted(set(pins) - used)}")

    note = [
        "# port delays count from the clock arrival at the named register, the one",
        "# nearest the mean arrival of its clock, as the signed-off session chose it",
        "# at this corner",
    ]
    if args.arrivals:
        arrivals = read_arrivals(args.arrivals)
        references = {}
        kept = []
        for line in body:
            found = re.match(r"^set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \{([^}]+)\}\]\]$", line)
            if not found:
                kept.append(line)
                continue
            name, clock, pin = found.groups()
            if clock not in arrivals or arrivals[clock][0] != pin:
                fail(f"no arrival measured at {pin} for clock {clock}")
            references[name] = clock
            _, early, late = arrivals[clock]
            kept.append(f"# {name}: port delays of clock {clock} from {pin},")
            kept.append(f"# which the clock reaches at {early:.3f} ps early and {late:.3f} ps late")
        body = resolve_delays(kept, references, arrivals)
        note = [
            "# port delays are resolved against the clock: each budget counts from the",
            "# clock arrival at the register nearest the mean arrival of its clock, as",
            "# the signed-off session chose it at this corner, the late arrival for -max",
            "# and the early one for -min, so the values hold at this corner only",
        ]

    header = [
        f"# {args.level}, {args.mode} mode, {args.corner} corner, commit {args.commit}",
        f"# generated by scripts/handoff_sdc.py from {args.sdc}; times in ps, loads in fF",
    ] + note + [""]
    footer = [
        "",
        "# the routed clock tree is propagated",
        "set_propagated_clock [all_clocks]",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + body + footer) + "\n")


if __name__ == "__main__":
    main()
