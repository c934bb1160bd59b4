#!/usr/bin/env python3
import argparse
import re

INSTANCE = re.compile(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_]\w*)(\s*\()", re.MULTILINE)
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist, renaming nets that share a name with an instance.")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    instances = {match.group(2) for match in INSTANCE.finditer(text)} - {"module"}
    clashes = sorted(instances & set(WIRE.findall(text)))

    # the instance's own name stays, every other use is the net
    if clashes:
        pattern = re.compile(r"\b(" + "|".join(map(re.escape, clashes)) + r")\b")
        lines = []
        for line in text.split("\n"):
            header = INSTANCE.match(line)
            start = header.end(1) if header else -1
            lines.append(pattern.sub(lambda match: match.group(0) if match.start() == start else match.group(0) + "_net", line))
        text = "\n".join(lines)

    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"{len(clashes)} nets renamed: {' '.join(clashes)}" if clashes else "no nets renamed")


if __name__ == "__main__":
    main()
