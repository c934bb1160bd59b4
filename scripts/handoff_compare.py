#!/usr/bin/env python3
"""Holds the hand-off read-back's worst slacks against sign-off's, mode by mode and corner by corner."""
import argparse
import json
import os
import sys

LEVELS = ("ibw_port", "ibw_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def endpoint_slacks(path):
    """Sign-off's slack at each endpoint in ps, by max and min."""
    if not os.path.isfile(path):
        sys.exit(f"handoff_compare: cannot read {path}")
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] not in slacks:
                sys.exit(f"handoff_compare: {path}: unparsed slack line: {line.strip()}")
            slacks[fields[1]][fields[5]] = float(fields[4]) * 1000.0
    if not slacks["max"] or not slacks["min"]:
        sys.exit(f"handoff_compare: {path}: no endpoint slacks")
    return slacks


def read_endpoints(path):
    slacks = {"max": {}, "min": {}}
    if not os.path.isfile(path):
        return slacks
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in slacks:
                sys.exit(f"handoff_compare: {path}: unparsed line: {line.strip()}")
            slacks[fields[0]][fields[1]] = float(fields[2])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder holding both levels")
    parser.add_argument("--readback", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--only", help="one LEVEL_MODE_CORNER")
    args = parser.parse_args()

    faults = []
    spread = {}
    print(f"{'level':9}{'mode':6}{'corner':7}{'check':7}{'sign-off':>10}{'read back':>11}{'diff':>8}  (ps)")
    for level in LEVELS:
        report = os.path.join(args.signoff, level, "report.json")
        if not os.path.isfile(report):
            sys.exit(f"handoff_compare: cannot read {report}")
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        for mode in MODES:
            for corner in CORNERS:
                stem = f"{level}_{mode}_{corner}"
                if args.only and stem != args.only:
                    continue
                path = os.path.join(args.readback, f"{stem}.tsv")
                log = os.path.join(args.readback, f"{stem}.log")
                if not os.path.isfile(path) or not os.path.isfile(log):
                    faults.append(f"FAIL {level} {mode} {corner}: no read-back result")
                    continue
                with open(path) as handle:
                    fields = handle.read().strip().split("\t")
                if len(fields) != 9 or fields[:3] != [level, mode, corner]:
                    faults.append(f"FAIL {level} {mode} {corner}: unparsed result {fields}")
                    continue
                measured = {"setup": float(fields[3]), "hold": float(fields[4])}

                # the timer only warns of an object that the constraints name and the netlist lacks
                inside = False
                with open(log) as handle:
                    for line in handle:
                        if line.startswith("readback: constraints begin"):
                            inside = True
                        elif line.startswith("readback: constraints end"):
                            inside = False
                        elif inside and ("warning" in line.lower() or "error" in line.lower()):
                            faults.append(f"FAIL {level} {mode} {corner} constraints: {line.strip()}")

                # every endpoint that sign-off timed, and no other, within the tolerance
                signed_ends = endpoint_slacks(os.path.join(args.signoff, level, "timing", mode, corner, "sta.tsv"))
                read_ends = read_endpoints(path + ".endpoints")
                for side, check in (("max", "setup"), ("min", "hold")):
                    missing = set(signed_ends[side]) - set(read_ends[side])
                    extra = set(read_ends[side]) - set(signed_ends[side])
                    if missing or extra:
                        faults.append(f"FAIL {level} {mode} {corner} {check} endpoints: {len(missing)} of sign-off's "
                                      f"missing ({sorted(missing)[:3]}), {len(extra)} not in sign-off ({sorted(extra)[:3]})")
                    apart = [(abs(read_ends[side][end] - signed_ends[side][end]), end)
                             for end in set(signed_ends[side]) & set(read_ends[side])]
                    worst_apart = max(apart) if apart else (0.0, "-")
                    spread[(level, mode, corner, check)] = (len(apart), worst_apart)
                    if worst_apart[0] > args.tolerance:
                        faults.append(f"FAIL {level} {mode} {corner} {check} at {worst_apart[1]}: "
                                      f"{worst_apart[0]:.2f} ps apart from sign-off")

                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in figures:
                        faults.append(f"FAIL {level} {mode} {corner} {check}: sign-off has no {key}")
                        continue
                    signed = figures[key] * 1000.0
                    diff = measured[check] - signed
                    print(f"{level:9}{mode:6}{corner:7}{check:7}{signed:10.2f}{measured[check]:11.2f}{diff:8.2f}")
                    if abs(diff) > args.tolerance:
                        faults.append(f"FAIL {level} {mode} {corner} {check}: {measured[check]:.2f} ps read back, "
                                      f"{signed:.2f} ps at sign-off")
    print()
    print(f"{'level':9}{'mode':6}{'corner':7}{'check':7}{'endpoints':>10}{'most apart':>11}  at")
    for (level, mode, corner, check), (count, (apart, end)) in spread.items():
        print(f"{level:9}{mode:6}{corner:7}{check:7}{count:10d}{apart:11.2f}  {end}")
    print()
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(1)
    print(f"PASS every mode and corner within {args.tolerance:g} ps of sign-off")


if __name__ == "__main__":
    main()
