#!/usr/bin/env python3
"""Die outline at 62% partition utilization"""

import argparse
import json
import sys

import plan
from plan import fmt


def placed_area(path):
    report = json.load(open(path))
    area = report.get("cell_area_um2")
    if not isinstance(area, (int, float)) or area <= 0:
        raise SystemExit(f"derive outline: {path} has no placed cell area")
    return float(area), report


def main():
    parser = argparse.ArgumentParser(description="Derive the outline that 62% partition utilization gives.")
    parser.add_argument("bank_report", help="the partition's 3_place.json")
    parser.add_argument("top_report", help="the top's 3_place.json")
    args = parser.parse_args()

    bank_cells, bank = placed_area(args.bank_report)
    top_cells, _ = placed_area(args.top_report)

    # Size the partition core and the top logic from the placed cells
    plan.BANK_CORE_AREA = (bank_cells + plan.BANK_MACRO_AREA) / plan.TARGET_UTILIZATION
    plan.TOP_LOGIC_AREA = (top_cells + plan.WRITEBACK_AREA) / plan.TOP_LOGIC_DENSITY

    # Take the height whose die comes nearest the target aspect, as plan.py does
    rows = min(range(800, 1200), key=lambda count: abs(plan.outline(count)[5] / plan.outline(count)[3] - plan.TARGET_ASPECT))
    height, width, _, die_height, logic, die_width = plan.outline(rows)

    print(f"derive outline: partition cells {bank_cells:.1f} um2, macros {plan.BANK_MACRO_AREA:.1f} um2, "
          f"core at {plan.TARGET_UTILIZATION:.0%} {plan.BANK_CORE_AREA:.1f} um2")
    print(f"derive outline: built core {bank.get('core_area_um2')} um2 at {bank.get('utilization_pct')}%")
    print(f"derive outline: partition {fmt(width)} x {fmt(height)} um ({rows} rows), top logic {fmt(logic)} um "
          f"from {top_cells:.1f} um2 of cells")
    print(f"derive outline: die {fmt(die_width)} x {fmt(die_height)} um, {die_width * die_height:,.0f} um2, "
          f"aspect {die_width / die_height:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
