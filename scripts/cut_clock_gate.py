#!/usr/bin/env python3
"""Netlist copy with one clock gate cut from its clock"""

import argparse
import re
import sys
from pathlib import Path

# A clock gate instance with its connections, over any line breaks
GATE = re.compile(r"\bICG\w*_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = r"\.{}\(\s*([^()]*?)\s*\)"


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the clock pin of its first clock gate tied low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--enables", action="store_true", help="tie the gate's ENA and SE low instead")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    gate = GATE.search(text)
    names = ("ENA", "SE") if args.enables else ("CLK",)
    pins = [re.search(PIN.format(name), gate.group(2)) for name in names] if gate else [None]
    if None in pins:
        print(f"cut_clock_gate: FAIL {args.netlist} holds no clock gate with connected {' and '.join(names)} pins")
        return 1

    # Tie the pins low, the last first so that the earlier offsets hold
    for pin in sorted(pins, key=lambda match: match.start(1), reverse=True):
        start = gate.start(2) + pin.start(1)
        end = gate.start(2) + pin.end(1)
        text = text[:start] + "1'b0" + text[end:]
    Path(args.output).write_text(text)
    replaced = ", ".join(f"{name} {pin.group(1)}" for name, pin in zip(names, pins))
    print(f"cut_clock_gate: {gate.group(1).strip()} takes 1'b0 in place of {replaced} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
