#!/usr/bin/env python3
"""Netlist copy with one clock gate cut from its clock"""

import argparse
import re
import sys
from pathlib import Path

# A clock gate instance with its connections, over any line breaks
GATE = re.compile(r"\bICG\w*_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
CLOCK_PIN = re.compile(r"\.CLK\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the clock pin of its first clock gate tied low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    gate = GATE.search(text)
    pin = CLOCK_PIN.search(gate.group(2)) if gate else None
    if pin is None:
        print(f"cut_clock_gate: FAIL {args.netlist} holds no clock gate with a connected CLK pin")
        return 1

    # Tie the gate's clock low
    start = gate.start(2) + pin.start(1)
    end = gate.start(2) + pin.end(1)
    Path(args.output).write_text(text[:start] + "1'b0" + text[end:])
    print(f"cut_clock_gate: {gate.group(1).strip()} takes 1'b0 in place of {pin.group(1)} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
