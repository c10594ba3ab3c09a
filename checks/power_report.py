#!/usr/bin/env python3
# ====================================================================
# power_report.py
# Hand-off power report of one activity window
# ====================================================================

import argparse
import collections
import hashlib
import json
import os
import re
import sys

ANNOTATED = 95.0                # percent of pins that must carry activity
ROUNDING = 5e-6                 # largest relative error of a value written to 7 digits
PARTS = ("internal", "switching", "leakage", "total")

# Report groups in the order of report_power, with the tool's names
GROUPS = (("register", "Sequential", "Registers"),
          ("clock", "Clock", "Clock tree"),
          ("logic", "Combinational", "Logic"),
          ("sram", "Macro", "SRAMs (estimate)"))
SHARED = "shared"
TOP = "top level"


class Refusal(Exception):
    pass


def readable(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Refusal(f"{path} is missing")
    return path


def agree(values, total):
    """True when the values add up to the total within their rounding."""
    bound = ROUNDING * (sum(abs(v) for v in values) + abs(total)) + 1e-15
    return abs(sum(values) - total) <= bound


def milliwatts(value):
    return f"{1e3 * value:11.4f}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ====================================================================
# Inputs
# ====================================================================

def read_workload(path, start_name, end_name):
    text = open(readable(path)).read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Refusal(f"{path} has no BENCH PASS")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)$", text, re.M))
    for name in (start_name, end_name):
        if name not in figures:
            raise Refusal(f"{path} gives no figure {name}")
    start, end = float(figures[start_name]), float(figures[end_name])
    if end <= start:
        raise Refusal(f"window {start_name} {start:.3f} to {end_name} {end:.3f} ns is empty")
    test = re.search(r"^test (\w+), seed (\d+), period ([0-9.]+) ns$", text, re.M)
    if not test:
        raise Refusal(f"{path} does not name its test")
    return start, end, test.groups()


def read_annotation(path):
    counts = {}
    for source, count in re.findall(r"^(\w[\w ]*?)\s+(\d+)$", open(readable(path)).read(), re.M):
        counts[source] = int(count)
    if "unannotated" not in counts or len(counts) < 2:
        raise Refusal(f"no annotation counts in {path}")
    pins = sum(counts.values())
    annotated = pins - counts["unannotated"]
    if pins == 0:
        raise Refusal(f"{path} counts no pins")
    return counts, annotated, pins


def read_parasitics(path):
    text = open(readable(path)).read()
    drivers = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not drivers or not partial:
        raise Refusal(f"no parasitic annotation in {path}")
    return int(drivers.group(1)), int(partial.group(1))


def read_groups(path):
    try:
        report = json.load(open(readable(path)))
    except json.JSONDecodeError as error:
        raise Refusal(f"{path} is not JSON ({error})")
    for group in [tool for _, tool, _ in GROUPS] + ["Pad", "Total"]:
        if not isinstance(report.get(group), dict) or any(part not in report[group] for part in PARTS):
            raise Refusal(f"{path} has no {group} group with {', '.join(PARTS)}")
    return report


def read_instances(path):
    try:
        rows = json.load(open(readable(path)))
    except json.JSONDecodeError as error:
        raise Refusal(f"{path} is not JSON ({error})")
    power = {}
    for row in rows:
        if "name" not in row or any(part not in row for part in PARTS):
            raise Refusal(f"{path} has an instance without {', '.join(PARTS)}")
        power[row["name"].replace("\\", "")] = [float(row[part]) for part in PARTS]
    return power


