#!/usr/bin/env python3
# ====================================================================
# check_floorplan.py
# Placed DEF and flow settings against the floorplan targets
# ====================================================================

import argparse
import os
import re
import sys

UTILIZATION = (52.0, 54.0)      # percent at the start
ASPECT = (1.47, 1.53)           # core width over height
TOLERANCE = 0.01                # um, for flush edges and abutment
EDGE = 0.5                      # um, a pin this close to an edge is on it
MACRO = "fakeram_256x64"
SIGNAL_TOP = 7                  # signals on M1 to M7
SUPPLY_LAYERS = {"M8", "M9"}
ROW_HEIGHT = 0.27

# DEF names of the two orientations that the array uses
MIRRORED = "FN"                 # MY
UPRIGHT = "N"                   # R0


def read_settings(path, outline=None, settings=None):
    """Settings of a make fragment, following its includes in order: a
    later '=' or ':=' replaces an earlier value, '?=' sets only an unset
    one. An include names the fragment's own folder as
    $(dir $(DESIGN_CONFIG)) and the outline as $(FLOW_OUTLINE); any
    other name in it stops the check."""
    settings = {} if settings is None else settings
    folder = os.path.dirname(path)
    for line in open(path):
        include = re.match(r"^\s*-?include\s+(.+?)\s*$", line)
        if include:
            name = include.group(1).replace("$(dir $(DESIGN_CONFIG))", folder + os.sep if folder else "")
            if "$(FLOW_OUTLINE)" in name and outline:
                name = name.replace("$(FLOW_OUTLINE)", outline)
            if "$" in name:
                sys.exit(f"check_floorplan: cannot resolve the include '{include.group(1)}' in {path}")
            read_settings(name, outline, settings)
            continue
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
        if match and not (match.group(2) == "?" and match.group(1) in settings):
            settings[match.group(1)] = match.group(3)
    return settings


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, across, up, step_x / units, step_y / units))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    macros = []
    for match in re.finditer(rf"- (\S+) {MACRO} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", components):
        macros.append((match.group(1).replace("\\", ""), int(match.group(2)) / units,
                       int(match.group(3)) / units, match.group(4)))

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        pins.append((name.group(1), use.group(1) if use else "SIGNAL", layers, location))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(1))) if special else set()
    return die, rows, macros, pins, supply_layers


