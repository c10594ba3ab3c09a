#!/usr/bin/env python3
# ====================================================================
# drc_windows.py
# Which windows of the die the sign-off DRC draws covered, and how many
# of the ECO's added cells lie in them
# ====================================================================
# A report, not a check: it reads the window clips that sign-off's drc
# check leaves in its folder, takes each window as the tile of a 21 x 14
# grid over the die that holds the centre of the clip's first layer,
# and counts the logic cells of the ECO's final DEF that the start DEF
# does not hold. Run with the klayout Python module, for example
#   $PYTHON_EXE scripts/drc_windows.py --start START.def --final FINAL.def DRC_FOLDER...
# It exits non-zero when a folder holds no clip or a DEF no component.

import argparse
import glob
import os
import re
import sys

import klayout.db as db

COLUMNS, ROWS = 21, 14
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def components(path):
    text = open(path).read()
    if "COMPONENTS" not in text:
        sys.exit(f"drc_windows: no components in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not cells:
        sys.exit(f"drc_windows: no placed component in {path}")
    return cells, [v / units for v in die]


def main():
    parser = argparse.ArgumentParser(description="DRC windows against the ECO's added cells")
    parser.add_argument("--start", required=True, help="the ECO's start DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    start, _ = components(args.start)
    final, die = components(args.final)
    width, height = (die[2] - die[0]) / COLUMNS, (die[3] - die[1]) / ROWS

    def tile(x, y):
        return int((x - die[0]) // width), int((y - die[1]) // height)

    added = {name: tile(x, y) for name, (master, x, y) in final.items()
             if name not in start and not master.startswith(PHYSICAL)}
    covered = set()
    for folder in args.folders:
        clips = glob.glob(os.path.join(folder, "window*.gds"))
        if not clips:
            sys.exit(f"drc_windows: no window clip in {folder}")
        tiles = set()
        for clip in clips:
            layout = db.Layout()
            layout.read(clip)
            top = layout.top_cell()
            centre = top.dbbox_per_layer(layout.layer_indexes()[0] if layout.find_layer(1, 0) is None
                                         else layout.find_layer(1, 0)).center()
            tiles.add(tile(centre.x, centre.y))
        covered |= tiles
        print(f"{folder}: {len(clips)} clips in {len(tiles)} windows")
    inside = sum(1 for place in added.values() if place in covered)
    print(f"windows covered: {len(covered)} of {COLUMNS * ROWS}")
    print(f"added logic cells in a covered window: {inside} of {len(added)}")
    print(f"windows holding added cells: {len(set(added.values()))}, covered: {len(set(added.values()) & covered)}")


if __name__ == "__main__":
    main()
