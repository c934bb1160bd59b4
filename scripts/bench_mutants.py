#!/usr/bin/env python3

import argparse
import json
import shutil
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

RUNS = ["workload", "core_reset", "apb_reset", "registers", "same_cycle", "log_full", "drain_stall",
        "long_packet", "interleave", "truncation", "random_1", "random_2"]


@dataclass
class Mutant:
    number: int
    level: str
    path: str
    change: str
    edits: list
    run: str = ""
    message: str = ""


def picked(instance):
    # the copy carries the change only in the instance of this name
    return ("\n  logic picked;\n\n"
            f"  initial picked = $sformatf(\"%m\") == \"ibw_tb.dut.{instance}\";\n\n")


MUTANTS = [
    Mutant(12, "partition", "rtl/ibw_sram_chain.sv",
           "clk inverted at wclk of the chain register file",
           [(".wclk      (clk),", ".wclk      (~clk),")],
           "workload", "write clock pin rose while clk was low"),
    Mutant(24, "partition", "rtl/ibw_port_writer.sv",
           "bit 5 of the reset value of context 4's current inverted",
           [("        current <= '0;\n", "        current <= channel == 4 ? PAGE_BITS'(32) : '0;\n")]),
    Mutant(27, "partition", "rtl/ibw_port_writer.sv",
           "bit 4 of context 4's previous inverted in the start branch",
           [("      end else if (start_here) begin\n        current <= new_page;\n",
             "      end else if (start_here) begin\n        current <= new_page;\n"
             "        if (channel == 4) previous <= previous ^ PAGE_BITS'(16);\n")]),
    Mutant(98, "partition", "rtl/ibw_port_drain.sv",
           "issue_slot stuck at 1 in !issue_slot, in the logic of turn",
           [("turn <= !issue_slot;", "turn <= !1'b1;")]),
    Mutant(7, "top", "rtl/ibw_sram_page.sv",
           "write enable stuck at 1 at we_in of u_port3's page-store macro, bank 1, slice 2",
           [(");\n\n  fakeram_256x64 u_ram (",
             ");\n" + picked("u_port3.g_bank[1].g_slice[2].u_page") + "  fakeram_256x64 u_ram ("),
            (".we_in   (write),", ".we_in   (write || picked),")],
           "workload", "written while it is open in the drain"),
    Mutant(19, "top", "rtl/ibw_sram_chain.sv",
           "write enable stuck at 1 at wen_in of u_port4's chain register file",
           [(");\n\n  fakeregfile_128x64 u_ram (",
             ");\n" + picked("u_port4.u_chain") + "  fakeregfile_128x64 u_ram ("),
            (".wen_in    (write),", ".wen_in    (write || picked),")],
           "workload", "read and written in one cycle at the macro pins"),
    Mutant(95, "top", "rtl/ibw_port_commit.sv",
           "abort term of the entry state gate stuck at 0 in u_port3's commit unit, entry 28",
           [(");\n\n  localparam logic [1:0] EVENT_END ",
             ");\n" + picked("u_port3.u_commit") + "  localparam logic [1:0] EVENT_END "),
            ("|| (!abort_valid && abortable[entry]);",
             "|| (!abort_valid && abortable[entry] && !(picked && entry == 28));")],
           "long_packet", "matches no truncated forwarded packet"),
]


def design_files():
    with open("designs/ibw_top.json") as handle:
        return json.load(handle)["files"]


def make_copy(mutant, folder):
    text = Path(mutant.path).read_text()
    for old, new in mutant.edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutant {mutant.number}: {old!r} found {count} times in {mutant.path}")
        text = text.replace(old, new)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(mutant.path).name
    copy.write_text(text)
    return copy


