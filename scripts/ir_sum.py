#!/usr/bin/env python3
"""Static IR drop of both levels"""

import argparse
import json
import re
import sys
import tempfile
from pathlib import Path

RAILS = ("VDD", "VSS")
TOTAL_LIMIT = 3.0
SHARES = {"slc_bank": 1.0, "slc_top": 2.0}
PERCENT = re.compile(r"(\d+(?:\.\d+)?)\s*%")


def report_path(path):
    path = Path(path)
    return path / "report.json" if path.is_dir() else path


def rail_item(items, rail):
    for item in items:
        name = str(item.get("name", ""))
        if name == rail or name.endswith("/" + rail):
            return item
    return None


def read_level(level, path, failures):
    path = report_path(path)
    if not path.is_file():
        failures.append(f"{level}: the report {path} does not exist")
        return None
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        failures.append(f"{level}: {path} is not readable JSON ({error})")
        return None
    if report.get("top") not in (None, level):
        failures.append(f"{level}: {path} is the report of {report.get('top')}")
        return None
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        failures.append(f"{level}: {path} has no ir check")
        return None
    items = check.get("items", [])
    broken = [item for item in items if item.get("status") == "error"]
    if broken or check.get("status") not in ("pass", "fail", "open"):
        texts = "; ".join(str(item.get("text", "")) for item in broken) or "no item"
        failures.append(f"{level}: the ir check did not run (status {check.get('status')}: {texts})")
        return None

    figures = check.get("figures", {})
    drops = {}
    for rail in RAILS:
        figure = figures.get(f"ir_drop_{rail}_pct", figures.get(f"ir_drop_{rail.lower()}_pct"))
        if isinstance(figure, (int, float)):
            drops[rail] = float(figure)
            continue
        item = rail_item(items, rail)
        if item is None:
            failures.append(f"{level}: the ir check has no item or figure for {rail}")
            continue
        text = str(item.get("text", ""))
        values = set(PERCENT.findall(text))
        if len(values) != 1:
            failures.append(f"{level}: the {rail} item is not understood: {text!r}")
            continue
        drops[rail] = float(values.pop())

    worst = figures.get("ir_drop_pct")
    if isinstance(worst, (int, float)) and len(drops) == len(RAILS) and abs(max(drops.values()) - worst) > 0.005:
        failures.append(f"{level}: the rails give {max(drops.values()):.3f}%, but ir_drop_pct is {worst}")
    print(f"ir_sum: {level} from {path}: " + ", ".join(f"{rail} {drops[rail]:.3f}%" for rail in RAILS if rail in drops))
    return drops


def run(bank_path, top_path, limit):
    failures = []
    levels = {"slc_bank": read_level("slc_bank", bank_path, failures),
              "slc_top": read_level("slc_top", top_path, failures)}
    if all(levels.values()) and all(len(drops) == len(RAILS) for drops in levels.values()):
        for rail in RAILS:
            total = levels["slc_bank"][rail] + levels["slc_top"][rail]
            verdict = "pass" if total <= limit else "FAIL"
            shares = ", ".join(f"{level} {levels[level][rail]:.3f}% of {SHARES[level]:.0f}%" for level in SHARES)
            print(f"ir_sum: {verdict} {rail} {total:.3f}% of {limit:.0f}% ({shares})")
            if total > limit:
                failures.append(f"{rail} drops {total:.3f}%, above {limit:.0f}%")
            for level, share in SHARES.items():
                if levels[level][rail] > share:
                    print(f"ir_sum: note {level} {rail} takes {levels[level][rail]:.3f}%, above its {share:.0f}% share")
    for failure in failures:
        print(f"ir_sum: FAIL {failure}")
    if not failures:
        print("ir_sum: pass, both rails within the sum of the levels' shares")
    return 1 if failures else 0


def write_report(folder, name, level, rails, status="pass", drop_item=None, text_form="{value:.3f}% of the supply"):
    items = []
    for rail, value in rails.items():
        if rail == drop_item:
            continue
        items.append({"name": rail, "status": "pass", "text": text_form.format(value=value)})
    if status == "error":
        items = [{"name": "run", "status": "error", "text": "files.def: there is no file"}]
    report = {"version": "self-test", "name": level, "top": level, "verdict": "PARTIAL", "figures": {},
              "checks": {"ir": {"status": status, "items": items,
                                "figures": {"ir_drop_pct": max(rails.values())} if status != "error" else {}}}}
    path = Path(folder) / name
    path.mkdir(parents=True, exist_ok=True)
    (path / "report.json").write_text(json.dumps(report, indent=2))
    return path


def self_test():
    folder = Path(tempfile.mkdtemp())
    bank = write_report(folder, "bank", "slc_bank", {"VDD": 0.62, "VSS": 0.55})
    top = write_report(folder, "top", "slc_top", {"VDD": 1.41, "VSS": 1.18})
    cases = {
        "good": (bank, top, 0),
        "over": (write_report(folder, "bank_over", "slc_bank", {"VDD": 0.92, "VSS": 0.55}),
                 write_report(folder, "top_over", "slc_top", {"VDD": 2.31, "VSS": 1.18}), 1),
        "missing report": (folder / "none", top, 1),
        "not run": (write_report(folder, "bank_error", "slc_bank", {"VDD": 0.0}, status="error"), top, 1),
        "missing rail": (bank, write_report(folder, "top_no_vss", "slc_top", {"VDD": 1.41, "VSS": 1.18},
                                            drop_item="VSS"), 1),
        "unparsed text": (write_report(folder, "bank_words", "slc_bank", {"VDD": 0.62, "VSS": 0.55},
                                       text_form="drop is small"), top, 1),
        "swapped levels": (top, bank, 1),
    }
    outcomes = {}
    for name, (bank_path, top_path, _) in cases.items():
        print(f"ir_sum: self-test case {name}")
        outcomes[name] = run(bank_path, top_path, TOTAL_LIMIT)
    if all((outcomes[name] != 0) == bool(expected) for name, (_, _, expected) in cases.items()):
        print("ir_sum: self-test passed: the good pair passes, and a sum over 3%, a missing report, a check that "
              "did not run, a missing rail, unparsed text and swapped levels fail")
        return 0
    print("ir_sum: self-test FAILED")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Sum the worst static drop of the partition and the top on each "
                                                 "rail and hold it to the limit.")
    parser.add_argument("--bank", help="the partition's sign-off report.json, or its folder")
    parser.add_argument("--top", help="the top's sign-off report.json, or its folder")
    parser.add_argument("--limit", type=float, default=TOTAL_LIMIT)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.bank and args.top):
        parser.error("--bank and --top are needed")
    return run(args.bank, args.top, args.limit)


if __name__ == "__main__":
    sys.exit(main())
