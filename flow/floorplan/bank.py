#!/usr/bin/env python3
"""Bank partition floorplan"""

import os
import sys
from pathlib import Path

import plan
from plan import fmt

# Data array layout: "pairs" keeps both halves of a way side by side in one row, "rows" puts
# the low halves in the north row and the high halves in the south row
DATA_LAYOUT = os.environ.get("BANK_DATA_LAYOUT", "pairs")
if DATA_LAYOUT not in ("pairs", "rows"):
    sys.exit(f"bank floorplan: BANK_DATA_LAYOUT must be pairs or rows, not {DATA_LAYOUT}")

# Share of a lane slot taken by the eastbound group (334 of 724 pins)
EASTBOUND_SHARE = 334 / 724


def macro_slots():
    x0, y0, x1, y1 = plan.bank_core()
    ram_w, ram_h = plan.RAM
    left = x0 + plan.STRIP
    right = x1 - plan.STRIP
    # Leave room for snapping each macro up to the grid
    channel = (right - left - 10 * ram_w) / 5 - 2 * plan.MACRO_X_GRID
    # The south row is flipped in y, so that the data pins of both rows face the middle band.
    south_y = plan.snap_up(y0 + 1.0, plan.MACRO_Y_GRID) + plan.FLIP_LIFT
    north_y = plan.snap_down(y1 - ram_h, plan.MACRO_Y_GRID)
    rows = {}
    for name, y, west_orient, east_orient in (("north", north_y, "MY", "R0"), ("south", south_y, "R180", "MX")):
        slots = []
        x = left
        for pair in range(5):
            west = plan.snap_up(x, plan.MACRO_X_GRID)
            east = plan.snap_up(west + ram_w + channel, plan.MACRO_X_GRID)
            slots.append((west, y, west_orient))
            slots.append((east, y, east_orient))
            x = east + ram_w
        rows[name] = slots
    band_lo = south_y + ram_h
    band_hi = north_y
    tag_w, tag_h = plan.TAG
    tag_y = plan.snap_down(band_hi - plan.BAND_MACRO_CLEARANCE - tag_h, plan.MACRO_Y_GRID)
    tag_x = left + plan.LOOKUP_WIDTH
    tags = [
        (plan.snap(tag_x, plan.MACRO_X_GRID), tag_y, "MY"),
        (plan.snap(tag_x + tag_w + plan.TAG_CHANNEL, plan.MACRO_X_GRID), tag_y, "R0"),
    ]
    rf_w, rf_h = plan.REGFILE
    rf_y = plan.snap_down(band_hi - plan.BAND_MACRO_CLEARANCE - rf_h, plan.MACRO_Y_GRID)
    north = rows["north"]
    fill = []
    if DATA_LAYOUT == "rows":
        # Hold the low half of the fill buffer against the north row and the high half against
        # the south row, each pair centred on its own pair channel as before
        south_rf_y = plan.snap_up(band_lo + plan.BAND_MACRO_CLEARANCE, plan.MACRO_Y_GRID)
        for pair, y in zip(plan.FILL_PAIRS_UNDER, (rf_y, south_rf_y)):
            centre = (north[2 * pair][0] + ram_w + north[2 * pair + 1][0]) / 2
            west = plan.snap(centre - plan.FILL_CHANNEL / 2 - rf_w, plan.MACRO_X_GRID)
            fill.append((west, y, "MY"))
            fill.append((plan.snap(west + rf_w + plan.FILL_CHANNEL, plan.MACRO_X_GRID), y, "R0"))
    else:
        for pair in plan.FILL_PAIRS_UNDER:
            centre = (north[2 * pair][0] + ram_w + north[2 * pair + 1][0]) / 2
            west = plan.snap(centre - plan.FILL_CHANNEL / 2 - rf_w, plan.MACRO_X_GRID)
            fill.append((west, rf_y, "MY"))
            fill.append((plan.snap(west + rf_w + plan.FILL_CHANNEL, plan.MACRO_X_GRID), rf_y, "R0"))
    return rows, tags, fill, channel, (band_lo, band_hi)


