#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_report(path):
    entries = []
    for match in ENTRY.finditer(open(path).read()):
        kind, capacity, usage, over = match.group(1), *map(int, match.group(2, 3, 4))
        x0, y0, x1, y1 = map(float, match.group(5, 6, 7, 8))
        entries.append((kind, capacity, usage, over, (x0 + x1) / 2, (y0 + y1) / 2))
    return entries


def read_def(path):
    """Die box and the placed macros' boxes, with LEF sizes read from the DEF's own macro names."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die, text


def macro_boxes(text, units, sizes):
    boxes = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, int(x) / units, int(y) / units, width, height))
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M):
            if re.search(r"CLASS BLOCK", body):
                width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
                sizes[name] = (width, height)
    return sizes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Bin a congestion report and draw it over the macros.")
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    entries = read_report(args.report)
    if not entries:
        print(f"congestion map: no congestion entries in {args.report}")
        return 1
    units, die, text = read_def(args.def_file)
    macros = macro_boxes(text, units, lef_sizes(args.lef))
    print(f"congestion map: {len(entries)} gcell edges over capacity, {len(macros)} macros, die "
          f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um{(' (' + args.title + ')') if args.title else ''}")

    # Sum overflow over macros and elsewhere, by direction
    def over_macro(x, y):
        return any(mx <= x <= mx + mw and my <= y <= my + mh for _, mx, my, mw, mh in macros)

    totals = Counter()
    for kind, capacity, usage, over, x, y in entries:
        totals[(kind, "over macros" if over_macro(x, y) else "between macros")] += over
    for (kind, where), value in sorted(totals.items()):
        print(f"congestion map: {kind.lower():10s} {where:15s} {value:8d} tracks")

    # Print the grid of overflow in bins, north up
    step = args.bin
    columns = int((die[2] - die[0]) / step) + 1
    rows = int((die[3] - die[1]) / step) + 1
    grid = {"Horizontal": Counter(), "Vertical": Counter()}
    for kind, capacity, usage, over, x, y in entries:
        grid[kind][(int(x / step), int(y / step))] += over
    for kind in ("Horizontal", "Vertical"):
        print(f"congestion map: {kind.lower()} overflow in {step:g} um bins, north up")
        for row in range(rows - 1, -1, -1):
            print(f"{row * step:6.0f} " + " ".join(f"{grid[kind][(column, row)]:5d}" for column in range(columns)))

    # Draw horizontal overflow in red and vertical in blue, macros in grey outline
    if args.png:
        scale = 3
        width = int((die[2] - die[0]) * scale) + 1
        height = int((die[3] - die[1]) * scale) + 1
        pixels = bytearray(width * height * 3)
        peak = max(over for *_, over, x, y in [(e[0], e[1], e[2], e[3], e[4], e[5]) for e in entries])
        for kind, capacity, usage, over, x, y in entries:
            level = min(255, 60 + int(195 * over / peak))
            for dx in range(-1, 2):
                for dy in range(-1, 2):
                    px, py = int(x * scale) + dx, height - 1 - int(y * scale) - dy
                    if 0 <= px < width and 0 <= py < height:
                        offset = (py * width + px) * 3 + (0 if kind == "Horizontal" else 2)
                        pixels[offset] = max(pixels[offset], level)
        for _, mx, my, mw, mh in macros:
            for px in range(int(mx * scale), int((mx + mw) * scale) + 1):
                for py in (int(my * scale), int((my + mh) * scale)):
                    if 0 <= px < width and 0 <= height - 1 - py < height:
                        pixels[((height - 1 - py) * width + px) * 3 + 1] = 200
            for py in range(int(my * scale), int((my + mh) * scale) + 1):
                for px in (int(mx * scale), int((mx + mw) * scale)):
                    if 0 <= px < width and 0 <= height - 1 - py < height:
                        pixels[((height - 1 - py) * width + px) * 3 + 1] = 200
        write_png(args.png, pixels, width, height)
        print(f"congestion map: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
