#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = "tb/slc_reset_tb.sv"
HARNESS_TOP = "slc_reset_tb"
TIME_LIMIT = 900

# Outputs that must be known once the resets have risen
CONTROL_OUTPUTS = [
    "up0_req_ready", "up0_wd_ready", "up0_rd_valid", "up0_rd_last",
    "up1_req_ready", "up1_wd_ready", "up1_rd_valid", "up1_rd_last",
    "snp_valid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready",
    "apb_pready", "apb_pslverr",
]

LINE_FORMS = {
    "start": re.compile(r"rst_n low for (\d+) clk cycles, apb_presetn low for (\d+) apb_pclk cycles$"),
    "rise": re.compile(r"rst_n rises at ([\d.]+) ns, watching (\d+) control outputs for (\d+) clk cycles$"),
    "progress": re.compile(r"cycle (\d+) after rst_n$"),
    "known": re.compile(r"known (\w+)$"),
    "unknown": re.compile(r"X (\w+) from cycle (\d+), in (\d+) of (\d+) cycles$"),
    "data": re.compile(r"not judged, X at the end: (.+)$"),
    "summary": re.compile(r"summary (\d+) of (\d+) control outputs X after reset$"),
}


def write_file_list(folder):
    design = json.loads((ROOT / "designs" / "slc_top.json").read_text())
    files = [ROOT / name for name in design["files"]]
    files += sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    files.append(ROOT / HARNESS)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit(f"reset_sim: FAIL missing sources: {' '.join(missing)}")
    path = Path(folder) / "files.f"
    path.write_text("".join(f"{name}\n" for name in files))
    return path


def simulate(simulator, folder, plusargs):
    folder.mkdir(parents=True, exist_ok=True)
    file_list = write_file_list(folder)
    log_path = folder / "reset_sim.log"
    command = shlex.split(simulator) + [str(file_list), HARNESS_TOP] + plusargs
    print(f"reset_sim: running the simulator on {HARNESS_TOP}, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
        except OSError as error:
            print(f"reset_sim: FAIL the simulator did not start: {error}")
            return None, None
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("reset_sim: ") and not line.startswith("reset_sim: known"):
                    print(line.rstrip(), flush=True)
            status = process.wait(timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            print(f"reset_sim: FAIL the simulator ran past {TIME_LIMIT} s")
            return None, log_path
    return status, log_path


def judge(log_path, status):
    failures = []
    outputs = {}
    summary = None
    window = None
    for number, raw in enumerate(Path(log_path).read_text(errors="replace").splitlines(), 1):
        if not raw.startswith("reset_sim: "):
            continue
        text = raw[len("reset_sim: "):].strip()
        form = next(((kind, match) for kind, pattern in LINE_FORMS.items()
                     if (match := pattern.match(text))), None)
        if form is None:
            failures.append(f"line {number} is not understood: {text}")
            continue
        kind, match = form
        if kind == "rise":
            window = int(match.group(3))
        elif kind == "known":
            outputs[match.group(1)] = None
        elif kind == "unknown":
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif kind == "summary":
            summary = (int(match.group(1)), int(match.group(2)))

    if status is None:
        failures.append("the simulation did not finish")
    elif status != 0:
        failures.append(f"the simulator exited with {status}")
    if window is None:
        failures.append("rst_n never rose in the log")
    missing = [name for name in CONTROL_OUTPUTS if name not in outputs]
    if missing:
        failures.append(f"no verdict for {', '.join(missing)}")
    unknown = [name for name in CONTROL_OUTPUTS if outputs.get(name)]
    if summary is None:
        failures.append("the log has no summary line")
    elif summary != (len(unknown), len(CONTROL_OUTPUTS)):
        failures.append(f"the summary gives {summary[0]} of {summary[1]}, the lines {len(unknown)} of "
                        f"{len(CONTROL_OUTPUTS)}")
    if unknown:
        listed = ", ".join(f"{name} (from cycle {outputs[name][0]}, {outputs[name][1]} cycles)" for name in unknown)
        failures.append(f"{len(unknown)} control outputs X after reset: {listed}")

    for failure in failures:
        print(f"reset_sim: FAIL {failure}")
    if not failures:
        print(f"reset_sim: pass, all {len(CONTROL_OUTPUTS)} control outputs known for {window} clk cycles "
              "after the resets")
    return 1 if failures else 0


def write_log(folder, name, lines):
    path = Path(folder) / name
    path.write_text("".join(f"reset_sim: {line}\n" for line in lines))
    return path


def self_test(simulator, folder):
    print("reset_sim: self-test on written logs", flush=True)
    head = ["rst_n low for 32 clk cycles, apb_presetn low for 4 apb_pclk cycles",
            "rst_n rises at 22.848 ns, watching 17 control outputs for 400 clk cycles"]
    known = [f"known {name}" for name in CONTROL_OUTPUTS]
    good = head + known + ["not judged, X at the end: axi_wdata/wstrb", "summary 0 of 17 control outputs X after reset"]
    cases = {
        "good.log": (good, 0),
        "unknown_valid.log": (head + known[:9] + ["X axi_awvalid from cycle 0, in 400 of 400 cycles"] + known[10:]
                              + ["summary 1 of 17 control outputs X after reset"], 0),
        "no_summary.log": (good[:-1], 0),
        "missing_output.log": ([line for line in good if line != "known apb_pslverr"], 0),
        "unparsed.log": (good[:3] + ["known up0_req_ready after all"] + good[3:], 0),
        "simulator_error.log": (good, 1),
    }
    outcomes = {}
    for name, (lines, status) in cases.items():
        print(f"reset_sim: self-test case {name}")
        outcomes[name] = judge(write_log(folder, name, lines), status)
    passed = outcomes["good.log"] == 0 and all(outcomes[name] != 0 for name in cases if name != "good.log")

    # Simulate without either reset, so that the start state is never cleared
    if simulator:
        print("reset_sim: self-test case simulation without resets", flush=True)
        status, log_path = simulate(simulator, Path(folder) / "no_reset", ["+rst_cycles=0", "+presetn_cycles=0"])
        outcome = judge(log_path, status) if log_path else 1
        listed = re.search(r"summary ([1-9]\d*) of", log_path.read_text()) if log_path else None
        passed = passed and outcome != 0 and listed is not None

    if passed:
        print("reset_sim: self-test passed: the good log passes, and X outputs, missing lines, unparsed lines, "
              "a simulator error and a run without resets fail")
        return 0
    print("reset_sim: self-test FAILED")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Simulate slc_top from X through both resets at their minimum "
                                                 "lengths, and fail on any control output left X.")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN"),
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_sim")
    parser.add_argument("--log", type=Path, help="judge this log instead of simulating")
    parser.add_argument("--rst-cycles", type=int, default=32)
    parser.add_argument("--presetn-cycles", type=int, default=4)
    parser.add_argument("--watch-cycles", type=int, default=400)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.simulator, tempfile.mkdtemp())
    if args.log:
        if not args.log.is_file():
            print(f"reset_sim: FAIL {args.log} does not exist")
            return 1
        return judge(args.log, 0)
    if not args.simulator:
        print("reset_sim: FAIL no simulator command (--simulator or SIM_RUN)")
        return 1
    plusargs = [f"+rst_cycles={args.rst_cycles}", f"+presetn_cycles={args.presetn_cycles}",
                f"+watch_cycles={args.watch_cycles}"]
    status, log_path = simulate(args.simulator, args.out, plusargs)
    if log_path is None:
        return 1
    return judge(log_path, status)


if __name__ == "__main__":
    sys.exit(main())
