#!/usr/bin/env python3
"""Static IR drop of both levels"""

import argparse
import json
import re
import sys
import tempfile
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
LEVELS = ("slc_bank", "slc_top")
TOTAL_LIMIT = 3.0
ROOT = Path(__file__).resolve().parent.parent
LIMITS_DIR = ROOT / "signoff"
PERCENT = re.compile(r"(\d+(?:\.\d+)?)\s*%")


def read_shares(folder, failures):
    """Each level's share is the ir_drop_pct of its locked limits file."""
    shares = {}
    for level in LEVELS:
        path = Path(folder) / f"{level}.limits.toml"
        try:
            limits = tomllib.loads(path.read_text())
        except (OSError, ValueError) as error:
            failures.append(f"{level}: the limits {path} are not readable ({error})")
            continue
        share = limits.get("limits", {}).get("ir_drop_pct")
        if not isinstance(share, (int, float)) or share <= 0:
            failures.append(f"{level}: {path} gives no ir_drop_pct under [limits]")
            continue
        shares[level] = float(share)
    if len(shares) == len(LEVELS):
        shown = Path(folder).resolve()
        shown = shown.relative_to(ROOT) if shown.is_relative_to(ROOT) else shown
        print("ir_sum: shares from " + ", ".join(f"{level} {shares[level]:g}%" for level in LEVELS) + f" in {shown}")
    return shares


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


def run(bank_path, top_path, limit, limits_dir=LIMITS_DIR, notes=None):
    failures = []
    notes = [] if notes is None else notes
    shares = read_shares(limits_dir, failures)
    if len(shares) == len(LEVELS) and sum(shares.values()) > limit + 1e-9:
        failures.append(f"the shares add to {sum(shares.values()):g}%, above the {limit:g}% per rail")
    levels = {"slc_bank": read_level("slc_bank", bank_path, failures),
              "slc_top": read_level("slc_top", top_path, failures)}
    if len(shares) == len(LEVELS) and all(levels.values()) and all(len(drops) == len(RAILS) for drops in levels.values()):
        for rail in RAILS:
            total = levels["slc_bank"][rail] + levels["slc_top"][rail]
            verdict = "pass" if total <= limit else "FAIL"
            parts = ", ".join(f"{level} {levels[level][rail]:.3f}% of {shares[level]:g}%" for level in LEVELS)
            print(f"ir_sum: {verdict} {rail} {total:.3f}% of {limit:g}% ({parts})")
            if total > limit:
                failures.append(f"{rail} drops {total:.3f}%, above {limit:g}%")
            for level in LEVELS:
                if levels[level][rail] > shares[level]:
                    note = f"{level} {rail} takes {levels[level][rail]:.3f}%, above its {shares[level]:g}% share"
                    notes.append(note)
                    print(f"ir_sum: note {note}")
    for failure in failures:
        print(f"ir_sum: FAIL {failure}")
    if not failures:
        print("ir_sum: pass, both rails within the sum of the levels' shares")
    return 1 if failures else 0


def write_limits(folder, name, shares):
    path = Path(folder) / name
    path.mkdir(parents=True, exist_ok=True)
    for level, share in shares.items():
        body = f'kind = "block"\n\n[limits]\nir_drop_pct = {share}\n' if share is not None else 'kind = "block"\n'
        (path / f"{level}.limits.toml").write_text(body)
    return path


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
    limits = write_limits(folder, "limits", {"slc_bank": 2.0, "slc_top": 1.0})
    bank = write_report(folder, "bank", "slc_bank", {"VDD": 1.62, "VSS": 1.55})
    top = write_report(folder, "top", "slc_top", {"VDD": 0.81, "VSS": 1.18})
    cases = {
        "good": (bank, top, limits, 0),
        "over": (write_report(folder, "bank_over", "slc_bank", {"VDD": 1.92, "VSS": 0.55}),
                 write_report(folder, "top_over", "slc_top", {"VDD": 1.31, "VSS": 1.18}), limits, 1),
        "missing report": (folder / "none", top, limits, 1),
        "not run": (write_report(folder, "bank_error", "slc_bank", {"VDD": 0.0}, status="error"), top, limits, 1),
        "missing rail": (bank, write_report(folder, "top_no_vss", "slc_top", {"VDD": 0.81, "VSS": 1.18},
                                            drop_item="VSS"), limits, 1),
        "unparsed text": (write_report(folder, "bank_words", "slc_bank", {"VDD": 1.62, "VSS": 1.55},
                                       text_form="drop is small"), top, limits, 1),
        "swapped levels": (top, bank, limits, 1),
        "missing limits": (bank, top, folder / "no_limits", 1),
        "limits without a share": (bank, top, write_limits(folder, "no_share", {"slc_bank": 2.0, "slc_top": None}), 1),
        "shares over the total": (bank, top, write_limits(folder, "wide", {"slc_bank": 2.0, "slc_top": 2.0}), 1),
    }
    outcomes = {}
    notes = {}
    for name, (bank_path, top_path, limits_dir, _) in cases.items():
        print(f"ir_sum: self-test case {name}")
        notes[name] = []
        outcomes[name] = run(bank_path, top_path, TOTAL_LIMIT, limits_dir, notes[name])
    failed = [name for name, (_, _, _, expected) in cases.items() if (outcomes[name] != 0) != bool(expected)]

    # Judge each level against its own share: only the top's VSS lies over it in the good pair
    wanted = ["slc_top VSS takes 1.180%, above its 1% share"]
    if notes["good"] != wanted:
        print(f"ir_sum: the good pair noted {notes['good']}, not {wanted}")
        failed.append("shares")
    if not failed:
        print("ir_sum: self-test passed: the good pair passes and notes the top's VSS over its 1% share, and a "
              "sum over 3%, a missing report, a check that did not run, a missing rail, unparsed text, swapped "
              "levels, missing limits, a limits file without a share and shares over 3% fail")
        return 0
    print(f"ir_sum: self-test FAILED: {', '.join(failed)}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Sum the worst static drop of the partition and the top on each "
                                                 "rail and hold it to the limit.")
    parser.add_argument("--bank", help="the partition's sign-off report.json, or its folder")
    parser.add_argument("--top", help="the top's sign-off report.json, or its folder")
    parser.add_argument("--limit", type=float, default=TOTAL_LIMIT)
    parser.add_argument("--limits-dir", default=LIMITS_DIR, help="the folder of the locked LEVEL.limits.toml files")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.bank and args.top):
        parser.error("--bank and --top are needed")
    return run(args.bank, args.top, args.limit, args.limits_dir)


if __name__ == "__main__":
    sys.exit(main())
