#!/usr/bin/env python3
# ====================================================================
# bump_sources.py
# Supply feed points under the bump pads, for sign-off
# ====================================================================

import argparse
import re

PITCH = 50.0        # um between bumps of one rail
PAD = 16.0          # um, side of a bump pad
STEP = 4.0          # um between feed points along a strap


def read_straps(path, layer):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = {}
    for block in re.split(r"\n\s*- ", special):
        if not block.split():
            continue
        name = block.split()[0]
        pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            if x0 == x1:
                straps.setdefault(name, []).append(
                    (int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units,
                     int(width) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser(description="Feed points under the bump pads on the top straps")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    width, height = die[2] - die[0], die[3] - die[1]

    # Each rail has a square grid of bumps at the pitch. The two grids
    # are offset by half a pitch along x, and the whole pattern is
    # centred on the die with every pad inside it.
    columns = int((width - PAD - PITCH / 2) // PITCH) + 1
    rows = int((height - PAD) // PITCH) + 1
    x0 = die[0] + (width - (columns - 1) * PITCH - PITCH / 2) / 2
    y0 = die[1] + (height - (rows - 1) * PITCH) / 2
    offsets = {"VDD": 0.0, "VSS": PITCH / 2}

    print(f"# {columns} x {rows} bumps a rail, {PAD:g} um pads at a {PITCH:g} um pitch, "
          f"written by flow/bump_sources.py")
    for net, offset in offsets.items():
        points = []
        for column in range(columns):
            for row in range(rows):
                cx = x0 + offset + column * PITCH
                cy = y0 + row * PITCH
                for x, bottom, top, strap_width in straps.get(net, []):
                    if abs(x - cx) > (PAD + strap_width) / 2:
                        continue
                    y = cy - PAD / 2 + STEP / 2
                    while y < cy + PAD / 2:
                        if bottom <= y <= top:
                            points.append((x, y))
                        y += STEP
        if not points:
            raise SystemExit(f"no {args.layer} strap of {net} lies under a bump pad")
        cells = [f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points]
        lines = [", ".join(cells[i:i + 4]) for i in range(0, len(cells), 4)]
        body = ",\n    ".join(lines)
        print(f"sources.{net} = [\n    {body},\n]")


if __name__ == "__main__":
    main()
