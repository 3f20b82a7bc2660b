"""Caracara-SLC floorplan geometry"""

import math

# Placement and track grid of the kit (um)
ROW = 0.27
SITE = 0.054
# Least common multiple of the M4 to M7 pitches, so partition pins stay on the top's tracks
TRACK_GRID = 0.192
# Least common multiple of the row height and the M4 pitch, so macro pins land on M4 tracks
MACRO_Y_GRID = 2.16
MACRO_X_GRID = 0.432
# A macro flipped in y has its pins half an M4 pitch off the tracks, so it is lifted by that much.
FLIP_LIFT = 0.024
M5_PITCH = 0.048

# Macros (LEF sizes)
RAM = (16.72, 84.0)        # fakeram_256x128, data and directory
TAG = (33.25, 46.8)        # fakeram7_64x256, tags
REGFILE = (8.36, 33.6)     # fakeregfile_128x64, fill and writeback buffers

BANK_MACRO_AREA = 20 * RAM[0] * RAM[1] + 2 * TAG[0] * TAG[1] + 4 * REGFILE[0] * REGFILE[1]

# Outline targets
TARGET_UTILIZATION = 0.62
TARGET_ASPECT = 4.5
CORE_MARGIN = 0.54

# Partition cells at 12 transaction entries (run 018): 84,046 cells after the scan swap,
# grown by the repair of placement, and taps
BANK_FLOORPLAN_AREA = 14566.5
BANK_PLACEMENT_GROWTH = 0.126
BANK_TAP_AREA = 413.0
BANK_CELL_AREA = BANK_FLOORPLAN_AREA * (1 + BANK_PLACEMENT_GROWTH) + BANK_TAP_AREA
BANK_CORE_AREA = (BANK_CELL_AREA + BANK_MACRO_AREA) / TARGET_UTILIZATION

# Top logic (run 018): 56,346 cells after the scan swap and the tie cells, the same growth as
# the partition, and the writeback buffer with its keep-out, at 70% density
TOP_FLOORPLAN_AREA = 10249.9
TOP_PLACEMENT_GROWTH = 0.126
WRITEBACK_AREA = 1860.0
TOP_LOGIC_DENSITY = 0.70
TOP_LOGIC_AREA = (TOP_FLOORPLAN_AREA * (1 + TOP_PLACEMENT_GROWTH) + WRITEBACK_AREA) / TOP_LOGIC_DENSITY

# Top outline
BANK_CHANNEL = 8.064
SOUTH_CHANNEL = 11.904
NORTH_MARGIN = 4.0
# Rows east of the last partition, for the tie cells of its unused lane inputs
EAST_MARGIN = 10.0
# The top logic may spill this far east of its region into the channels
BLOCKAGE_SETBACK = 10.0

# Partition interior
STRIP = 13.5               # station strips along the west and east edges
MACRO_HALO = 2.0           # rows kept off every macro edge
LOOKUP_WIDTH = 30.0        # lookup logic between the west strip and the tags
TAG_CHANNEL = 30.24
FILL_CHANNEL = 15.12
# The tags and the fill pairs stand against the north row, so that M2 and M4 run unbroken
# along the lower half of the band. Each fill pair is centred under a pair channel of the
# row (ways 2 and 3), since pairs side by side drew the sequencer into one spot.
FILL_PAIRS_UNDER = (3, 4)
BAND_MACRO_CLEARANCE = 4.0
# Lane slots on the side edges: lanes 1 and 2 partly over the macro rows, lanes 0 and 3 inside
# the band, each centred this far from the nearer band edge (negative is outside the band)
LANE_SLOT = 30.0
LANE_CENTRE = {1: -30.0, 0: 20.0, 3: 20.0, 2: -30.0}
# Supply straps stay this far from the side edges, so that lane pins keep their M4 tracks
PIN_EDGE_CLEAR = 3.2
M5_STRAP_PITCH = 5.4
M5_STRAP_PAIR = 0.312


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def outline(rows):
    """Partition height and width, top logic width and die size for a partition of this many rows."""
    height = 2 * CORE_MARGIN + rows * ROW
    core = snap_up(BANK_CORE_AREA / (rows * ROW), MACRO_X_GRID)
    width = snap_up(core + 2 * CORE_MARGIN, TRACK_GRID)
    die_rows = math.ceil((SOUTH_CHANNEL + height + NORTH_MARGIN) / ROW - 1e-9)
    die_height = die_rows * ROW
    logic = snap_up(TOP_LOGIC_AREA / die_height, TRACK_GRID)
    die_width = snap_up(logic + 4 * width + 3 * BANK_CHANNEL + EAST_MARGIN, TRACK_GRID)
    return height, width, die_rows, die_height, logic, die_width


# Take the partition height whose die comes nearest the target aspect ratio
BANK_ROWS = min(range(800, 1200), key=lambda rows: abs(outline(rows)[5] / outline(rows)[3] - TARGET_ASPECT))
BANK_HEIGHT, BANK_WIDTH, DIE_ROWS, DIE_HEIGHT, TOP_LOGIC_WIDTH, DIE_WIDTH = outline(BANK_ROWS)


def bank_core():
    x1 = snap_down(BANK_WIDTH - CORE_MARGIN, SITE)
    return (CORE_MARGIN, CORE_MARGIN, x1, BANK_HEIGHT - CORE_MARGIN)


def m5_strap_offset():
    """Offset of the first M5 strap pair from the core edge, the same margin left at both sides."""
    x0, _, x1, _ = bank_core()
    span = x1 - x0 - M5_STRAP_PAIR
    inner = span - 2 * (PIN_EDGE_CLEAR - CORE_MARGIN)
    pitches = math.floor(inner / M5_STRAP_PITCH)
    return snap((span - pitches * M5_STRAP_PITCH) / 2, M5_PITCH)


def bank_x(index):
    return TOP_LOGIC_WIDTH + index * (BANK_WIDTH + BANK_CHANNEL)


def die_width():
    return DIE_WIDTH


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")
