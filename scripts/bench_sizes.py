#!/usr/bin/env python3
"""Testbench runs at other table sizes"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD_LIMIT = 3600
RUN_LIMIT = 300
SIZE_LINE = re.compile(r"^(\s*localparam int TRANSACTION_ENTRIES = )\d+;", re.MULTILINE)

# Runs as (transaction entries, test, seed)
RUNS = [
    (12, "size_slots", 1),
    (39, "size_slots", 1),
    (40, "size_slots", 1),
    (12, "entry_claim", 1),
    (40, "entry_claim", 1),
    (12, "replay_starve", 1),
    (40, "replay_starve", 1),
    (12, "replay_order", 1),
    (39, "replay_order", 1),
    (40, "replay_order", 1),
    (12, "repair_evict", 1),
]


def sized_package(folder, size, package):
    text = package.read_text()
    if not SIZE_LINE.search(text):
        print(f"bench_sizes: FAIL {package} has no TRANSACTION_ENTRIES line")
        return None
    copy = folder / "slc_pkg.sv"
    copy.write_text(SIZE_LINE.sub(lambda match: f"{match.group(1)}{size};", text, count=1))
    return copy


def build_bench(folder, size, threads, package):
    folder.mkdir(parents=True, exist_ok=True)
    copy = sized_package(folder, size, package)
    if copy is None:
        return None

    # Put the sized package in place of the project's
    design = json.loads((ROOT / "designs" / "slc_top.json").read_text())
    files = [str(copy)] + [name for name in design["files"] if name != "rtl/slc_pkg.sv"]
    files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "macros").glob("*.sv"))
    files += design["bench"]["files"]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in files))
    includes = [f"-I{name}" for name in design["bench"]["inc"]] + ["-Irtl"]
    # Compile the model without optimisation: its largest generated file took over 17 minutes
    # at the default -Os, and the runs are short.
    command = ["verilator", "--binary", "--timing", "--top-module", design["bench"]["top"], *includes,
               "-f", str(file_list), "-Mdir", str(folder / "obj"), "-j", str(threads), "-Wno-fatal", "--assert",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    print(f"bench_sizes: building the testbench with {size} entries in {folder / 'obj'} on {threads} threads",
          flush=True)
    with open(folder / "build.log", "w") as log:
        try:
            subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True, timeout=BUILD_LIMIT)
        except (OSError, subprocess.SubprocessError) as error:
            print(f"bench_sizes: FAIL the testbench with {size} entries did not build ({error}), "
                  f"see {folder / 'build.log'}")
            return None
    return folder / "obj" / f"V{design['bench']['top']}"


def run_bench(binary, folder, size, test, seed):
    name = f"{size} entries +test={test} +seed={seed}"
    log_path = folder / f"{test}_{seed}.log"
    print(f"bench_sizes: running {name}, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([str(binary), f"+test={test}", f"+seed={seed}"], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=RUN_LIMIT)
        except subprocess.TimeoutExpired:
            return f"{name} ran past {RUN_LIMIT} s"
        except OSError as error:
            return f"{name} did not start: {error}"
    lines = log_path.read_text(errors="replace").splitlines()
    failures = [line for line in lines if "BENCH FAIL" in line or "Assertion failed" in line]
    if failures:
        return f"{name}: {failures[0].strip()}"
    if "BENCH PASS" not in lines:
        return f"{name} printed no BENCH PASS (exit code {result.returncode})"
    if result.returncode != 0:
        return f"{name} printed BENCH PASS but exited with {result.returncode}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Build the testbench at each table size and run its list of runs.")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "bench_sizes")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "slc_pkg.sv",
                        help="package whose size line is changed for each build")
    parser.add_argument("--run", action="append", default=[], metavar="SIZE:TEST:SEED",
                        help="run this instead of the list, may be repeated")
    args = parser.parse_args()

    runs = RUNS
    if args.run:
        runs = []
        for text in args.run:
            try:
                size, test, seed = text.split(":")
                runs.append((int(size), test, int(seed)))
            except ValueError:
                print(f"bench_sizes: FAIL run {text} is not SIZE:TEST:SEED")
                return 1

    failures = []
    binaries = {}
    for size, test, seed in runs:
        if size not in binaries:
            binaries[size] = build_bench(args.out.resolve() / str(size), size, args.threads, args.package)
        if binaries[size] is None:
            failures.append(f"{size} entries +test={test} +seed={seed}: the testbench did not build")
            continue
        failure = run_bench(binaries[size], args.out.resolve() / str(size), size, test, seed)
        if failure:
            failures.append(failure)
        else:
            print(f"bench_sizes: pass {size} entries +test={test} +seed={seed}", flush=True)

    for failure in failures:
        print(f"bench_sizes: FAIL {failure}")
    if failures:
        return 1
    print(f"bench_sizes: pass, {len(runs)} runs at sizes {sorted(binaries)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
