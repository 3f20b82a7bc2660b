#!/usr/bin/env python3
"""Static drop of the top's grid with the partitions' current spread over their supply pins.

The drop analysis draws an instance's current at the centre of each of its supply pin
shapes. The partition's VDD and VSS pins are 25 M6 straps each, 295 um long and 0.16 um
wide, which the top's M7 straps meet every 10.8 um. Drawn at the centre of each strap,
a partition's current runs along the thin M6 pin to one M7 strap. This check runs the
analysis twice on the routed top: with the partition's abstract as written (whole pins)
and with each M6 supply pin cut into pieces that each span at least one M7 strap
(spread pins), so that the current is drawn along the pins as the partition draws it.
It reports the worst drop of each rail over the top's own cells and over the
partitions' nodes, and fails where the spread figure is over the top's share.
"""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAILS = {"VDD": 0.7, "VSS": 0.0}
SUPPLY = 0.7
M7_PITCH = 10.8
M7_WIDTH = 0.544
BANK = re.compile(r"^u_bank\d+$")
RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


class CheckError(Exception):
    pass


def split_lef(text, pieces):
    """Cut every horizontal M6 RECT of the VDD and VSS pins into `pieces` equal pieces."""
    out = []
    pin = None
    layer = None
    cut = 0
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin = stripped.split()[1]
        elif pin and stripped == f"END {pin}":
            pin = None
        if stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        match = RECT.match(line)
        if pin in RAILS and layer == "M6" and match:
            indent = match.group(1)
            x1, y1, x2, y2 = (float(v) for v in match.group(2, 3, 4, 5))
            length = (x2 - x1) / pieces
            if length < M7_PITCH + M7_WIDTH:
                raise CheckError(f"{pin} pin of {x2 - x1:.3f} um cut in {pieces} pieces of {length:.3f} um, "
                                 f"shorter than the M7 strap pitch and width ({M7_PITCH + M7_WIDTH:.3f} um)")
            for i in range(pieces):
                left = x1 + i * length
                right = x2 if i == pieces - 1 else x1 + (i + 1) * length
                out.append(f"{indent}RECT  {left:.3f} {y1:g} {right:.3f} {y2:g} ;")
            cut += 1
            continue
        out.append(line)
    if cut == 0:
        raise CheckError("no M6 RECT of VDD or VSS found in the partition's LEF")
    return "\n".join(out) + "\n", cut


