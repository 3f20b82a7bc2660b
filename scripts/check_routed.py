#!/usr/bin/env python3
"""Routed slack and router violations against the pending list"""

import argparse
import json
import re
import sys
import tempfile
from pathlib import Path

TOP_LINE = re.compile(
    r"^top timing: (\w+) setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps, hold TNS (-?[\d.]+) ps$"
)


def stage_report(path):
    report = json.loads(Path(path).read_text())
    slacks = {}
    for corner in ("slow", "fast"):
        figures = report.get(corner)
        if not isinstance(figures, dict):
            raise ValueError(f"{path} has no {corner} corner")
        for kind, key in (("setup", "wns_ps"), ("hold", "hold_ps")):
            value = figures.get(key)
            if not isinstance(value, (int, float)):
                raise ValueError(f"{path} has no {key} at the {corner} corner")
            slacks[(corner, kind)] = float(value)
    return slacks


def timing_log(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("top timing:") or "setup WNS" not in line:
            continue
        match = TOP_LINE.match(line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        corner = match.group(1)
        slacks[(corner, "setup")] = float(match.group(2))
        slacks[(corner, "hold")] = float(match.group(4))
    if not slacks:
        raise ValueError(f"{path} has no top timing line")
    return slacks


VIOLATIONS = re.compile(r"Number of violations = (\d+)")


def router_violations(path):
    counts = [int(match.group(1)) for match in VIOLATIONS.finditer(Path(path).read_text())]
    if not counts:
        raise ValueError(f"{path} has no violation count of the router")
    return counts[-1]


LISTED_COUNT = re.compile(r"(\d[\d,]*) router violations")
LISTED_MARGIN = 1.5


def pending_row(pending, level, check_name):
    wanted = {f"{level}:{check_name}", f"slc_*:{check_name}", f"*:{check_name}"}
    for line in Path(pending).read_text().splitlines():
        if line.strip() and not line.startswith("#") and line.split()[0] in wanted:
            return line
    return None


def listed(pending, level, check_name):
    return pending_row(pending, level, check_name) is not None


def check_route(level, route_logs, pending):
    passed = True
    for path in route_logs:
        count = router_violations(path)
        if count == 0:
            print(f"check_routed: {level} router left no violation ({path})")
        elif listed(pending, level, "routing"):
            # The row gives the count of one route. Another netlist moves it a little, and a route
            # that leaves half as many again as listed is a broken one.
            row = pending_row(pending, level, "routing")
            figures = [int(text.replace(",", "")) for text in LISTED_COUNT.findall(row)]
            if figures and count > LISTED_MARGIN * max(figures):
                print(f"check_routed: FAIL {level} router left {count} violations, more than {LISTED_MARGIN} times "
                      f"the {max(figures)} that {pending} lists")
                passed = False
            else:
                print(f"check_routed: {level} router left {count} violations, listed under {level}:routing in {pending}")
        else:
            print(f"check_routed: FAIL {level} router left {count} violations, and {pending} lists no {level}:routing row")
            passed = False
    return passed


# Slack figures of a pending row, such as "setup -272.7 ps at SS and -36.7 ps at FF, hold met at SS"
SLACK_KIND = re.compile(r"\b(setup|hold)\b")
SLACK_FIGURE = re.compile(r"(-\d+(?:\.\d+)?) ps at (SS|TT|FF)\b|\bmet at (SS|TT|FF)\b")
CORNER_NAMES = {"slow": "SS", "ss": "SS", "typ": "TT", "tt": "TT", "fast": "FF", "ff": "FF"}
SLACK_FACTOR = 1.5
SLACK_FLOOR_PS = 10.0


def listed_slacks(row):
    """The first figure that the row gives for each check and corner, 0 where it says met."""
    figures = {}
    kind = None
    events = sorted([(match.start(), "kind", match) for match in SLACK_KIND.finditer(row)]
                    + [(match.start(), "figure", match) for match in SLACK_FIGURE.finditer(row)],
                    key=lambda event: event[0])
    for _, what, match in events:
        if what == "kind":
            kind = match.group(1)
            continue
        if kind is None:
            continue
        if match.group(1) is not None:
            key, value = (kind, match.group(2)), float(match.group(1))
        else:
            key, value = (kind, match.group(3)), 0.0
        figures.setdefault(key, value)
    return figures


def slack_bound(figure):
    # The row gives one route's figure. Another route moves it a little, and a miss half as
    # deep again, or 10 ps past a figure near 0, is another fault.
    return min(SLACK_FACTOR * figure, figure - SLACK_FLOOR_PS)


def check(level, reports, logs, pending):
    slacks = {}
    for path in reports:
        slacks.update(stage_report(path))
    for path in logs:
        slacks.update(timing_log(path))
    if not slacks:
        raise ValueError("no report or log was given")
    misses = {key: value for key, value in slacks.items() if value < 0}
    for (corner, kind), value in sorted(slacks.items()):
        print(f"check_routed: {level} {corner} {kind} {value:.1f} ps")
    if not misses:
        print(f"check_routed: {level} meets setup and hold at every corner read")
        return True
    worst = ", ".join(f"{kind} {value:.1f} ps at {corner}" for (corner, kind), value in sorted(misses.items()))
    row = pending_row(pending, level, "slack")
    if row is None:
        print(f"check_routed: FAIL {level} misses {worst}, and {pending} lists no {level}:slack row")
        return False
    figures = listed_slacks(row)
    passed = True
    for (corner, kind), value in sorted(misses.items()):
        name = CORNER_NAMES.get(corner.lower())
        figure = figures.get((kind, name))
        if figure is None:
            print(f"check_routed: FAIL {level} {kind} {value:.1f} ps at {corner}, and the {level}:slack "
                  f"row in {pending} gives no {kind} figure at {name or corner}")
            passed = False
        elif value < slack_bound(figure):
            print(f"check_routed: FAIL {level} {kind} {value:.1f} ps at {corner}, beyond "
                  f"{slack_bound(figure):.1f} ps, the bound of the {figure:.1f} ps that {pending} lists")
            passed = False
        else:
            print(f"check_routed: {level} {kind} {value:.1f} ps at {corner}, within the "
                  f"{slack_bound(figure):.1f} ps bound of the {figure:.1f} ps listed under {level}:slack")
    return passed


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        report = folder / "6_final.json"
        report.write_text(json.dumps({
            "slow": {"wns_ps": -12.0, "hold_ps": 3.0}, "fast": {"wns_ps": 4.0, "hold_ps": 1.0}}))
        log = folder / "timing_ss.log"
        log.write_text("top timing: ss setup WNS -5.0 ps, TNS -9.0 ps, hold WNS 2.0 ps, hold TNS 0.0 ps\n")
        bad_log = folder / "timing_ff.log"
        bad_log.write_text("top timing: ff setup WNS n/a\n")
        empty = folder / "pending_empty"
        empty.write_text("slc_bank:lvs  shorts\n")
        listing = folder / "pending_listed"
        listing.write_text("slc_bank:slack  routed setup -10.0 ps at SS and -2.0 ps at FF, hold met at SS (run 1)\n"
                           "slc_top:slack  setup -4.0 ps at SS, hold met at SS and -1.0 ps at FF\n")
        (folder / "pending_words").write_text("slc_bank:slack  routed setup misses\n")
        (folder / "pending_shallow").write_text("slc_bank:slack  routed setup -1.0 ps at SS and -1.0 ps at FF\n")
        far = folder / "6_final_far.json"
        far.write_text(json.dumps({
            "slow": {"wns_ps": -250.0, "hold_ps": 3.0}, "fast": {"wns_ps": 4.0, "hold_ps": 1.0}}))
        hold_miss = folder / "6_final_hold.json"
        hold_miss.write_text(json.dumps({
            "slow": {"wns_ps": -12.0, "hold_ps": -30.0}, "fast": {"wns_ps": 4.0, "hold_ps": 1.0}}))
        (folder / "pending_route").write_text("slc_bank:routing  violations\n")
        (folder / "pending_fewer").write_text("slc_*:routing  slc_bank: 4 router violations (run 1)\n")

        route = folder / "route.log"
        route.write_text("[INFO DRT-0199]   Number of violations = 40.\n[INFO DRT-0199]   Number of violations = 7.\n")
        no_count = folder / "route_cut.log"
        no_count.write_text("[INFO DRT-0195] Start detailed routing.\n")
        cases = [
            ("router violations with no row", lambda: check_route("slc_bank", [route], empty), False),
            ("router violations with their row", lambda: check_route("slc_bank", [route], folder / "pending_route"), True),
            ("route log without a count", lambda: check_route("slc_bank", [no_count], listing), False),
            ("half as many router violations again as listed", lambda: check_route("slc_bank", [route], folder / "pending_fewer"), False),
            ("negative slack with no row", lambda: check("slc_bank", [report], [], empty), False),
            ("negative slack with its row", lambda: check("slc_bank", [report], [], listing), True),
            ("slack far beyond its row", lambda: check("slc_bank", [far], [], listing), False),
            ("slack just beyond a row of small figures", lambda: check("slc_bank", [report], [], folder / "pending_shallow"), False),
            ("hold miss where the row says met", lambda: check("slc_bank", [hold_miss], [], listing), False),
            ("row without figures", lambda: check("slc_bank", [report], [], folder / "pending_words"), False),
            ("top log within its row", lambda: check("slc_top", [], [log], listing), True),
            ("top log with no row", lambda: check("slc_top", [], [log], empty), False),
            ("unparsed top line", lambda: check("slc_top", [], [bad_log], listing), False),
            ("missing report", lambda: check("slc_bank", [folder / "none.json"], [], listing), False),
        ]
        failed = 0
        for name, run, expected in cases:
            try:
                result = run()
            except (OSError, ValueError) as error:
                print(f"check_routed: {name}: stopped ({error})")
                result = False
            if result != expected:
                print(f"check_routed: self-test FAILED: {name} gave {result}")
                failed += 1
        if failed:
            return 1
    print("check_routed: self-test passed: negative slack or router violations without their pending row, half "
          "as many again as the row lists, a slack beyond its row's figure, a row without figures, an unparsed "
          "line, a log without a count and a missing report fail")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Fail on negative routed slack or router violations that signoff/pending does not list.")
    parser.add_argument("--level")
    parser.add_argument("--report", action="append", default=[], help="a stage report (STAGE.json)")
    parser.add_argument("--log", action="append", default=[], help="a log with top timing lines")
    parser.add_argument("--route-log", action="append", default=[], help="the detailed router's log")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.level:
        parser.error("--level is needed")
    try:
        routed = check_route(args.level, args.route_log, args.pending)
        timed = check(args.level, args.report, args.log, args.pending)
        return 0 if routed and timed else 1
    except (OSError, ValueError) as error:
        print(f"check_routed: FAIL {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
