#!/usr/bin/env python3
"""Hit latency of every bank"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BANKS = 4
LATENCY_LIMIT = 12
BUILD_LIMIT = 3600
RUN_LIMIT = 900

BANK_LINE = re.compile(r"bank (\d+) hit latency (\d+) cycles \(directory hit (\d+), with spill line (\d+), "
                       r"summary miss (\d+)\)$")
FIGURE_LINE = re.compile(r"FIGURE hit_latency_cycles (\d+)$")


def build_bench(folder, threads):
    design = json.loads((ROOT / "designs" / "slc_top.json").read_text())
    files = design["files"] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "macros").glob("*.sv"))
    files += design["bench"]["files"]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in files))
    includes = [f"-I{name}" for name in design["bench"]["inc"]] + ["-Irtl"]
    command = ["verilator", "--binary", "--timing", "--top-module", design["bench"]["top"], *includes,
               "-f", str(file_list), "-Mdir", str(folder / "obj"), "-j", str(threads), "-Wno-fatal", "--assert"]
    print(f"hit_latency: building the testbench in {folder / 'obj'} on {threads} threads", flush=True)
    with open(folder / "build.log", "w") as log:
        try:
            subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True, timeout=BUILD_LIMIT)
        except (OSError, subprocess.SubprocessError) as error:
            print(f"hit_latency: FAIL the testbench did not build ({error}), see {folder / 'build.log'}")
            return None
    return folder / "obj" / f"V{design['bench']['top']}"


def run_workload(binary, folder, seed):
    log_path = folder / "workload.log"
    print(f"hit_latency: running +test=workload +seed={seed}, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen([str(binary), "+test=workload", f"+seed={seed}"], cwd=ROOT,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"hit_latency: FAIL the testbench did not start: {error}")
            return None
        try:
            for line in process.stdout:
                log.write(line)
                if BANK_LINE.search(line) or FIGURE_LINE.search(line) or "BENCH" in line:
                    print(f"hit_latency: bench: {line.rstrip()}", flush=True)
            process.wait(timeout=RUN_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            print(f"hit_latency: FAIL the workload ran past {RUN_LIMIT} s")
    return log_path


def judge(log_path, limit):
    failures = []
    banks = {}
    figure = None
    ended = None
    for number, raw in enumerate(Path(log_path).read_text(errors="replace").splitlines(), 1):
        text = raw.strip()
        if text.startswith("bank ") and "latency" in text:
            match = BANK_LINE.search(text)
            if not match:
                failures.append(f"line {number} is not understood: {text}")
                continue
            bank, worst, *probes = (int(value) for value in match.groups())
            if bank in banks:
                failures.append(f"bank {bank} has a second latency line at line {number}")
            if worst != max(probes):
                failures.append(f"bank {bank} gives {worst} cycles, but its probes give {probes}")
            banks[bank] = (worst, probes)
        elif "hit_latency_cycles" in text:
            match = FIGURE_LINE.search(text)
            if not match:
                failures.append(f"line {number} is not understood: {text}")
                continue
            figure = int(match.group(1))
        elif "BENCH FAIL" in text:
            if "latency" in text:
                failures.append(f"the testbench failed the latency probes: {text}")
            ended = ended or "fail"
        elif "BENCH PASS" in text:
            ended = "pass"

    for bank in range(BANKS):
        if bank not in banks:
            failures.append(f"bank {bank} has no hit latency line")
            continue
        worst, probes = banks[bank]
        verdict = "pass" if worst <= limit else "FAIL"
        print(f"hit_latency: {verdict} bank {bank} hit latency {worst} cycles (directory hit {probes[0]}, "
              f"with spill line {probes[1]}, summary miss {probes[2]}), limit {limit}")
        if worst > limit:
            failures.append(f"bank {bank} takes {worst} cycles, above {limit}")
    extra = sorted(bank for bank in banks if bank >= BANKS)
    if extra:
        failures.append(f"lines for banks that do not exist: {extra}")
    if figure is None:
        failures.append("the log has no FIGURE hit_latency_cycles line")
    elif banks and figure != max(worst for worst, _ in banks.values()):
        failures.append(f"FIGURE hit_latency_cycles {figure} is not the worst bank's latency")
    if ended is None:
        failures.append("the run ended with neither BENCH PASS nor BENCH FAIL")
    elif ended == "fail":
        print("hit_latency: note the run ended in BENCH FAIL outside the latency probes, which this check does "
              "not judge")

    for failure in failures:
        print(f"hit_latency: FAIL {failure}")
    if not failures:
        print(f"hit_latency: pass, FIGURE hit_latency_cycles {figure}, limit {limit}")
    return 1 if failures else 0


def self_test():
    folder = Path(tempfile.mkdtemp())
    good = [f"bank {bank} hit latency 12 cycles (directory hit 12, with spill line 12, summary miss 12)"
            for bank in range(BANKS)] + ["FIGURE hit_latency_cycles 12", "BENCH PASS"]
    slow = good[:2] + ["bank 2 hit latency 13 cycles (directory hit 12, with spill line 13, summary miss 12)"] \
        + good[3:4] + ["FIGURE hit_latency_cycles 13", "BENCH PASS"]
    cases = {
        "good.log": good,
        "slow_bank.log": slow,
        "missing_bank.log": [line for line in good if not line.startswith("bank 3 ")],
        "missing_figure.log": [line for line in good if not line.startswith("FIGURE")],
        "unparsed.log": good[:1] + ["bank 1 hit latency twelve cycles"] + good[2:],
        "unfinished.log": good[:-1],
    }
    outcomes = {}
    for name, lines in cases.items():
        path = folder / name
        path.write_text("".join(f"{line}\n" for line in lines))
        print(f"hit_latency: self-test case {name}")
        outcomes[name] = judge(path, LATENCY_LIMIT)
    if outcomes["good.log"] == 0 and all(outcomes[name] != 0 for name in cases if name != "good.log"):
        print("hit_latency: self-test passed: the good log passes, and a 13-cycle bank, a missing bank or figure, "
              "an unparsed line and an unfinished run fail")
        return 0
    print("hit_latency: self-test FAILED")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Run the testbench's workload and hold every bank's hit latency "
                                                 "to its limit.")
    parser.add_argument("--log", type=Path, help="judge this workload log instead of running the testbench")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "hit_latency")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=LATENCY_LIMIT)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.log:
        if not args.log.is_file():
            print(f"hit_latency: FAIL {args.log} does not exist")
            return 1
        return judge(args.log, args.limit)
    args.out.mkdir(parents=True, exist_ok=True)
    binary = build_bench(args.out.resolve(), args.threads)
    if binary is None:
        return 1
    log_path = run_workload(binary, args.out.resolve(), args.seed)
    if log_path is None:
        return 1
    return judge(log_path, args.limit)


if __name__ == "__main__":
    sys.exit(main())