def slot_list(slots):
    return "\n".join(f"  {{{fmt(x)} {fmt(y)} {orient}}}" for x, y, orient in slots)


def write_macros(path, rows, tags, fill):
    if DATA_LAYOUT == "rows":
        data_rows = f"""# Split the data array by row: the low half of every way in the north row, the high half
# in the south row, so that each row's write data and read multiplexer stay in its half of
# the band. The sorted names alternate u_high and u_low of each way.
set low {{}}
set high {{}}
foreach {{upper lower}} $data {{
  lappend high $upper
  lappend low $lower
}}

# Place the north row, west to east: directory 0 and 1, then the low halves of ways 0 to 7
place_in_slots [concat [lrange $directory 0 1] $low] {{
{slot_list(rows["north"])}
}}

# Place the south row: directory 2 and 3, then the high halves of ways 0 to 7
# Flipped in y, these macros have their data pins at the band and their address pins at the
# south edge, as the north row has.
place_in_slots [concat [lrange $directory 2 3] $high] {{
{slot_list(rows["south"])}
}}"""
    else:
        data_rows = f"""# Place the north row, west to east: directory 0 and 1, then ways 0 to 3
# Each pair faces a shared logic channel with its pin edges.
place_in_slots [concat [lrange $directory 0 1] [lrange $data 0 7]] {{
{slot_list(rows["north"])}
}}

# Place the south row: directory 2 and 3, then ways 4 to 7
# Flipped in y, these macros have their data pins at the band and their address pins at the
# south edge, as the north row has.
place_in_slots [concat [lrange $directory 2 3] [lrange $data 8 15]] {{
{slot_list(rows["south"])}
}}"""
    text = f"""# Bank macro placement
# Written by flow/floorplan/bank.py from flow/floorplan/plan.py.

source $::env(FLOW_SCRIPTS)/macro_place.tcl

# Find the macros
# The data array holds sixteen 256x128 macros, way w in the pair 2w and 2w+1, and the
# directory holds the other four.
set rams [macros_of fakeram_256x128]
set data [group_of_size $rams 16]
set directory [group_of_size $rams 4]
set tags [macros_of fakeram7_64x256]
set fill [macros_of fakeregfile_128x64]
expect_count data $data 16
expect_count directory $directory 4
expect_count tags $tags 2
expect_count fill $fill 4

{data_rows}

# Place the tags beside the lookup logic, facing each other
place_in_slots $tags {{
{slot_list(tags)}
}}

# Place the fill buffer in the middle band
place_in_slots $fill {{
{slot_list(fill)}
}}

source $::env(FLOORPLAN_DIR)/stations.tcl
"""
    path.write_text(text)


def lane_ranges(band):
    """Slots of the lanes: lanes 0 and 1 about the south edge of the band, 2 and 3 about its north edge.

    The east edge has no lane 3, so that slot stays empty there.
    """
    band_lo, band_hi = band
    ranges = {}
    for lane, offset in plan.LANE_CENTRE.items():
        centre = band_lo + offset if lane in (0, 1) else band_hi - offset
        lo = centre - plan.LANE_SLOT / 2 + 0.5
        hi = centre + plan.LANE_SLOT / 2 - 0.5
        split = lo + (hi - lo) * EASTBOUND_SHARE
        ranges[lane] = ((lo, split), (split, hi))
    return ranges


def write_stations(path, band):
    """Regions that hold each station in the strip of its input edge, level with its output lane."""
    x0, _, x1, _ = plan.bank_core()
    ranges = lane_ranges(band)
    west = (x0, x0 + plan.STRIP - plan.MACRO_HALO)
    east = (x1 - plan.STRIP + plan.MACRO_HALO, x1)
    lines = []
    for station in range(3):
        lo, hi = ranges[station][0][0], ranges[station][1][1]
        lines.append(f"keep_in_region u_east{station} {fmt(west[0])} {fmt(lo)} {fmt(west[1])} {fmt(hi)}")
    for station in range(3):
        lo, hi = ranges[station + 1][0][0], ranges[station + 1][1][1]
        lines.append(f"keep_in_region u_west{station} {fmt(east[0])} {fmt(lo)} {fmt(east[1])} {fmt(hi)}")
    body = "\n".join(lines)
    text = f"""# Bank station regions
# Written by flow/floorplan/bank.py from flow/floorplan/plan.py.

source $::env(FLOW_SCRIPTS)/regions.tcl

# Keep the eastbound stations in the west strip and the westbound ones in the east strip
# Each register sits at the height of the lane it drives, so the crossing after it is a straight
# run of the partition width and the step of the lane rotation stays on the short input side.
{body}
"""
    path.write_text(text)