def read_cells(path):
    cells = {}
    for number, line in enumerate(open(readable(path)), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[2] not in [key for key, _, _ in GROUPS]:
            raise Refusal(f"{path}:{number} is not 'name, cell, group, loads'")
        cells[fields[0]] = (fields[1], fields[2], fields[3].split())
    return cells


def read_hierarchy(path):
    paths = []
    for line in open(readable(path)):
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#"):
            paths.append(fields[0])
    if not paths:
        raise Refusal(f"{path} lists no instances")
    return paths


# ====================================================================
# Units
# ====================================================================

def named_units(cells, paths):
    """Top-level instance of every cell whose name starts with a module path."""
    known = set(paths)
    units = [path for path in paths if not any(path.startswith(other + ".") for other in known)]
    unit_of = {}
    for name in cells:
        parts = name.split(".")
        for length in range(1, len(parts)):
            prefix = ".".join(parts[:length])
            if prefix in known:
                unit_of[name] = next(unit for unit in units if prefix == unit or prefix.startswith(unit + "."))
                break
    return units, unit_of


# Cells without a module path are counted to the units that they drive,
# through other such cells, and failing that to the units that drive them.
def attribute(cells, units, unit_of):
    bit = {unit: 1 << index for index, unit in enumerate(units)}
    drivers = collections.defaultdict(list)
    for name, (_, _, loads) in cells.items():
        for load in loads:
            drivers[load].append(name)

    def reach(edges):
        found = {}
        for root in cells:
            if root in unit_of or root in found:
                continue
            stack = [(root, iter(edges(root)))]
            found[root] = 0
            while stack:
                name, pending = stack[-1]
                step = next(pending, None)
                if step is None:
                    stack.pop()
                    if stack:
                        found[stack[-1][0]] |= found[name]
                    continue
                if step in unit_of:
                    found[name] |= bit[unit_of[step]]
                elif step in found:
                    found[name] |= found[step]
                elif step in cells:
                    found[step] = 0
                    stack.append((step, iter(edges(step))))
        return found

    forward = reach(lambda name: cells[name][2])
    backward = reach(lambda name: drivers[name])
    names = {value: unit for unit, value in bit.items()}
    result = dict(unit_of)
    for name in forward:
        mask = forward[name] or backward[name]
        result[name] = names.get(mask, SHARED if mask else TOP)
    return result


# ====================================================================
# Report
# ====================================================================

def table(title, header, rows):
    lines = [title, "-" * len(title), header]
    lines.extend(rows)
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Hand-off power report of one activity window")
    parser.add_argument("--window", required=True, help="report name, such as full or idle")
    parser.add_argument("--title", required=True, help="window as named in the report title")
    parser.add_argument("--start-figure", required=True, help="FIGURE of the testbench at the window start")
    parser.add_argument("--end-figure", required=True, help="FIGURE of the testbench at the window end")
    parser.add_argument("--workload", required=True, help="log of the workload run")
    parser.add_argument("--groups", required=True, help="report_power by group, JSON")
    parser.add_argument("--instances", required=True, help="report_power by instance, JSON")
    parser.add_argument("--annotation", required=True, help="report_activity_annotation of the window")
    parser.add_argument("--parasitics", required=True, help="report_parasitic_annotation")
    parser.add_argument("--cells", required=True, help="cell, master, group and loads, one a line")
    parser.add_argument("--hierarchy", required=True, help="instance path and module, one a line")
    parser.add_argument("--layout", action="append", default=[], help="layout file, for the record")
    parser.add_argument("--run", default="", help="layout run, for the record")
    parser.add_argument("--corner", default="TT", help="corner, for the record")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        lines = report(args)
    except Refusal as refusal:
        print(f"FAIL  power report {args.window}: {refusal}")
        sys.exit(1)

    partial = args.output + ".new"
    with open(partial, "w") as output:
        output.write("\n".join(lines))
    os.replace(partial, args.output)


def report(args):
    for path in args.layout:
        readable(path)
    start, end, (test, seed, period) = read_workload(args.workload, args.start_figure, args.end_figure)
    counts, annotated, pins = read_annotation(args.annotation)
    unannotated_drivers, partial_drivers = read_parasitics(args.parasitics)
    groups = read_groups(args.groups)
    power = read_instances(args.instances)
    cells = read_cells(args.cells)
    paths = read_hierarchy(args.hierarchy)

    # Coverage
    share = 100.0 * annotated / pins
    if share < ANNOTATED:
        raise Refusal(f"activity on {share:.1f}% of pins, at least {ANNOTATED:g}% needed")

    # Groups against the tool's total
    total = groups["Total"]
    for part in PARTS:
        values = [groups[tool][part] for _, tool, _ in GROUPS] + [groups["Pad"][part]]
        if not agree(values, total[part]):
            raise Refusal(f"{part} power of the groups adds up to {1e3 * sum(values):.6f} mW, "
                          f"the total is {1e3 * total[part]:.6f} mW")
    for _, tool, label in GROUPS + ((None, "Pad", "Pads"), (None, "Total", "Total")):
        values = [groups[tool][part] for part in PARTS[:3]]
        if not agree(values, groups[tool]["total"]):
            raise Refusal(f"{label}: internal, switching and leakage add up to {1e3 * sum(values):.6f} mW, "
                          f"its total is {1e3 * groups[tool]['total']:.6f} mW")
    if not agree([], groups["Pad"]["total"]):
        raise Refusal(f"{1e3 * groups['Pad']['total']:.6f} mW of pad power, which no group of the report holds")

    # Instances against the groups
    missing = sorted(set(cells) - set(power))
    extra = sorted(set(power) - set(cells))
    if missing or extra:
        names = ", ".join((missing + extra)[:3])
        raise Refusal(f"{len(missing)} cells without power and {len(extra)} instances not in {args.cells} ({names})")
    by_group = {key: [[], [], [], []] for key, _, _ in GROUPS}
    for name, (_, group, _) in cells.items():
        for index, value in enumerate(power[name]):
            by_group[group][index].append(value)
    for key, tool, label in GROUPS:
        for index, part in enumerate(PARTS):
            if not agree(by_group[key][index], groups[tool][part]):
                raise Refusal(f"{label}: {part} power of its cells adds up to "
                              f"{1e3 * sum(by_group[key][index]):.6f} mW, report_power gives "
                              f"{1e3 * groups[tool][part]:.6f} mW")

    # Units
    units, unit_of = named_units(cells, paths)
    unit_of = attribute(cells, units, unit_of)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counted = collections.Counter()
    for name, (_, group, _) in cells.items():
        by_unit[unit_of[name]][group] += power[name][3]
        counted[unit_of[name]] += 1
    unit_sum = [sum(by_unit[unit].values()) for unit in by_unit]
    if not agree(unit_sum, total["total"]):
        raise Refusal(f"the units add up to {1e3 * sum(unit_sum):.6f} mW, the total is "
                      f"{1e3 * total['total']:.6f} mW")

    # Header
    title = f"Shire-TF power report, {args.title}"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines.append(f"Block          shire_tf, final layout{f' of run {args.run}' if args.run else ''}")
    for path in args.layout:
        lines.append(f"Layout file    {os.path.basename(path):20s} sha256 {sha256(path)[:16]}")
    lines.append(f"Corner         {args.corner}, ASAP7 cells in LVT, RVT and SLVT; fakeram_256x64 typical view")
    lines.append(f"Activity       testbench run +test={test}, seed {seed}, period {period} ns, BENCH PASS")
    lines.append(f"Window         {args.start_figure} {start:.3f} ns to {args.end_figure} {end:.3f} ns "
                 f"({end - start:.3f} ns)")
    sources = ", ".join(f"{source} {count}" for source, count in counts.items())
    lines.append(f"Annotation     {annotated} of {pins} pins annotated ({share:.1f}%; {sources})")
    lines.append(f"Parasitics     extracted SPEF, {unannotated_drivers} drivers unannotated, "
                 f"{partial_drivers} partially")
    lines.append(f"Cells          {len(cells)} with power models")
    lines.append("Values         mW")
    lines.append("")

    # Groups
    rows = []
    for _, tool, label in GROUPS:
        share_of = 100.0 * groups[tool]["total"] / total["total"] if total["total"] else 0.0
        rows.append(f"{label:18s}" + "".join(milliwatts(groups[tool][part]) for part in PARTS)
                    + f"{share_of:8.1f}%")
    rows.append(f"{'Total':18s}" + "".join(milliwatts(total[part]) for part in PARTS) + f"{100.0:8.1f}%")
    standard = [sum(groups[tool][part] for _, tool, _ in GROUPS[:3]) for part in PARTS]
    rows.append(f"{'Standard cells':18s}" + "".join(milliwatts(value) for value in standard)
                + f"{100.0 * standard[3] / total['total'] if total['total'] else 0.0:8.1f}%")
    lines += table("Power by group",
                   f"{'Group':18s}{'Internal':>11s}{'Switching':>11s}{'Leakage':>11s}{'Total':>11s}{'Share':>9s}",
                   rows)

    # Units
    rows = []
    listed = [unit for unit in units + [SHARED, TOP] if unit in by_unit]
    width = max(len(unit) for unit in listed) + 2
    for unit in listed:
        unit_total = sum(by_unit[unit].values())
        rows.append(f"{unit:{width}s}{counted[unit]:7d}"
                    + "".join(milliwatts(by_unit[unit][key]) for key, _, _ in GROUPS) + milliwatts(unit_total)
                    + f"{100.0 * unit_total / total['total'] if total['total'] else 0.0:8.1f}%")
    rows.append(f"{'Total':{width}s}{len(cells):7d}"
                + "".join(milliwatts(groups[tool]["total"]) for _, tool, _ in GROUPS)
                + milliwatts(total["total"]) + f"{100.0:8.1f}%")
    lines += table("Power by unit",
                   f"{'Unit':{width}s}{'Cells':>7s}{'Registers':>11s}{'Clock tree':>11s}{'Logic':>11s}"
                   f"{'SRAMs':>11s}{'Total':>11s}{'Share':>9s}",
                   rows)

    # Notes
    lines += [
        "Notes",
        "-----",
        "SRAM figures are estimates, because fakeram_256x64 has a typical Liberty view only.",
        "The totals include them.",
        "Registers are the cells with a flop or latch. The clock tree holds every cell whose",
        "outputs are all in the clock network: buffers, inverters and clock gates.",
        "A cell belongs to the unit whose instance path begins its name. A cell without one",
        "(synthesis logic, layout buffers, the clock tree and inferred clock gates) is counted",
        f"to the units that it drives; '{SHARED}' holds those that drive several units, and",
        f"'{TOP}' those that reach none, such as port ties.",
        "",
    ]

    print(f"PASS  power report {args.window}: {1e3 * total['total']:.3f} mW at {args.corner} "
          f"({1e3 * standard[3]:.3f} mW standard cells), {share:.1f}% of pins annotated, "
          f"groups and units add up to the total")
    return lines


if __name__ == "__main__":
    main()
