#!/usr/bin/env python3
# =============================================================================
# outline.py : ffe_top outline from the tile abstract
# =============================================================================
"""Print the die width and height of ffe_top and its west and north strips
(um), derived from the SIZE of the ffe_tile LEF."""

import re
import sys

# =============================================================================
# Floorplan rules
# =============================================================================

COLUMNS = 4
ROWS = 2
CHANNEL = 10.0
WEST = 28.0
EAST = 8.0
NORTH = 46.0
SOUTH = 6.0
ASPECT = 1.4

# Die edges stay on a common multiple of the site width and the M5 pitch
# (0.432 um) and on a pair of rows (0.54 um).
X_GRID = 0.432
Y_GRID = 0.54


def tile_size(lef_path):
    with open(lef_path) as lef:
        for line in lef:
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found:
                return float(found.group(1)), float(found.group(2))
    sys.exit(f"outline.py: no SIZE in {lef_path}")


def snap_up(value, grid):
    return round(-(-round(value / grid, 6) // 1) * grid, 3)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: outline.py TILE_LEF")
    tile_width, tile_height = tile_size(sys.argv[1])

    width = COLUMNS * tile_width + (COLUMNS - 1) * CHANNEL + WEST + EAST
    height = ROWS * tile_height + (ROWS - 1) * CHANNEL + NORTH + SOUTH

    # Keep 1.4:1 by widening the west strip or raising the north strip.
    width = snap_up(max(width, ASPECT * height), X_GRID)
    height = snap_up(max(height, width / ASPECT), Y_GRID)
    west = width - (COLUMNS * tile_width + (COLUMNS - 1) * CHANNEL + EAST)
    north = height - (ROWS * tile_height + (ROWS - 1) * CHANNEL + SOUTH)

    print(f"{width:.3f} {height:.3f} {west:.3f} {north:.3f}")


if __name__ == "__main__":
    main()
