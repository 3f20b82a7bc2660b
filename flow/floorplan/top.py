#!/usr/bin/env python3
"""Top floorplan"""

import math
import sys
from pathlib import Path

import plan
from plan import fmt

# Upstream pin groups and their port counts, listed from the middle of the west edge outward.
# The requests of both ports meet in the middle, where the reads taken at the pins are
# decided, and the read data lies between them and the write data.
PORT_GROUPS = (("req", 130), ("rd", 268), ("wd", 258))

# Writeback buffer: two facing pairs in the top logic, near its south-east corner
BUFFER_CHANNEL = 10.8
BUFFER_X = 12.96
BUFFER_Y = (19.44, 62.64)
# Band for the clock spine between the south edge and the first row
# The spine and its pad runs are 0.16 um M6, which does not fit between the grid's rail stacks.
# Between the first two nodes the top tap's pad runs go out and back beside the spine, eleven
# wires with ten pad stages, and six rows held six: the router left violations there (run 370).
# Twelve rows hold thirteen.
SPINE_BAND = 12 * plan.ROW

# M5 tracks lie at this offset from the die's west edge
M5_TRACK_OFFSET = 0.012
# Gap between an M5 track and the pin edge of a register file, as the MY copies stand
PIN_EDGE_OFF_TRACK = 0.004


def bank_slots():
    return [(plan.bank_x(index), plan.SOUTH_CHANNEL, "R0") for index in range(4)]


def east_copy_x(planned):
    """West edge of an R0 copy, moved east from the plan until it stands just east of an M5 track.

    The pins of the register file are 24 nm squares on its pin edge, 24 nm from the ends of its
    M4 supply rails. The MY copies' pin edge lies 4 nm west of an M5 track, and they routed
    clean. The R0 copies on the macro grid had their pins on M5 tracks, where the router put
    vias whose M4 met the rails (run 102), and their pin column stood in a gcell that was nearly
    all macro, which global routing could not enter (run 210).
    """
    step = plan.M5_PITCH
    tracks = math.ceil((planned - M5_TRACK_OFFSET - PIN_EDGE_OFF_TRACK) / step - 1e-9)
    return round(M5_TRACK_OFFSET + PIN_EDGE_OFF_TRACK + tracks * step, 3)


def buffer_slots():
    rf_w = plan.REGFILE[0]
    slots = []
    for y in BUFFER_Y:
        slots.append((BUFFER_X, y, "MY"))
        slots.append((east_copy_x(BUFFER_X + rf_w + BUFFER_CHANNEL), y, "R0"))
    return slots


def slot_list(slots):
    return "\n".join(f"  {{{fmt(x)} {fmt(y)} {orient}}}" for x, y, orient in slots)


def blockages():
    width = plan.die_width()
    east = plan.TOP_LOGIC_WIDTH + plan.BLOCKAGE_SETBACK
    top = plan.SOUTH_CHANNEL + plan.BANK_HEIGHT
    boxes = [(east, 0, width, plan.SOUTH_CHANNEL), (east, top, width, plan.DIE_HEIGHT)]
    return "\n".join(f"soft_blockage {fmt(x0)} {fmt(y0)} {fmt(x1)} {fmt(y1)}" for x0, y0, x1, y1 in boxes)


def write_macros(path):
    text = f"""# Top macro placement
# Written by flow/floorplan/top.py from flow/floorplan/plan.py.

source $::env(FLOW_SCRIPTS)/macro_place.tcl

# Find the partitions and the writeback buffer
set banks [macros_of slc_bank]
set buffers [macros_of fakeregfile_128x64]
expect_count partition $banks 4
expect_count writeback $buffers 4

# Place the partitions west to east in name order, all in R0
# The channels between them are {fmt(plan.BANK_CHANNEL)} um, and the clock spine runs in the
# {fmt(plan.SOUTH_CHANNEL)} um channel below them.
place_in_slots $banks {{
{slot_list(bank_slots())}
}}

# Place the writeback buffer as two facing pairs
place_in_slots $buffers {{
{slot_list(buffer_slots())}
}}

# Keep the top logic out of the spine channel and the north margin east of it
# Soft blockages bind global placement only, so tree and repair buffers can still go there.
{blockages()}
"""
    path.write_text(text)


