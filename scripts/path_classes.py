#!/usr/bin/env python3
# ====================================================================
# path_classes.py
# Endpoints by unit and path class, with worst and total slack
# ====================================================================
"""Counts the endpoints that miss, by path class and unit.

Reads slack tables with the columns of sign-off's timing table
(sta.tsv) or of flow/endpoint_slack.tcl:

    slack  max|min  [output ]setup|hold  FLAG  SLACK_NS  ENDPOINT  STARTPOINT
    path_cell  max|min  ENDPOINT  INSTANCE  MASTER   (endpoint_slack.tcl)

Each input is named MODE/CORNER=FILE. For every input it prints the
failing endpoints of each class and unit with their worst and total
slack, the ten worst paths, and, where path_cell rows are present, the
threshold voltage census of the cells on the failing paths. A line of a
slack row that cannot be read stops the script.
"""

import argparse
import collections
import re
import sys

CLASSES = [
    "port paths",
    "scan hops",
    "SRAM paths",
    "stall and gate enables",
    "weight generator",
    "lerp stages",
    "bank sequencing",
    "miss address",
    "tag lookup and victim choice",
    "request, select, issue, result",
]


def instance_of(pin):
    """Instance path of a pin, or '' for a port."""
    if "/" not in pin:
        return ""
    return pin.rsplit("/", 1)[0]


def unit_of(pin):
    """The unit that holds a pin: its first level, indices dropped."""
    inst = instance_of(pin)
    if not inst:
        return "ports"
    parts = inst.split(".")
    head = re.sub(r"\[\d+\]", "", parts[0])
    if head in ("trilinear", "channel") and len(parts) > 1:
        return head + "." + re.sub(r"\[\d+\]", "", parts[1])
    if head.startswith("clockgate"):
        return "inferred clock gates"
    return head


def path_class(start, end):
    """Class of a path from its start and end pins."""
    if not instance_of(start) or not instance_of(end):
        return "port paths"
    if end.endswith("/SI"):
        return "scan hops"
    if ".u_sram." in start or ".u_sram." in end:
        return "SRAM paths"
    if end.endswith("/ENA") or start.startswith("u_stall.") or end.startswith("u_stall."):
        return "stall and gate enables"
    if ".generator." in end:
        return "weight generator"
    unit = unit_of(end)
    if unit in ("trilinear.u_engine", "u_tree"):
        return "lerp stages"
    if unit == "channel.u_bank":
        return "bank sequencing"
    if unit == "u_miss_fill":
        return "miss address"
    if unit == "u_brick_tags":
        return "tag lookup and victim choice"
    if unit in ("u_request", "u_select", "u_issue", "u_result"):
        return "request, select, issue, result"
    raise ValueError(f"no class for a path from {start} to {end}")


def vt_of(master):
    for suffix, vt in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if master.endswith(suffix):
            return vt
    return "macro"


def read_table(path):
    """Slack rows {(side, check): [(slack_ps, end, start)]} and path cells."""
    slacks = collections.defaultdict(list)
    cells = collections.defaultdict(dict)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    sys.exit(f"path_classes: {path}:{number}: a slack row that cannot be read")
                _, side, check, _, value, end, start = fields
                check = check.split()[-1]
                if side not in ("max", "min") or check not in ("setup", "hold"):
                    sys.exit(f"path_classes: {path}:{number}: a slack row that cannot be read")
                slacks[(side, check)].append((1000.0 * float(value), end, start))
            elif fields[0] == "path_cell":
                if len(fields) != 5:
                    sys.exit(f"path_classes: {path}:{number}: a path cell row that cannot be read")
                _, side, end, inst, master = fields
                cells[side][inst] = master
    return slacks, cells


def report(label, slacks, cells, worst_count, below_ps):
    print(f"{label}")
    print("=" * len(label))
    for side, check, corner_word in (("max", "setup", "setup"), ("min", "hold", "hold")):
        rows = slacks.get((side, check), [])
        if not rows:
            continue
        failing = [row for row in rows if row[0] < below_ps]
        print()
        print(f"{corner_word}: {len(rows)} endpoints, {len(failing)} below {below_ps:g} ps, "
              f"worst {min(row[0] for row in rows):+.1f} ps, "
              f"total {sum(row[0] for row in failing):+.1f} ps")
        table = collections.OrderedDict()
        for slack, end, start in rows:
            key = (path_class(start, end), unit_of(end))
            entry = table.setdefault(key, [0, 0, None, 0.0])
            entry[0] += 1
            if slack < below_ps:
                entry[1] += 1
                entry[3] += slack
            entry[2] = slack if entry[2] is None else min(entry[2], slack)
        print(f"  {'class':32s} {'endpoint unit':24s} {'ends':>6s} {'miss':>6s} {'worst ps':>9s} {'total ps':>10s}")
        for name in CLASSES:
            for (klass, unit), (ends, miss, worst, total) in sorted(table.items()):
                if klass != name:
                    continue
                print(f"  {klass:32s} {unit:24s} {ends:6d} {miss:6d} {worst:+9.1f} {total:+10.1f}")
        print(f"  ten worst {corner_word} paths:")
        for slack, end, start in sorted(rows)[:worst_count]:
            print(f"    {slack:+7.1f}  {start}  ->  {end}  ({path_class(start, end)})")
        if cells.get(side):
            census = collections.Counter(vt_of(master) for master in cells[side].values())
            total = sum(census.values())
            parts = ", ".join(f"{vt} {census[vt]} ({100.0 * census[vt] / total:.1f}%)"
                              for vt in ("LVT", "RVT", "SLVT", "macro") if census[vt])
            print(f"  cells on the {corner_word} paths below {below_ps:g} ps: {total}: {parts}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tables", nargs="+", help="LABEL=FILE, such as func/SS=sta.tsv")
    parser.add_argument("--worst", type=int, default=10, help="worst paths listed (10)")
    parser.add_argument("--below-ps", type=float, default=0.0,
                        help="slack below which an endpoint counts as missing (0)")
    args = parser.parse_args()
    for item in args.tables:
        if "=" not in item:
            sys.exit(f"path_classes: {item}: give LABEL=FILE")
        label, path = item.split("=", 1)
        slacks, cells = read_table(path)
        if not slacks:
            sys.exit(f"path_classes: {path}: no slack rows")
        report(label, slacks, cells, args.worst, args.below_ps)


if __name__ == "__main__":
    main()
