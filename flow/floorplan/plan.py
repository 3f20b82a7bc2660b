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

# Macros (LEF sizes)
RAM = (16.72, 84.0)        # fakeram_256x128, data and directory
TAG = (33.25, 46.8)        # fakeram7_64x256, tags
REGFILE = (8.36, 33.6)     # fakeregfile_128x64, fill and writeback buffers

BANK_MACRO_AREA = 20 * RAM[0] * RAM[1] + 2 * TAG[0] * TAG[1] + 4 * REGFILE[0] * REGFILE[1]

# Partition outline
# The width follows from the first synthesis at the target utilization, see doc/floorplan.rst.
TARGET_UTILIZATION = 0.62
CORE_MARGIN = 0.54
BANK_ROWS = 885
BANK_HEIGHT = 2 * CORE_MARGIN + BANK_ROWS * ROW
# First synthesis of slc_bank: 14,738 um2 of cells, 23,665 flops
BANK_SYNTH_AREA = 14738.0
BANK_FLOPS = 23665
SCAN_FLOP_GROWTH = 0.0729          # SDFHx1 over DFFHQNx1 (um2)
TAP_AREA = 370.0                   # taps and end caps
# Repair buffers and sizing at placement, as measured on the first placement
PLACEMENT_GROWTH = 0.17
BANK_CELL_AREA = (BANK_SYNTH_AREA * (1 + PLACEMENT_GROWTH) + BANK_FLOPS * SCAN_FLOP_GROWTH + TAP_AREA)
BANK_CORE_WIDTH_RAW = (BANK_CELL_AREA + BANK_MACRO_AREA) / TARGET_UTILIZATION / (BANK_ROWS * ROW)

# Partition interior
STRIP = 13.5               # station strips along the west and east edges
MACRO_HALO = 2.0           # rows kept off every macro edge
LOOKUP_WIDTH = 30.0        # lookup logic between the west strip and the tags
TAG_CHANNEL = 30.24
FILL_CHANNEL = 10.8
FILL_OFFSET = 30.0         # from the east tag to the fill buffer
FILL_GAP = 20.0

# Top outline
# The top logic's width follows from its first synthesis, see doc/floorplan.rst.
TOP_LOGIC_WIDTH = 71.616
BANK_CHANNEL = 8.064
SOUTH_CHANNEL = 11.904
DIE_ROWS = 949
DIE_HEIGHT = DIE_ROWS * ROW
# Rows east of the last partition, for the tie cells of its unused lane inputs
EAST_MARGIN = 10.0
# The top logic may spill this far east of its region into the channels
BLOCKAGE_SETBACK = 10.0


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def bank_width():
    core = snap_up(BANK_CORE_WIDTH_RAW, MACRO_X_GRID)
    return snap_up(core + 2 * CORE_MARGIN, TRACK_GRID)


BANK_WIDTH = bank_width()


def bank_core():
    x1 = snap_down(BANK_WIDTH - CORE_MARGIN, SITE)
    return (CORE_MARGIN, CORE_MARGIN, x1, BANK_HEIGHT - CORE_MARGIN)


def bank_x(index):
    return TOP_LOGIC_WIDTH + index * (BANK_WIDTH + BANK_CHANNEL)


def die_width():
    return snap_up(bank_x(3) + BANK_WIDTH + EAST_MARGIN, TRACK_GRID)


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")