def write_pins(path, channel, band):
    ranges = lane_ranges(band)
    lines = []
    for lane in range(4):
        (east_lo, east_hi), (west_lo, west_hi) = ranges[lane]
        lines.append(f"# Place lane {lane}")
        lines.append(f"place_pin_group wi_l{lane}_* west {fmt(east_lo)} {fmt(east_hi)} {{M4 M6}}")
        lines.append(f"place_pin_group wo_l{lane}_* west {fmt(west_lo)} {fmt(west_hi)} {{M4 M6}}")
        if lane < 3:
            lines.append(f"place_pin_group eo_l{lane}_* east {fmt(east_lo)} {fmt(east_hi)} {{M4 M6}}")
            lines.append(f"place_pin_group ei_l{lane}_* east {fmt(west_lo)} {fmt(west_hi)} {{M4 M6}}")
        lines.append("")
    x0 = plan.bank_core()[0]
    ram_w = plan.RAM[0]
    pair_width = 2 * ram_w + channel
    clock_x = x0 + plan.STRIP + 2 * pair_width + ram_w + channel / 2
    scan_x = x0 + plan.STRIP + pair_width + ram_w + channel / 2
    text = f"""# Bank pin placement
# Written by flow/floorplan/bank.py from flow/floorplan/plan.py.
# The matching lanes of the two edges take the same heights, so that the eastbound
# output of one copy lies straight across the channel from the input of the next.

source $::env(FLOW_SCRIPTS)/pin_place.tcl

# Find the free tracks on both side edges
pin_tracks {{M4 M6}} {{west east}}
pin_tracks {{M5}} {{south}}

{chr(10).join(lines)}
# Place clock and test pins on the south edge, in the middle pair channels
# Every copy then takes its clock at the same place above the spine.
place_pin_group clk south {fmt(clock_x - 0.2)} {fmt(clock_x + 0.2)} {{M5}}
place_pin_group scan_* south {fmt(scan_x - 3)} {fmt(scan_x + 3)} {{M5}}
place_pin_group test_mode south {fmt(scan_x + 3.5)} {fmt(scan_x + 4)} {{M5}}

check_pins_placed
"""
    path.write_text(text)


def write_make(path):
    x0, y0, x1, y1 = plan.bank_core()
    text = f"""# Bank outline, written by flow/floorplan/bank.py
export DIE_AREA = 0 0 {fmt(plan.BANK_WIDTH)} {fmt(plan.BANK_HEIGHT)}
export CORE_AREA = {fmt(x0)} {fmt(y0)} {fmt(x1)} {fmt(y1)}
export BANK_M5_OFFSET = {fmt(plan.m5_strap_offset())}
"""
    path.write_text(text)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rows, tags, fill, channel, band = macro_slots()
    print(f"bank floorplan: {fmt(plan.BANK_WIDTH)} x {fmt(plan.BANK_HEIGHT)} um, "
          f"pair channel {channel:.2f} um, middle band {band[0]:.2f} to {band[1]:.2f} um")
    write_make(out / "floorplan.mk")
    write_macros(out / "macros.tcl", rows, tags, fill)
    write_pins(out / "pins.tcl", channel, band)
    write_stations(out / "stations.tcl", band)
    print(f"bank floorplan: wrote {out}/floorplan.mk, macros.tcl, pins.tcl, stations.tcl")


if __name__ == "__main__":
    main()
