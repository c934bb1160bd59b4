#!/usr/bin/env python3
import re
import sys

from ibw_model import Block, PORTS, TAG_MODULO

NUMBER = r"(\d+)"
FLAG = r"([01])"
HEX64 = r"([0-9a-fA-F]{64})"
HEX8 = r"([0-9a-fA-F]{8})"
HEX3 = r"([0-9a-fA-F]{3})"

FORMATS = {
    "SEG": [NUMBER, FLAG, FLAG, NUMBER, NUMBER, HEX64],
    "VERDICT": [NUMBER, NUMBER, FLAG, NUMBER, HEX8],
    "DRAIN": [NUMBER, NUMBER, NUMBER, NUMBER, NUMBER, FLAG, NUMBER, FLAG, HEX64],
    "DESC": [NUMBER, NUMBER, NUMBER, NUMBER, HEX8],
    "RESET": [FLAG],
    "TESTMODE": [FLAG],
    "COUNTERS": [NUMBER, NUMBER, NUMBER, NUMBER, NUMBER],
    "APB": [HEX3, FLAG, HEX8, FLAG, HEX8],
    "APBCUT": [HEX3, FLAG, HEX8],
}
PATTERNS = {kind: re.compile(r"T (\d+) %s %s$" % (kind, " ".join(fields))) for kind, fields in FORMATS.items()}

# within one cycle, inputs are applied before the outputs are checked
ORDER = ["TESTMODE", "RESET", "SEG", "VERDICT", "DRAIN", "DESC", "COUNTERS", "APB", "APBCUT"]


def parse(line):
    words = line.split()
    if len(words) < 3 or words[0] != "T" or words[2] not in PATTERNS:
        return None
    match = PATTERNS[words[2]].match(" ".join(words))
    if not match:
        return None
    values = []
    for text, pattern in zip(match.groups()[1:], FORMATS[words[2]]):
        values.append(int(text, 16) if pattern in (HEX64, HEX8, HEX3) else int(text))
    return int(match.group(1)), words[2], values


def check_ranges(kind, values):
    if kind in ("SEG", "VERDICT", "DRAIN", "DESC", "COUNTERS") and values[0] >= PORTS:
        return "port %d out of range" % values[0]
    if kind in ("VERDICT", "DRAIN", "DESC") and values[1] >= TAG_MODULO:
        return "tag %d out of range" % values[1]
    if kind == "DRAIN" and (values[4] > 3 or values[6] > 32):
        return "beat or byte count out of range"
    return ""


def check(lines):
    block = Block()
    events = []
    problems = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parsed = parse(text)
        if not parsed:
            problems.append("line %d: cannot parse %r" % (number, text))
            continue
        problem = check_ranges(parsed[1], parsed[2])
        if problem:
            problems.append("line %d: %s" % (number, problem))
            continue
        events.append((number,) + parsed)

    if not events and not problems:
        problems.append("the trace holds no events")

    cycle = -1
    for number, event_cycle, _, _ in events:
        if event_cycle < cycle:
            problems.append("line %d: cycle %d comes after cycle %d" % (number, event_cycle, cycle))
        cycle = max(cycle, event_cycle)

    events.sort(key=lambda event: (event[1], ORDER.index(event[2]), event[0]))
    counters = {}
    for _, event_cycle, kind, values in events:
        if kind == "TESTMODE":
            block.test_mode = values[0] == 1
        elif kind == "RESET":
            block.reset(event_cycle, values[0] == 1)
            counters = {}
        elif kind == "SEG":
            port, start, end, channel, size, data = values
            block.segment(event_cycle, port, start == 1, end == 1, channel, size, data)
        elif kind == "VERDICT":
            port, tag, drop, reason, payload = values
            block.verdict(event_cycle, port, tag, drop == 1, reason, payload)
        elif kind == "DRAIN":
            port, tag, channel, page, beat, last, size, abort, data = values
            block.drain(event_cycle, port, tag, channel, page, beat, last == 1, size, abort == 1, data)
        elif kind == "DESC":
            port, tag, length, channel, payload = values
            block.descriptor(event_cycle, port, tag, length, channel, payload)
        elif kind == "COUNTERS":
            counters[values[0]] = [event_cycle] + values[1:]
        elif kind == "APB":
            address, write, wdata, error, rdata = values
            block.access(event_cycle, address, write == 1, wdata, error == 1, rdata)
        elif kind == "APBCUT":
            address, write, wdata = values
            block.access_cut(event_cycle, address, write == 1, wdata)

    summary = block.finish(cycle, counters)
    return problems + block.errors, summary, len(events)


def main():
    problems, summary, count = check(sys.stdin.read().splitlines())
    for problem in problems[:50]:
        print("check_trace: %s" % problem)
    if len(problems) > 50:
        print("check_trace: %d more" % (len(problems) - 50))
    print("check_trace: %d events, %d forwarded, %d dropped, %d truncated, %d dropped by the port, "
          "%d unresolved, %d stray" % (count, summary["forwarded"], summary["dropped"], summary["truncated"],
                                       summary["local"], summary["unresolved"], summary["stray"]))
    if summary["apb"] or summary["unjudged"]:
        print("check_trace: %d APB accesses judged, %d near a core reset edge not judged"
              % (summary["apb"], summary["unjudged"]))
    print("check_trace: %s" % ("FAIL, %d errors" % len(problems) if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
