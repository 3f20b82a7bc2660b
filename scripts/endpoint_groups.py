#!/usr/bin/env python3
"""Worst setup endpoints by register group"""

import argparse
import re
import sys
from pathlib import Path


def strip_indices(name):
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def register_of(pin):
    """Register, port or macro pin that a timing pin belongs to, without bit indices."""
    if "/" not in pin:
        return strip_indices(pin)
    instance, name = pin.rsplit("/", 1)
    if "$_" in instance:
        return strip_indices(instance[:instance.index("$_")])
    if name in ("D", "SI", "SE", "CLK", "QN", "Q"):
        return strip_indices(instance)
    return strip_indices(pin)


def read_endpoints(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("slack_ps"):
        raise SystemExit(f"endpoint groups: {path} has no header line")
    for line in lines[1:]:
        slack, end, start, logic, repeaters = line.split("\t")
        rows.append((float(slack), end, start, int(logic), int(repeaters)))
    return rows


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Group the worst setup endpoints of a stage by register.")
    parser.add_argument("endpoints", help="endpoints.tsv written by the stage report")
    parser.add_argument("--output", help="reStructuredText table to write")
    args = parser.parse_args()

    # Read the endpoints and group them
    endpoints = read_endpoints(args.endpoints)
    print(f"endpoint groups: {len(endpoints)} endpoints from {args.endpoints}")
    if not endpoints:
        raise SystemExit("endpoint groups: no endpoints")
    groups = {}
    for slack, end, start, logic, repeaters in endpoints:
        groups.setdefault(register_of(end), []).append((slack, end, start, logic, repeaters))

    # Tabulate each group by its worst path
    rows = []
    for name, members in sorted(groups.items(), key=lambda item: min(member[0] for member in item[1])):
        slack, end, start, logic, repeaters = min(members)
        path = f"{register_of(start)} -> {register_of(end)}"
        rows.append((name, len(members), f"{slack:.0f}", path, f"{logic} + {repeaters}"))
    failing = sum(1 for endpoint in endpoints if endpoint[0] < 0)
    text = table(("group", "count", "worst (ps)", "worst path", "depth"), rows)
    summary = (f"{len(endpoints)} worst endpoints, {failing} of them below zero, in {len(groups)} groups. "
               "Depth counts the logic cells on the worst path, plus its buffers and inverters.")
    print(text)
    print(f"endpoint groups: {summary}")
    if args.output:
        Path(args.output).write_text(summary + "\n\n" + text + "\n")
        print(f"endpoint groups: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
