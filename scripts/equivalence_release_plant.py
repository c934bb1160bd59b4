#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser(description="copy an RTL folder and change one line of one file")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--file", required=True)
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
args = parser.parse_args()

target = pathlib.Path(args.target)
if target.exists():
    shutil.rmtree(target)
shutil.copytree(args.source, target)

path = target / args.file
text = path.read_text()
count = text.count(args.old)
if count != 1:
    sys.exit(f"{args.file}: '{args.old}' found {count} times, expected once")
path.write_text(text.replace(args.old, args.new))
print(f"planted in {path}: '{args.old}' -> '{args.new}'")
