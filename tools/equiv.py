#!/usr/bin/env python3
"""Equivalence run of one netlist against its RTL"""

import argparse
import fnmatch
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time
from pathlib import Path

TOOLS = Path(__file__).resolve().parent


def say(name, text):
    print(f"equiv: {name}: {text}", flush=True)


def fail(name, text):
    say(name, f"FAIL {text}")
    sys.exit(1)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def drop_outputs(name, text, ports):
    # Turn each output into a wire, so that its drivers stay and nothing is compared there
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(name, "no module header in the netlist")
    names = [port.strip() for port in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(name, f"the netlist has no port {port}")
    kept = ", ".join(port for port in names if port not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\g<2>" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            fail(name, f"no declaration of output {port} in the netlist")
    return text


def swap_names(name, text, first, second):
    # Swap two plain names wherever they stand alone, as a deliberate fault
    def alone(word):
        return r"(?<![\w/\\.$\[])" + re.escape(word) + r"(?![\w/$])"

    marker = "\0first\0"
    text, found_first = re.subn(alone(first), marker, text)
    text, found_second = re.subn(alone(second), first, text)
    if not found_first or not found_second:
        fail(name, f"cannot swap {first} and {second}: {found_first} and {found_second} uses")
    return text.replace(marker, second)


def count_cells(text, patterns):
    count = 0
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", text, re.M):
        if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", default="")
    parser.add_argument("--scan-outputs", default="")
    parser.add_argument("--physical", default="TAPCELL* FILLER* DECAP*")
    parser.add_argument("--swap", default="", help="two outputs to swap in the netlist copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--memory", type=int, default=9)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--synthesis", default="gatesyn")
    args = parser.parse_args()
    name = args.name
    started = time.monotonic()

    # Check the inputs
    sources = args.sources.split()
    libs = [str(Path(lib).resolve()) for lib in args.libs.split()]
    clocks = args.clocks.split()
    scan_outputs = args.scan_outputs.split()
    swap = args.swap.split()
    netlist = Path(args.netlist)
    stages = Path(args.stages)
    for path in sources + libs + [netlist, stages / "hints.lec"]:
        if not Path(path).is_file():
            fail(name, f"missing input {path}")
    if swap and len(swap) != 2:
        fail(name, "--swap takes two outputs")
    for checker in (args.checker, args.synthesis):
        if not checker or not shutil.which(checker):
            fail(name, f"no executable {checker!r}")

    # Lay out the run folder
    # The checker refuses paths through a symbolic link and inputs in its own folder, so it
    # runs in the resolved folder with every input one folder below.
    run = Path(args.out).resolve()
    inputs = run / "in"
    shutil.rmtree(run, ignore_errors=True)
    inputs.mkdir(parents=True)

    # Write the reference
    reference = inputs / f"{args.top}.ref.v"
    command = [args.synthesis, "ref", "--top", args.top, "--ignore-assertions",
               "-o", str(reference), "--findings", str(run / "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackboxes.split():
        command += ["--blackbox", box]
    for port in scan_outputs:
        command += ["--remove-port", port]
    with open(run / "reference.log", "w") as log:
        status = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not reference.is_file() or not Path(f"{reference}.boxes").is_file():
        fail(name, f"reference not written (exit {status}, {run / 'reference.log'})")
    kinds = {}
    for line in (run / "findings.txt").read_text().splitlines():
        kind = line.split(" ", 1)[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    notable = {kind: count for kind, count in kinds.items() if kind not in ("wire", "memory", "file", "module")}
    say(name, f"reference written, findings beside names: {notable or 'none'}")

    # Copy the netlist without its scan outputs
    text = netlist.read_text()
    if scan_outputs:
        text = drop_outputs(name, text, scan_outputs)
    if swap:
        text = swap_names(name, text, *swap)
        say(name, f"netlist copy altered: outputs {swap[0]} and {swap[1]} swapped")
    (inputs / f"{args.top}.net.v").write_text(text)
    physical = count_cells(text, args.physical.split())
    shutil.copytree(stages, inputs / "stages")
    say(name, f"netlist {netlist} copied, {physical} physical cells, scan outputs removed: "
        f"{' '.join(scan_outputs) or 'none'}")

    # Write the job
    template = string.Template((TOOLS / "equiv_job.yaml").read_text())
    job = template.substitute(top=args.top, libraries=yaml_list(libs), clocks=yaml_list(clocks),
                              threads=args.threads, wall=args.wall, memory=args.memory)
    # Glitches and crossings between clocks are not judged under control_rule: off, which the
    # checker asks for as soon as a design has several clocks.
    if len(clocks) > 1:
        job += "control_rule: off\n"
    if args.constants:
        held = ", ".join(item.replace("=", ": ") for item in args.constants.split())
        job += f"constants: {{{held}}}\n"
    (run / "job.yaml").write_text(job)

    # Run the checker
    say(name, f"checking in {run}, {args.threads} threads, at most {args.wall} s")
    verdict_line = ""
    differences = []
    with open(run / "checker.out", "w") as log:
        process = subprocess.Popen([args.checker, "--config", "job.yaml"], cwd=run,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            short = re.sub(r"^\[[^\]]*\] \[\w+\] \[eqcheck\] ", "", line)
            if "search is at work" in line:
                say(name, short.replace("eqcheck: ", ""))
            elif short.startswith("Verdict:"):
                verdict_line = short
            elif short.startswith(("Found difference for", "diagnosis:")):
                differences.append(short)
        try:
            status = process.wait(timeout=args.wall + 300)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(name, f"time-out after {args.wall + 300} s")

    # Judge the run
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(name, f"no report (exit {status}), see {run / 'checker.out'}")
    report = json.loads(report_path.read_text())
    seconds = report.get("resources", {}).get("wall_s") or 0
    memory = report.get("resources", {}).get("peak_rss_mb") or 0
    figures = f"{seconds:.0f} s, {memory / 1024:.1f} GB, {time.monotonic() - started:.0f} s in all"
    say(name, verdict_line or f"no verdict line, exit {status}")
    for line in differences:
        say(name, line)
    say(name, f"hints: {report.get('hints', 'none')}")

    if swap:
        named = any(port in line for line in differences for port in swap)
        if status == 1 and report.get("verdict") == "NOT-EQUIVALENT" and named:
            say(name, f"-fails passed: the altered netlist is not equivalent ({figures})")
            return
        fail(name, f"-fails: the altered netlist was not found different (exit {status})")

    if status == 2:
        fail(name, f"no answer, the proof is undecided ({figures})")
    if status != 0 or report.get("verdict") != "EQUIVALENT":
        fail(name, f"exit {status}, {report.get('verdict')} ({figures})")
    dropped = report.get("counted", {}).get("instances_dropped", [])
    if dropped != [0, physical]:
        fail(name, f"instances dropped {dropped}, where only the {physical} physical cells may go")
    say(name, f"pass: equivalent ({figures})")


if __name__ == "__main__":
    main()
