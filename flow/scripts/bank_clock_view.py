#!/usr/bin/env python3
"""Partition clock pin for the top"""

import argparse
import re
import sys
from pathlib import Path

# Input capacitance of BUFx16f_ASAP7_75t_L at SS (fF), the cell that the partition's tree
# puts at its clock pin
TREE_INPUT_FF = 2.256


def pin_block(text, name):
    start = text.find(f'pin("{name}") {{')
    if start < 0:
        raise SystemExit(f"bank clock view: no pin {name}")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise SystemExit(f"bank clock view: pin {name} is not closed")


def timing_groups(block):
    groups = []
    for match in re.finditer(r"timing\(\) \{", block):
        depth = 0
        for index in range(match.start(), len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    groups.append((match.start(), index + 1))
                    break
    return groups


def main():
    parser = argparse.ArgumentParser(description="Copy a placed partition's Liberty view with a buffered clock pin.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--pin", default="clk")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    start, end = pin_block(text, args.pin)
    block = text[start:end]

    # Replace the sum of the registers' clock pins by the input of one tree buffer
    block, count = re.subn(r"(\b(?:rise_|fall_)?capacitance) : [0-9.]+;", rf"\1 : {TREE_INPUT_FF};", block)
    block = re.sub(r"(capacitance_range) \([0-9., ]+\);", rf"\1 ({TREE_INPUT_FF}, {TREE_INPUT_FF});", block)
    if count != 3:
        raise SystemExit(f"bank clock view: expected 3 capacitances on {args.pin}, found {count}")

    # Drop the pulse width and period checks, which the unbuffered clock's slew sets
    dropped = 0
    for group_start, group_end in reversed(timing_groups(block)):
        group = block[group_start:group_end]
        if re.search(r"timing_type : (min_pulse_width|minimum_period);", group):
            block = block[:group_start] + block[group_end:]
            dropped += 1
    block = re.sub(r"\n(?:[ \t]*\n)+", "\n", block)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:start] + block + text[end:])
    print(f"bank clock view: {args.output}, {args.pin} at {TREE_INPUT_FF} fF, {dropped} clock checks dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