def worst(path, rail):
    """Worst drop of one rail: over the top's own cells and over the partitions' nodes."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"{rail}: no voltage file ({error})")
    top = (0.0, None)
    banks = (0.0, None)
    rows = 0
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or "Voltage" not in header or "Instance" not in header:
            raise CheckError(f"{rail}: {path} has no Instance and Voltage columns")
        iv = header.index("Voltage")
        ii = header.index("Instance")
        for line, row in enumerate(reader, start=2):
            try:
                volts = float(row[iv])
                name = row[ii]
            except (ValueError, IndexError):
                raise CheckError(f"{rail}: {path} line {line} is not a voltage: {row}")
            drop = abs(RAILS[rail] - volts) / SUPPLY * 100.0
            rows += 1
            if BANK.match(name):
                if drop > banks[0]:
                    banks = (drop, name)
            elif drop > top[0]:
                top = (drop, name)
    if rows == 0 or top[1] is None or banks[1] is None:
        raise CheckError(f"{rail}: {path} lacks top cells or partition nodes ({rows} rows)")
    return top, banks


def share(limits):
    try:
        value = tomllib.loads(Path(limits).read_text())["limits"]["ir_drop_pct"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"no ir_drop_pct in {limits} ({error})")
    return float(value)


def run_case(args, name, lef_text, out):
    out.mkdir(parents=True, exist_ok=True)
    bank_lef = out / "slc_bank.lef"
    bank_lef.write_text(lef_text)
    # The final SDC names the slow library in its set_driving_cell lines, which the typical
    # libraries read here do not have
    sdc = out / "top.sdc"
    sdc.write_text("".join(line for line in Path(args.sdc).read_text().splitlines(keepends=True)
                           if not line.startswith("set_driving_cell")))
    env = dict(os.environ)
    env.update({
        "IR_LEFS": " ".join(args.lefs), "IR_BANK_LEF": str(bank_lef), "IR_DEF": args.def_file,
        "IR_LIBS": " ".join(args.libs), "IR_SDC": str(sdc), "IR_SPEF": args.spef,
        "IR_BANK_MW": str(args.bank_mw), "IR_OUT": str(out), "PLATFORM_DIR": args.platform,
        "IR_RC_TCL": str(ROOT / "flow/scripts/rc_top.tcl"),
    })
    log = out / "ir.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run([args.openroad, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                                     str(ROOT / "scripts/top_ir_spread.tcl")], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: the analysis passed {args.timeout} s, see {log}")
    text = log.read_text()
    if status != 0 or "top_ir_spread: analysis done" not in text:
        raise CheckError(f"{name}: the analysis failed (exit {status}), see {log}")
    for line in text.splitlines():
        if line.startswith("top_ir_spread: slc_bank") or "Total power" in line:
            print(f"top_ir_spread: {name}: {line.replace('top_ir_spread: ', '').strip()}")
    return {rail: worst(out / f"{rail}.voltage.csv", rail) for rail in RAILS}


def main(args):
    limit = share(args.limits)
    lef = Path(args.bank_lef).read_text()
    spread, cut = split_lef(lef, args.pieces)
    out = Path(args.out)
    results = {}
    for name, text in (("whole", lef), ("spread", spread)):
        results[name] = run_case(args, name, text, out / name)
    print(f"top_ir_spread: {cut} M6 supply pins cut in {args.pieces} pieces each for the spread case")
    over = []
    for rail in RAILS:
        for name in ("whole", "spread"):
            (top, top_at), (bank, bank_at) = results[name][rail]
            print(f"top_ir_spread: {rail} {name:6s} top cells {top:.2f}% at {top_at}, "
                  f"partition nodes {bank:.2f}% at {bank_at}")
        (top, _), (bank, _) = results["spread"][rail]
        if max(top, bank) > limit:
            over.append(f"{rail} {max(top, bank):.2f}%")
    if over:
        print(f"top_ir_spread: FAIL, spread drop over the top's share of {limit:g}%: {', '.join(over)}")
        return 1
    print(f"top_ir_spread: PASS, spread drop within the top's share of {limit:g}%")
    return 0


def self_test():
    """Bad inputs must fail."""
    failures = 0
    cases = {
        "a voltage that is not a number": "Instance,Terminal,Layer,X location,Y location,Voltage\nA,VDD,M1,0,0,x\n",
        "no partition node": "Instance,Terminal,Layer,X location,Y location,Voltage\nA,VDD,M1,0,0,0.69\n",
        "no header": "",
    }
    with tempfile.TemporaryDirectory() as folder:
        for what, text in cases.items():
            path = Path(folder) / "VDD.voltage.csv"
            path.write_text(text)
            try:
                worst(path, "VDD")
                print(f"top_ir_spread self-test: {what} was taken")
                failures += 1
            except CheckError as error:
                print(f"top_ir_spread self-test: {what} fails: {error}")
        path = Path(folder) / "VDD.voltage.csv"
        path.write_text("Instance,Terminal,Layer,X location,Y location,Voltage\nA,VDD,M1,0,0,0.693\n"
                        "u_bank0,VDD,M1,0,0,0.686\nu_bank3_ei_l1_tie0,VDD,M1,0,0,0.6965\n")
        (top, _), (bank, _) = worst(path, "VDD")
        if abs(top - 1.0) > 1e-6 or abs(bank - 2.0) > 1e-6:
            print(f"top_ir_spread self-test: drops read as {top} and {bank}, not 1 and 2")
            failures += 1
    try:
        split_lef("PIN VDD\n  PORT\n    LAYER M6 ;\n      RECT 0 0 100 0.16 ;\n  END\nEND VDD\n", 25)
        print("top_ir_spread self-test: pieces shorter than the strap pitch were taken")
        failures += 1
    except CheckError as error:
        print(f"top_ir_spread self-test: short pieces fail: {error}")
    try:
        split_lef("PIN A\n  PORT\n    LAYER M6 ;\n      RECT 0 0 300 0.16 ;\n  END\nEND A\n", 25)
        print("top_ir_spread self-test: a LEF without supply pins was taken")
        failures += 1
    except CheckError as error:
        print(f"top_ir_spread self-test: no supply pins fails: {error}")
    text, cut = split_lef("PIN VDD\n  PORT\n    LAYER M6 ;\n      RECT 0 0 300 0.16 ;\n  END\nEND VDD\n", 25)
    if cut != 1 or text.count("RECT") != 25:
        print("top_ir_spread self-test: a 300 um pin was not cut in 25")
        failures += 1
    print(f"top_ir_spread self-test: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lefs", nargs="+")
    parser.add_argument("--bank-lef")
    parser.add_argument("--libs", nargs="+")
    parser.add_argument("--sdc")
    parser.add_argument("--spef")
    parser.add_argument("--bank-mw", type=float)
    parser.add_argument("--pieces", type=int, default=25)
    parser.add_argument("--limits", default=str(ROOT / "signoff/slc_top.limits.toml"))
    parser.add_argument("--platform")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test())
    missing = [n for n in ("def_file", "lefs", "bank_lef", "libs", "sdc", "spef", "bank_mw", "platform", "out")
               if getattr(args, n) is None]
    if missing:
        parser.error("missing " + ", ".join(missing))
    try:
        sys.exit(main(args))
    except CheckError as error:
        print(f"top_ir_spread: FAIL, {error}")
        sys.exit(1)
