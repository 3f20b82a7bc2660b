#!/usr/bin/env python3
"""Hit latency and read rate of the routed netlists"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import threading
import time
from pathlib import Path

import psutil

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hit_latency  # noqa: E402
import scan_sim  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
RATE_LIMIT = 0.98
BUILD_LIMIT = 1800
MEMORY_LIMIT_GB = 20.0
RUN_LIMIT = 7200

TEST_LINE = re.compile(r"^\[\d+\] test (\w+) seed (\d+)\b")
PORT_LINE = re.compile(r"^port (\d+) read beats (\d+) in (\d+) cycles$")
RATE_LINE = re.compile(r"^FIGURE read_beats_per_port_cycle ([\d.]+)$")
CELL_MASTER = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s", re.M)
INSTANCE_MASTER = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def report(text):
    print(f"routed_latency: {text}", flush=True)


# Judge a workload log
def judge(log_path, banks, ports, latency_limit, rate_limit, seed=None):
    failures = []
    started = None
    latencies = {}
    rates = {}
    figure_latency = None
    figure_rate = None
    ended = None
    late_failure = None
    for number, raw in enumerate(Path(log_path).read_text(errors="replace").splitlines(), 1):
        text = raw.strip()
        match = TEST_LINE.match(text)
        if match:
            started = (match.group(1), int(match.group(2)))
        elif text.startswith("bank ") and "latency" in text:
            match = hit_latency.BANK_LINE.search(text)
            if not match:
                failures.append(f"line {number} is not understood: {text}")
                continue
            bank, worst, *probes = (int(value) for value in match.groups())
            if bank in latencies:
                failures.append(f"bank {bank} has a second latency line at line {number}")
            if worst != max(probes):
                failures.append(f"bank {bank} gives {worst} cycles, but its probes give {probes}")
            latencies[bank] = worst
        elif text.startswith("port ") and "read beats" in text:
            match = PORT_LINE.match(text)
            if not match:
                failures.append(f"line {number} is not understood: {text}")
                continue
            port, beats, cycles = (int(value) for value in match.groups())
            if port in rates:
                failures.append(f"port {port} has a second read line at line {number}")
            if cycles == 0:
                failures.append(f"port {port} was measured over no cycle")
                continue
            rates[port] = beats / cycles
        elif "hit_latency_cycles" in text:
            match = hit_latency.FIGURE_LINE.search(text)
            if not match:
                failures.append(f"line {number} is not understood: {text}")
                continue
            figure_latency = int(match.group(1))
        elif "read_beats_per_port_cycle" in text:
            match = RATE_LINE.search(text)
            if not match:
                failures.append(f"line {number} is not understood: {text}")
                continue
            figure_rate = float(match.group(1))
        elif "BENCH FAIL" in text:
            ended = ended or "fail"
            if figure_latency is None or figure_rate is None:
                failures.append(f"the testbench failed before both figures: {text}")
            elif late_failure is None:
                late_failure = text
        elif "BENCH PASS" in text:
            ended = "pass"

    for bank in range(banks):
        if bank not in latencies:
            failures.append(f"bank {bank} has no hit latency line")
            continue
        verdict = "pass" if latencies[bank] <= latency_limit else "FAIL"
        report(f"{verdict} bank {bank} hit latency {latencies[bank]} cycles, limit {latency_limit}")
        if latencies[bank] > latency_limit:
            failures.append(f"bank {bank} takes {latencies[bank]} cycles, above {latency_limit}")
    for port in range(ports):
        if port not in rates:
            failures.append(f"port {port} has no read beat line")
            continue
        verdict = "pass" if rates[port] >= rate_limit else "FAIL"
        report(f"{verdict} port {port} {rates[port]:.3f} read beats per cycle, limit {rate_limit}")
        if rates[port] < rate_limit:
            failures.append(f"port {port} reads {rates[port]:.3f} beats per cycle, below {rate_limit}")
    extra = sorted(set(latencies) - set(range(banks))) + sorted(set(rates) - set(range(ports)))
    if extra:
        failures.append(f"lines for banks or ports that do not exist: {extra}")
    if figure_latency is None:
        failures.append("the log has no FIGURE hit_latency_cycles line")
    elif latencies and figure_latency != max(latencies.values()):
        failures.append(f"FIGURE hit_latency_cycles {figure_latency} is not the worst bank's latency")
    if figure_rate is None:
        failures.append("the log has no FIGURE read_beats_per_port_cycle line")
    elif rates and abs(figure_rate - min(rates.values())) > 0.0005:
        failures.append(f"FIGURE read_beats_per_port_cycle {figure_rate} is not the slower port's rate")
    if started is None or started[0] != "workload" or (seed is not None and started[1] != seed):
        failures.append(f"the log is not of the workload run{f' with seed {seed}' if seed is not None else ''} "
                        f"(it starts {started})")
    if ended is None:
        failures.append("the run ended with neither BENCH PASS nor BENCH FAIL")
    elif late_failure:
        report(f"note the run failed after both figures, which this check does not judge: {late_failure}")

    for failure in failures:
        report(f"FAIL {failure}")
    if not failures:
        report(f"pass, FIGURE hit_latency_cycles {figure_latency}, FIGURE read_beats_per_port_cycle {figure_rate}")
    return 1 if failures else 0


# Count the partition copies and ports of the RTL
def rtl_counts():
    design = json.loads((ROOT / "designs" / "slc_top.json").read_text())
    text = next((ROOT / name).read_text() for name in design["files"] if name.endswith(f"/{design['top']}.sv"))
    banks = len(re.findall(r"^\s*slc_bank\s+\w+\s*\(", text, re.M))
    ports = len(set(re.findall(r"output\s+logic\s+up(\d+)_rd_valid\b", text)))
    return banks, ports


# Gather the inputs of the netlist run
def netlist_modules(path, module):
    text = Path(path).read_text(errors="replace")
    if not re.search(rf"^module {module}\b", text, re.M):
        raise ValueError(f"{path} holds no module {module}")
    if not re.search(r"^endmodule\s*$", text[-4096:], re.M):
        raise ValueError(f"{path} is cut: it does not end with endmodule")
    return text


def file_list(args, folder):
    design = json.loads((ROOT / "designs" / "slc_top.json").read_text())
    texts = {"top": netlist_modules(args.top_netlist, design["top"]), "bank": netlist_modules(args.bank_netlist,
                                                                                              "slc_bank")}
    cells, known = scan_sim.cell_library(args.kit, folder / "cells")
    defined = set(known) | {name for text in texts.values() for name in MODULE.findall(text)}

    # Take the macro models that the kit does not define
    macros = []
    for path in sorted((ROOT / "rtl" / "macros").glob("*.sv")):
        names = MODULE.findall(path.read_text())
        if not any(name in known for name in names):
            macros.append(path)
            defined.update(names)

    masters = {master for text in texts.values() for master in INSTANCE_MASTER.findall(text)} - {"module"}
    missing = sorted(masters - defined)
    if missing:
        raise ValueError(f"no model for {', '.join(missing[:8])}{' and more' if len(missing) > 8 else ''}")

    # The testbench imports the design's packages
    packages = [ROOT / name for name in design["files"] if re.search(r"^\s*package\s", (ROOT / name).read_text(),
                                                                      re.M)]
    bench = [ROOT / name for name in design["bench"]["files"]]
    files = cells + macros + packages + [Path(args.bank_netlist), Path(args.top_netlist)] + bench
    path = folder / "files.f"
    path.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    includes = [ROOT / name for name in design["bench"]["inc"]]
    copies = len(re.findall(r"^\s*slc_bank\s+\S+\s*\(", texts["top"], re.M))
    ports = len(set(re.findall(r"^\s*output\s+up(\d+)_rd_valid\s*;", texts["top"], re.M)))
    report(f"{len(files)} files: {len(cells)} cell model files, macros {', '.join(path.stem for path in macros)}, "
           f"{len(packages)} package, {copies} partition copies, {ports} ports")
    return path, includes, design["bench"]["top"], copies, ports


# Run a command and measure its time and peak memory
def measured(command, log_path, time_limit, memory_limit_gb, cwd=ROOT, echo=None):
    started = time.monotonic()
    peak = [0]
    stop = threading.Event()
    over = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        root = psutil.Process(process.pid)

        def watch():
            while not stop.wait(1.0):
                total = 0
                for child in [root] + root.children(recursive=True) if root.is_running() else []:
                    try:
                        total += child.memory_info().rss
                    except psutil.Error:
                        pass
                peak[0] = max(peak[0], total)
                if total > memory_limit_gb * 1e9 and not over:
                    over.append(total)
                    kill_tree(root)
                if time.monotonic() - started > time_limit and not over:
                    over.append(-1)
                    kill_tree(root)

        watcher = threading.Thread(target=watch, daemon=True)
        watcher.start()
        for line in process.stdout:
            log.write(line)
            if echo and echo(line):
                report(f"bench: {line.rstrip()}")
        process.wait()
        stop.set()
        watcher.join()
    seconds = time.monotonic() - started
    verdict = None
    if over and over[0] < 0:
        verdict = f"ran past {time_limit} s"
    elif over:
        verdict = f"went over {memory_limit_gb:g} GB"
    return process.returncode, seconds, peak[0] / 1e9, verdict


def kill_tree(root):
    for child in root.children(recursive=True) + [root]:
        try:
            child.kill()
        except psutil.Error:
            pass


def bench_line(line):
    return bool(hit_latency.BANK_LINE.search(line) or PORT_LINE.match(line.strip()) or "FIGURE" in line
                or "BENCH" in line)


def run(args):
    folder = args.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cells").mkdir(exist_ok=True)
    for path in (args.top_netlist, args.bank_netlist):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            report(f"FAIL no netlist at {path}")
            return 1
    try:
        files, includes, bench_top, copies, ports = file_list(args, folder)
    except (OSError, ValueError, KeyError) as error:
        report(f"FAIL the netlists cannot be simulated: {error}")
        return 1
    log_path = folder / "workload.log"
    figures = {}

    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--top-module", bench_top, "-f", str(files),
                   "-Mdir", str(folder / "obj"), "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-initial", "unique", "--x-assign", "unique", "--assert"] + [f"-I{path}" for path in includes]
        report(f"building the testbench on the netlists in {folder / 'obj'} on {args.threads} threads, "
               f"limits {args.build_limit} s and {args.memory_limit:g} GB")
        status, seconds, peak, verdict = measured(command, folder / "build.log", args.build_limit, args.memory_limit)
        figures["build_s"], figures["build_peak_gb"] = round(seconds), round(peak, 1)
        report(f"build took {seconds:.0f} s, peak memory {peak:.1f} GB, exit {status}")
        if verdict or status != 0:
            report(f"FAIL the build {verdict or 'failed'}, see {folder / 'build.log'}")
            (folder / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
            return 1
        command = [str(folder / "obj" / f"V{bench_top}"), "+test=workload", f"+seed={args.seed}",
                   "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        # The hook compiles and runs at once in four states and takes no plusargs, so the bench runs
        # its default test, which the judge holds to the workload and the seed.
        command = shlex.split(args.simulator) + [str(files), bench_top, str(args.threads)]

    report(f"running the workload, log {log_path}, limit {args.run_limit} s")
    status, seconds, peak, verdict = measured(command, log_path, args.run_limit, args.memory_limit, echo=bench_line)
    figures["run_s"], figures["run_peak_gb"] = round(seconds), round(peak, 1)
    (folder / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    report(f"run took {seconds:.0f} s, peak memory {peak:.1f} GB, exit {status}")
    if verdict:
        report(f"FAIL the run {verdict}")
        return 1
    result = judge(log_path, copies, ports, args.limit, args.rate_limit, args.seed)
    # The bench stops with a fatal error on its own failures, which the judge has weighed.
    if status != 0 and result == 0 and "BENCH FAIL" not in log_path.read_text(errors="replace"):
        report(f"FAIL the simulator exited with {status}")
        return 1
    return result


# Judge bad logs and netlists, each of which must fail
def self_test(args):
    folder = Path(tempfile.mkdtemp(prefix="routed_latency_"))
    banks, ports = rtl_counts()

    def log(latency=12, slow_port=None, lost=None):
        worst = [latency if bank == 0 else 12 for bank in range(banks)]
        lines = ["[0] test workload seed 1 clk period 0.714 ns"]
        lines += [f"bank {bank} hit latency {worst[bank]} cycles (directory hit {worst[bank]}, with spill line 12, "
                  "summary miss 12)" for bank in range(banks)]
        lines.append(f"FIGURE hit_latency_cycles {latency}")
        beats = [690 if port == slow_port else 700 + port for port in range(ports)]
        lines += [f"port {port} read beats {beats[port]} in 712 cycles" for port in range(ports)]
        lines += [f"FIGURE read_beats_per_port_cycle {min(beats) / 712:.3f}", "BENCH PASS"]
        return [line for line in lines if lost is None or not line.startswith(lost)]

    good = log()
    late = good[:-1] + ["BENCH FAIL cycle 13197: port 0 read valid unknown"]
    cases = {
        "good.log": good,
        "slow_bank.log": log(latency=13),
        "slow_port.log": log(slow_port=ports - 1),
        "missing_port.log": log(lost=f"port {ports - 1} "),
        "missing_rate.log": log(lost="FIGURE read_beats"),
        "unparsed.log": [line.replace("read beats 700", "read beats many") for line in good],
        "bench_fail.log": [good[0], "BENCH FAIL cycle 9000: bank 2 DATA of an old version"] + good[1:-1],
        "unfinished.log": good[:-1],
        "other_test.log": [line.replace("test workload", "test random") for line in good],
    }
    outcomes = {}
    for name, lines in cases.items():
        path = folder / name
        path.write_text("".join(f"{line}\n" for line in lines))
        report(f"self-test log {name}")
        outcomes[name] = judge(path, banks, ports, hit_latency.LATENCY_LIMIT, RATE_LIMIT)
    late_path = folder / "late_fail.log"
    late_path.write_text("".join(f"{line}\n" for line in late))
    report("self-test log late_fail.log")
    late_passes = judge(late_path, banks, ports, hit_latency.LATENCY_LIMIT, RATE_LIMIT) == 0

    # A cut netlist and a cell without a model stop the run before any build
    top = Path(args.top_netlist)
    bank = Path(args.bank_netlist)
    netlists = {}
    if top.is_file() and bank.is_file():
        text = bank.read_text()
        cut = folder / "slc_bank_cut.v"
        cut.write_text(text[:len(text) // 2])
        netlists["cut_netlist"] = (top, cut, "is cut")
        master = CELL_MASTER.search(text).group(1)
        unknown = folder / "slc_bank_unknown.v"
        unknown.write_text(text.replace(f"{master} ", "NOMODELx1_ASAP7_75t_R ", 1))
        netlists["unknown_cell"] = (top, unknown, "no model for NOMODELx1_ASAP7_75t_R")
    else:
        report(f"FAIL the netlist cases need {top} and {bank}")
        outcomes["netlists"] = 0
    for name, (top_path, bank_path, expected) in netlists.items():
        report(f"self-test netlist {name}")
        command = [sys.executable, str(Path(__file__).resolve()), "--top-netlist", str(top_path), "--bank-netlist",
                   str(bank_path), "--out", str(folder / name), "--kit", str(args.kit), "--build-limit", "1"]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in result.stdout.splitlines():
            print(f"  {line}", flush=True)
        named = expected in result.stdout and "building the testbench" not in result.stdout
        outcomes[name] = 0 if result.returncode == 0 or not named else 1

    shutil.rmtree(folder, ignore_errors=True)
    bad = [name for name in outcomes if name != "good.log" and outcomes[name] == 0]
    if outcomes["good.log"] == 0 and late_passes and not bad:
        report("self-test passed: the good log and one that fails only after both figures pass, and a 13-cycle "
               "bank, a port under the rate, a missing port or figure, an unparsed line, a bench failed before "
               "the figures, an unfinished bench, another test's log, a cut netlist and a cell without a model fail")
        return 0
    report(f"self-test FAILED: {', '.join(bad) or 'a good log failed'}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Run the workload on the routed netlists of both levels and hold "
                                                 "every bank's hit latency and every port's read rate to limits.")
    build = ROOT / "build"
    parser.add_argument("--top-netlist", type=Path, default=build / "slc_top/results/asap7/slc_top/base/6_final.v")
    parser.add_argument("--bank-netlist", type=Path, default=build / "slc_bank/results/asap7/slc_bank/base/6_final.v")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7" / "verilog")
    parser.add_argument("--out", type=Path, default=build / "routed_latency")
    parser.add_argument("--simulator", default="verilator",
                        help="verilator, or a hook that takes a file list, a top and a thread count")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=hit_latency.LATENCY_LIMIT)
    parser.add_argument("--rate-limit", type=float, default=RATE_LIMIT)
    parser.add_argument("--build-limit", type=int, default=BUILD_LIMIT)
    parser.add_argument("--run-limit", type=int, default=RUN_LIMIT)
    parser.add_argument("--memory-limit", type=float, default=MEMORY_LIMIT_GB)
    parser.add_argument("--log", type=Path, help="judge this workload log instead of running the netlists")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    if args.log:
        if not args.log.is_file():
            report(f"FAIL {args.log} does not exist")
            return 1
        banks, ports = rtl_counts()
        return judge(args.log, banks, ports, args.limit, args.rate_limit)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