def port_ranges(lo, hi, outward):
    """Split one port's half of the west edge among its groups, the first next to the middle."""
    total = sum(count for _, count in PORT_GROUPS)
    gap = 0.5
    span = hi - lo - gap * (len(PORT_GROUPS) - 1)
    ranges = []
    edge = hi if outward < 0 else lo
    for name, count in PORT_GROUPS:
        size = span * count / total
        if outward < 0:
            ranges.append((name, edge - size, edge))
            edge -= size + gap
        else:
            ranges.append((name, edge, edge + size))
            edge += size + gap
    return ranges


def port_lines(port, lo, hi, outward):
    return "\n".join(f"place_pin_group {port}_{name}_* west {fmt(start)} {fmt(end)} {{M4 M6}}"
                     for name, start, end in port_ranges(lo, hi, outward))


def write_pins(path):
    height = plan.DIE_HEIGHT
    logic = plan.TOP_LOGIC_WIDTH
    middle = height * 0.47
    text = f"""# Top pin placement
# Written by flow/floorplan/top.py from flow/floorplan/plan.py.

source $::env(FLOW_SCRIPTS)/pin_place.tcl

# Find the free tracks on each edge
pin_tracks {{M4 M6}} {{west}}
pin_tracks {{M5 M7}} {{south north}}

# Place port 0 on the south half of the west edge and port 1 on the north half
{port_lines("up0", 1, middle, -1)}
{port_lines("up1", middle + 1, height * 0.94, 1)}

# Place the snoop port at the north end of the west edge
place_pin_group snp_* west {fmt(height * 0.94 + 1)} {fmt(height - 1)} {{M4 M6}}

# Place clock, reset and test ports at the south-west corner
# The clock enters first, where the spine starts.
place_pin_group clk south 1.0 1.4 {{M5}}
place_pin_group rst_n south 1.6 2.0 {{M5}}
place_pin_group test_mode south 2.2 2.6 {{M5}}
place_pin_group scan_* south 2.8 9.0 {{M5 M7}}

# Place the AXI port on the south edge within the top logic
place_pin_group axi_* south 9.5 {fmt(logic - 0.5)} {{M5 M7}}

# Place the APB port on the north edge over the top logic
place_pin_group apb_* north 1 {fmt(logic - 1)} {{M5 M7}}

check_pins_placed
"""
    path.write_text(text)


def write_make(path):
    width = plan.die_width()
    margin = plan.CORE_MARGIN
    core_x1 = plan.snap_down(width - margin, plan.SITE)
    text = f"""# Top outline, written by flow/floorplan/top.py
export DIE_AREA = 0 0 {fmt(width)} {fmt(plan.DIE_HEIGHT)}
export CORE_AREA = {fmt(margin)} {fmt(SPINE_BAND)} {fmt(core_x1)} {fmt(plan.DIE_HEIGHT - margin)}
"""
    path.write_text(text)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    width = plan.die_width()
    print(f"top floorplan: {fmt(width)} x {fmt(plan.DIE_HEIGHT)} um "
          f"(aspect {width / plan.DIE_HEIGHT:.2f}), partitions {fmt(plan.BANK_WIDTH)} x {fmt(plan.BANK_HEIGHT)} um "
          f"at x {', '.join(fmt(plan.bank_x(i)) for i in range(4))}")
    write_make(out / "floorplan.mk")
    write_macros(out / "macros.tcl")
    write_pins(out / "pins.tcl")
    print(f"top floorplan: wrote {out}/floorplan.mk, macros.tcl, pins.tcl")


if __name__ == "__main__":
    main()
