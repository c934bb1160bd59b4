#!/usr/bin/env python3
"""Counts the tile's cells in the routed DEFs of the partition and the top."""
import argparse
import re
import sys

CLASSES = (
    ("tap", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("memory", re.compile(r"^fake")),
    ("partition", re.compile(r"^ibw_port$")),
)


def count(path):
    counts = {"logic": 0, "tap": 0, "fill": 0, "memory": 0, "partition": 0}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            master = fields[2]
            for name, pattern in CLASSES:
                if pattern.match(master):
                    counts[name] += 1
                    break
            else:
                counts["logic"] += 1
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True, help="routed partition DEF")
    parser.add_argument("--top", required=True, help="routed top DEF")
    args = parser.parse_args()

    port = count(args.port)
    top = count(args.top)
    copies = top["partition"]
    if copies != 8:
        sys.exit(f"{args.top}: {copies} partitions, expected 8")

    tile = {key: copies * port[key] + top[key] for key in port if key != "partition"}
    print(f"{'':24}{'partition':>10}{'top':>10}{'tile':>10}")
    for key, label in (("logic", "logic cells"), ("tap", "tap cells"), ("fill", "fill and decap cells"), ("memory", "memories")):
        print(f"{label:24}{port[key]:>10}{top[key]:>10}{tile[key]:>10}")
    print(f"{'cells without fill':24}{port['logic'] + port['tap']:>10}{top['logic'] + top['tap']:>10}{tile['logic'] + tile['tap']:>10}")


if __name__ == "__main__":
    main()
