#!/usr/bin/env python3
# ====================================================================
# slack_summary.py
# Summary of the SRAM pin slack tables
# ====================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="tables written by slack_read.tcl")
parser.add_argument("--margin-ps", type=float, action="append", default=[],
                    help="also count the inputs whose hold slack lies below this")
parser.add_argument("--table", help="write the FF hold of every input and the SS setup from every "
                                    "read-data pin, both modes side by side, to this file")
parser.add_argument("--source", default="", help="layout named in the table's header")
args = parser.parse_args()

rows = collections.defaultdict(list)
arrivals = collections.defaultdict(list)
for path in args.tables:
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected 6")
            mode, corner, check, pin, value, other = fields
            if check in ("arrival", "gate_delay"):
                arrivals[(mode, corner)].append((check, pin, float(value), float(other)))
                continue
            side = "rd_out" if "/rd_out" in pin else "inputs"
            group = re.sub(r".*/(\w+?)(\[\d+\])?$", r"\1", pin)
            rows[(mode, corner, side, check)].append((float(value), pin, other, group))

if not rows:
    sys.exit("slack_summary: no rows read")

print(f"{'mode':6s} {'corner':6s} {'pins':7s} {'check':6s} {'count':>5s} {'worst ps':>9s}  worst pin")
for key in sorted(rows):
    mode, corner, side, check = key
    entries = sorted(rows[key])
    worst = entries[0]
    print(f"{mode:6s} {corner:6s} {side:7s} {check:6s} {len(entries):5d} {worst[0]:9.2f}  {worst[1]} from {worst[2]}")

# Inputs by group, and those below each margin, at FF hold
for (mode, corner, side, check), entries in sorted(rows.items()):
    if side != "inputs" or check != "hold" or corner != "FF":
        continue
    groups = collections.defaultdict(list)
    for value, pin, other, group in entries:
        groups[group].append(value)
    text = ", ".join(f"{group} {min(values):.2f}" for group, values in sorted(groups.items()))
    print(f"{mode} FF hold, worst by input: {text}")
    for margin in args.margin_ps:
        below = [entry for entry in entries if entry[0] < margin]
        per_macro = collections.Counter(re.sub(r"\.u_sram.*", "", entry[1]) for entry in below)
        print(f"{mode} FF hold below {margin:.2f} ps: {len(below)} of {len(entries)} inputs "
              f"({', '.join(f'{name} {count}' for name, count in sorted(per_macro.items())) or 'none'})")

for (mode, corner), entries in sorted(arrivals.items()):
    for check, pin, early, late in entries:
        label = "clock arrival" if check == "arrival" else "gate delay"
        print(f"{mode} {corner} {label:13s} {early:8.2f} {late:8.2f} ps  {pin}")

# Both modes side by side, for the run record
if args.table:
    slack = collections.defaultdict(dict)
    for (mode, corner, side, check), entries in rows.items():
        for value, pin, other, group in entries:
            slack[(corner, check, side, pin)][mode] = (value, other)
    wanted = (("FF", "hold", "inputs"), ("SS", "setup", "rd_out"))
    with open(args.table, "w") as table:
        table.write(f"# Written by eco/sram_gate/slack_summary.py --table from the slack read of {args.source}.\n")
        table.write("# Slack in ps, with the constraints' uncertainty and derates.\n")
        table.write("# check\tpin\tfunc\tshift\tother_end\n")
        for corner, check, side in wanted:
            keys = sorted(key for key in slack if key[:3] == (corner, check, side))
            for key in keys:
                modes = slack[key]
                if set(modes) != {"func", "shift"}:
                    sys.exit(f"slack_summary: {key[3]} is not read in both modes")
                table.write(f"{corner} {check}\t{key[3]}\t{modes['func'][0]:.2f}\t{modes['shift'][0]:.2f}\t"
                            f"{modes['func'][1]}\n")