def read_macro_size(path):
    text = open(path).read()
    match = re.search(rf"MACRO\s+{MACRO}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, what):
        print(("PASS  " if ok else "FAIL  ") + what)
        if not ok:
            self.failed += 1


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def main():
    parser = argparse.ArgumentParser(description="Placed DEF and flow settings against the floorplan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True, help="outline settings of the first synthesis")
    parser.add_argument("--config", required=True, help="flow settings, with the fragments that they include")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM")
    args = parser.parse_args()

    report = Report()
    outline = read_settings(args.outline)
    config = read_settings(args.config, args.outline)
    die, rows, macros, pins, supply_layers = read_def(args.def_file)
    macro_width, macro_height = read_macro_size(args.macro_lef)

    # Outline
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] + r[3] * ROW_HEIGHT for r in rows)]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    wanted_die = [float(v) for v in outline["DIE_AREA"].split()]
    wanted_core = [float(v) for v in outline["CORE_AREA"].split()]
    report.check(all(abs(a - b) <= TOLERANCE for a, b in zip(die, wanted_die)),
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um as fixed at the first synthesis")
    report.check(all(abs(a - b) <= TOLERANCE for a, b in zip(core, wanted_core)),
                 f"core {core_width:.2f} x {core_height:.2f} um as fixed at the first synthesis")
    aspect = core_width / core_height
    report.check(ASPECT[0] <= aspect <= ASPECT[1], f"core aspect {aspect:.3f}, wider than tall at 3:2")
    start = 100 * (float(outline["FLOW_START_CELL_AREA"]) + float(outline["FLOW_START_MACRO_AREA"])) \
        / (core_width * core_height)
    report.check(UTILIZATION[0] <= start <= UTILIZATION[1], f"starting utilization {start:.1f}%")

    # SRAM array
    report.check(len(macros) == 8, f"{len(macros)} SRAMs placed")
    if len(macros) == 8:
        columns = sorted({round(m[1], 3) for m in macros})
        rows_y = sorted({round(m[2], 3) for m in macros})
        report.check(len(columns) == 4 and len(rows_y) == 2, "SRAMs in 2 rows of 4 columns")
        top = max(m[2] for m in macros) + macro_height
        right = max(m[1] for m in macros) + macro_width
        report.check(abs(top - core[3]) <= TOLERANCE, f"array flush with the north core edge ({top:.3f})")
        report.check(abs(right - core[2]) <= TOLERANCE, f"array flush with the east core edge ({right:.3f})")
        if len(columns) == 4 and len(rows_y) == 2:
            channel = float(config.get("SRAM_CHANNEL_UM", "0"))
            expected = [MIRRORED, UPRIGHT, MIRRORED, UPRIGHT]
            for name, x, y, orient in sorted(macros, key=lambda m: (m[1], m[2])):
                column = columns.index(round(x, 3))
                report.check(orient == expected[column],
                             f"{name}: orientation {orient} in column {column} (facing pairs MY, R0)")
                bank = re.search(r"(\d+)", name)
                if bank:
                    report.check((int(bank.group(1)) >> 2) == column // 2,
                                 f"{name}: bank {bank.group(1)} in the channel of its z parity")
            gaps = [columns[i + 1] - columns[i] - macro_width for i in range(3)]
            report.check(abs(gaps[0] - channel) <= TOLERANCE and abs(gaps[2] - channel) <= TOLERANCE,
                         f"pin channels of {gaps[0]:.2f} and {gaps[2]:.2f} um (planned {channel:g})")
            report.check(abs(gaps[1]) <= TOLERANCE, "the two pairs abut at their outer edges")
            row_gap = float(config.get("SRAM_ROW_GAP_UM", "0"))
            report.check(abs(rows_y[1] - rows_y[0] - macro_height - row_gap) <= TOLERANCE,
                         f"the two SRAM rows {rows_y[1] - rows_y[0] - macro_height:.3f} um apart (planned {row_gap:g})")

        # Keep-outs: no row within the halo of a macro
        halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
        halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
        intruders = 0
        for x, y, across, up, step_x, _ in rows:
            row = (x, y, x + across * step_x, y + ROW_HEIGHT)
            for _, mx, my, _ in macros:
                keep = (mx - halo_x, my - halo_y, mx + macro_width + halo_x, my + macro_height + halo_y)
                if row[0] < keep[2] - TOLERANCE and keep[0] < row[2] - TOLERANCE \
                        and row[1] < keep[3] - TOLERANCE and keep[1] < row[3] - TOLERANCE:
                    intruders += 1
        report.check(intruders == 0, f"keep-outs of {halo_x:g} x {halo_y:g} um round the SRAMs free of rows "
                                     f"({intruders} rows inside)")
        array_left = min(m[1] for m in macros)
    else:
        array_left = core[2]

    # Pins on their edges
    middle = (die[1] + die[3]) / 2

    def edge_of(location):
        x, y = location
        if abs(x - die[0]) <= EDGE:
            return "west"
        if abs(x - die[2]) <= EDGE:
            return "east"
        if abs(y - die[1]) <= EDGE:
            return "south"
        if abs(y - die[3]) <= EDGE:
            return "north"
        return "inside"

    rules = [
        ("req_", "west", lambda x, y: y >= middle, "request, west edge, north half"),
        ("res_", "west", lambda x, y: y <= middle, "result, west edge, south half"),
        ("tex_clk", "west", lambda x, y: True, "clock, west edge"),
        ("rst_n", "west", lambda x, y: True, "reset, west edge"),
        ("miss_", "north", lambda x, y: x < array_left, "miss, north edge west of the array"),
        ("fill_", "north", lambda x, y: x >= array_left, "fill, north edge over the array"),
        ("scan_", "south", lambda x, y: True, "scan, south edge"),
    ]
    signals = [p for p in pins if p[1] == "SIGNAL"]
    for prefix, edge, inside, what in rules:
        group = [p for p in signals if p[0].startswith(prefix)]
        wrong = [p[0] for p in group if p[3] is None or edge_of(p[3]) != edge or not inside(*p[3])]
        report.check(group and not wrong, f"{len(group)} pins of the {what}"
                     + (f", misplaced: {' '.join(wrong[:6])}" if wrong else ""))
    unknown = [p[0] for p in signals if not any(p[0].startswith(rule[0]) for rule in rules)]
    report.check(not unknown, "every signal pin belongs to an interface" + (f": {unknown[:6]}" if unknown else ""))

    # Layers
    report.check(config.get("MAX_ROUTING_LAYER") == f"M{SIGNAL_TOP}",
                 f"signal routing up to {config.get('MAX_ROUTING_LAYER')} (M{SIGNAL_TOP} planned)")
    high = [p[0] for p in signals if any(layer_number(layer) > SIGNAL_TOP for layer in p[2])]
    report.check(not high, "signal pins on M1 to M7" + (f", above: {high[:6]}" if high else ""))
    supplies = [p for p in pins if p[1] in ("POWER", "GROUND")]
    supply_pin_layers = set().union(*[p[2] for p in supplies]) if supplies else set()
    report.check(supplies and supply_pin_layers == SUPPLY_LAYERS,
                 f"supply pins on {' '.join(sorted(supply_pin_layers)) or 'no layer'} (M8 and M9 planned)")
    report.check(SUPPLY_LAYERS <= supply_layers, "supply straps on M8 and M9")

    print(f"{'FAILED' if report.failed else 'PASSED'}: floorplan check, {report.failed} failures")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
