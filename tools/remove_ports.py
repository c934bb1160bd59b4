#!/usr/bin/env python3

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# port list of the first module
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in arguments.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# declarations become wires
for port in arguments.port:
    text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\g<1>" + port + ";", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")

open(arguments.output, "w").write(text)
