#!/usr/bin/env python3
# ====================================================================
# pin_table.py
# Outline and pin tables of the integration notes
# ====================================================================

import argparse
import re
import sys
from collections import defaultdict

SCRIPT = "flow/pin_table.py"
TABLES = ("outline", "pins", "supply")
EDGES = ("west", "north", "south", "east")


def read_header(path):
    """DEF text up to the end of the PINS section, where the layout's
    outline, rows and ports all stand."""
    lines = []
    with open(path) as handle:
        for line in handle:
            lines.append(line)
            if line.startswith("END PINS"):
                return "".join(lines)
    sys.exit(f"pin_table: {path} has no PINS section")


def read_layout(path):
    text = read_header(path)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

    # Core from the placement rows, whose height is the step between them
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"pin_table: {path} has no rows")
    starts = sorted({int(row[1]) for row in rows})
    height = min(b - a for a, b in zip(starts, starts[1:])) if len(starts) > 1 else 0
    left = min(int(row[0]) for row in rows)
    right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    core = [left, starts[0], right, starts[-1] + height]

    pins = []
    section = text[text.index("\nPINS "):]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
        use = re.search(r"\+ USE (\w+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if place is None:
            sys.exit(f"pin_table: pin {name} is not placed")
        if place.group(3) != "N":
            sys.exit(f"pin_table: pin {name} is placed {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)) for layer, x0, y0, x1, y1 in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)]
        if not shapes:
            sys.exit(f"pin_table: pin {name} has no shape")
        pins.append({"name": name, "direction": direction, "use": use.group(1) if use else "SIGNAL",
                     "x": x, "y": y, "shapes": shapes})
    return units, die, core, pins


def um(value, units):
    return f"{value / units:.3f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


# ====================================================================
# Tables
# ====================================================================

def outline_table(units, die, core):
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height / units ** 2
    rows = [
        ["Die", f"{um(width, units)} x {um(height, units)} um ({area:,.2f} um2)"],
        ["Die corners", f"({um(die[0], units)}, {um(die[1], units)}) to ({um(die[2], units)}, {um(die[3], units)})"],
        ["Core", f"{um(core[2] - core[0], units)} x {um(core[3] - core[1], units)} um"],
        ["Core corners",
         f"({um(core[0], units)}, {um(core[1], units)}) to ({um(core[2], units)}, {um(core[3], units)})"],
    ]
    return list_table(["Item", "Value"], rows)


def edge_of(pin, die):
    gaps = {"west": pin["x"] - die[0], "north": die[3] - pin["y"],
            "south": pin["y"] - die[1], "east": die[2] - pin["x"]}
    return min(gaps, key=gaps.get)


def pin_rows(units, die, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[base].append((bit, pin))

    rows = []
    for base, members in groups.items():
        bits = [bit for bit, _ in members]
        if None in bits and len(members) > 1:
            sys.exit(f"pin_table: {base} is both a port and a bus")
        if None not in bits and sorted(bits) != list(range(min(bits), max(bits) + 1)):
            sys.exit(f"pin_table: bus {base} has gaps")
        label = base if bits == [None] else f"{base}[{max(bits)}:{min(bits)}]"
        edges = {edge_of(pin, die) for _, pin in members}
        if len(edges) != 1:
            sys.exit(f"pin_table: {label} lies on several edges ({', '.join(sorted(edges))})")
        edge = edges.pop()
        along = "y" if edge in ("west", "east") else "x"
        positions = [pin[along] for _, pin in members]
        low, high = um(min(positions), units), um(max(positions), units)
        layers = sorted({shape[0] for _, pin in members for shape in pin["shapes"]},
                        key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        rows.append((EDGES.index(edge), min(positions), [
            f"``{label}``", edge, ", ".join(layers), low if low == high else f"{low} to {high}"]))
    rows.sort(key=lambda row: (row[0], row[1]))
    return [row[2] for row in rows]


def pins_table(units, die, pins):
    return list_table(["Port", "Edge", "Layers", "Position (um)"], pin_rows(units, die, pins))


def supply_table(units, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            layers[layer].append((x0, y0, x1, y1))
        for layer in sorted(layers, key=lambda layer: -int(re.sub(r"\D", "", layer) or 0)):
            shapes = layers[layer]
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in shapes)
            horizontal = all(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in shapes)
            if not (vertical or horizontal):
                sys.exit(f"pin_table: {pin['name']} mixes directions on {layer}")
            if vertical:
                centres = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in shapes)
                widths = {x1 - x0 for x0, y0, x1, y1 in shapes}
                span = (min(s[1] for s in shapes), max(s[3] for s in shapes))
            else:
                centres = sorted((y0 + y1) / 2 for x0, y0, x1, y1 in shapes)
                widths = {y1 - y0 for x0, y0, x1, y1 in shapes}
                span = (min(s[0] for s in shapes), max(s[2] for s in shapes))
            steps = {round(b - a) for a, b in zip(centres, centres[1:])}
            pitch = um(steps.pop(), units) if len(steps) == 1 else "uneven"
            width = um(widths.pop(), units) if len(widths) == 1 else "uneven"
            across, along = ("x", "y") if vertical else ("y", "x")
            rows.append([f"``{pin['name']}``", layer, "vertical" if vertical else "horizontal", str(len(shapes)),
                         width, pitch, f"{across} {um(centres[0], units)} to {um(centres[-1], units)}",
                         f"{along} {um(span[0], units)} to {um(span[1], units)}"])
    if not rows:
        sys.exit("pin_table: no supply pins")
    return list_table(["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "Centres (um)",
                       "Extent (um)"], rows)


# ====================================================================
# Document update
# ====================================================================

def update(path, tables):
    """Replace each generated table of the document by its new text."""
    text = open(path).read()
    for name, lines in tables.items():
        pattern = re.compile(rf"(^\.\. Generated by {re.escape(SCRIPT)}, table {name}\.\n\n)(.*?)"
                             rf"(^\.\. End of table {name}\.$)", re.M | re.S)
        text, count = pattern.subn(lambda match: match.group(1) + "\n".join(lines) + "\n\n" + match.group(3), text)
        if count != 1:
            sys.exit(f"pin_table: {path} holds table {name} {count} times, expected once")
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Outline and pin tables from a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--update", metavar="RST", help="rewrite the generated tables of this document")
    args = parser.parse_args()

    units, die, core, pins = read_layout(args.def_file)
    tables = {"outline": outline_table(units, die, core),
              "pins": pins_table(units, die, pins),
              "supply": supply_table(units, pins)}

    if args.update:
        update(args.update, tables)
        print(f"pin_table: {', '.join(TABLES)} written into {args.update}")
        return
    for name in TABLES:
        print(f".. Generated by {SCRIPT}, table {name}.\n")
        print("\n".join(tables[name]))
        print(f"\n.. End of table {name}.\n")


if __name__ == "__main__":
    main()