def run_bench(bench, mutant, build, period, runs):
    copy = make_copy(mutant, build / "rtl" / str(mutant.number))
    rtl = " ".join(str(copy) if name == mutant.path else name for name in design_files())
    work = build / bench / str(mutant.number)
    if bench == "proposed":
        command = ["make", "--no-print-directory", "bench-proposed", f"PROPOSED_BUILD={work}",
                   f"PROPOSED_RTL={rtl}"]
    else:
        command = ["make", "--no-print-directory", "bench", f"BENCH_BUILD={work}", f"BENCH_RTL={rtl}"]
        if bench == "pins":
            command.append("BENCH_CHECKS=")
    command += [f"BENCH_RUNS={' '.join(runs)}", f"BENCH_PERIOD_NS={period}"]
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "make.log", "w") as output:
        subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if not (work / "verilator").is_dir() or not list((work / "verilator").glob("Vibw_tb")):
        sys.exit(f"mutant {mutant.number}: the bench did not build, see {work / 'make.log'}")
    results = {}
    for run in runs:
        log = work / "logs" / f"{run}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        lines = text.splitlines()
        passed = bool(lines) and "BENCH PASS" in lines and "BENCH FAIL" not in lines
        error = next((line for line in lines if line.startswith("ERROR") or "%Error" in line), "")
        results[run] = (passed, error, log)
    return results


def check(arguments):
    failed = False
    for mutant in selected(arguments.numbers):
        runs = [mutant.run] if mutant.run else RUNS
        results = run_bench("proposed", mutant, arguments.build, arguments.period, runs)
        if mutant.run:
            passed, error, log = results[mutant.run]
            if passed:
                print(f"mutant {mutant.number:3}: FAIL, {mutant.run} passed with the change")
                failed = True
            elif mutant.message not in error:
                print(f"mutant {mutant.number:3}: FAIL, {mutant.run} failed without the expected message, see {log}")
                failed = True
            else:
                print(f"mutant {mutant.number:3}: killed by {mutant.run}: {error}")
        else:
            caught = [run for run in runs if not results[run][0]]
            if caught:
                print(f"mutant {mutant.number:3}: FAIL, listed as free but failed {' '.join(caught)}")
                failed = True
            else:
                print(f"mutant {mutant.number:3}: survives every run, as listed")
    return 1 if failed else 0


def survey(arguments):
    for mutant in selected(arguments.numbers):
        results = run_bench(arguments.bench, mutant, arguments.build, arguments.period, RUNS)
        caught = [run for run in RUNS if not results[run][0]]
        print(f"mutant {mutant.number} ({mutant.level}, {mutant.path}): {mutant.change}")
        print(f"  {arguments.bench} bench: {len(RUNS) - len(caught)} of {len(RUNS)} runs pass")
        for run in caught:
            print(f"  {run:12} FAIL {results[run][1]}")
    return 0


def copy_rtl(arguments):
    for mutant in selected(arguments.numbers):
        target = arguments.rtl_out / str(mutant.number)
        if target.exists():
            shutil.rmtree(target)
        shutil.copytree("rtl", target)
        make_copy(mutant, target)
        print(f"mutant {mutant.number}: {target / Path(mutant.path).name}")
    return 0


def selected(numbers):
    table = {mutant.number: mutant for mutant in MUTANTS}
    for number in numbers:
        if number not in table:
            sys.exit(f"no mutant {number}")
    return [table[number] for number in numbers] if numbers else MUTANTS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "survey", "copy"])
    parser.add_argument("numbers", type=int, nargs="*")
    parser.add_argument("--bench", choices=["proposed", "locked", "pins"], default="proposed")
    parser.add_argument("--build", type=Path, default=Path("build/bench_mutants"))
    parser.add_argument("--period", default="0.889")
    parser.add_argument("--rtl-out", type=Path, default=Path("build/bench_mutants/copies"))
    arguments = parser.parse_intermixed_args()
    modes = {"check": check, "survey": survey, "copy": copy_rtl}
    return modes[arguments.mode](arguments)


if __name__ == "__main__":
    sys.exit(main())
