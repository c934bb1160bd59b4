#!/usr/bin/env python3
"""Collects the hand-off views of both levels from a signed-off build and writes their manifest."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

import check_spares

LEVELS = ("ibw_port", "ibw_top")
MODES = ("func", "shift")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
DELAY = re.compile(
    r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] (?:-(min|max) )?-add_delay "
    r"-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]$"
)


def fail(message):
    sys.exit(f"handoff: {message}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
    return path


class Handoff:
    def __init__(self, out, commit, run):
        self.out = out
        self.commit = commit
        self.run = run
        self.rows = []

    def add(self, source, target, kind, level, mode, corner, what, signed=None):
        """Copies source to target (relative to the folder) and lists it."""
        require(source)
        path = os.path.join(self.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        self.list(target, kind, level, mode, corner, what, signed)

    def list(self, target, kind, level, mode, corner, what, signed=None):
        path = target if os.path.isabs(target) else os.path.join(self.out, target)
        sha = digest(require(path))
        if signed is not None and sha != signed:
            fail(f"{target} differs from the file that sign-off read")
        self.rows.append((target, kind, level, mode, corner, sha, what))

    def write(self, reports):
        lines = [
            f"# hand-off views of ibw_top and ibw_port, commit {self.commit}",
            f"# sign-off: {self.run}",
            "# columns: path kind level mode corner sha256 description; '-' where a",
            "# column does not apply, '*' where a file serves every level or corner",
        ]
        lines += ["\t".join(row) for row in self.rows]
        with open(os.path.join(self.out, "manifest.tsv"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def write_spares(handoff, level, layout, used_list=None):
    """Lists the spare cells of a routed layout for later metal-only changes, and which of them a change uses."""
    try:
        rows = check_spares.spare_list(check_spares.read_def(layout))
        used = set(check_spares.read_used(used_list)) if used_list else None
    except check_spares.CheckError as error:
        fail(str(error))
    if not rows:
        fail(f"{layout}: no spare cells")
    if used is not None:
        unknown = sorted(used - {row[0] for row in rows})
        if unknown:
            fail(f"{used_list}: {len(unknown)} names not spare cells of {layout}, first {unknown[:3]}")
    target = f"spares/{level}_spares.tsv"
    os.makedirs(os.path.join(handoff.out, "spares"), exist_ok=True)
    with open(os.path.join(handoff.out, target), "w") as handle:
        handle.write(f"# spare cells of {level} from {os.path.basename(layout)}: instance, cell, lower left corner "
                     "in um as placed, orientation, group" + (", used or free" if used is not None else "") + "\n")
        check_spares.write_spare_list(handle, rows, used)
    if used is None:
        what = "inputs tied low, outputs open"
    else:
        what = f"{len(used)} used by a metal-only change, the free ones with inputs tied low and outputs open"
    handoff.list(target, "spares", level, "-", "-",
                 f"{len(rows)} spare cells for metal-only changes, placed and fixed, {what}")


def reference_pins(effective):
    """Clock name to the reference pin of the signed-off session's port delays."""
    pins = {}
    with open(require(effective)) as handle:
        for line in handle:
            found = re.search(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", line)
            if found:
                pins.setdefault(found.group(1), set()).add(found.group(2))
    if not pins:
        fail(f"{effective}: no reference pins")
    for clock, names in pins.items():
        if len(names) != 1:
            fail(f"{effective}: clock {clock} has {len(names)} reference pins")
    return {clock: names.pop() for clock, names in pins.items()}


def port_budgets(effective, mode):
    """Port delays of one mode as the signed-off session applied them, in ps."""
    budgets = {}
    with open(require(effective)) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            found = DELAY.match(line.strip())
            if not found:
                fail(f"{effective}: unparsed port delay: {line.strip()}")
            direction, value, clock, side, _, port = found.groups()
            # a port may be timed against several clocks (scan_en in the shift
            # mode reaches registers on clk and pclk): one row for each clock
            entry = budgets.setdefault((port, clock), {"direction": direction, "clock": clock})
            if entry["direction"] != direction:
                fail(f"{effective}: {port} has both input and output delays against {clock}")
            for each in ([side] if side else ["min", "max"]):
                entry[each] = round(float(value) * 1000.0, 1)
    for (port, clock), entry in budgets.items():
        if "min" not in entry or "max" not in entry:
            fail(f"{effective}: {port} lacks a min or max delay against {clock}")
    return [(port, mode, entry) for (port, _), entry in sorted(budgets.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--variant", default="base", help="the flow variant whose layouts were signed off")
    parser.add_argument("--port-variant", help="the partition's flow variant, if not --variant")
    parser.add_argument("--port-views", default="build/ibw_port/views")
    parser.add_argument("--top-views", default="build/ibw_top/views")
    parser.add_argument("--flat", default="build/flat", help="the flat timing check's reports")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--kit-libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                        help="corner and the space-separated kit libraries for it")
    parser.add_argument("--timer", required=True, help="the timing session's executable")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--memory-libs", required=True, help="the memories' libraries, one view for every corner")
    parser.add_argument("--top-spares-used", help="the top's spares that a metal-only change uses, one name a line")
    args = parser.parse_args()

    reports = {}
    for level in LEVELS:
        path = require(os.path.join(args.signoff, level, "report.json"))
        with open(path) as handle:
            report = json.load(handle)
        if report.get("verdict") != "PASS":
            fail(f"{path}: verdict {report.get('verdict')}, not PASS")
        reports[level] = report
    run = "; ".join(
        f"{level} SIGNOFF PASS{' with the release bars' if reports[level].get('release') else ''}, "
        f"version {reports[level].get('version')}, report.json sha256 {digest(os.path.join(args.signoff, level, 'report.json'))[:12]}"
        for level in LEVELS)

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    handoff = Handoff(args.out, args.commit, run)

    port_results = os.path.join(args.build, "ibw_port/flow/results/asap7/ibw_port", args.port_variant or args.variant)
    top_results = os.path.join(args.build, "ibw_top/flow/results/asap7/ibw_top", args.variant)
    top_reports = os.path.join(args.build, "ibw_top/flow/reports/asap7/ibw_top", args.variant)
    port_views = args.port_views
    top_views = args.top_views

    def signed(level, path):
        inputs = reports[level].get("inputs", {})
        if path not in inputs:
            fail(f"sign-off of {level} did not read {path}")
        return inputs[path]

    # the layout as signed off: both routed DEFs must be those that sign-off read
    for level, results in (("ibw_port", port_results), ("ibw_top", top_results)):
        rel = os.path.relpath(os.path.join(results, "6_final.def"), os.path.dirname(args.build) or ".")
        if digest(require(os.path.join(results, "6_final.def"))) != signed(level, rel):
            fail(f"{rel} differs from the layout that sign-off read")

    def rel(path):
        return os.path.relpath(path, os.path.dirname(args.build) or ".")

    # the spare cells of each level, from the routed DEF that sign-off read
    for level, results, used in (("ibw_port", port_results, None), ("ibw_top", top_results, args.top_spares_used)):
        write_spares(handoff, level, os.path.join(results, "6_final.def"), used)

    port_gds = os.path.join(port_results, "6_final.gds")
    top_gds = os.path.join(top_results, "6_final.gds")
    handoff.add(port_gds, "gds/ibw_port.gds", "gds", "ibw_port", "-", "-",
                "partition layout, as signed off", signed("ibw_port", rel(port_gds)))
    handoff.add(top_gds, "gds/ibw_top.gds", "gds", "ibw_top", "-", "-",
                "top layout with the eight partitions merged, as signed off", signed("ibw_top", rel(top_gds)))

    port_lef = os.path.join(port_views, "ibw_port.lef")
    handoff.add(port_lef, "lef/ibw_port.lef", "lef", "ibw_port", "-", "-",
                "partition abstract, as the top's sign-off read it", signed("ibw_top", rel(port_lef)))
    handoff.add(os.path.join(top_views, "ibw_top.lef"), "lef/ibw_top.lef", "lef", "ibw_top", "-", "-",
                "top abstract from the routed top")

    for code, name in CORNERS:
        port_lib = os.path.join(port_views, f"ibw_port_{name}.lib")
        handoff.add(port_lib, f"lib/ibw_port_{code}.lib", "liberty", "ibw_port", "-", code,
                    f"partition timing model (library ibw_port_{name}), as the top's sign-off read it",
                    signed("ibw_top", rel(port_lib)))
    for code, name in CORNERS:
        handoff.add(os.path.join(top_views, f"ibw_top_{name}.lib"), f"lib/ibw_top_{code}.lib", "liberty",
                    "ibw_top", "-", code, f"top timing model (library ibw_top_{name}) from the routed top")

    for level in LEVELS:
        layout = os.path.join(args.signoff, level, "layout")
        handoff.add(os.path.join(layout, "final.v"), f"netlist/{level}.v", "netlist", level, "-", "-",
                    "routed netlist that sign-off timed and compared in LVS")
        handoff.add(os.path.join(layout, "final.pg.v"), f"netlist/{level}.pg.v", "netlist_pg", level, "-", "-",
                    "the same netlist with supply connections")
        for code, _ in CORNERS:
            handoff.add(os.path.join(args.signoff, level, "parasitics", f"{code}.spef"), f"spef/{level}_{code}.spef",
                        "spef", level, "-", code, "sign-off's extraction of the routed layout")

    # constraints: the reference form first, then the clock arrival at each
    # reference register measured on the hand-off views, then the delays
    # resolved against the clock
    os.makedirs(os.path.join(args.out, "sdc"))
    work = os.path.join(args.out, "..", os.path.basename(args.out) + "_sdc")
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    generator = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.py")
    measure = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_arrivals.tcl")
    kit = {code: files.split() for code, files in args.kit_libs}
    memories = args.memory_libs.split()

    def constraints(level, mode, code):
        stem = f"{level}_{mode}_{code}"
        effective = os.path.join(args.signoff, level, "timing", mode, code, "effective.sdc")
        common = ["--sdc", f"constraints/{level}_{mode}.sdc", "--effective", effective, "--level", level,
                  "--mode", mode, "--corner", code, "--commit", args.commit]
        reference = os.path.join(work, f"{stem}_reference.sdc")
        if subprocess.run([sys.executable, generator, *common, "--out", reference]).returncode:
            return f"no constraints in reference form for {stem}"
        libraries = kit[code] + memories
        if level == "ibw_top":
            libraries.append(os.path.join(args.out, f"lib/ibw_port_{code}.lib"))
        pins = [word for clock, pin in sorted(reference_pins(effective).items()) for word in (clock, pin)]
        environment = dict(os.environ, ARRIVALS_LIBS=" ".join(libraries), ARRIVALS_LEVEL=level,
                           ARRIVALS_NETLIST=os.path.join(args.out, f"netlist/{level}.v"),
                           ARRIVALS_SPEF=os.path.join(args.out, f"spef/{level}_{code}.spef"),
                           ARRIVALS_SDC=reference, ARRIVALS_PINS=" ".join("{%s}" % word for word in pins),
                           ARRIVALS_REPORT=os.path.join(work, f"{stem}_arrivals.tsv"))
        with open(os.path.join(work, f"{stem}_arrivals.log"), "w") as log:
            if subprocess.run([args.timer, "-no_init", "-exit", measure], env=environment, stdout=log,
                              stderr=subprocess.STDOUT).returncode:
                return f"no clock arrivals for {stem}, see {log.name}"
        if subprocess.run([sys.executable, generator, *common, "--arrivals", environment["ARRIVALS_REPORT"],
                           "--out", os.path.join(args.out, f"sdc/{stem}.sdc")]).returncode:
            return f"no resolved constraints for {stem}"
        return None

    jobs = [(level, mode, code) for level in LEVELS for mode in MODES for code, _ in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, error in zip(jobs, pool.map(lambda job: constraints(*job), jobs)):
            if error:
                fail(error)
    for level, mode, code in jobs:
        handoff.list(f"sdc/{level}_{mode}_{code}.sdc", "sdc", level, mode, code,
                     "stand-alone constraints, port delays resolved against the clock at this corner")

    # budgets, from the slow corner's session; the delays are the same at every corner
    for level in LEVELS:
        target = f"budgets/{level}_ports.tsv"
        os.makedirs(os.path.join(args.out, "budgets"), exist_ok=True)
        with open(os.path.join(args.out, target), "w") as handle:
            handle.write("# port\tmode\tdirection\tclock\tmax_ps\tmin_ps\n")
            for mode in MODES:
                rows = port_budgets(os.path.join(args.signoff, level, "timing", mode, "SS", "effective.sdc"), mode)
                for port, _, entry in rows:
                    handle.write(f"{port}\t{mode}\t{entry['direction']}\t{entry['clock']}\t{entry['max']}\t{entry['min']}\n")
        handoff.list(target, "budgets", level, "*", "-", "port delays, each from its clock's reference register")
    handoff.add("doc/budgets.rst", "budgets/budgets.rst", "document", "*", "-", "-",
                "how the top's and the partition's budgets were derived")
    for code, name in (("SS", "slow"), ("FF", "fast")):
        handoff.add(os.path.join(top_reports, f"htree_taps_routed_{name}.txt"), f"reports/htree_taps_{code}.txt",
                    "report", "ibw_top", "func", code, "clock arrival at each H-tree tap of the routed top")

    for code, name in (("SS", "slow"), ("FF", "fast")):
        handoff.add(os.path.join(args.flat, f"latency_func_{name}.txt"), f"reports/clock_latency_{code}.txt",
                    "report", "*", "func", code, "clock arrival at every flop of the tile from the clk pin, flat timing")

    # the kit's libraries that the views were timed with, listed, not copied
    for code, files in args.kit_libs:
        for path in files.split():
            handoff.list(os.path.abspath(path), "kit_liberty", "*", "-", code, "standard cells of the kit")
    for path in args.memory_libs.split():
        handoff.list(os.path.abspath(path), "kit_liberty", "*", "-", "*",
                     "memory of the kit, typical view for every corner")

    handoff.write(reports)
    print(f"handoff: {len(handoff.rows)} files listed in {os.path.join(args.out, 'manifest.tsv')}")


if __name__ == "__main__":
    main()
