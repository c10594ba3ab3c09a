#!/usr/bin/env python3
# ====================================================================
# utilization.py
# Core utilization at the floorplan and the final layout
# ====================================================================

import argparse
import re
import sys

START_LIMITS = (52.5, 53.5)     # percent, standard cells and SRAMs over the core
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         "BLOCK" in re.search(r"CLASS\s+(\w+)", match.group(2)).group(1))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(across), int(up),
                     int(step_x) / units, int(step_y) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M) if section else []
    return rows, masters


def main():
    parser = argparse.ArgumentParser(description="Core utilization at the floorplan and in the final layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF")
    parser.add_argument("--outline", help="outline settings of the first synthesis, for the starting figure")
    parser.add_argument("--stage", choices=("start", "final"), required=True)
    parser.add_argument("--row-height", type=float, default=0.27)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    rows, masters = read_def(args.def_file)
    if not rows or not masters:
        print(f"FAIL  utilization ({args.stage}): no rows or no components in {args.def_file}")
        sys.exit(1)

    # Core from the rows, which the keep-outs cut but never extend
    left = min(r[1] for r in rows)
    bottom = min(r[2] for r in rows)
    right = max(r[1] + r[3] * r[5] for r in rows)
    top = max(r[2] + r[4] * args.row_height for r in rows)
    core = (right - left) * (top - bottom)

    # Cell areas by kind
    areas = {"cells": 0.0, "macros": 0.0, "physical": 0.0}
    counts = {"cells": 0, "macros": 0, "physical": 0}
    missing = set()
    for master in masters:
        if master not in sizes:
            missing.add(master)
            continue
        width, height, block = sizes[master]
        kind = "macros" if block else "physical" if master.startswith(PHYSICAL) else "cells"
        areas[kind] += width * height
        counts[kind] += 1
    if missing:
        print(f"FAIL  utilization ({args.stage}): no LEF size for {len(missing)} masters, "
              f"such as {sorted(missing)[0]}")
        sys.exit(1)

    measured = 100.0 * (areas["cells"] + areas["macros"]) / core
    with_physical = 100.0 * (areas["cells"] + areas["macros"] + areas["physical"]) / core

    print(f"layout                 {args.def_file}")
    print(f"core                   {right - left:.2f} x {top - bottom:.2f} um, {core:.1f} um2")
    print(f"standard cells         {counts['cells']:6d} cells {areas['cells']:10.1f} um2")
    print(f"SRAMs                  {counts['macros']:6d}       {areas['macros']:10.1f} um2")
    print(f"taps, fill and decaps  {counts['physical']:6d} cells {areas['physical']:10.1f} um2")
    print(f"utilization            {measured:.2f}% ({with_physical:.2f}% with taps, fill and decaps)")

    if args.stage == "final":
        print(f"PASS  final utilization {measured:.2f}% (reported, no limit)")
        sys.exit(0)

    if not args.outline:
        print("FAIL  starting utilization: the outline settings were not given")
        sys.exit(1)
    outline = read_settings(args.outline)
    planned_core = [float(v) for v in outline["CORE_AREA"].split()]
    planned_area = (planned_core[2] - planned_core[0]) * (planned_core[3] - planned_core[1])
    planned = 100.0 * (float(outline["FLOW_START_CELL_AREA"]) + float(outline["FLOW_START_MACRO_AREA"])) \
        / planned_area
    print(f"planned at synthesis   {planned:.2f}% of {planned_area:.1f} um2")

    low, high = START_LIMITS
    failed = [f"{name} {value:.2f}%" for name, value in (("planned", planned), ("floorplan", measured))
              if not low <= value <= high]
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  starting utilization {measured:.2f}% at the floorplan, {planned:.2f}% planned "
          f"({low:g} to {high:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
