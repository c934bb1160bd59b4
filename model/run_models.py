#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

MODEL_DIR = pathlib.Path(__file__).resolve().parent / "murphi"

PROTOCOL = "page_protocol"
PIPELINE = "page_pipeline"

# sizes, as overrides of the constants at the top of each model
SIZES = {
    (PROTOCOL, "base"): {},
    (PROTOCOL, "long"): {"PACKETS": "2", "SEGMENT_LIMIT": "5"},
    (PIPELINE, "base"): {},
    (PIPELINE, "long"): {"PACKETS": "1", "SEGMENT_LIMIT": "5"},
    (PIPELINE, "short"): {"PACKETS": "4", "SEGMENT_LIMIT": "1", "TAGS": "4", "PAGES": "2", "QUOTA": "2"},
}

# each variant removes one fix and must fail with the message given
VARIANTS = [
    (PROTOCOL, "base", {"FIX_MATCH_AWAITING": "false"}, "verdict matched the wrong packet"),
    (PROTOCOL, "base", {"FIX_STOP_AT_VERDICT": "false"}, "unexpected message for a page in the drain queue"),
    (PROTOCOL, "base", {"FIX_RELEASE_AFTER_WALK": "false"}, "walk of a released entry"),
    (PROTOCOL, "long", {"FIX_ABORT_AFTER_PAGES": "false"}, "abort beat before the packet's pages"),
    (PROTOCOL, "base", {"FIX_LOCAL_KEEPS_ENTRY": "false"}, "verdict for an awaiting packet counted as stray"),
    (PROTOCOL, "base", {"FIX_DROP_FREES_OPEN_PAGE": "false"}, 'liveness property "every packet completes" violated'),
    (PROTOCOL, "base", {"ENTRIES": "2"}, 'liveness property "every packet completes" violated'),
    (PIPELINE, "base", {"FIX_VERDICT_SEES_SEGMENT": "false"}, 'liveness property "every packet completes" violated'),
    (PIPELINE, "base", {"FIX_STOP_AT_VERDICT": "false"}, "unexpected message for a page in the drain queue"),
    (PIPELINE, "base", {"FIX_TWO_COMMITS": "false"}, 'liveness property "every packet completes" violated'),
    (PIPELINE, "base", {"FIX_PAYLOAD_LANDED": "false"}, "descriptor payload read before it landed"),
    (PIPELINE, "base", {"FIX_PAYLOAD_STALL": "false"}, "payload buffer overflow"),
    (PIPELINE, "base", {"FIX_BANK_CHECK": "false"}, "page store read and write in one bank"),
    (PIPELINE, "base", {"FIX_WALK_FIRST": "false"}, "two reads of the chain in one cycle"),
    (PIPELINE, "base", {"FIX_FREE_AFTER_LAST": "false"}, "beat data from another packet or page"),
    (PIPELINE, "long", {"FIX_ABORT_WAITS": "false"}, "abort beat before the packet's pages"),
    (PIPELINE, "short", {"FIX_RESERVE_ENTRY": "false"}, "start reached the writer with no free entry"),
]


def apply_overrides(text, overrides):
    for name, value in overrides.items():
        pattern = re.compile(r"^(  %s: )[^;]+;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(r"\g<1>%s;" % value, text)
        if count != 1:
            raise SystemExit("constant %s not found exactly once" % name)
    return text


def run(model, size, overrides, build, threads, timeout):
    label = "-".join([model, size] + ["%s=%s" % item for item in overrides.items()])
    source = apply_overrides((MODEL_DIR / (model + ".m")).read_text(), {**SIZES[(model, size)], **overrides})
    stem = build / label.replace("=", "_")
    stem.with_suffix(".m").write_text(source)

    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", "stuck",
                    "--output", str(stem.with_suffix(".c")), str(stem.with_suffix(".m"))],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(stem), str(stem.with_suffix(".c")), "-lpthread"], check=True)

    start = time.monotonic()
    try:
        result = subprocess.run([str(stem)], capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = ""
        code = None
    seconds = time.monotonic() - start
    stem.with_suffix(".log").write_text(output)

    states = re.search(r"^\s*(\d+) states, (\d+) rules fired", output, re.MULTILINE)
    if code is None:
        status = "timeout"
    elif code == 0 and "No error found." in output and states:
        status = "pass"
    elif code != 0 and "error(s) found" in output:
        status = "fail"
    else:
        status = "crash"
    return label, status, int(states.group(1)) if states else None, seconds, output


def first_error(output):
    lines = [line.strip() for line in output.splitlines()]
    for number, line in enumerate(lines):
        if "violated" in line:
            return line
        if line.startswith("The following is the error trace"):
            return next((text for text in lines[number + 1:] if text), "")
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/model"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--variants", action="store_true", help="run the broken variants instead")
    parser.add_argument("--only", default="", help="run only labels that contain this text")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    if args.variants:
        jobs = [(model, size, overrides, message) for model, size, overrides, message in VARIANTS]
    else:
        jobs = [(model, size, {}, None) for model, size in SIZES]

    ran = 0
    failures = 0
    for model, size, overrides, message in jobs:
        label = "-".join([model, size] + ["%s=%s" % item for item in overrides.items()])
        if args.only not in label:
            continue
        ran += 1
        label, status, states, seconds, output = run(model, size, overrides, args.build,
                                                     args.threads, args.timeout)
        shown = "%s states" % states if states is not None else "no count"
        if message is None:
            good = status == "pass"
            detail = "" if good else first_error(output)
        else:
            good = status == "fail" and message in output
            detail = first_error(output)
        print("%-4s %-60s %-7s %12s %7.1f s  %s" % ("ok" if good else "BAD", label, status, shown, seconds, detail))
        sys.stdout.flush()
        failures += not good

    print("%d passed, %d failed" % (ran - failures, failures))
    return 1 if failures or not ran else 0


if __name__ == "__main__":
    sys.exit(main())
