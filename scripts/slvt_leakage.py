#!/usr/bin/env python3
"""SLVT cells of a routed DEF, with their leakage at TT against the same
cells in RVT, which is the leakage that the threshold swap added."""
import argparse
import collections
import glob
import gzip
import os
import re
import sys


def read_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not unit or unit.group(1) != "pW":
            sys.exit(f"{path}: leakage unit is not 1pW")
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*(\w+)", chunk).group(1)
            # the cell's own figure, or the mean of its leakage states
            value = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", chunk)
            states = [float(v) for v in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^{}]*?value\s*:\s*([0-9.eE+-]+)", chunk)]
            if value:
                leakage[name] = float(value.group(1))
            elif states:
                leakage[name] = sum(states) / len(states)
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("defs", nargs="+", help="LEVEL=DEF")
    args = parser.parse_args()

    paths = [p for vt in ("RVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
             for p in sorted(glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*")))[:1]]
    if len(paths) != 10:
        sys.exit(f"found {len(paths)} of 10 TT libraries")
    leakage = read_leakage(paths)

    print(f"{'level':10} {'cells':>7} {'SLVT':>6} {'share':>7} {'SLVT nW':>9} {'as RVT nW':>10} {'added nW':>9}")
    for entry in args.defs:
        level, path = entry.split("=", 1)
        masters = collections.Counter()
        with open(path) as stream:
            inside = False
            for line in stream:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                    if match:
                        masters[match.group(1)] += 1
        logic = sum(n for m, n in masters.items() if re.search(r"_ASAP7_75t_(R|L|SL)$", m)
                    and not re.match(r"(TAPCELL|FILLER|DECAP)", m))
        slvt = {m: n for m, n in masters.items() if m.endswith("_ASAP7_75t_SL") and not re.match(r"(TAPCELL|FILLER|DECAP)", m)}
        own = added = 0.0
        for master, count in slvt.items():
            twin = master[:-2] + "R"
            if master not in leakage or twin not in leakage:
                sys.exit(f"no TT leakage for {master} or {twin}")
            own += count * leakage[master]
            added += count * (leakage[master] - leakage[twin])
        count = sum(slvt.values())
        print(f"{level:10} {logic:7d} {count:6d} {100.0 * count / logic:6.2f}% {own / 1000:9.1f} "
              f"{(own - added) / 1000:10.1f} {added / 1000:9.1f}")


if __name__ == "__main__":
    main()
