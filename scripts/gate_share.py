#!/usr/bin/env python3
"""Counts the flops behind clock gates in a flat synthesized netlist."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\($")
PIN = re.compile(r"^\s*\.(\w+)\(([^)]*)\)")


def read(path):
    cells = []
    current = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and not line.strip().startswith(("module", "input", "output", "wire")):
                current = {"master": match.group(1), "name": match.group(2), "pins": {}}
                cells.append(current)
                continue
            if current is not None:
                pin = PIN.match(line)
                if pin:
                    current["pins"][pin.group(1)] = pin.group(2).strip()
                if line.strip().startswith(");"):
                    current = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--flop", default=r"^(DFF|SDF)", help="pattern of flop masters")
    args = parser.parse_args()

    cells = read(args.netlist)
    gates = [cell for cell in cells if cell["master"].startswith("ICG")]
    gated_nets = {cell["pins"].get("GCLK") for cell in gates}
    flop = re.compile(args.flop)
    flops = [cell for cell in cells if flop.match(cell["master"])]
    if not flops:
        sys.exit(f"{args.netlist}: no flops found")
    gated = [cell for cell in flops if cell["pins"].get("CLK") in gated_nets]
    share = 100.0 * len(gated) / len(flops)
    print(f"gates {len(gates)}")
    print(f"flops {len(flops)}")
    print(f"gated_flops {len(gated)}")
    print(f"gated_share_pct {share:.1f}")


if __name__ == "__main__":
    main()
