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

# Clock tree parts and the modules that mark the design's own gates
KINDS = ("gate", "buffer", "inverter", "other")
CLOCK_PARTS = (("trunk", "Trunk and leaf buffers"),
               ("root", "Root buffers behind gates"),
               ("inferred", "Inferred gates"),
               ("rtl", "RTL gates"),
               ("sram", "SRAM gates"),
               ("other", "Other clock cells"))
GATE_MODULE = "tf_clock_gate"
SRAM_MODULE = "tf_sram"
ORIGINS = ("saif", "clock")     # activity origins of an annotated pin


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
        if len(fields) != 5 or fields[2] not in [key for key, _, _ in GROUPS] or fields[3] not in KINDS:
            raise Refusal(f"{path}:{number} is not 'name, cell, group, kind, loads'")
        cells[fields[0]] = (fields[1], fields[2], fields[4].split(), fields[3])
    return cells


def read_hierarchy(path):
    modules = {}
    for line in open(readable(path)):
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#"):
            modules[fields[0]] = fields[1]
    if not modules:
        raise Refusal(f"{path} lists no instances")
    return modules


def read_pins(path):
    """Pin activity: direction, clock flag, pin and net capacitance, density, origin."""
    pins = {}
    for number, line in enumerate(open(readable(path)), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 8 or fields[2] not in ("input", "output") or fields[3] not in ("0", "1"):
                raise ValueError
            values = [float(field) for field in fields[4:7]]
        except ValueError:
            raise Refusal(f"{path}:{number} is not 'cell, pin, direction, clock, capacitance, load, "
                          f"density, origin'")
        pins.setdefault(fields[0], {})[fields[1]] = (fields[2], fields[3] == "1", *values, fields[7])
    if not pins:
        raise Refusal(f"{path} lists no pins")
    return pins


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
    for name, (_, _, loads, _) in cells.items():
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
# Clock tree
# ====================================================================

def gate_part(name, modules):
    """Inferred, RTL or SRAM gate, from the module instances that hold it."""
    parts = name.split(".")
    held = [modules[path] for path in (".".join(parts[:length]) for length in range(1, len(parts)))
            if path in modules]
    if not held:
        return "inferred"
    if SRAM_MODULE in held:
        return "sram"
    if held[-1] == GATE_MODULE:
        return "rtl"
    return "other"


def clock_drivers(cells):
    driver = {}
    for name, (_, group, loads, _) in cells.items():
        if group != "clock":
            continue
        for load in loads:
            if load in driver:
                raise Refusal(f"{load} is clocked by both {driver[load]} and {name}")
            driver[load] = name
    return driver


def clock_parts(cells, modules, driver):
    part = {}
    for name, (_, group, _, kind) in cells.items():
        if group != "clock":
            continue
        if kind == "gate":
            part[name] = gate_part(name, modules)
        elif kind in ("buffer", "inverter"):
            above = driver.get(name)
            part[name] = "root" if above is not None and cells[above][3] == "gate" else "trunk"
        else:
            part[name] = "other"
    return part


def behind(name, cells):
    """Registers, gates and buffers that a clock cell drives through buffers and inverters."""
    registers, gates, buffers = [], [], []
    stack = list(cells[name][2])
    while stack:
        load = stack.pop()
        if load not in cells:
            continue
        _, group, loads, kind = cells[load]
        if group == "register":
            registers.append(load)
        elif group == "clock" and kind == "gate":
            gates.append(load)
        elif group == "clock" and kind in ("buffer", "inverter"):
            buffers.append(load)
            stack.extend(loads)
    return registers, gates, buffers


class Activity:
    """Toggle counts of the window from the pin densities."""

    def __init__(self, pins, path, seconds):
        self.pins, self.path, self.seconds = pins, path, seconds

    def find(self, cell, direction, clock):
        found = {name: pin for name, pin in self.pins.get(cell, {}).items()
                 if pin[0] == direction and (clock is None or pin[1] == clock)}
        label = ("clock " if clock else "") + direction
        if not found:
            raise Refusal(f"{cell} has no {label} pin in {self.path}")
        for name, pin in found.items():
            if pin[5] not in ORIGINS:
                raise Refusal(f"{cell}/{name} has no activity of the window (origin {pin[5]})")
        return found

    def clock(self, cell):
        found = self.find(cell, "input", True)
        if len(found) != 1:
            raise Refusal(f"{cell} has {len(found)} clock pins in {self.path}")
        return next(iter(found.values()))

    def toggles(self, pin):
        return round(pin[4] * self.seconds)

    def output_toggles(self, cell):
        return max(self.toggles(pin) for pin in self.find(cell, "output", None).values())

    def input(self, cell):
        found = self.find(cell, "input", None)
        if len(found) != 1:
            raise Refusal(f"{cell} has {len(found)} input pins in {self.path}")
        return next(iter(found.values()))

    def share(self, cell, pin):
        """Share of the input net's switching that the pin's own capacitance takes."""
        if pin[3] <= 0.0:
            raise Refusal(f"{cell} has no capacitance on its input net in {self.path}")
        return pin[2] / pin[3]


def gate_rows(cells, power, part, driver, unit_of, activity):
    rows = []
    for name in sorted(name for name in part if cells[name][3] == "gate"):
        registers, gates, buffers = behind(name, cells)
        passed = activity.toggles(activity.clock(name))
        opened = activity.output_toggles(name)
        if opened > passed:
            raise Refusal(f"{name} opens on {opened} clock toggles of the {passed} that it receives")

        # Own cost on every passed clock, and the tree behind it on every open one
        own = power[name][0] + power[name][2]
        above = driver.get(name)
        if above is not None:
            own += power[above][1] * activity.share(name, activity.clock(name))
        tree = power[name][1] + sum(power[buffer][3] for buffer in buffers)
        rows.append({
            "gate": name, "part": part[name], "unit": unit_of[name], "flops": len(registers),
            "gates": len(gates), "buffers": len(buffers),
            "passed": passed / 2, "open": opened / 2,
            "fraction": opened / passed if passed else None,
            "own": 1e15 * own * activity.seconds / (passed / 2) if passed else None,
            "tree": 1e15 * tree * activity.seconds / (opened / 2) if opened else None,
        })
    return rows


def register_rows(cells, power, part, driver, unit_of, activity):
    rows = []
    for name, (_, group, _, _) in cells.items():
        if group != "register":
            continue
        parts = set()
        above = driver.get(name)
        while above is not None:
            parts.add(part[above])
            above = driver.get(above)
        if "inferred" in parts:
            gating = "inferred"
        elif parts & {"rtl", "sram", "other"}:
            gating = "rtl"
        else:
            gating = "none"
        toggles = activity.toggles(activity.clock(name))
        changes = activity.output_toggles(name)
        if 2 * changes > toggles + 1:
            raise Refusal(f"{name} changes {changes} times on {toggles / 2:g} clock edges")
        rows.append((unit_of[name], gating, toggles / 2, min(changes, toggles / 2), power[name][0]))
    return rows


def fraction_bin(fraction):
    if fraction is None:
        return "no clock passed"
    if fraction == 0.0:
        return "never open"
    step = min(9, int((fraction * 100.0 - 1e-9) // 10))
    return f"{10 * step:3d} to {10 * step + 10:3d}%"


def flops_bin(flops):
    if flops <= 16:
        return str(flops)
    bound = 32
    while flops > bound:
        bound *= 2
    return f"{bound // 2 + 1} to {bound}"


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
    parser.add_argument("--cells", required=True, help="cell, master, group, kind and loads, one a line")
    parser.add_argument("--hierarchy", required=True, help="instance path and module, one a line")
    parser.add_argument("--pins", required=True, help="activity of clock tree and register pins")
    parser.add_argument("--layout", action="append", default=[], help="layout file, for the record")
    parser.add_argument("--run", default="", help="layout run, for the record")
    parser.add_argument("--corner", default="TT", help="corner, for the record")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        lines, gate_lines = report(args)
    except Refusal as refusal:
        print(f"FAIL  power report {args.window}: {refusal}")
        sys.exit(1)

    for path, text in ((gates_path(args.output), gate_lines), (args.output, lines)):
        partial = path + ".new"
        with open(partial, "w") as output:
            output.write("\n".join(text))
        os.replace(partial, path)


def gates_path(report_path):
    return os.path.splitext(report_path)[0] + ".gates.tsv"


def report(args):
    for path in args.layout:
        readable(path)
    start, end, (test, seed, period) = read_workload(args.workload, args.start_figure, args.end_figure)
    counts, annotated, pins = read_annotation(args.annotation)
    unannotated_drivers, partial_drivers = read_parasitics(args.parasitics)
    groups = read_groups(args.groups)
    power = read_instances(args.instances)
    cells = read_cells(args.cells)
    modules = read_hierarchy(args.hierarchy)
    activities = read_pins(args.pins)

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
    for name, (_, group, _, _) in cells.items():
        for index, value in enumerate(power[name]):
            by_group[group][index].append(value)
    for key, tool, label in GROUPS:
        for index, part in enumerate(PARTS):
            if not agree(by_group[key][index], groups[tool][part]):
                raise Refusal(f"{label}: {part} power of its cells adds up to "
                              f"{1e3 * sum(by_group[key][index]):.6f} mW, report_power gives "
                              f"{1e3 * groups[tool][part]:.6f} mW")

    # Units
    units, unit_of = named_units(cells, list(modules))
    unit_of = attribute(cells, units, unit_of)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counted = collections.Counter()
    for name, (_, group, _, _) in cells.items():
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

    # Clock tree by part
    driver = clock_drivers(cells)
    part = clock_parts(cells, modules, driver)
    by_part = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in CLOCK_PARTS}
    for name, key in part.items():
        by_part[key][0] += 1
        for index in range(len(PARTS)):
            by_part[key][index + 1] += power[name][index]
    for index, name in enumerate(PARTS):
        values = [by_part[key][index + 1] for key, _ in CLOCK_PARTS]
        if not agree(values, groups["Clock"][name]):
            raise Refusal(f"Clock tree by part: {name} power of the parts adds up to "
                          f"{1e3 * sum(values):.6f} mW, the clock tree has {1e3 * groups['Clock'][name]:.6f} mW")
    clock_total = groups["Clock"]["total"]
    rows = [f"{label:28s}{by_part[key][0]:7d}" + "".join(milliwatts(value) for value in by_part[key][1:])
            + f"{100.0 * by_part[key][4] / clock_total if clock_total else 0.0:8.1f}%"
            for key, label in CLOCK_PARTS]
    rows.append(f"{'Clock tree':28s}{sum(by_part[key][0] for key, _ in CLOCK_PARTS):7d}"
                + "".join(milliwatts(groups["Clock"][name]) for name in PARTS) + f"{100.0:8.1f}%")
    lines += table("Clock tree by part",
                   f"{'Part':28s}{'Cells':>7s}{'Internal':>11s}{'Switching':>11s}{'Leakage':>11s}"
                   f"{'Total':>11s}{'Share':>9s}",
                   rows)

    # Root buffers by the gate in front of them
    seconds = 1e-9 * (end - start)
    activity = Activity(activities, args.pins, seconds)
    roots = {key: [0, 0.0, 0.0] for key, _ in CLOCK_PARTS if key not in ("trunk", "root")}
    for name, key in part.items():
        if key != "root":
            continue
        gate = driver[name]
        roots[part[gate]][0] += 1
        roots[part[gate]][1] += power[name][0]
        roots[part[gate]][2] += power[gate][1] * activity.share(name, activity.input(name))
    rows = [f"{label:28s}{roots[key][0]:7d}" + milliwatts(roots[key][1]) + milliwatts(roots[key][2])
            + milliwatts(roots[key][1] + roots[key][2])
            for key, label in CLOCK_PARTS if key in roots]
    saving = [sum(values[index] for values in roots.values()) for index in range(3)]
    rows.append(f"{'Root buffers':28s}{saving[0]:7d}" + milliwatts(saving[1]) + milliwatts(saving[2])
                + milliwatts(saving[1] + saving[2]))
    lines += table("Root buffers by the gate in front",
                   f"{'Gate':28s}{'Cells':>7s}{'Internal':>11s}{'Input pin':>11s}{'Sum':>11s}",
                   rows)

    # Inferred gates
    gates = gate_rows(cells, power, part, driver, unit_of, activity)
    inferred = [row for row in gates if row["part"] == "inferred"]
    clocks = (end - start) / float(period)
    counts = collections.Counter(row["flops"] for row in inferred)
    sizes = collections.defaultdict(lambda: [0, 0])
    for flops in sorted(counts):
        sizes[flops_bin(flops)][0] += counts[flops]
        sizes[flops_bin(flops)][1] += counts[flops] * flops
    rows = [f"{size:14s}{gates_of:7d}{flops:8d}{100.0 * gates_of / len(inferred):8.1f}%"
            for size, (gates_of, flops) in sizes.items()]
    flops_gated = sum(row["flops"] for row in inferred)
    rows.append(f"{'Total':14s}{len(inferred):7d}{flops_gated:8d}{100.0 if inferred else 0.0:8.1f}%")
    lines += table("Flops behind each inferred gate",
                   f"{'Flops':14s}{'Gates':>7s}{'Flops':>8s}{'Share':>9s}", rows)

    order = ["no clock passed", "never open"] + [fraction_bin(0.1 * step + 0.05) for step in range(10)]
    spread = {key: [0, 0] for key in order}
    for row in inferred:
        spread[fraction_bin(row["fraction"])][0] += 1
        spread[fraction_bin(row["fraction"])][1] += row["flops"]
    rows = [f"{key:18s}{gates_of:7d}{flops:8d}{100.0 * gates_of / len(inferred) if inferred else 0.0:8.1f}%"
            for key, (gates_of, flops) in spread.items()]
    lines += table("Open fraction of each inferred gate",
                   f"{'Open on passed':18s}{'Gates':>7s}{'Flops':>8s}{'Share':>9s}", rows)
    passing = [row for row in inferred if row["fraction"] is not None]
    weight = sum(row["flops"] for row in passing)
    if weight:
        mean = sum(row["flops"] * row["fraction"] for row in passing) / weight
        lines.append(f"Open on passed clocks, flop-weighted mean  {100.0 * mean:6.1f}% "
                     f"over {len(passing)} gates that passed a clock")
    else:
        lines.append("Open on passed clocks, flop-weighted mean  none, no inferred gate passed a clock")
    if flops_gated:
        mean = sum(row["flops"] * row["open"] for row in inferred) / (flops_gated * clocks)
        lines.append(f"Open on window clocks, flop-weighted mean  {100.0 * mean:6.1f}% "
                     f"of {clocks:.0f} clocks")
    lines.append("")

    # Register clocking by unit
    registers = register_rows(cells, power, part, driver, unit_of, activity)
    by_register = collections.defaultdict(collections.Counter)
    for unit, gating, edges, changes, internal in registers:
        by_register[unit]["registers"] += 1
        by_register[unit][gating] += 1
        by_register[unit]["edges"] += edges
        by_register[unit]["unchanged"] += edges - changes
        by_register[unit]["internal"] += internal
    everything = collections.Counter()
    for counter in by_register.values():
        everything.update(counter)
    rows = []
    for unit in [unit for unit in units + [SHARED, TOP] if unit in by_register] + ["Total"]:
        counter = everything if unit == "Total" else by_register[unit]
        edges = counter["edges"]
        clocked = 100.0 * edges / (counter["registers"] * clocks)
        if edges:
            unchanged = 100.0 * counter["unchanged"] / edges
            energy = 1e15 * counter["internal"] * seconds / edges
            figures = f"{unchanged:10.1f}%{energy:9.2f}"
        else:
            figures = f"{'-':>11s}{'-':>9s}"
        rows.append(f"{unit:{width}s}{counter['registers']:7d}{counter['inferred']:10d}{counter['rtl']:10d}"
                    f"{counter['none']:9d}{clocked:9.1f}%" + figures)
    lines += table("Register clocking by unit",
                   f"{'Unit':{width}s}{'Flops':>7s}{'Inferred':>10s}{'RTL only':>10s}{'No gate':>9s}"
                   f"{'Clocked':>10s}{'Unchanged':>11s}{'fJ/edge':>9s}",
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
        "A root buffer is a clock buffer whose input net a clock gate drives. Inferred gates",
        "have no module path, RTL gates sit in a clock gate module and SRAM gates in an SRAM",
        "wrapper. A root buffer's input pin takes the share of the gate's switching that its",
        "capacitance has of the net's. Flops behind a gate are reached through buffers only.",
        "A gate's open fraction is the toggle count of its output over that of its clock",
        "input in the window. A flop counts as behind an inferred gate when one lies anywhere",
        "above it, and as RTL only when only RTL or SRAM gates do. Clocked is the mean share",
        "of the window's clocks on which a flop gets an edge, Unchanged the share of those",
        "edges on which its output keeps its value, and fJ/edge the flops' internal energy",
        "per edge.",
        f"Gate rows are in {os.path.basename(gates_path(args.output))}.",
        "",
    ]

    # Gate rows
    columns = ("gate", "part", "unit", "flops", "gates", "buffers", "passed", "open", "fraction",
               "own", "tree")
    table_rows = [f"# Clock gates of {os.path.basename(args.output)} ({args.title}), written by checks/power_report.py",
                  f"# Clocks counted in the window of {clocks:.0f} clocks, energies in fJ at {args.corner}",
                  "\t".join(("gate", "part", "unit", "flops", "gates_behind", "buffers_behind",
                              "passed_clocks", "open_clocks", "open_fraction", "own_fj_per_passed",
                              "behind_fj_per_open"))]
    for row in gates:
        fields = []
        for column in columns:
            value = row[column]
            if value is None:
                fields.append("-")
            elif column == "fraction":
                fields.append(f"{value:.4f}")
            elif column in ("own", "tree"):
                fields.append(f"{value:.3f}")
            elif column in ("passed", "open"):
                fields.append(f"{value:g}")
            else:
                fields.append(str(value))
        table_rows.append("\t".join(fields))

    print(f"PASS  power report {args.window}: {1e3 * total['total']:.3f} mW at {args.corner} "
          f"({1e3 * standard[3]:.3f} mW standard cells), {share:.1f}% of pins annotated, "
          f"groups, units and clock tree parts add up to the total, {len(gates)} gates and "
          f"{len(registers)} flops with activity")
    return lines, table_rows + [""]


if __name__ == "__main__":
    main()
